# CLOCK TRUNK AND H-TREE
# clk_core enters at the southwest corner. A buffered trunk runs east along the south edge and north up the centre of
# the core to the root of an H-tree, whose four taps lie on the middle channel of each half of the SRAM row, one in
# the south band and one at the height of the northern sinks. Every clk_core sink is moved to the tap of its quadrant,
# and the stock tree builder then grows a local tree below each tap. The SRAM clock pins are taken off the net here
# and hung on the register trees after the local trees are built.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set centre_x [expr {($core_left + $core_right) / 2}]

# The tree builder and the repairs estimate clock wires on M5, whose resistance is a third of the platform's
# average clock layer.
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM ROW
set sram_master [$db findMaster fakeram_256x128]
if {$sram_master eq "NULL"} {
  error "cts_trunk.tcl: no master fakeram_256x128"
}
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  error "cts_trunk.tcl: no instance of fakeram_256x128"
}
set sram_boxes {}
set row_bottom $core_top
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
  set box [$inst getBBox]
  lappend sram_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$inst getOrient]]
  set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
}

# A channel lies between an SRAM placed MY (pins east) and the R0 neighbour that faces it.
set channels {}
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
  if {[lindex $left 4] eq "MY" && [lindex $right 4] eq "R0"} {
    lappend channels [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
  }
}
if {[llength $channels] < 2} {
  error "cts_trunk.tcl: found [llength $channels] facing SRAM pairs, so there is no channel for the north taps"
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set tap_x [dict create \
  west [nearest $channels [expr {($core_left + $centre_x) / 2}]] \
  east [nearest $channels [expr {($centre_x + $core_right) / 2}]]]

proc over_sram {x y} {
  foreach box $::clock_sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 1
    }
  }
  return 0
}
set ::clock_sram_boxes $sram_boxes

# SRAM CLOCK PINS
set core_clock [[$block findBTerm clk_core] getNet]
set sram_count 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr sram_count
  }
}
puts "Clock trunk: took $sram_count SRAM clock pins off [$core_clock getName]"

# CLOCK GATE CLONES
# A clock gate that drives more than CLOCK_GATE_LOADS registers is split into clones, one for each group of nearby
# registers, found by halving the group's box along its longer side. Every clone shares the gate's enable and test
# enable and hangs on the tree as one sink, so the gate becomes the last stage before its registers. The gated and the
# free registers then see the same number of tree levels, and no tree is needed below a gate.
proc split_by_location {pins limit {span 1e9}} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [centre_of [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre_of [$pin getInst]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [centre_of [$pin getInst]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_by_location $first $limit $span] [split_by_location $second $limit $span]]
}

