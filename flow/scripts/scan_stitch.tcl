# SCAN STITCH
# The scan flops are stitched by location into SCAN_CHAINS chains, scan_in[i] to chain i to scan_out[i]. A chain holds
# the flops of one clock and edge only. Each synchronizer's first stage is followed by the stage it feeds, so that no
# chain ends on a first stage and the first stage drives nothing else. The flops have only QN, so every stage inverts
# the shifted data. Chains of one clock take equal shares of its flops, and each clock gets the number of chains that
# keeps the longest chain shortest.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] spare_clock.tcl]

proc buffer_between {name input_net output_net x y} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# DOMAINS, UNITS AND CHAINS PER DOMAIN
lassign [scan_domains $block] domain_of timer_name
set domain_units [scan_units $block $domain_of $timer_name]
lassign [chains_per_domain $domain_units $chain_count] sizes chains_of

# STITCH ORDER
# A domain's units are cut west to east into stripes of equal flop count. Each chain runs north through the west half
# of its stripe and back south through the east half, so both ends lie near the south edge.
set chains {}
dict for {domain unit_list} $domain_units {
  set count [dict get $chains_of $domain]
  set target [expr {double([dict get $sizes $domain]) / $count}]
  set stripe {}
  set filled 0
  set cut 1
  foreach unit [lsort -integer -index 0 $unit_list] {
    lappend stripe $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= round($cut * $target) && $cut < $count} {
      lappend chains [list $domain $stripe]
      set stripe {}
      incr cut
    }
  }
  lappend chains [list $domain $stripe]
}

set ordered {}
foreach chain $chains {
  lassign $chain domain stripe
  set sorted [lsort -integer -index 0 $stripe]
  set middle [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 1 [lrange $sorted 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $sorted $middle end]]
  set flops {}
  set x_sum 0
  foreach unit [concat $west $east] {
    lappend flops {*}[lindex $unit 2]
    incr x_sum [lindex $unit 0]
  }
  lappend ordered [list [expr {$x_sum / max(1, [llength $stripe])}] $domain $flops]
}
set ordered [lsort -integer -index 0 $ordered]

# CONNECTIONS
set report_chains {}
set index 0
foreach chain $ordered {
  lassign $chain centre domain flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch.tcl: no scan_in or scan_out port for chain $index"
  }
  set first [$block findInst [lindex $flops 0]]
  set last [$block findInst [lindex $flops end]]

  # Port buffers at both ends
  set in_net [$scan_in getNet]
  foreach iterm [$in_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        remove_dangling [$output getNet]
      }
    }
  }
  set first_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  lassign [flop_location $first] x y
  set pin_box [$scan_in getBBox]
  buffer_between "scan_in_buffer_$index" $in_net $first_net [$pin_box xMin] [expr {round(2.5 * $units)}]
  [$first findITerm SI] connect $first_net

  set previous $first
  foreach name [lrange $flops 1 end] {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  set old_out [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_${index}_buffered"]
  $scan_out connect $out_net
  set pin_box [$scan_out getBBox]
  buffer_between "scan_out_buffer_$index" [[$last findITerm QN] getNet] $out_net [$pin_box xMin] \
    [expr {round(2.5 * $units)}]
  if {$old_out ne "NULL"} {
    remove_dangling $old_out
  }

  lappend report_chains [list $index [lindex $domain 0] [lindex $domain 1] $flops]
  incr index
}

# CHAIN REPORT
# The scan shift simulation reads the order and the clock of every chain from this file.
write_chain_report $::env(REPORTS_DIR)/scan_chains.json $report_chains $timer_name

foreach chain $report_chains {
  lassign $chain index clock edge flops
  puts [format "Scan chain %2d: %-8s %4d flops, %s to %s" $index $clock [llength $flops] \
    [dict get $timer_name [lindex $flops 0]] [dict get $timer_name [lindex $flops end]]]
}

# SUPPLY CONNECTIONS
# Port buffers and the buffers of timing-driven placement join the supply nets before the database is saved.
global_connect
