# SPLIT OF SLEW-LIMITED NETS IN THE KIT-UPDATE ECO
# Under the update's heavier wires, a few nets of the frozen database carry more slew at the fast corner than the
# limit, though their drivers are already large: the slew is the wire's. Run eco-2 made the drivers one flavour
# faster and took off only 1.2 ps. This session splits each such net instead. At the fast corner, with the update's
# extraction, it lists the pins over ECO_SLEW_TARGET_PS; on each of their nets, the sinks farther from the driver
# than half the farthest one move to a new buffer (ECO_SPLIT_BUFFER), which drives them from their centroid. The
# buffer takes the place of the nearest run of filler cells that is wide enough, so no other cell moves; the fillers
# it replaces are listed in ECO_REPORT.
#
# Routing: the router's incremental mode, with the block's own wiring kept, read that wiring as about 946,000
# violations in its first pass and did not converge, whether the untouched nets kept their guides or not. This
# session therefore keeps the global routing (incremental global route for the changed nets), removes every signal
# wire and writes the database; scripts/eco_route.tcl routes it again in detail in a session of its own. (Run eco-4
# routed here and extracted afterwards for the slew report; the database, written after that extraction, had lost
# all 146,612 patch rectangles of the router's wires and broke minimum area and via enclosure in tens of thousands
# of places: probes drt-1 and rcx-1.)
#
# Times are in the timer's user unit, the picosecond.
set target $::env(ECO_SLEW_TARGET_PS)
define_corners fast
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set report [open $::env(ECO_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc extract_and_time {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
sta::set_analysis_type_cmd on_chip_variation
set_max_transition $target [current_design]
extract_and_time

# SLEW VIOLATORS
# report_check_types lists pin, limit, slew, slack and (VIOLATED); the count must match the timer's own.
proc slew_violators {} {
  with_output_to_variable listing {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    }
  }
  if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
    error "eco_split.tcl: read [expr {[llength $pins] / 2}] slew violators of [sta::max_slew_violation_count]"
  }
  return $pins
}

set violators [slew_violators]
set worst 0.0
set nets {}
foreach {pin slew} $violators {
  if {$slew > $worst} {
    set worst $slew
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend nets $net $pin
}
say [format "before: %d pins over %s ps at the fast corner on %d nets, worst %.1f ps" \
  [expr {[llength $violators] / 2}] $target [dict size $nets] $worst]
if {![dict size $nets]} {
  say "no net to split"
  close $report
  # A database written after the extraction loses its patch rectangles (probe rcx-1): the input goes on unchanged.
  file copy -force $::env(ECO_INPUT_DB) $::env(ECO_OUTPUT_DB)
  exit
}

# FILLER RUNS
# Fillers by row, west to east. A run is a chain of abutting fillers in one row.
set fill_masters $::env(FILL_CELLS)
set rows {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst [$inst getName]]
}
set ::gone {}

proc nearest_run {cx cy width} {
  set best ""
  set best_distance ""
  dict for {y fillers} $::rows {
    set fillers [lsort -integer -index 0 $fillers]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fillers $first 0]
      set end $start
      set chosen {}
      for {set i $first} {$i < $count && $end - $start < $width} {incr i} {
        lassign [lindex $fillers $i] x w inst name
        if {$x != $end || [dict exists $::gone $name]} {
          break
        }
        set end [expr {$x + $w}]
        lappend chosen $inst
      }
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $cx) + abs($y - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $start $y $chosen]
      }
    }
  }
  return $best
}

# SPLIT
set buffer_master [$db findMaster $::env(ECO_SPLIT_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "eco_split.tcl: no master $::env(ECO_SPLIT_BUFFER)"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set index 0
set removed_fillers {}
set new_buffers {}
dict for {net_name pins} $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "eco_split.tcl: net $net_name not found or not a signal net"
  }
  # Sinks as the timer names them, with the database's pin for the place.
  set driver ""
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output"} {
      set driver $iterm
    } else {
      lappend sinks [list $pin $iterm]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    error "eco_split.tcl: net $net_name has no single cell driver"
  }
  lassign [$driver getAvgXY] ok dx dy
  set far_limit 0
  set placed {}
  foreach sink $sinks {
    lassign $sink pin iterm
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend placed [list $pin $x $y $distance]
    if {$distance > $far_limit} {
      set far_limit $distance
    }
  }
  set far_limit [expr {$far_limit / 2}]
  set far {}
  set sx 0
  set sy 0
  foreach entry $placed {
    lassign $entry pin x y distance
    if {$distance > $far_limit} {
      lappend far $pin
      incr sx $x
      incr sy $y
    }
  }
  if {[llength $far] < 2} {
    error "eco_split.tcl: net $net_name has fewer than two far sinks to split off"
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set run [nearest_run $cx $cy [$buffer_master getWidth]]
  if {$run eq ""} {
    error "eco_split.tcl: no run of fillers wide enough for $::env(ECO_SPLIT_BUFFER)"
  }
  lassign $run bx by fillers
  set orient [[lindex $fillers 0] getOrient]
  set filler_names {}
  foreach filler $fillers {
    lappend filler_names [$filler getName]
    dict set ::gone [$filler getName] 1
    odb::dbInst_destroy $filler
  }
  lappend removed_fillers {*}$filler_names
  incr index
  say [format "net %s: driver %s at (%.3f, %.3f), %d sinks, farthest %.1f um; %d sinks beyond %.1f um, centroid (%.3f, %.3f)" \
    $net_name [[$driver getInst] getName] [microns $dx] [microns $dy] [llength $sinks] [microns [expr {2 * $far_limit}]] \
    [llength $far] [microns $far_limit] [microns $cx] [microns $cy]]
  insert_buffer -buffer_cell [$buffer_master getName] -net $net_name -load_pins $far \
    -buffer_name eco_split_$index -net_name eco_split_${index}_net -location [list [microns $bx] [microns $by]]
  # The buffer is the new driver of the far sinks; the command may number the names it was given.
  set buffer ""
  foreach iterm [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne [$buffer_master getName]} {
    error "eco_split.tcl: the far sinks of $net_name are not driven by a new $::env(ECO_SPLIT_BUFFER)"
  }
  $buffer setOrient $orient
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend new_buffers $buffer
  say [format "  buffer %s (%s) at (%.3f, %.3f) %s, output net %s, in place of %d fillers: %s" \
    [$buffer getName] [$buffer_master getName] [microns $bx] [microns $by] $orient \
    [[[$buffer findITerm Y] getNet] getName] [llength $filler_names] [join $filler_names " "]]
}
global_connect
global_route -end_incremental

# DETAILED ROUTE
# Every signal wire goes; power and ground stay. The router works from the guides, as the flow's own route does.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
say "signal wires removed for the new route: $destroyed"
close $report
write_db $::env(ECO_OUTPUT_DB)
