# The latest arrival of the clock's rising edge, at the slowest corner loaded
proc arrival_ps {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock_common.tcl: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_common.tcl: net [$net getName] has no driver"
}

# Register clock pins below a net, through buffers
proc register_pins {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend pins $iterm
        } elseif {[set output [output_of $inst]] ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}


# Branches below a root: each clock gate, moved as its clock pin, and each leaf net's free registers, moved together
proc branches_below {root clock} {
  set branches {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set free {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match ICG* [$master getName]]} {
          dict set branches [$inst getName] [list $clock [list $iterm] [register_pins [[$inst findITerm GCLK] getNet]]]
        } elseif {[$master isSequential]} {
          lappend free $iterm
        } elseif {[set output [output_of $inst]] ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
      # A leaf buffer that drives only free registers is delayed at its input, so that the delay buffers never
      # drive the registers themselves.
      if {![llength $free]} {
        continue
      }
      set moved $free
      if {$net ne $root && [llength $free] == [llength [$net getITerms]] - 1} {
        set driver [[driver_of $net] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set moved [list [$driver findITerm A]]
        }
      }
      dict set branches "leaf [$net getName]" [list $clock $moved $free]
    }
    set frontier $next
  }
  return $branches
}

proc input_register_pins {sram} {
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
  }
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

