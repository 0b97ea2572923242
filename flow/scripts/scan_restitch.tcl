# SCAN RESTITCH
# With the tree built, each shift hop should launch on a clock that arrives no earlier than its capture clock, so
# that it needs no hold delay. Chains keep their index, ports, clock and length from the stitch at placement.
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Scan inputs and scan_out ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop [$load getName]]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $loads
}

# Buffers and inverters between an input pin and the flop or port buffer that feeds it
proc feed_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]
        || [string match scan_in_buffer_* [$driver getName]]} {
      break
    }
    lappend cells [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set rx [expr {($x & $half) > 0}]
    set ry [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Position along a Hilbert curve whose first half covers the core, with the core's long side along the curve
proc curve_index {core x y} {
  set order 10
  set dx [$core dx]
  set dy [$core dy]
  set scale [expr {((1 << $order) - 1) / double(max(max($dx, $dy), 2 * min($dx, $dy)))}]
  set x [expr {round(($x - [$core xMin]) * $scale)}]
  set y [expr {round(($y - [$core yMin]) * $scale)}]
  return [expr {$dx >= $dy ? [hilbert_index $order $y $x] : [hilbert_index $order $x $y]}]
}

# Wire length in microns from the scan_in buffer through the flops to the scan_out buffer, the hops whose capture
# clock arrives later than the launch clock, the largest such difference, and the largest away from the two ends
proc chain_figures {flops start end arrival} {
  set block [ord::get_db_block]
  set points [list [flop_location $start]]
  foreach name $flops {
    lappend points [flop_location [$block findInst $name]]
  }
  lappend points [flop_location $end]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  set late 0
  set worst 0.0
  set inner 0.0
  set hop 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set gap [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
    if {$gap > 0} {
      incr late
      set worst [expr {max($worst, $gap)}]
      if {$hop > 0 && $hop < [llength $flops] - 2} {
        set inner [expr {max($inner, $gap)}]
      }
    }
    incr hop
  }
  return [list [expr {double($length) / [$block getDbUnitsPerMicron]}] $late $worst $inner]
}

# SCAN UNITS
lassign [scan_domains $block] domain_of timer_name
set domain_units [scan_units $block $domain_of $timer_name]
lassign [chains_per_domain $domain_units $chain_count] sizes chains_of

# CHAINS AS STITCHED
set old_chains {}
set old_indexes {}
set port_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
  set in_buffer [$block findInst "scan_in_buffer_$index"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan_restitch.tcl: chain $index has no scan_in_buffer_$index or scan_out_buffer_$index"
  }
  dict set port_buffers $index [list $in_buffer $out_buffer]
  set flops {}
  set loads [scan_loads [[$in_buffer findITerm Y] getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      error "scan_restitch.tcl: chain $index leads to [llength $loads] scan inputs after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      break
    }
    lappend flops $name
    set loads [scan_loads [[[$block findInst $name] findITerm QN] getNet]]
  }
  if {$name ne "scan_out\[$index\]"} {
    error "scan_restitch.tcl: chain $index ends at $name"
  }
  set domain [dict get $domain_of [lindex $flops 0]]
  foreach flop $flops {
    if {[dict get $domain_of $flop] ne $domain} {
      error "scan_restitch.tcl: chain $index mixes $domain with [dict get $domain_of $flop] at $flop"
    }
  }
  dict set old_chains $index $flops
  dict lappend old_indexes $domain $index
}
dict for {domain count} $chains_of {
  if {![dict exists $old_indexes $domain] || [llength [dict get $old_indexes $domain]] != $count} {
    error "scan_restitch.tcl: $domain had other chains than the $count it gets now"
  }
}

# CLOCK ARRIVALS
# The chain order follows each flop's latest arrival. The port delays count from the mean latency of the clock's
# registers at each corner, midway between early and late arrival (at_mean_arrival in the SDC), so the heads and
# tails are picked on that figure at every corner loaded.
if {[info commands ::clock_arrival::measure] eq ""} {
  error "scan_restitch.tcl: the SDC has not been read, so the mean clock latency is unknown"
}
set arrival {}
set latency {}
set latency_mean {}
foreach clock {clk_core clk_noc} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict set latency_mean $clock [dict map {corner seconds} $means {sta::time_sta_ui $seconds}]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $domain_of [$inst getName]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "scan_restitch.tcl: no clock arrival at [get_full_name $pin]"
    }
    dict set arrival [$inst getName] [sta::time_sta_ui [$path arrival]]
    dict set latency [$inst getName] [dict map {corner seconds} $corners {sta::time_sta_ui $seconds}]
  }
}
set leaf_driver {}
dict for {name domain} $domain_of {
  if {![dict exists $arrival $name]} {
    error "scan_restitch.tcl: no clock arrival at scan flop $name"
  }
  foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_driver $name [[$iterm getInst] getName]
    }
  }
}

