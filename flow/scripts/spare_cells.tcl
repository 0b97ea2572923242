# SPARE CELLS
# Groups of spare cells are placed and fixed before global placement, one in each cell of a grid over the core whose
# pitch is the largest that divides the core into steps of at most SPARE_PITCH um. A grid cell gets a group when rows
# cover at least SPARE_MIN_ROWS of it, which takes in the channels between the SRAMs. Inside a cell, each spare goes
# to the free site nearest the cell's centre, so a group sits in a few rows around it. Every combinational input and
# the flop's D are tied low by the group's TIELO; the TIEHI is there for a change that needs a one. Outputs stay
# open. The spare flop is a scan flop on scan_en and gets its clock and its place in a chain after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch_limit [expr {round($::env(SPARE_PITCH) * $units)}]
set min_rows $::env(SPARE_MIN_ROWS)

# GROUP CONTENTS
# {kind count master}, in the order the cells are placed
set contents {
  tielo 1 TIELOx1_ASAP7_75t_L
  nand2 4 NAND2x1_ASAP7_75t_L
  nor2 4 NOR2x1_ASAP7_75t_L
  inv 2 INVx1_ASAP7_75t_L
  aoi21 1 AOI21x1_ASAP7_75t_L
  oai21 1 OAI21x1_ASAP7_75t_L
  ao22 1 AO22x1_ASAP7_75t_L
  xor2 1 XOR2x1_ASAP7_75t_L
  buf 1 BUFx2_ASAP7_75t_L
  sdfh 1 SDFHx1_ASAP7_75t_L
  tiehi 1 TIEHIx1_ASAP7_75t_L
}

# GRID
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $pitch_limit))}]
set grid_rows [expr {int(ceil(double($core_height) / $pitch_limit))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $grid_rows}]

# FREE SITES
# Each row keeps a sorted list of occupied spans from the taps, macros and cells placed so far.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free site in one row segment to x, for a cell of this width, inside the span left to right; -1 if none
proc nearest_site {segment spans width x left right step} {
  lassign $segment row_x0 row_x1
  set low [expr {max($row_x0, $left)}]
  set high [expr {min($row_x1, $right) - $width}]
  if {$high < $low} {
    return -1
  }
  set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $step) * $step}]
  set reach [expr {max(abs($start - $low), abs($high - $start)) + $step}]
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
      if {$candidate < $low || $candidate > $high || ($candidate - $row_x0) % $step} {
        continue
      }
      if {[span_free $spans $candidate [expr {$candidate + $width}]]} {
        return $candidate
      }
    }
  }
  return -1
}

# PLACEMENT OF THE GROUPS
set tie_low_net_of {}
set scan_enable [[$block findBTerm scan_en] getNet]
set groups 0
set spares 0
set untouched {}
set untouched_nets {}
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-12s %10s %10s %6s" group x_um y_um cells]
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set left [expr {round([$core xMin] + $column * $pitch_x)}]
    set right [expr {round([$core xMin] + ($column + 1) * $pitch_x)}]
    set bottom [expr {round([$core yMin] + $grid_row * $pitch_y)}]
    set top [expr {round([$core yMin] + ($grid_row + 1) * $pitch_y)}]
    set centre_x [expr {($left + $right) / 2}]
    set centre_y [expr {($bottom + $top) / 2}]

    # Rows of this grid cell, nearest the centre first
    set segments {}
    set row_area 0
    foreach row $row_list {
      lassign $row x0 x1 y orient
      if {$y < $bottom || $y + $row_height > $top || $x1 <= $left || $x0 >= $right} {
        continue
      }
      lappend segments [list $x0 $x1 $y $orient [expr {abs($y + $row_height / 2 - $centre_y)}]]
      incr row_area [expr {(min($x1, $right) - max($x0, $left)) * $row_height}]
    }
    if {$row_area < $min_rows * ($right - $left) * ($top - $bottom)} {
      continue
    }
    set segments [lsort -integer -index 4 $segments]

    set group [format "spare_%02d_%02d" $column $grid_row]
    set placed_cells {}
    foreach {kind count master_name} $contents {
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      for {set index 0} {$index < $count} {incr index} {
        # Best free site over the rows, by distance to the centre
        set best ""
        foreach segment $segments {
          lassign $segment x0 x1 y orient distance_y
          if {$best ne "" && $distance_y >= [lindex $best 0]} {
            break
          }
          set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
          set x [nearest_site $segment $spans $width $centre_x $left $right $site_width]
          if {$x < 0} {
            continue
          }
          set distance [expr {abs($x + $width / 2 - $centre_x) + $distance_y}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orient]
          }
        }
        if {$best eq ""} {
          error "spare_cells.tcl: no free site for $kind in $group"
        }
        lassign $best distance x y orient
        set name [expr {$count == 1 && [string match tie* $kind] ? "${group}_$kind" : "${group}_${kind}_$index"}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        lappend placed_cells $inst
        incr spares
      }
    }

    # Ties and flop nets
    set low_net [odb::dbNet_create $block "${group}_low"]
    set high_net [odb::dbNet_create $block "${group}_high"]
    set flop_net [odb::dbNet_create $block "${group}_q"]
    foreach inst $placed_cells {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[string match TIELO* $master_name]} {
          $iterm connect $low_net
        } elseif {[string match TIEHI* $master_name]} {
          $iterm connect $high_net
        } elseif {[string match SDFH* $master_name]} {
          switch $pin {
            D {$iterm connect $low_net}
            SE {$iterm connect $scan_enable}
            QN {$iterm connect $flop_net}
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      if {![string match SDFH* $master_name]} {
        lappend untouched $inst
      }
    }
    lappend untouched_nets $low_net $high_net

    set box_x [expr {double($centre_x) / $units}]
    set box_y [expr {double($centre_y) / $units}]
    puts $report [format "%-12s %10.3f %10.3f %6d" $group $box_x $box_y [llength $placed_cells]]
    incr groups
  }
}
# Supplies first: a cell marked dont_touch is left out of global connections.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $untouched_nets {
  $net setDoNotTouch 1
}
set cells [llength [$block getInsts]]
puts $report [format "groups %d, spare cells %d, grid %d x %d at %.3f x %.3f um" $groups $spares $columns $grid_rows \
  [expr {$pitch_x / $units}] [expr {$pitch_y / $units}]]
close $report
puts [format "Spare cells: %d groups of %d cells on a %d x %d grid at %.3f x %.3f um, %d spare cells" $groups \
  [expr {$spares / max(1, $groups)}] $columns $grid_rows [expr {$pitch_x / $units}] [expr {$pitch_y / $units}] $spares]
