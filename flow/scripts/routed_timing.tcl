# ROUTED TIMING
# Setup and hold on the routed database in FLOW_CHECK_DB with its extracted SPEF, for one corner a session
# (ROUTED_CORNER, slow or fast), so that no corner's delays leak into another's. The mode comes from SIGNOFF_MODE as
# in the SDC, and without it the flow's own constraints apply.
set corner $::env(ROUTED_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(FLOW_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $::env(ROUTED_SPEF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set report [open $::env(REPORTS_DIR)/routed_timing_${mode}_$corner.rpt w]
puts $report "Routed timing, mode $mode, $corner corner, extracted parasitics\n"
puts $report [format "%-12s %12s %12s %12s %12s" group "setup ps" "setup TNS ps" "hold ps" "hold TNS ps"]
foreach group {clk_core clk_noc} {
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    set worst [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
    lappend figures [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] [format %.1f $total]
  }
  puts $report [format "%-12s %12s %12s %12s %12s" $group {*}$figures]
}
close $report
puts "Routed timing written to $::env(REPORTS_DIR)/routed_timing_${mode}_$corner.rpt"
