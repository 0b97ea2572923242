# SPARE FLOP CLOCKS
# Each spare flop takes the clock of most of the SPARE_CLOCK_NEIGHBOURS registers nearest to it, from that clock's
# port, so that the tree builder hangs it on a leaf of the registers around it. Its chain then follows from the
# stitch below like any other scan flop's.
set spare_block [ord::get_db_block]
set spare_neighbours $::env(SPARE_CLOCK_NEIGHBOURS)
set register_places {}
foreach clock {clk_core clk_noc} {
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [flop_location $inst] x y
    lappend register_places [list $x $y $clock]
  }
}
if {![llength $register_places]} {
  error "spare_clock.tcl: no clocked register"
}

set spare_flops 0
set spare_clock_count {}
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]] || ![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [flop_location $inst] spare_x spare_y
  set distances {}
  foreach place $register_places {
    lassign $place x y clock
    lappend distances [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $clock]
  }
  set votes {}
  foreach neighbour [lrange [lsort -integer -index 0 $distances] 0 [expr {$spare_neighbours - 1}]] {
    dict incr votes [lindex $neighbour 1]
  }
  set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$inst findITerm CLK] connect [[$spare_block findBTerm $chosen] getNet]
  dict incr spare_clock_count $chosen
  incr spare_flops
}
puts "Spare clocks: $spare_flops spare flops, [join [lmap {clock count} $spare_clock_count {string cat "$count on $clock"}] {, }]"
