# AFTER THE LOCAL TREES
# The local trees are balanced against each other at the taps, the constraints are read again with the tree in place,
# the SRAM clock pins are hung on the register trees, and setup is then repaired with the HB delay cells free. Hold
# waits for global route, where the scan chains are stitched again from the balanced tree's arrivals.
source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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
# arrival lies closest to its target. The early clock covers part of the SRAM's derated hold time.
set first_guess 30.0 ;# ps that the SRAM's own buffer adds, until measured
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend srams $inst
  }
}
sta::worst_slack_cmd max
set earliest [earliest_register_ps clk_core]
set plans [sram_clock_plans $srams $::env(CLOCK_SRAM_LEAD) $earliest]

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
tune_sram_feeds $plans $buffers {estimate_parasitics -placement}
tune_sram_flavours $plans $buffers {estimate_parasitics -placement}
check_sram_clocks $plans $earliest 0

# SETUP REPAIR
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