proc mean_location {pins} {
  set xs [lmap pin $pins {lindex [centre_of [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre_of [$pin getInst]] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc place_at {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

set gate_loads $::env(CLOCK_GATE_LOADS)
set clone_count 0
set split_gates 0
set clone_groups {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_by_location $loads $gate_loads $::env(CLOCK_GROUP_SPAN)]
  place_at $gate {*}[mean_location [lindex $groups 0]]
  if {[llength $groups] == 1} {
    continue
  }
  incr split_gates
  set index 0
  set clones {}
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone_[incr index]"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    $clone setSourceType TIMING
    place_at $clone {*}[mean_location $group]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr clone_count
    lappend clones $clone
  }
  lappend clone_groups $gate $clones
}
puts "Clock gates: $split_gates gates split into $clone_count more clones of at most $gate_loads registers each"

# CLONE ENABLES
# A split gate and its clones take their enable and test enable through buffers of their own, one for each group of
# nearby clones. On the shared scan enable tree, 13 clones of one gate routed to 316 ps of slew at the fast corner
# while global route had estimated 90 ps less (release 1.0).
set enable_master [$db findMaster $::env(CLOCK_ENABLE_CELL)]
set enable_count 0
foreach {gate clones} $clone_groups {
  foreach pin {ENA SE} {
    set feed [[$gate findITerm $pin] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    set pins [lmap inst [concat [list $gate] $clones] {$inst findITerm $pin}]
    set index 0
    foreach group [split_by_location $pins $::env(CLOCK_ENABLE_LOADS) $::env(CLOCK_ENABLE_SPAN)] {
      set name "[$gate getName]_[string tolower $pin]_[incr index]"
      set buffer [odb::dbInst_create $block $enable_master $name]
      $buffer setSourceType TIMING
      place_at $buffer {*}[mean_location $group]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr enable_count
    }
  }
}
puts "Clock gates: $enable_count enable and test enable buffers for [expr {[llength $clone_groups] / 2}] split gates"

# SINKS BY QUADRANT
# A lane's sinks go to the half that holds its SRAMs, and other sinks go by their x. A clock gate counts as many
# sinks as it has registers behind it. In each half the lower half of the registers by height goes to the south tap
# and the rest to the north tap, so that the four local trees are of a size.
set lane_half {}
foreach inst $srams {
  if {[regexp {^u_lane_([0-9]+)[/.]} [$inst getName] -> lane]} {
    dict set lane_half $lane [expr {[lindex [centre_of $inst] 0] < $centre_x ? "west" : "east"}]
  }
}
set sinks {}
foreach iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [centre_of $inst] x y
  if {[regexp {^u_lane_([0-9]+)[/.]} [$inst getName] -> lane] && [dict exists $lane_half $lane]} {
    set half [dict get $lane_half $lane]
  } else {
    set half [expr {$x < $centre_x ? "west" : "east"}]
  }
  set weight 1
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
  }
  lappend sinks [list $iterm $half $y $weight]
}
proc weighted_median {members} {
  set total [tcl::mathop::+ {*}[lmap sink $members {lindex $sink 3}]]
  set sum 0
  foreach sink $members {
    incr sum [lindex $sink 3]
    if {2 * $sum >= $total} {
      return [lindex $sink 2]
    }
  }
}

set quadrants {}
foreach half {west east} {
  set members [lsort -real -index 2 [lmap sink $sinks {expr {[lindex $sink 1] eq $half ? $sink : [continue]}}]]
  if {[llength $members] < 4} {
    error "cts_trunk.tcl: the $half half has [llength $members] clk_core sinks"
  }
  set total [tcl::mathop::+ {*}[lmap sink $members {lindex $sink 3}]]
  set sum 0
  set south {}
  set north {}
  foreach sink $members {
    if {2 * $sum < $total && [llength $south] < [llength $members] - 1} {
      lappend south $sink
    } else {
      lappend north $sink
    }
    incr sum [lindex $sink 3]
  }
  dict set quadrants "$half south" $south
  dict set quadrants "$half north" $north
}

# Both halves take the same tap heights, so the H stays symmetric about the centre.
foreach side {north south} {
  set heights {}
  foreach half {west east} {
    lappend heights [weighted_median [dict get $quadrants "$half $side"]]
  }
  dict set tap_y $side [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]
}
dict set tap_y north [expr {min(max([dict get $tap_y north], $core_bottom + 2.0), $core_top - 2.0)}]
dict set tap_y south [expr {min(max([dict get $tap_y south], $core_bottom + 2.0), $row_bottom - 2.0)}]
set root_y [expr {([dict get $tap_y north] + [dict get $tap_y south]) / 2}]

# BUFFERS AND NETS
proc clock_buffer {name master x y} {
  if {[over_sram $x $y]} {
    error [format "cts_trunk.tcl: %s at (%.2f, %.2f) would stand over an SRAM" $name $x $y]
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc load {inst net} {
  [$inst findITerm A] connect $net
}

# TRUNK
# The trunk starts beside the clk_core pin and bends once, at the foot of the centre line, so that every buffer
# stands in the south band or in the centre gap. Buffers are spread evenly at most CLOCK_TRUNK_PITCH apart.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set start_x [expr {$core_left + 1.0}]
set start_y [expr {max([microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]], $core_bottom + 1.0)}]
set run_east [expr {$centre_x - $start_x}]
set length [expr {$run_east + abs($root_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_PITCH))))}]

set net $core_clock
set trunk_nets [list $core_clock]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= $run_east} {
    set x [expr {$start_x + $along}]
    set y $start_y
  } else {
    set x $centre_x
    set y [expr {$start_y + ($root_y > $start_y ? 1 : -1) * ($along - $run_east)}]
  }
  set name [expr {$stage == $stages ? "clock_htree_root" : "clock_trunk_$stage"}]
  set buffer [clock_buffer $name $::env(CLOCK_TRUNK_CELL) $x $y]
  load $buffer $net
  set net [clock_net "${name}_out"]
  drive $buffer $net
  lappend trunk_nets $net
}

# H-TREE TAPS
set tap_nets {}
foreach half {west east} {
  foreach side {north south} {
    set name "clock_tap_${half}_$side"
    set tap [clock_buffer $name $::env(CLOCK_TAP_CELL) [dict get $tap_x $half] [dict get $tap_y $side]]
    load $tap $net
    set tap_net [clock_net "${name}_out"]
    drive $tap $tap_net
    lappend tap_nets [$tap_net getName]
    foreach sink [dict get $quadrants "$half $side"] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    set members [dict get $quadrants "$half $side"]
    puts [format "Clock trunk: tap %-10s at (%.2f, %.2f) with %d sinks, %d registers" "$half $side" \
      [dict get $tap_x $half] [dict get $tap_y $side] [llength $members] \
      [tcl::mathop::+ {*}[lmap sink $members {lindex $sink 3}]]]
  }
}
puts [format "Clock trunk: %d stages over %.1f um to the H-tree root at (%.2f, %.2f)" $stages $length $centre_x \
  $root_y]

