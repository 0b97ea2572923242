# APPLY THE ECO SWAPS
# Each line of ECO_SWAPS names an instance and its new master, which has the same layout but for the implant layer.
read_db $::env(ECO_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swaps [open $::env(ECO_SWAPS)]
while {[gets $swaps line] >= 0} {
  if {[llength $line] != 2} {
    error "eco_apply.tcl: cannot read the line '$line'"
  }
  lassign $line name master_name
  # The timer names a bus bit as port_data[123], the database as port_data\[123\].
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply.tcl: no instance $name or no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply.tcl: $name cannot take $master_name"
  }
  incr count
}
close $swaps
puts "ECO: $count cells swapped"

write_db $::env(ECO_OUTPUT_DB)
