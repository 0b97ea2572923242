# BARRED CELLS OF THE KIT UPDATE
# Each instance of a barred master is replaced by an allowed cell with the same layout. An SLVT flip-flop takes its
# LVT twin, which differs only in the implant layer, so no pin or wire moves. A barred xp33 cell would need a larger
# footprint and a new route, which this ECO does not do, so it stops on one.
read_db $::env(ECO_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set barred {}
set list [open $::env(BARRED_CELLS)]
while {[gets $list line] >= 0} {
  if {$line ne ""} {
    dict set barred $line 1
  }
}
close $list
if {![dict size $barred]} {
  error "eco_barred.tcl: no barred cell in $::env(BARRED_CELLS)"
}

set report [open $::env(ECO_REPORT) w]
set before 0
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $barred [$master getName]]} {
    continue
  }
  incr before
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || ![$master isSequential]} {
    close $report
    error "eco_barred.tcl: [$inst getName] ([$master getName]) has no twin of the same layout"
  }
  set twin [$db findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    close $report
    error "eco_barred.tcl: [$inst getName] cannot take ${base}_ASAP7_75t_L"
  }
  puts $report "[$inst getName] [$master getName] -> [$twin getName]"
  incr replaced
}

set after 0
foreach inst [$block getInsts] {
  if {[dict exists $barred [[$inst getMaster] getName]]} {
    incr after
  }
}
puts $report "barred instances before: $before, replaced: $replaced, after: $after"
close $report
puts "Kit-update ECO: $before barred instances, $replaced replaced, $after left"
if {$after} {
  error "eco_barred.tcl: $after barred instances left"
}
write_db $::env(ECO_OUTPUT_DB)
