# CLOCK AND SETUP ECO FOR THE KIT UPDATE
# The first sessions of the kit-update ECO, at the slow corner with the update's extraction. With ECO_STEP = clock,
# clock gates whose registers arrive later than ECO_CLOCK_LATEST_PS are listed for SLVT. Those swaps are applied to
# the database before the next session, because clock gates replaced inside a timing session left the timer with a
# setup slack of -1435 ps (run eco-r3). With ECO_STEP = setup, cells on each worst setup path under
# ECO_SETUP_TARGET_PS are swapped one flavour faster, the cell with the most hold slack at this corner first. A flavour
# swap moves no pin and no wire. The update bars SLVT flip-flops, so no register is made SLVT. The fast, typical and
# slow hold sessions (eco_hold.tcl) follow from these swaps. With ECO_STEP = slew, at the corner ECO_SLEW_CORNER
# (fast or slow), the driver of each pin over ECO_SLEW_TARGET_PS is listed one flavour faster. The kit-update ECO runs
# it at both: the update's heavier wires raise slew most at the fast corner, but run spare-3's ECO database failed the
# slew limit at the slow corner only (one pin at 0.3301 ns against 0.32 ns), when the step looked at the fast one.
set step $::env(ECO_STEP)
set corner slow
if {$step eq "slew"} {
  set corner $::env(ECO_SLEW_CORNER)
  if {$corner ni {fast slow}} {
    error "eco_setup.tcl: ECO_SLEW_CORNER is '$corner', not fast or slow"
  }
}
define_corners $corner
foreach library $::env([expr {$corner eq "fast" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES"}]) {
  read_liberty -corner $corner $library
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# PARASITICS
# The clock session extracts, and so does a setup session with ECO_EXTRACT = 1 (the frozen flow's). A flavour swap
# moves no wire, so the later sessions read the same SPEF.
if {$step eq "clock" || ([info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT))} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(ECO_SPEF)

set report [open $::env(ECO_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

proc slack_ps {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc faster_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![regexp {^(DFF|SDF|DHL|DLL)} $base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc write_swaps {swaps} {
  set handle [open $::env(ECO_SWAPS) w]
  dict for {name master} $swaps {
    puts $handle "$name $master"
  }
  close $handle
}

say [format "before  %-8s setup %8.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# CLOCK GATES ON LATE BRANCHES
if {$step eq "clock"} {
  set latest $::env(ECO_CLOCK_LATEST_PS)
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^ICG.*_ASAP7_75t_[LR]$} $master]} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set arrival [arrival_ps [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$arrival ne "" && $arrival > $worst} {
          set worst $arrival
        }
      }
    }
    if {$worst > $latest} {
      set name [get_full_name [get_cells [$inst getName]]]
      dict set swaps $name [faster_master $master]
      say [format "  clock gate %s, registers up to %.1f ps: %s -> %s" $name $worst $master [faster_master $master]]
    }
  }
  say "clock gates to swap faster: [dict size $swaps]"
  write_swaps $swaps
  close $report
  exit
}

# SLEW
# report_check_types lists the violators; each line is pin, limit, slew, slack and (VIOLATED).
if {$step eq "slew"} {
  set_max_transition $::env(ECO_SLEW_TARGET_PS) [current_design]
  with_output_to_variable listing {report_check_types -max_slew -violators}
  set swaps {}
  set pins 0
  foreach line [split $listing "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      continue
    }
    incr pins
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {[llength $driver] != 1} {
      say "  $pin at $slew ps: no single driving pin"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[faster_master $master] eq ""} {
      say "  $pin at $slew ps: driver $name ($master) has no faster flavour"
    } elseif {[string match spare_* $name]} {
      say "  $pin at $slew ps: driver $name is a spare cell and keeps its flavour"
    } elseif {![dict exists $swaps $name]} {
      dict set swaps $name [faster_master $master]
      say "  $pin at $slew ps: driver $name $master -> [faster_master $master]"
    }
  }
  if {$pins != [sta::max_slew_violation_count]} {
    error "eco_setup.tcl: read $pins slew violators of [sta::max_slew_violation_count] from report_check_types"
  }
  say "pins over $::env(ECO_SLEW_TARGET_PS) ps at the $corner corner: $pins, drivers to swap faster: [dict size $swaps]"
  write_swaps $swaps
  close $report
  exit
}

# SETUP
set target $::env(ECO_SETUP_TARGET_PS)
# A path from a scan_in pin carries data only while scan_en is high, in shift at the 100 MHz test clock, which the
# sign-off's shift mode times; the flow times it at clk_core only so that its hold is repaired. Its two delay cells
# would otherwise be swapped faster here and lose that hold, so such endpoints are listed and left.
set endpoints {}
set scan_heads {}
foreach end [find_timing_paths -corner $corner -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $target] {
  if {[string match {scan_in\[*} [get_full_name [get_property $end startpoint]]]} {
    lappend scan_heads [format "%s (%.1f ps)" [get_full_name [[$end vertex] pin]] [slack_ps $end]]
    continue
  }
  lappend endpoints [get_full_name [[$end vertex] pin]]
}
say "[llength $scan_heads] scan chain heads under the target, timed from scan_in at clk_core and left: $scan_heads"
say "[llength $endpoints] endpoints under the setup target of $target ps"
set original {}
set unmended {}
foreach endpoint $endpoints {
  set tried {}
  for {set round 0} {$round < 12} {incr round} {
    set paths [find_timing_paths -corner $corner -path_delay max -to [get_pins $endpoint] -group_path_count 1]
    if {![llength $paths]} {
      break
    }
    set path_end [lindex $paths 0]
    set slack [slack_ps $path_end]
    if {$slack >= $target} {
      break
    }
    # Candidates along the data path, ranked by the hold slack at the pin
    set candidates {}
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[lsearch -exact $tried $name] >= 0 || [dict exists $candidates $name]} {
        continue
      }
      set master [get_property $inst ref_name]
      # Spare cells keep their flavour for a later metal-only change.
      if {[faster_master $master] eq "" || [regexp {^(ICG|TIE|TAP|FILL|DECAP|fakeram)} $master]
          || [string match spare_* $name] || [string match scan_in_buffer_* $name]
          || [string match scan_in_delay_* $name]} {
        continue
      }
      set hold [get_property $pin slack_min]
      dict set candidates $name [expr {$hold eq "" ? 1e9 : $hold}]
    }
    if {![dict size $candidates]} {
      break
    }
    set name [lindex [lsort -real -decreasing -stride 2 -index 1 $candidates] 0]
    lappend tried $name
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    replace_cell $inst [lindex [get_lib_cells */[faster_master $master]] 0]
    say [format "  %s (%.1f ps): %s %s -> %s" $endpoint $slack $name $master [faster_master $master]]
  }
  set paths [find_timing_paths -corner $corner -path_delay max -to [get_pins $endpoint] -group_path_count 1]
  if {[llength $paths] && [slack_ps [lindex $paths 0]] < 0} {
    lappend unmended "$endpoint ([format %.1f [slack_ps [lindex $paths 0]]] ps)"
  }
}
set swaps {}
dict for {name master} $original {
  set final [get_property [get_cells $name] ref_name]
  if {$final ne $master} {
    dict set swaps $name $final
  }
}
say "setup swaps: [dict size $swaps]"
foreach miss $unmended {
  say "still missing setup: $miss"
}
say [format "after   slow     setup %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $report
write_swaps $swaps
