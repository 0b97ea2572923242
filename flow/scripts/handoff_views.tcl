foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set directory $::env(HANDOFF_DIR)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $directory/compositor.lef

# NETLISTS
# Masters with supply pins only (filler and tap cells) are left out of both netlists, as in the flow's 6_final.v.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $directory/compositor.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $directory/compositor_power.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $directory/compositor.spef
read_spef $directory/compositor.spef

# CONSTRAINTS
# The port delays refer to the register nearest the mean clock arrival, so the SDC is read with the extracted
# parasitics in place and written back flat, with that register named.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $directory/compositor.sdc

# PIN ORDER
# Signal pins by edge, each edge in rising coordinate (west and east from the south, north and south from the west).
# The supply pins are the M9 straps over the whole block and stand in the LEF.
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "handoff_views: [$bterm getName] has [llength $bpins] pin shapes, not one"
  }
  set bpin [lindex $bpins 0]
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
    set along $y
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
    set along $x
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
    set along $x
  } else {
    error "handoff_views: [$bterm getName] lies on no edge of the die"
  }
  set rank [lsearch {west north east south} $side]
  lappend rows [list $rank $along $side [$bterm getName] [string tolower [$bterm getIoType]] [$layer getName] \
    [format %.3f $x] [format %.3f $y]]
}
set rows [lsort -real -index 1 [lsort -dictionary -index 3 $rows]]
set rows [lsort -integer -index 0 $rows]

set table [open $directory/compositor_pins.txt w]
set sheet [open $directory/compositor_pins.csv w]
puts $table [format "%-6s %-20s %-10s %-6s %10s %10s" side pin direction layer "x um" "y um"]
puts $sheet "side,pin,direction,layer,x_um,y_um"
foreach row $rows {
  puts $table [format "%-6s %-20s %-10s %-6s %10s %10s" {*}[lrange $row 2 end]]
  puts $sheet [join [lrange $row 2 end] ,]
}
close $table
close $sheet
puts "Pin order: [llength $rows] signal pins"
