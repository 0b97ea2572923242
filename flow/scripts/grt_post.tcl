# AFTER GLOBAL ROUTE
# The tree was balanced on placement estimates, which model every clock wire on M5. Here the branches are balanced
# again and the SRAM feeds picked again on global-route parasitics, the scan chains are stitched again from those
# arrivals, and only then are slew, setup and hold repaired. The stock repair after global route is skipped, so that
# none of it runs on the old chains.
source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]
set refresh {
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# CLOCK LEAF DETOURS
# A leaf clock net that global route sent far round a crowded region gives the loads beyond its widest gap to a copy
# of its driver placed among them, and the changed nets are routed again. The branch balance below then sees the
# copies.
source $::env(FLOW_SCRIPTS)/clock_detour.tcl
set detour_guides $::env(RESULTS_DIR)/clock_detour.guide
set detour_serial 0
for {set round 1} {$round <= $::env(CLOCK_DETOUR_ROUNDS)} {incr round} {
  set leaf_nets [leaf_clock_nets $block]
  set detours [clock_detours $leaf_nets $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_SLACK) $detour_guides]
  puts "Clock detours on global route, round $round: [llength $detours] of [llength $leaf_nets] leaf nets"
  if {![llength $detours]} {
    break
  }
  foreach detour $detours {
    lassign $detour net length hpwl
    set net_name [$net getName]
    lassign [split_detour $net [incr detour_serial]] name moved gap
    puts [format "  %s: %.1f um routed for %.1f um of half-perimeter; %d loads beyond a %.1f um gap moved to %s" \
      $net_name $length $hpwl $moved $gap $name]
  }
  eval $refresh
}

# BRANCHES
set trunk_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_(trunk|htree|tap)_}]
set roots [dict create clk_noc [list [[output_of [$block findInst clock_noc_root]] getNet]]]
foreach tap [lsearch -all -inline -regexp $trunk_cells {^clock_tap_[a-z]+_[a-z]+$}] {
  dict lappend roots clk_core [[output_of [$block findInst $tap]] getNet]
}
set branches {}
dict for {clock nets} $roots {
  foreach root $nets {
    set branches [dict merge $branches [branches_below $root $clock]]
  }
}

# Delay cells of a branch, from the root side, found above the pins that the balance moves
proc delay_chain {moved} {
  set chain {}
  set net [[lindex $moved 0] getNet]
  while {1} {
    set driver [[driver_of $net] getInst]
    if {![string match clock_delay_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# BRANCH BALANCE
# A clock's target is the latest branch that has no delay cell, since only delay cells can be taken off. Later
# branches lose delay cells and earlier ones gain them, one step's worth for each whole step of difference. A
# branch that lost cells gains none afterwards.
set step $::env(CLOCK_DELAY_STEP)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set serial 0
set added_total 0
set removed_total 0
set trimmed {}
set changes {}
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set means {}
  dict for {name branch} $branches {
    lassign $branch clock moved pins
    if {[llength $pins]} {
      dict set means $name [mean [lmap pin $pins {arrival_ps $pin}]]
    }
  }
  if {[dict size $changes]} {
    set gained 0.0
    set count 0
    dict for {name change} $changes {
      set gained [expr {$gained + [dict get $means $name] - [dict get $before $name]}]
      incr count $change
    }
    if {$count != 0 && $gained / $count > 5.0} {
      set step [expr {$gained / $count}]
    }
  }
  set target {}
  foreach clock [dict keys $roots] {
    set free_means {}
    set clock_means {}
    dict for {name mean_ps} $means {
      lassign [dict get $branches $name] branch_clock moved
      if {$branch_clock ne $clock} {
        continue
      }
      lappend clock_means $mean_ps
      if {![llength [delay_chain $moved]]} {
        lappend free_means $mean_ps
      }
    }
    dict set target $clock [tcl::mathfunc::max {*}[expr {[llength $free_means] ? $free_means : $clock_means}]]
    puts [format "Branch balance on global route, round %d, %s: %d branches, means from %.1f to %.1f ps, target %.1f ps, step %.1f ps" \
      $round $clock [llength $clock_means] [tcl::mathfunc::min {*}$clock_means] [tcl::mathfunc::max {*}$clock_means] \
      [dict get $target $clock] $step]
  }
  if {$round == 4} {
    break
  }

  set before $means
  set changes {}
  dict for {name mean_ps} $means {
    lassign [dict get $branches $name] clock moved
    set difference [expr {$mean_ps - [dict get $target $clock]}]
    set chain [delay_chain $moved]
    if {$difference > 0.5 * $step && [llength $chain]} {
      set count [expr {min([llength $chain], max(1, int(round($difference / $step))))}]
      foreach delay [lrange $chain end-[expr {$count - 1}] end] {
        set feed [[$delay findITerm A] getNet]
        set out [[$delay findITerm Y] getNet]
        foreach pin [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
          $pin disconnect
          $pin connect $feed
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $out
      }
      dict set changes $name [expr {-$count}]
      dict set trimmed $name 1
      incr removed_total $count
    } elseif {$difference < -$step && ![dict exists $trimmed $name]} {
      set count [expr {int(floor(-$difference / $step))}]
      set feed [[lindex $moved 0] getNet]
      set box [[[lindex $moved 0] getInst] getBBox]
      for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst "clock_delay_[incr serial]"] ne "NULL"} {}
        set delay [odb::dbInst_create $block $delay_master "clock_delay_$serial"]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        $delay setSourceType TIMING
        set net [odb::dbNet_create $block "clock_delay_${serial}_out"]
        $net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        set feed $net
      }
      foreach pin $moved {
        $pin disconnect
        $pin connect $feed
      }
      dict set changes $name $count
      incr added_total $count
    }
  }
  puts "Branch balance on global route, round $round: [dict size $changes] branches changed"
  if {![dict size $changes]} {
    break
  }
  eval $refresh
}
puts "Branch balance on global route: $added_total delay cells added and $removed_total taken off, [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]] in the tree"

# CONSTRAINTS WITH THE BALANCED TREE
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# SRAM FEEDS
# Each SRAM keeps the buffer placed after the tree, and its feeding point is picked again.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set srams {}
set buffers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams $inst
    lappend buffers [[driver_of [[$inst findITerm clk] getNet]] getInst]
  }
}
sta::worst_slack_cmd max
set earliest [earliest_register_ps clk_core]
set plans [sram_clock_plans $srams $::env(CLOCK_SRAM_LEAD) $earliest]
tune_sram_feeds $plans $buffers $refresh
tune_sram_flavours $plans $buffers $refresh
check_sram_clocks $plans $earliest 1

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl

