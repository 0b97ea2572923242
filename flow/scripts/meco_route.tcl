# The changed nets are routed in a scratch copy of the block cut down to a window around them, and meco_splice.py
# copies their wires into the edited database. On the whole block the router first rebuilt pin access for every cell
# (9.5 minutes at 3 threads) and then took 10.6 minutes a pass, most of it in workers with nothing to route.
# Every other net keeps its wire and loses its guides, because the router rips up only nets that have guides.
set start [clock milliseconds]
read_db $::env(MECO_EDITED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $::env(NUM_CORES)

set report [open $::env(MECO_ROUTE_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

set changed {}
set handle [open $::env(MECO_NETS)]
foreach name [split [read $handle]] {
  if {$name ne ""} {
    lappend changed $name
  }
}
close $handle

# WINDOW
# The window holds every pin of the changed nets and a margin, on the global-route grid so that guides line up.
set grid [$block getGCellGrid]
set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set margin [expr {int($::env(MECO_WINDOW_MARGIN) * [$block getDbUnitsPerMicron])}]
set x1 2147483647
set y1 2147483647
set x2 -2147483647
set y2 -2147483647
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    say "$name: not in the edited database, so nothing to route"
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set box [list 2147483647 2147483647 -2147483647 -2147483647]
  foreach rect $boxes {
    set box [list [expr {min([lindex $box 0], [$rect xMin])}] [expr {min([lindex $box 1], [$rect yMin])}] \
      [expr {max([lindex $box 2], [$rect xMax])}] [expr {max([lindex $box 3], [$rect yMax])}]]
  }
  lappend routed $net $box
  lassign $box left bottom right top
  set x1 [expr {min($x1, $left)}]
  set y1 [expr {min($y1, $bottom)}]
  set x2 [expr {max($x2, $right)}]
  set y2 [expr {max($y2, $top)}]
}
set die [$block getDieArea]
set x1 [expr {max([$die xMin], ($x1 - $margin) / $step * $step)}]
set y1 [expr {max([$die yMin], ($y1 - $margin) / $step * $step)}]
set x2 [expr {min([$die xMax], ($x2 + $margin + $step - 1) / $step * $step)}]
set y2 [expr {min([$die yMax], ($y2 + $margin + $step - 1) / $step * $step)}]
say [format "window: %.3f %.3f %.3f %.3f um, %d changed nets, %d to route" [expr {$x1 / 1000.0}] \
  [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] [llength $changed] [expr {[llength $routed] / 2}]]

# SCRATCH BLOCK
# Cells more than the margin outside the window go, so the router reads only the window. Cells just outside it stay:
# without them, the vias of kept wires that land on their pins broke the minimum area along the window's edge (666
# markers). Only the changed nets keep guides: each gets guides on every layer over its pins' box, MECO_GUIDE_GCELLS
# gcells wider all round.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL" && [lsearch -exact $changed [$net getName]] >= 0} {
    odb::dbWire_destroy $wire
  } elseif {$wire ne "NULL"} {
    incr kept
  }
}
# The spare cells and their tie nets are dont_touch, which odb refuses to destroy or disconnect (ODB-0362, ODB-0372);
# this is the scratch block only.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $x1 - $margin || [$box xMin] >= $x2 + $margin || [$box yMax] <= $y1 - $margin
      || [$box yMin] >= $y2 + $margin} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
set layers {}
# The changed nets' guides stay at or below MECO_TOP_LAYER, under the M6 and M7 wires of the clock trunk and taps,
# whose non-default spacing the router does not hold against a net that it does not route (run spare-6: four M6
# spacing violations between clock_tap_west_south_out and changed nets). The router may still leave the guides for
# short M6 segments: 10 wire segments on M6 and none on M7 in spare-6's second route, against 183 on M6 and M7 with
# guides on every layer. set_routing_layers in this session stops the router (DRT-0415 on the kept nets).
set top_level [[$tech findLayer $::env(MECO_TOP_LAYER)] getRoutingLevel]
for {set level [$block getMinRoutingLayer]} {$level <= min($top_level, [$block getMaxRoutingLayer])} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set pin_layer [$tech findRoutingLayer 1]
set widen [expr {$step * ([info exists ::env(MECO_GUIDE_GCELLS)] ? $::env(MECO_GUIDE_GCELLS) : 1)}]
# The box is laid as square tiles of MECO_GUIDE_TILE_GCELLS gcells. Once few violations are left, the router routes
# again in workers the size of each guide that meets a violation; a guide over a long net's whole box made a worker
# of up to 186 x 85 um on run spare-3's database, where the router ran out of memory (23.6 GB) or stopped in an
# allocation, both in its third such pass. A tile gives a worker of at most one tile's size.
set tile [expr {$step * $::env(MECO_GUIDE_TILE_GCELLS)}]
set guides 0
foreach {net box} $routed {
  lassign $box left bottom right top
  set gx1 [expr {max($x1, $left / $step * $step - $widen)}]
  set gy1 [expr {max($y1, $bottom / $step * $step - $widen)}]
  set gx2 [expr {min($x2, ($right + $step - 1) / $step * $step + $widen)}]
  set gy2 [expr {min($y2, ($top + $step - 1) / $step * $step + $widen)}]
  for {set tx $gx1} {$tx < $gx2} {incr tx $tile} {
    for {set ty $gy1} {$ty < $gy2} {incr ty $tile} {
      set guide [odb::new_Rect $tx $ty [expr {min($gx2, $tx + $tile)}] [expr {min($gy2, $ty + $tile)}]]
      odb::dbGuide_create $net $pin_layer [lindex $layers 0] $guide 0
      foreach layer $layers above [lrange $layers 1 end] {
        odb::dbGuide_create $net $layer [expr {$above eq "" ? $layer : $above}] $guide 0
      }
      incr guides
    }
  }
}
say "guides: $guides tiles of up to $::env(MECO_GUIDE_TILE_GCELLS) x $::env(MECO_GUIDE_TILE_GCELLS) gcells on [llength $layers] layers"
$block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
$grid resetGrid
$grid addGridPatternX $x1 [expr {($x2 - $x1) / $step + 1}] $step
$grid addGridPatternY $y1 [expr {($y2 - $y1) / $step + 1}] $step
say "scratch block: $removed cells outside the window removed, $kept other nets keep wires in it"

# ROUTE
set route_start [clock milliseconds]
detailed_route -output_drc $::env(MECO_DRC_REPORT) -droute_end_iter $::env(MECO_DROUTE_END_ITER) -verbose 1
say [format "detailed_route: %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]

# The router's report gives each violation a type line and a line of the nets involved.
set violations 0
set others 0
set handle [open $::env(MECO_DRC_REPORT)]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set involved 0
    foreach name $changed {
      if {[string first "net:$name " "$sources "] >= 0} {
        set involved 1
      }
    }
    incr others [expr {!$involved}]
  }
}
close $handle
say "router violations left: $violations, of which $others involve no changed net"

set antenna_nets [check_antennas -report_file $::env(MECO_ANTENNA_REPORT)]
say "nets over the antenna ratio: $antenna_nets"

set open {}
foreach {net box} $routed {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
say "changed nets without wire: [llength $open] $open"
write_db $::env(MECO_SCRATCH_DB)
say [format "session: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
if {$violations || $antenna_nets || [llength $open]} {
  error "meco_route.tcl: the changed nets are not routed clean (see $::env(MECO_ROUTE_REPORT))"
}
