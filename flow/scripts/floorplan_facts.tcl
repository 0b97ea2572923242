# FLOORPLAN FACTS
# Writes what check_floorplan.py judges, measured on the database in FLOW_CHECK_DB: outline, cell and macro areas,
# macros, pins, the gap between each macro and the nearest cell, supply layers and the scan chains traced from
# scan_in to scan_out.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_DB)
read_sdc $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_list {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# AREAS
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set flops 0
set scan_flops 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
      if {[regexp {^SDF[HL]} [$master getName]]} {
        incr scan_flops
      }
    }
  }
}

# MACROS AND THEIR NEAREST CELLS
# The cells' boxes are read once, not once for each macro, which took 24 s on the placed database.
set cell_boxes {}
foreach cell $cells {
  if {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
    set other [$cell getBBox]
    lappend cell_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }
}

set macro_entries {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] macro_x0 macro_y0 macro_x1 macro_y1
  set nearest ""
  foreach cell_box $cell_boxes {
    lassign $cell_box x0 y0 x1 y1
    set dx [expr {max(0, max($x0 - $macro_x1, $macro_x0 - $x1))}]
    set dy [expr {max(0, max($y0 - $macro_y1, $macro_y0 - $y1))}]
    set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  set gap_text [expr {$nearest eq "" ? "null" : [microns $nearest]}]
  lappend macro_entries "\{\"name\": [quoted [$inst getName]], \"master\": [quoted [[$inst getMaster] getName]],\
 \"box\": [box_list $box], \"orientation\": [quoted [$inst getOrient]],\
 \"status\": [quoted [$inst getPlacementStatus]], \"nearest_cell\": $gap_text\}"
}

# PINS
set pin_entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_entries "\{\"name\": [quoted [$bterm getName]], \"layer\": [quoted [[$box getTechLayer] getName]],\
 \"box\": [box_list $box]\}"
    }
  }
}

# SUPPLY LAYERS
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # pdngen pads the M2 to M5 via stacks with small M3 shapes of type DRCFILL, which are no straps.
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers to an SI pin, and from each flop's QN to the next SI
# pin, until the path reaches a scan_out port.
set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}

proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set chain_entries {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set scan_inputs $index $bterm
  }
}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $index]
  set flop_entries {}
  set end null
  set net [$bterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end [quoted "branches to [llength $loads] scan loads"]
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end [quoted $target]
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      set end [quoted "loops at $name"]
      break
    }
    dict set visited $name 1
    set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : {}}]
    lappend flop_entries "\{\"name\": [quoted $name], \"clocks\": \[[join [lmap clock $clocks {quoted $clock}] {, }]\]\}"
    set net [[$target findITerm QN] getNet]
  }
  lappend chain_entries "\{\"scan_in\": [quoted [$bterm getName]], \"scan_out\": $end,\
 \"flops\": \[\n      [join $flop_entries ",\n      "]\]\}"
}

# FACTS FILE
set handle [open $::env(FLOW_FACTS_FILE) w]
puts $handle "\{"
puts $handle "  \"database\": [quoted [file tail $::env(FLOW_CHECK_DB)]],"
puts $handle "  \"die\": [box_list [$block getDieArea]],"
puts $handle "  \"core\": [box_list [$block getCoreArea]],"
puts $handle "  \"cell_area\": [format %.3f $cell_area],"
puts $handle "  \"tap_area\": [format %.3f $tap_area],"
puts $handle "  \"macro_area\": [format %.3f $macro_area],"
puts $handle "  \"flops\": $flops,"
puts $handle "  \"scan_flops\": $scan_flops,"
puts $handle "  \"supply_layers\": \[[join [lmap layer [lsort [dict keys $supply_layers]] {quoted $layer}] {, }]\],"
puts $handle "  \"macros\": \[\n    [join $macro_entries ",\n    "]\],"
puts $handle "  \"pins\": \[\n    [join $pin_entries ",\n    "]\],"
puts $handle "  \"chains\": \[\n    [join $chain_entries ",\n    "]\]"
puts $handle "\}"
close $handle
puts "Floorplan facts written to $::env(FLOW_FACTS_FILE)"