# SCAN INPUT DELAY CELLS
# A chain's head flop is one buffer from its scan_in pin, and its routed hold came out 17 ps below the estimate here
# (run spare-1: -9.0 ps at the fast corner, which the hold ECO's swaps cannot mend). Each port buffer becomes a delay
# cell before the repair, with a second delay cell after it, on a path with over 300 ps of setup slack. The port
# delays count from the clock's mean arrival, and a head flop behind a clock gate is clocked up to 36 ps after it:
# with one delay cell (45 ps at the fast corner) the head of chain 13 still missed hold by 5.1 ps routed (run spare-2).
# The repair resized 12 of the 16 port buffers back to plain buffers (HB1xp67 and BUFx2) when they were left free, so
# both delay cells stay dont_touch through both repairs; a net that a delay cell cannot drive gets a buffer after it.
set scan_in_master [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER_CELL)]
set ::scan_in_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]]} {
    $inst swapMaster $scan_in_master
    lappend ::scan_in_buffers $inst
  }
}
if {[llength $::scan_in_buffers] == 0} {
  error "no scan_in_buffer_* instance found"
}
# insert_buffer stops (EST-0104) on the nets that the restitch marked stale until an estimate from placement is made.
estimate_parasitics -placement
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::scan_in_buffers] {
  set index [string range [$inst getName] [string length scan_in_buffer_] end]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  lassign [$inst getLocation] x y
  set units [[ord::get_db] getDbuPerMicron]
  insert_buffer -buffer_cell $::env(SCAN_IN_BUFFER_CELL) -net [$net getName] -buffer_name scan_in_delay_${index}_ \
    -net_name scan_in_delay_${index}_ -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  # insert_buffer appends a number to the names it is given (scan_in_delay_13_11213). The cell keeps that name: the
  # router's incremental mode stopped (DRT-0297) on a cell named again after its insertion.
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match scan_in_delay_${index}_* [[lindex $loads 0] getName]]} {
    error "scan_in_delay_${index}_* was not inserted after [$inst getName]"
  }
  set delay [lindex $loads 0]
  lappend ::scan_in_buffers $delay
}

