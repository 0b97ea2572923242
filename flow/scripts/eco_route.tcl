# DETAILED ROUTE OF THE SPLIT ECO
# Routes the database that scripts/eco_split.tcl left without signal wires, in a session of its own that reads the
# libraries and the database and routes, as the flow's route stage does: routed in the split's own session, the
# database lost the router's patch rectangles (run eco-4). Then antenna repair as in the flow, the fillers back into
# the rest of each replaced run, and the slew at the fast corner with the update's extraction. It stops on any
# router violation left, on an unrouted net, an antenna violation and an illegal placement.
#
# Times are in the timer's user unit, the picosecond.
set target $::env(ECO_SLEW_TARGET_PS)
define_corners fast
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set_thread_count $::env(NUM_CORES)

set report [open $::env(ECO_REPORT) a]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc extract_and_time {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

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
    error "eco_route.tcl: read [expr {[llength $pins] / 2}] slew violators of [sta::max_slew_violation_count]"
  }
  return $pins
}

# A database with no split keeps its wires and needs no route.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {![llength $unrouted]} {
  say "every signal net keeps its wires: nothing to route"
  close $report
  write_db $::env(ECO_OUTPUT_DB)
  exit
}
say "signal nets to route: [llength $unrouted]"

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
say "antenna repair rounds: $antenna_rounds, nets still violating: $antenna_nets"

# The router's report lists one 'violation type:' line a violation.
set violations 0
set handle [open $::env(ECO_DRC_REPORT)]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
say "router violations left: $violations"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
say "nets with two or more pins and no wire: [llength $unrouted] [lrange $unrouted 0 9]"

# The rest of each replaced run takes fillers again.
filler_placement $fill_masters
global_connect
set placement_errors [catch {check_placement -verbose} placement_message]
say "check_placement: [expr {$placement_errors ? "failed: $placement_message" : "legal"}]"

if {$violations || [llength $unrouted] || $placement_errors || $antenna_nets} {
  close $report
  error "eco_route.tcl: the split database is not clean (see $::env(ECO_REPORT))"
}
# The database is written before the extraction below: written after it, in the same session, it lost every patch
# rectangle of the router's wires (146,612 of them; probe rcx-1).
write_db $::env(ECO_OUTPUT_DB)

# SLEW AFTER
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
sta::set_analysis_type_cmd on_chip_variation
set_max_transition $target [current_design]
extract_and_time
set violators [slew_violators]
set worst 0.0
foreach {pin slew} $violators {
  if {$slew > $worst} {
    set worst $slew
  }
}
say [format "after: %d pins over %s ps at the fast corner, worst %.1f ps" [expr {[llength $violators] / 2}] $target $worst]
foreach {pin slew} $violators {
  say "  $pin $slew ps"
}
close $report