# CHAINS
# Each domain's leaf branches are ordered along a Hilbert curve through their centroids, and the order is cut into
# chains of equal flop count. A synchronizer pair counts in the branch of its first stage, and a pair that would
# overfill a chain by one flop goes to the next one.
set core [$block getCoreArea]
set split_pairs 0
set new_chains {}
dict for {domain count} $chains_of {
  set branch_units {}
  foreach unit [dict get $domain_units $domain] {
    lassign $unit x y members
    set key [dict get $leaf_driver [lindex $members 0]]
    if {[llength $members] == 2 && [dict get $leaf_driver [lindex $members 1]] ne $key} {
      incr split_pairs
    }
    dict lappend branch_units $key $unit
  }
  set position_of {}
  set branch_curve {}
  dict for {key unit_list} $branch_units {
    set x_sum 0
    set y_sum 0
    foreach unit $unit_list {
      lassign $unit x y
      dict set position_of [lindex $unit 2 0] [curve_index $core $x $y]
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $unit_list]}]
    set y [expr {$y_sum / [llength $unit_list]}]
    lappend branch_curve [list $key [curve_index $core $x $y]]
  }
  set size [dict get $sizes $domain]
  set base [expr {$size / $count}]
  set longer [expr {$size % $count}]
  set shorter [expr {$count - $longer}]
  set chains {}
  set current {}
  set filled 0
  set deferred {}
  foreach key [lmap entry [lsort -integer -index 1 $branch_curve] {lindex $entry 0}] {
    set branch_sequence [lsort -integer -index 0 [lmap unit [dict get $branch_units $key] {
      list [dict get $position_of [lindex $unit 2 0]] $unit
    }]]
    foreach entry $branch_sequence {
      set unit [lindex $entry 1]
      set unit_size [llength [lindex $unit 2]]
      if {[llength $chains] == $count - 1} {
        lappend current $unit
        incr filled $unit_size
        continue
      }
      set cap [expr {$base + ($longer > 0)}]
      if {$filled + $unit_size > $cap} {
        lappend deferred $unit
      } else {
        lappend current $unit
        incr filled $unit_size
      }
      set least [expr {$shorter > 0 ? $base : $base + 1}]
      if {$filled == $cap || ($filled >= $least && [llength $deferred])} {
        lappend chains $current
        if {$filled > $base} {
          incr longer -1
        } else {
          incr shorter -1
        }
        set current $deferred
        set filled 0
        foreach unit $deferred {
          incr filled [llength [lindex $unit 2]]
        }
        set deferred {}
      }
    }
  }
  lappend chains [concat $current $deferred]
  foreach chain $chains {
    set length 0
    foreach unit $chain {
      incr length [llength [lindex $unit 2]]
    }
    if {$length < $size / $count || $length > ($size + $count - 1) / $count} {
      error "scan_restitch.tcl: a chain of $domain holds $length flops, against [expr {double($size) / $count}]"
    }
  }

  # Chains are matched to the domain's ports from west to east.
  set by_centre {}
  foreach chain $chains {
    set x_sum 0
    foreach unit $chain {
      incr x_sum [lindex $unit 0]
    }
    lappend by_centre [list [expr {$x_sum / [llength $chain]}] $chain]
  }
  set indexes [lsort -integer -index 1 [lmap index [dict get $old_indexes $domain] {
    list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
  }]]
  foreach entry [lsort -integer -index 0 $by_centre] port $indexes {
    dict set new_chains [lindex $port 0] [list $domain [lindex $entry 1]]
  }
}