# Buffer outputs from the registers up to the tap, above any clock gate
proc ungated_points {register_pins} {
  set points {}
  set seen {}
  foreach pin $register_pins {
    set net [$pin getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set points {}
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      if {![string match BUF* $master]} {
        break
      }
      lappend points $driver
      if {[string match clock_tap_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $points]
}


proc distance {pin point} {
  set a [$pin getBBox]
  set b [[$point getInst] getBBox]
  return [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The delay from the feeding point to the SRAM pin (the feed wire, the new buffer and its wire) is modelled as
# base + slope * distance and fitted again after each pass to what was measured.
proc fit {samples} {
  set count [llength $samples]
  set mean_d [mean [lmap sample $samples {lindex $sample 0}]]
  set mean_a [mean [lmap sample $samples {lindex $sample 1}]]
  set covariance 0.0
  set variance 0.0
  foreach sample $samples {
    lassign $sample d a
    set covariance [expr {$covariance + ($d - $mean_d) * ($a - $mean_a)}]
    set variance [expr {$variance + ($d - $mean_d) ** 2}]
  }
  set slope [expr {$variance > 1.0 ? max(0.0, $covariance / $variance) : 0.0}]
  return [list [expr {$mean_a - $slope * $mean_d}] $slope]
}

proc best_point {candidates pin target model {skip {}}} {
  lassign $model base slope
  set best ""
  foreach {point arrival} $candidates {
    if {[[$point getNet] getName] in $skip} {
      continue
    }
    set off [expr {abs($arrival + $base + $slope * [distance $pin $point] - $target)}]
    if {$best eq "" || $off < $best_off} {
      set best $point
      set best_off $off
    }
  }
  return $best
}

# The latest arrival at the earliest flip-flop of a clock
proc earliest_register_ps {clock} {
  set earliest ""
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [set pin [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    set arrival [arrival_ps $pin]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "clock_common.tcl: no flip-flop on $clock"
  }
  return $earliest
}

# SRAM CLOCK PLANS
# Each SRAM clock pin should lead the mean of its input registers by up to the given lead, but never arrive before
# the clock's earliest register, where it would widen the skew. The target keeps 10 ps from that bound, or half the
# window where the window is narrower. Arrivals are all read before anything is changed,
# since every change leaves the timing stale. Points beyond CLOCK_SRAM_REACH of the SRAM clock pin are left out,
# unless fewer than three are within it.
proc sram_clock_plans {srams lead earliest} {
  sta::worst_slack_cmd max
  set plans {}
  foreach sram $srams {
    set registers [input_register_pins $sram]
    if {![llength $registers]} {
      error "clock_common.tcl: no register drives the inputs of [$sram getName]"
    }
    set points {}
    foreach register $registers {
      lappend points {*}[ungated_points [list $register]]
    }
    set clock_pin [$sram findITerm clk]
    set points [lsort -real -index 1 [lmap point [lsort -unique $points] {list $point [distance $clock_pin $point]}]]
    if {![llength $points]} {
      error "clock_common.tcl: no ungated clock point above the registers of [$sram getName]"
    }
    set near [lmap entry $points {expr {[lindex $entry 1] <= $::env(CLOCK_SRAM_REACH) ? [lindex $entry 0] : [continue]}}]
    if {[llength $near] < 3} {
      set near [lmap entry [lrange $points 0 9] {lindex $entry 0}]
    }
    set candidates {}
    foreach point $near {
      lappend candidates $point [arrival_ps $point]
    }
    set register_mean [mean [lmap pin $registers {arrival_ps $pin}]]
    set floor [expr {$earliest + min(10.0, 0.5 * max(0.0, $register_mean - $earliest))}]
    lappend plans [list $sram $registers $candidates [expr {max($register_mean - $lead, $floor)}]]
  }
  return $plans
}

# SRAM FEEDS
# The delay from the feeding point to the SRAM pin (the feed wire, the SRAM's buffer and its wire) is fitted after
# each pass to what was measured, and every buffer is then moved to the point closest to its target. From the second
# pass on, each SRAM's own residual against the fit is taken off its target too. The residual differs from point to
# point, so an SRAM still more than 3 ps off then tries its next best points, and keeps the closest it measured.
proc tune_sram_feeds {plans buffers refresh} {
  set samples {}
  set closest {}
  set tried {}
  foreach pass {1 2 3 4 5 6 7 8 9 10} {
    sta::worst_slack_cmd max
    set measured {}
    set index 0
    foreach plan $plans buffer $buffers {
      lassign $plan sram registers candidates target
      set net [[$buffer findITerm A] getNet]
      set feed [driver_of $net]
      set arrival [arrival_ps [$sram findITerm clk]]
      set sample [list [distance [$sram findITerm clk] $feed] [expr {$arrival - [arrival_ps $feed]}]]
      lappend samples $sample
      lappend measured $sample
      dict lappend tried $index [$net getName]
      set off [expr {abs($arrival - $target)}]
      if {![dict exists $closest $index] || $off < [lindex [dict get $closest $index] 1]} {
        dict set closest $index [list $net $off]
      }
      incr index
    }
    if {$pass == 10} {
      break
    }
    set model [fit $samples]
    lassign $model base slope
    set moved 0
    set index 0
    foreach plan $plans buffer $buffers sample $measured {
      lassign $plan sram registers candidates target
      lassign $sample feed_distance feed_delay
      set residual [expr {$pass > 1 ? $feed_delay - $base - $slope * $feed_distance : 0.0}]
      set skip [expr {$pass > 5 ? [dict get $tried $index] : {}}]
      set point [expr {$pass > 5 && [lindex [dict get $closest $index] 1] <= 3.0 ? "" :
        [best_point $candidates [$sram findITerm clk] [expr {$target - $residual}] $model $skip]}]
      set input [$buffer findITerm A]
      set net [expr {$point eq "" ? [lindex [dict get $closest $index] 0] : [$point getNet]}]
      if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        incr moved
      }
      incr index
    }
    puts [format "SRAM clock, pass %d: %.1f ps + %.2f ps/um from the feeding point, %d feeds moved" $pass $base \
      $slope $moved]
    eval $refresh
  }

  set index 0
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    set net [lindex [dict get $closest $index] 0]
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    }
    incr index
  }
  eval $refresh
}

# SRAM BUFFER FLAVOURS
# The feeding points lie on a coarse grid of arrivals, so the flavour of each SRAM's buffer trims what is left. Every
# buffer is tried in each flavour, and each keeps the one that lands closest to its target.
proc tune_sram_flavours {plans buffers refresh} {
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} [[[lindex $buffers 0] getMaster] getName] -> stem
  set arrivals {}
  foreach flavour {L SL R} {
    set master [[ord::get_db] findMaster "${stem}$flavour"]
    foreach buffer $buffers {
      $buffer swapMaster $master
    }
    eval $refresh
    sta::worst_slack_cmd max
    foreach plan $plans {
      dict lappend arrivals $flavour [arrival_ps [[lindex $plan 0] findITerm clk]]
    }
  }
  set index 0
  foreach plan $plans buffer $buffers {
    set target [lindex $plan 3]
    set best ""
    foreach flavour {L SL R} {
      set off [expr {abs([lindex [dict get $arrivals $flavour] $index] - $target)}]
      if {$best eq "" || $off < $best_off} {
        set best $flavour
        set best_off $off
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster "${stem}$best"]
    incr index
  }
  eval $refresh
}

# SRAM CLOCK BOUNDS
# On global-route parasitics the hook stops when an SRAM clock pin arrives after the mean of its input registers or
# before the clock's earliest register. On placement estimates the feeds are picked again later, so it only reports.
proc check_sram_clocks {plans earliest strict} {
  sta::worst_slack_cmd max
  set outside 0
  foreach plan $plans {
    lassign $plan sram registers candidates target
    set register_mean [mean [lmap pin $registers {arrival_ps $pin}]]
    set arrival [arrival_ps [$sram findITerm clk]]
    set verdict [expr {$arrival > $register_mean || $arrival < $earliest ? "outside" : "inside"}]
    puts [format "SRAM clock: %s at %.1f ps (target %.1f), %.1f ps ahead of its %d input registers, %.1f ps after the earliest register, %s" \
      [$sram getName] $arrival $target [expr {$register_mean - $arrival}] [llength $registers] \
      [expr {$arrival - $earliest}] $verdict]
    if {$verdict eq "outside"} {
      incr outside
    }
  }
  if {$outside && $strict} {
    error "clock_common.tcl: $outside SRAM clock pins arrive outside their bounds"
  }
  puts "SRAM clock: $outside pins outside their bounds"
}
