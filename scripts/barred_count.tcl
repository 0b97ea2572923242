# BARRED INSTANCES
# Lists every instance of FLOW_CHECK_DB whose master is named in BARRED_CELLS, for barred_count.py to judge. The
# listing goes to BARRED_LISTING and ends with a count line, so that a run cut short is seen.
set barred [dict create]
set handle [open $::env(BARRED_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set barred $name 1
  }
}
close $handle

read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

set listing [open $::env(BARRED_LISTING) w]
puts $listing "database $::env(FLOW_CHECK_DB)"
puts $listing "barred_cells [dict size $barred]"
set instances 0
set found 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if {[dict exists $barred $master]} {
    puts $listing "instance $master [$inst getName]"
    incr found
  }
}
puts $listing "instances $instances"
puts $listing "end $found"
close $listing