# ORDER, HEAD AND TAIL
# The head should sit 1 ps above the clock's mean latency and the tail 1 ps below it, at every corner. A flop's
# miss is its largest distance from that aim over the corners, and the flop nearest the port buffer is taken among
# those that miss by no more than 2 ps, or by 1 ps more than the best where none is that close. Between head and
# tail the branches run from the latest mean arrival to the earliest. Inside a branch the flops follow the curve,
# because the flops of one leaf net arrive within a few ps of each other, and ordering them by arrival lengthened
# the scan wire from about 79 to 102 mm on release 1.0's database.
set report_chains {}
set branch_counts {}
foreach index [lsort -integer [dict keys $new_chains]] {
  lassign [dict get $new_chains $index] domain chain
  set means [dict get $latency_mean [lindex $domain 0]]
  lassign [dict get $port_buffers $index] in_buffer out_buffer
  set picked {}
  foreach {aim buffer} [list 1.0 $in_buffer -1.0 $out_buffer] {
    lassign [flop_location $buffer] port_x port_y
    set candidates {}
    foreach unit $chain {
      lassign $unit x y members
      if {[llength $members] != 1 || $unit in $picked} {
        continue
      }
      set miss 0.0
      dict for {corner mean} $means {
        set miss [expr {max($miss, abs([dict get $latency [lindex $members 0] $corner] - $mean - $aim))}]
      }
      lappend candidates [list $miss [expr {abs($x - $port_x) + abs($y - $port_y)}] $unit]
    }
    set allowed [expr {max(2.0, [lindex [lsort -real -index 0 $candidates] 0 0] + 1.0)}]
    set near [lmap entry $candidates {expr {[lindex $entry 0] <= $allowed ? $entry : [continue]}}]
    lappend picked [lindex [lsort -integer -index 1 $near] 0 2]
  }
  lassign $picked head tail

  set branch_units {}
  foreach unit $chain {
    if {$unit ne $head && $unit ne $tail} {
      dict lappend branch_units [dict get $leaf_driver [lindex $unit 2 0]] $unit
    }
  }
  set branches {}
  dict for {key unit_list} $branch_units {
    set flops [concat {*}[lmap unit $unit_list {lindex $unit 2}]]
    set branch_mean [expr {[tcl::mathop::+ {*}[lmap name $flops {dict get $arrival $name}]] / [llength $flops]}]
    set ordered [lsort -integer -index 0 [lmap unit $unit_list {
      list [curve_index $core [lindex $unit 0] [lindex $unit 1]] [lindex $unit 2]
    }]]
    lappend branches [list $branch_mean [concat {*}[lmap entry $ordered {lindex $entry 1}]]]
  }
  set flops [lindex $head 2]
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend flops {*}[lindex $branch 1]
  }
  lappend flops {*}[lindex $tail 2]
  lappend report_chains [list $index {*}$domain $flops]
  dict set branch_counts $index [dict size $branch_units]
}

# FIGURES BEFORE
set before {}
foreach chain $report_chains {
  lassign $chain index
  lassign [dict get $port_buffers $index] in_buffer out_buffer
  dict set before $index [chain_figures [dict get $old_chains $index] $in_buffer $out_buffer $arrival]
}

