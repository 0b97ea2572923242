# KIT-UPDATE WHAT-IF
# One corner and one mode a session (WHATIF_CORNER, SIGNOFF_MODE). The first session extracts FLOW_CHECK_DB with the
# rules in WHATIF_RULES into WHATIF_SPEF, and the later ones read that SPEF. Cells keep their own Liberty timing, so
# the figures show what the heavier wires cost before any cell is replaced.
set corner $::env(WHATIF_CORNER)
set library_variable [dict get {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
define_corners $corner
foreach library $::env($library_variable) {
  read_liberty -corner $corner $library
}
read_db $::env(FLOW_CHECK_DB)

if {![file exists $::env(WHATIF_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(WHATIF_RULES)
  write_spef $::env(WHATIF_SPEF).part
  file rename -force $::env(WHATIF_SPEF).part $::env(WHATIF_SPEF)
}
read_spef $::env(WHATIF_SPEF)

# The SDC's port delays refer to the register nearest the mean clock arrival, which the extracted wires decide, so the
# SPEF is read again once the SDC is in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(WHATIF_SPEF)

# The SDC leaves the slew limit to the Liberty, so the specification's 0.32 ns is set here for every pin.
set_max_transition 320 [current_design]

# FIGURES
set report [open $::env(WHATIF_REPORT) w]
set mode $::env(SIGNOFF_MODE)
foreach delay {max min} kind {setup hold} {
  puts $report [format "%s %s %s wns_ps %.1f" $mode $corner $kind [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  puts $report [format "%s %s %s tns_ps %.1f" $mode $corner $kind [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
puts $report [format "%s %s slew violations %d" $mode $corner [sta::max_slew_violation_count]]
# The slew check's slack and limit come in the timer's user unit, the picosecond.
puts $report [format "%s %s slew worst_ps %.1f" $mode $corner \
  [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]]
puts $report [format "%s %s capacitance violations %d" $mode $corner [sta::max_capacitance_violation_count]]
close $report
puts "What-if figures written to $::env(WHATIF_REPORT)"