# NON-DEFAULT RULE
# The kit's deck forbids M6 and M7 widths that are even multiples of the minimum (M6.W.3, M7.W.3), so the trunk takes
# the next legal M6 width, 0.16 um, and keeps the minimum width on M7, where a wider wire breaks V6.M7.AUX.2 at every
# via. Spacing is doubled on both.
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CLK_NOC ROOT
# clk_noc enters in the centre gap, beside its registers, and one root buffer at the pin drives its local tree.
set noc_clock [[$block findBTerm clk_noc] getNet]
set noc_box [[lindex [[$block findBTerm clk_noc] getBPins] 0] getBBox]
set noc_x [microns [expr {([$noc_box xMin] + [$noc_box xMax]) / 2}]]
set noc_y [expr {min([microns [$noc_box yMin]], $core_top - 1.0)}]
set noc_sinks [lmap iterm [$noc_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set noc_root [clock_buffer clock_noc_root $::env(CLOCK_TAP_CELL) $noc_x $noc_y]
load $noc_root $noc_clock
set noc_net [clock_net clock_noc_root_out]
drive $noc_root $noc_net
foreach iterm $noc_sinks {
  $iterm disconnect
  $iterm connect $noc_net
}
lappend tap_nets [$noc_net getName]
puts [format "Clock trunk: clk_noc root at (%.2f, %.2f) with %d sinks" $noc_x $noc_y [llength $noc_sinks]]

# TAP NETS
# Each north tap drives seven or eight split buffers over about 190 um, and its farthest splits were 55 ps behind the
# tap's output on the routed tree of release 1.0, which set the insertion delay. The tap nets take the trunk's wider
# rule, which halves the resistance of their M6 wires.
foreach name $tap_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# CLOCK GATE SIZE
# Each gate is resized to CLOCK_GATE_CELL, because an ICGx1 is slow with a group of registers as its load.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set gate_count 0
foreach root [lmap name $tap_nets {$block findNet $name}] {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gate_count
    }
  }
}
puts "Clock trunk: $gate_count clock gates, now $::env(CLOCK_GATE_CELL)"

# LOCAL TREES
# Below each tap of clk_core, and below the clk_noc root, the tree has three levels. The free registers are grouped by location into leaf groups of at most
# CLOCK_LEAF_LOADS, each on its own leaf buffer. The leaf buffers and the clock gates, which drive their own groups,
# are grouped again into branches of at most CLOCK_BRANCH_LOADS, each on a branch buffer. The branch buffers are split
# into CLOCK_SPLITS groups, each on a split buffer that the tap drives, so that no net of the tree spans a whole
# quadrant. A leaf group is also split while it spans more than CLOCK_GROUP_SPAN (width plus height), and a branch
# while it spans more than CLOCK_BRANCH_SPAN: a gate clone 37 um from its branch buffer saw a slew at its clock pin that
# made its own delay 100 ps instead of 27, and its registers arrived 50 ps after all others (run signoff-3). A split
# group is split again while it spans more than CLOCK_SPLIT_SPAN: split nets of 100 to 160 um left 0.34 ns of slew at
# the far branch buffers' inputs (run signoff-3), so a tap may drive more than CLOCK_SPLITS splits. The stock builder's
# binary tree put three or four levels below a tap, at about 40 ps a level, with long wires at the last one.
proc hang_group {name master pins feed} {
  lassign [mean_location $pins] x y
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setSourceType TIMING
  place_at $buffer $x $y
  set net [clock_net "${name}_out"]
  drive $buffer $net
  load $buffer $feed
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return [$buffer findITerm A]
}

set leaf_count 0
set branch_count 0
set split_count 0
foreach name $tap_nets {
  set tap_net [$block findNet $name]
  set free {}
  set drivers {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers $iterm
    } else {
      lappend free $iterm
    }
  }
  foreach group [split_by_location $free $::env(CLOCK_LEAF_LOADS) $::env(CLOCK_GROUP_SPAN)] {
    lappend drivers [hang_group "clock_leaf_[incr leaf_count]" $::env(CLOCK_LEAF_CELL) $group $tap_net]
  }
  set branches {}
  foreach group [split_by_location $drivers $::env(CLOCK_BRANCH_LOADS) $::env(CLOCK_BRANCH_SPAN)] {
    lappend branches [hang_group "clock_branch_[incr branch_count]" $::env(CLOCK_BRANCH_CELL) $group $tap_net]
  }
  set limit [expr {int(ceil([llength $branches] / double($::env(CLOCK_SPLITS))))}]
  foreach group [split_by_location $branches $limit $::env(CLOCK_SPLIT_SPAN)] {
    hang_group "clock_split_[incr split_count]" $::env(CLOCK_SPLIT_CELL) $group $tap_net
  }
}
puts "Clock trunk: $split_count split, $branch_count branch and $leaf_count leaf buffers below [llength $tap_nets] taps"

# STOCK BUILDER
# Every clock net is built by now. The builder is handed only the clk_core port net, whose single sink is the first
# trunk buffer, and it leaves such a net alone. The list replaces the flow's own arguments.
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [$core_clock getName]]