# CONNECTIONS
# Every scan input is taken off its net first and the emptied nets are removed afterwards, together with the hold
# cells and buffers that drove only them. Cells that also drive a functional load stay for the later repair.
set old_nets {}
set feeding_cells {}
dict for {name domain} $domain_of {
  set iterm [[$block findInst $name] findITerm SI]
  foreach cell [feed_cells $iterm] {
    dict set feeding_cells $cell 1
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
}
foreach chain $report_chains {
  lassign $chain index clock edge flops
  lassign [dict get $port_buffers $index] in_buffer out_buffer
  set previous_net [[$in_buffer findITerm Y] getNet]
  set position 0
  foreach name $flops {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${index}_hop_$position"]
      [$flop findITerm QN] connect $previous_net
    }
    incr position
  }
  set input [$out_buffer findITerm A]
  foreach cell [feed_cells $input] {
    dict set feeding_cells $cell 1
  }
  if {[$input getNet] ne "NULL"} {
    dict set old_nets [[$input getNet] getName] 1
  }
  $input disconnect
  $input connect $previous_net
}
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dangling $net {^(TIE|BUF|INV|HB)}
  }
}
set removed {}
set kept {}
foreach name [dict keys $feeding_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } else {
    dict incr kept [regsub {_ASAP7.*} [[$inst getMaster] getName] ""]
  }
}
set hold_removed [llength [lsearch -all -glob $removed hold*]]
puts "Scan restitch: [llength $removed] cells that fed scan inputs removed ($hold_removed hold cells), kept [join [lmap {master count} $kept {list $count $master}] {, }]"

# CHAIN REPORT
write_chain_report $::env(REPORTS_DIR)/scan_chains.json $report_chains $timer_name

set report [open $::env(REPORTS_DIR)/scan_restitch.rpt w]
set corners [dict keys [dict get $latency_mean clk_core]]
dict for {clock means} $latency_mean {
  puts $report "Mean register latency of $clock: [join [dict values [dict map {corner mean} $means {format "%.1f ps %s" $mean $corner}]] {, }]"
}
puts $report "Synchronizer pairs whose stages hang on different leaf drivers: $split_pairs"
puts $report "Cells that fed scan inputs: [llength $removed] removed, [tcl::mathop::+ 0 {*}[dict values $kept]] left with other loads"
puts $report "Head and tail: latency from the clock's mean, ps, at [join $corners {, }]. Late: hops that capture later than they launch, on the latest arrival."
puts $report ""
puts $report [format "%5s %-8s %5s %8s %-13s %-13s %11s %6s %10s %6s %6s %8s %8s" chain clock flops branches head tail \
  "late before" worst "late after" worst inner "wire um" "after um"]
set totals {late_before 0 late_after 0 worst_before 0.0 worst_after 0.0 inner_after 0.0 wire_before 0.0 wire_after 0.0}
foreach chain $report_chains {
  lassign $chain index clock edge flops
  lassign [dict get $port_buffers $index] in_buffer out_buffer
  lassign [dict get $before $index] wire_before late_before worst_before
  lassign [chain_figures $flops $in_buffer $out_buffer $arrival] wire_after late_after worst_after inner_after
  set offsets {}
  foreach flop [list [lindex $flops 0] [lindex $flops end]] {
    lappend offsets [join [lmap corner $corners {
      format %+.1f [expr {[dict get $latency $flop $corner] - [dict get $latency_mean $clock $corner]}]
    }] /]
  }
  puts $report [format "%5d %-8s %5d %8d %-13s %-13s %11d %6.1f %10d %6.1f %6.1f %8.0f %8.0f" $index $clock \
    [llength $flops] [dict get $branch_counts $index] {*}$offsets $late_before $worst_before $late_after $worst_after \
    $inner_after $wire_before $wire_after]
  puts [format "Scan chain %2d: %-8s %4d flops, head %s ps and tail %s ps from the mean, %d hops capture late (worst %.1f ps)" \
    $index $clock [llength $flops] {*}$offsets $late_after $worst_after]
  foreach key {late_before late_after} value [list $late_before $late_after] {
    dict incr totals $key $value
  }
  foreach key {worst_before worst_after inner_after} value [list $worst_before $worst_after $inner_after] {
    dict set totals $key [expr {max([dict get $totals $key], $value)}]
  }
  foreach key {wire_before wire_after} value [list $wire_before $wire_after] {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
dict with totals {
  puts $report [format "%5s %-8s %5s %8s %-13s %-13s %11d %6.1f %10d %6.1f %6.1f %8.0f %8.0f" all "" "" "" "" "" \
    $late_before $worst_before $late_after $worst_after $inner_after $wire_before $wire_after]
  puts [format "Scan restitch: %d hops capture late, down from %d; scan wire %.0f um, was %.0f um" \
    $late_after $late_before $wire_after $wire_before]
}
close $report