# REGISTER OUTPUT NETS
# The kit-update ECO mends a slew only by a faster flavour of the driver, and the update bars SLVT flip-flops, so a
# register's output net must keep its margin in the base. In runs spare-3 and spare-4 the 92 um net from
# u_fetch_scheduler/beat_data[113] to u_fetch_scheduler/_13313_ read 303.7 ps at the slow corner routed and 330.1 ps
# under the update (limit 320 ps), where placement parasitics had given it 193 ps and the repair left it alone. Each
# register output net whose loads read over REGISTER_NET_SLEW_PS with placement parasitics gets a buffer at its
# driver, of a kind whose flavour the kit-update ECO can change; the repair below then sees the new nets.
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$worst > $::env(REGISTER_NET_SLEW_PS)} {
      lappend register_nets [list [$net getName] [$inst getLocation] $worst]
    }
  }
}
set units [[ord::get_db] getDbuPerMicron]
set serial 0
foreach entry $register_nets {
  lassign $entry net_name location worst
  lassign $location x y
  insert_buffer -buffer_cell $::env(REGISTER_NET_BUFFER_CELL) -net $net_name -buffer_name register_net_buffer_[incr serial]_ \
    -net_name register_net_[set serial]_ -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts "Register output nets: [llength $register_nets] over $::env(REGISTER_NET_SLEW_PS) ps with placement parasitics, each given a $::env(REGISTER_NET_BUFFER_CELL) at its driver"

# INPUT HOLD GUARD
# A path from an input port is one or two cells long, and its routed hold came out up to about 12 ps below the
# estimate here: run spare-3's AXI read-data inputs to u_axi_read_port/beat, registers clocked 24 ps after clk_noc's
# mean arrival, read +8 ps or more after this repair and under 0 ps routed, and the hold ECO's flavour swaps took
# them only to +0.2 ps at the fast corner. For the repair below, the constraints are read from a copy of the SDC in
# which every input's minimum delay is INPUT_HOLD_GUARD_PS earlier, so that these paths are repaired to that much more
# hold than the rest; the SDC itself is read again after the repair.
# clear_sta drops every input delay, so the record that the SDC's port-delay procedures keep of ports with a reference
# pin is emptied too; kept, it refuses the next read's delays on the same ports.
proc read_constraints_with {sdc} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $sdc
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
}
set guard $::env(INPUT_HOLD_GUARD_PS)
set handle [open $::env(FLOW_SDC_FILE)]
set lines [split [read $handle] "\n"]
close $handle
set guarded {}
set guarded_lines 0
set input_min_lines 0
foreach line $lines {
  if {[regexp {^\s*set_input_delay .*-min } $line]} {
    incr input_min_lines
    if {[regsub { -min 0 } $line " -min -$guard " line]} {
      incr guarded_lines
    }
  }
  lappend guarded $line
}
if {$guarded_lines == 0 || $guarded_lines != $input_min_lines} {
  error "input hold guard: $guarded_lines of $input_min_lines minimum input delays in the SDC read '-min 0'"
}
set guarded_sdc $::env(RESULTS_DIR)/input_hold_guard.sdc
set handle [open $guarded_sdc w]
puts -nonewline $handle [join $guarded "\n"]
close $handle
read_constraints_with $guarded_sdc
puts "Input hold guard: $guarded_lines minimum input delays $guard ps earlier for the repair"

foreach inst $::scan_in_buffers {
  set_dont_touch [get_cells [$inst getName]]
}

# REPAIR
# The resizer stops (EST-0104) on nets that the edits above marked stale, and only an estimate from placement clears
# the mark, so one is made before the global-route estimate.
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
# Long nets are also cut at GLOBAL_ROUTE_MAX_WIRE_UM: the estimate from the global route read under 195 ps on nets of
# 137 to 194 um that routed at 300 to 330 ps in run spare-5, so no slew margin here covers them.
set repair_args [list -verbose -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(GLOBAL_ROUTE_MAX_WIRE_UM)]
if {[env_var_exists_and_non_empty CAP_MARGIN]} {
  lappend repair_args -cap_margin $::env(CAP_MARGIN)
}
log_cmd repair_design {*}$repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
foreach inst $::scan_in_buffers {
  unset_dont_touch [get_cells [$inst getName]]
  if {[[$inst getMaster] getName] ne $::env(SCAN_IN_BUFFER_CELL)} {
    error "[$inst getName] is [[$inst getMaster] getName] after repair, not $::env(SCAN_IN_BUFFER_CELL)"
  }
}
puts "Scan input delay cells: [llength $::scan_in_buffers] port buffers and delay cells are $::env(SCAN_IN_BUFFER_CELL) after repair"
read_constraints_with $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing
puts "Input hold guard: the SDC is read again; worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
global_route -start_incremental
detailed_placement
global_route -end_incremental
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
set leaf_nets [leaf_clock_nets $block]
set detours [clock_detours $leaf_nets $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_SLACK) $detour_guides]
puts "Clock detours after repair: [llength $detours] of [llength $leaf_nets] leaf nets"
foreach detour $detours {
  lassign $detour net length hpwl
  puts [format "  %s: %.1f um routed for %.1f um of half-perimeter" [$net getName] $length $hpwl]
}
report_worst_slack -max
report_worst_slack -min
