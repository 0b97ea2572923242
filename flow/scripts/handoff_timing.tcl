set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_TIMING_SDC)

write_timing_model -library_name compositor_$corner -cell_name compositor $::env(HANDOFF_DIR)/compositor_$corner.lib

# CLOCK LATENCY AT THE REGISTERS
# The rising edge's latest arrival at every register clock pin that the timer lists, by clock, for the chip's clock
# spine.
sta::worst_slack_cmd max
set latency [open $::env(HANDOFF_DIR)/compositor_${corner}_latency.txt w]
puts $latency "# clock latency from the port to the register clock pins, $corner corner, ps: clock sinks minimum mean maximum"
foreach clock {clk_core clk_noc} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "handoff_timing.tcl: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  if {![llength $arrivals]} {
    error "handoff_timing.tcl: no register clock pin on $clock"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts $latency [format "%s %d %.1f %.1f %.1f" $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
close $latency
