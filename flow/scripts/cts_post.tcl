# AFTER THE LOCAL TREES
# The local trees are balanced against each other at the taps, the constraints are read again with the tree in place,
# the SRAM clock pins are hung on the register trees, and timing is then repaired with the HB delay cells free.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The latest arrival of the clock's rising edge, at the slowest corner loaded
proc arrival_ps {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts_post.tcl: no clock arrival at [get_full_name $pin]"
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
  error "cts_post.tcl: net [$net getName] has no driver"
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

# TRUNK HELD IN PLACE
# The trunk and taps were legalized with the tree. They are fixed now, so that later legalization leaves the H where
# it was drawn.
set trunk_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_(trunk|htree|tap)_}]
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# BRANCH BALANCE
# Each tree is built from the netlist's geometry, so the branches do not all end at the same time. A branch is a
# clock gate with its registers, or the free registers on one leaf net. Each branch whose registers see the clock, on
# average, earlier than the latest branch of the same clock did before any was added gets as many delay buffers as
# fit whole into the difference, so that no branch ends up later than the target. The target stays fixed, because
# the added buffers move the other branches a little too. The first round guesses CLOCK_DELAY_STEP for a buffer.
# The stock builder built no net, so it did not mark the clocks as propagated. The timer sees the change only once
# the parasitics are estimated again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots [dict create clk_noc [list [[$block findBTerm clk_noc] getNet]]]
foreach tap [lsearch -all -inline -regexp $trunk_cells {^clock_tap_[a-z]+_[a-z]+$}] {
  dict lappend roots clk_core [[output_of [$block findInst $tap]] getNet]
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

set branches {}
dict for {clock nets} $roots {
  foreach root $nets {
    set branches [dict merge $branches [branches_below $root $clock]]
  }
}

set step $::env(CLOCK_DELAY_STEP)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set added_total 0
set delays 0
set previous {}
set own_step {}
set added {}
set chains {}
set settled {}
for {set round 1} {$round <= 5} {incr round} {
  sta::worst_slack_cmd max
  set means {}
  dict for {name branch} $branches {
    lassign $branch clock moved pins
    if {[llength $pins]} {
      dict set means $name [mean [lmap pin $pins {arrival_ps $pin}]]
    }
  }

  # A buffer's delay depends on what it drives, so a branch whose own buffers were slower than the average keeps
  # their step.
  if {$delays} {
    set gained 0.0
    dict for {name count} $previous {
      set gain [expr {[dict get $means $name] - [dict get $before $name]}]
      dict set own_step $name [expr {max(5.0, $gain / $count)}]
      set gained [expr {$gained + $gain}]
    }
    set step [expr {max(5.0, $gained / $delays)}]
  }
  foreach clock [dict keys $roots] {
    set clock_names [lmap name [dict keys $means] {
      expr {[lindex [dict get $branches $name] 0] eq $clock ? $name : [continue]}
    }]
    set clock_means [lmap name $clock_names {dict get $means $name}]
    if {$round == 1} {
      dict set target $clock [tcl::mathfunc::max {*}$clock_means]
    }
    puts [format "Branch balance, round %d, %s: %d branches, means from %.1f to %.1f ps, target %.1f ps, step %.1f ps" \
      $round $clock [llength $clock_means] [tcl::mathfunc::min {*}$clock_means] \
      [tcl::mathfunc::max {*}$clock_means] [dict get $target $clock] $step]
    set latest [lrange [lsort -real -decreasing -index 1 [lmap name $clock_names {list $name [dict get $means $name]}]] 0 2]
    foreach entry $latest {
      lassign $entry name mean_ps
      puts [format "  latest %.1f ps, %d delay buffers: %s" $mean_ps \
        [expr {[dict exists $added $name] ? [dict get $added $name] : 0}] $name]
    }
  }

  # A branch that now ends later than its target loses its last delay buffer and is left as it is.
  set removed 0
  dict for {name mean_ps} $means {
    lassign [dict get $branches $name] clock moved
    if {$mean_ps <= [dict get $target $clock] || ![dict exists $chains $name] || [dict exists $settled $name]} {
      continue
    }
    set last [lindex [dict get $chains $name] end]
    set feed [[$last findITerm A] getNet]
    set out [[$last findITerm Y] getNet]
    foreach pin $moved {
      $pin disconnect
      $pin connect $feed
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out
    dict set chains $name [lrange [dict get $chains $name] 0 end-1]
    dict set settled $name 1
    incr removed
  }
  if {$removed} {
    puts "Branch balance, round $round: took the last delay buffer off $removed branches that ended late"
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {name branch} $branches {
      lassign $branch clock moved pins
      if {[llength $pins]} {
        dict set means $name [mean [lmap pin $pins {arrival_ps $pin}]]
      }
    }
  }

  # The last round only checks.
  if {$round == 5} {
    break
  }

  # The first round puts at most one buffer on a branch, to measure its step.
  set before $means
  set previous {}
  set delays 0
  dict for {name mean_ps} $means {
    lassign [dict get $branches $name] clock moved
    if {[dict exists $settled $name]} {
      continue
    }
    set branch_step [expr {[dict exists $own_step $name] ? max([dict get $own_step $name], $step) : $step}]
    set count [expr {int(floor(([dict get $target $clock] - $mean_ps) / $branch_step))}]
    if {$round == 1} {
      set count [expr {min($count, 1)}]
    }
    if {$count <= 0} {
      continue
    }
    set feed [[lindex $moved 0] getNet]
    set box [[[lindex $moved 0] getInst] getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set delay [odb::dbInst_create $block $delay_master "clock_delay_[incr added_total]"]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      $delay setSourceType TIMING
      set net [odb::dbNet_create $block "clock_delay_${added_total}_out"]
      $net setSigType CLOCK
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      set feed $net
      dict lappend chains $name $delay
    }
    foreach pin $moved {
      $pin disconnect
      $pin connect $feed
    }
    dict set previous $name $count
    dict incr added $name $count
    incr delays $count
  }
  if {!$delays} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Branch balance: $added_total delay buffers"

# CONSTRAINTS WITH THE TREE
# With the tree built, the port delays count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM clock pin gets its own buffer beside the pin, fed from the ungated point of its register tree whose
# arrival lies closest to CLOCK_SRAM_LEAD ahead of the mean arrival at the registers that drive the SRAM's inputs.
# The early clock covers most of the SRAM's derated hold time. A second pass corrects the first pick with the delay
# that the new buffer and its wire actually add.
set lead $::env(CLOCK_SRAM_LEAD)
set first_guess 30.0 ;# ps that the SRAM's own buffer adds, until measured
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend srams $inst
  }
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

proc best_point {candidates pin target model} {
  lassign $model base slope
  set best ""
  foreach {point arrival} $candidates {
    set off [expr {abs($arrival + $base + $slope * [distance $pin $point] - $target)}]
    if {$best eq "" || $off < $best_off} {
      set best $point
      set best_off $off
    }
  }
  return $best
}

# Arrivals are all read before anything is changed, since every change leaves the timing stale. Points beyond
# CLOCK_SRAM_REACH of the SRAM clock pin are left out, unless fewer than three are within it.
sta::worst_slack_cmd max
set plans {}
foreach sram $srams {
  set registers [input_register_pins $sram]
  if {![llength $registers]} {
    error "cts_post.tcl: no register drives the inputs of [$sram getName]"
  }
  set points {}
  foreach register $registers {
    lappend points {*}[ungated_points [list $register]]
  }
  set clock_pin [$sram findITerm clk]
  set points [lsort -real -index 1 [lmap point [lsort -unique $points] {list $point [distance $clock_pin $point]}]]
  if {![llength $points]} {
    error "cts_post.tcl: no ungated clock point above the registers of [$sram getName]"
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
  lappend plans [list $sram $registers $candidates [expr {$register_mean - $lead}]]
}

set model [list $first_guess 0.5]
set buffers {}
foreach plan $plans {
  lassign $plan sram registers candidates target
  set clock_pin [$sram findITerm clk]
  set box [$sram getBBox]
  set pin_box [$clock_pin getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] - round(1.5 * $units)}]
  } else {
    set x [expr {[$box xMax] + round(0.5 * $units)}]
  }
  set y [expr {[$pin_box yMin] - round(0.5 * $units)}]
  set name "clock_sram_[llength $buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  [$buffer findITerm A] connect [[best_point $candidates $clock_pin $target $model] getNet]
  lappend buffers $buffer
}
detailed_placement
estimate_parasitics -placement

set samples {}
foreach pass {1 2 3} {
  sta::worst_slack_cmd max
  foreach plan $plans buffer $buffers {
    set sram [lindex $plan 0]
    set feed [driver_of [[$buffer findITerm A] getNet]]
    lappend samples [list [distance [$sram findITerm clk] $feed] \
      [expr {[arrival_ps [$sram findITerm clk]] - [arrival_ps $feed]}]]
  }
  set model [fit $samples]
  puts [format "SRAM clock, pass %d: %.1f ps + %.2f ps/um from the feeding point" $pass {*}$model]
  foreach plan $plans buffer $buffers {
    lassign $plan sram registers candidates target
    set input [$buffer findITerm A]
    set net [[best_point $candidates [$sram findITerm clk] $target $model] getNet]
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
foreach plan $plans {
  lassign $plan sram registers
  set register_mean [mean [lmap pin $registers {arrival_ps $pin}]]
  set arrival [arrival_ps [$sram findITerm clk]]
  puts [format "SRAM clock: %s at %.1f ps, %.1f ps ahead of its %d input registers" [$sram getName] $arrival \
    [expr {$register_mean - $arrival}] [llength $registers]]
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
