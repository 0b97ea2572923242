# SESSION
# Without IMPL_FACTS_CORNER the database is read alone, and with it one corner is timed.
set corner [expr {[info exists ::env(IMPL_FACTS_CORNER)] ? $::env(IMPL_FACTS_CORNER) : ""}]
if {$corner ni {"" slow fast}} {
  error "impl_facts.tcl: unknown corner $corner"
}
if {$corner ne ""} {
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMPL_FACTS_FILE) w]
puts $out "database $::env(FLOW_CHECK_DB)"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {$corner eq ""} {
  puts $out "session database"

  # CELLS
  # Fillers and decaps (CORE_SPACER), tap cells (CORE_WELLTAP) and the SRAMs (BLOCK) are left out. Tie cells count.
  set placed 0
  set unplaced 0
  set area 0.0
  set excluded {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      lappend srams $inst
    }
    if {$type in {BLOCK CORE_SPACER CORE_WELLTAP}} {
      regexp {^[A-Za-z]+} [$master getName] family
      dict incr excluded "$type $family"
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    incr placed
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  puts $out "instances [llength [$block getInsts]]"
  puts $out "cells placed $placed"
  puts $out "cells unplaced $unplaced"
  puts $out [format "cells area_um2 %.4f" $area]
  dict for {kind count} $excluded {
    puts $out "excluded $kind $count"
  }
  foreach sram $srams {
    puts $out "sram [$sram getName] [[$sram getMaster] getName]"
  }

  # ROUTED WIRE
  # Each wire is decoded path by path and the centreline steps between its points are summed. Vias and the router's
  # patch rectangles add no length.
  set decoder [odb::dbWireDecoder]
  set lengths [dict create SIGNAL 0 CLOCK 0]
  set routed 0
  set patches 0
  set unrouted {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    incr routed
    set key [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    set length 0
    set previous {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {}} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
            + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set previous [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        incr patches
      }
    }
    dict incr lengths $key $length
  }
  puts $out "wire nets $routed"
  puts $out "wire patches $patches"
  puts $out [format "wire clock_um %.3f" [expr {[dict get $lengths CLOCK] / $units}]]
  puts $out [format "wire other_um %.3f" [expr {[dict get $lengths SIGNAL] / $units}]]
  foreach name $unrouted {
    puts $out "unrouted $name"
  }

  # CLOCK NETWORK
  # Walked from every port on a CLOCK net. An instance whose output drives a CLOCK net is a node of the network, and a
  # buffer whose output drives nothing is a dummy load. Every other pin on the way is a sink.
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      lappend frontier [list $net [$bterm getName]]
    }
  }
  set seen {}
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net clock
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set driven [output_net $inst]
        set name [$inst getName]
        if {[string match ICG* $master]} {
          set group [expr {[string match *icg_clone_* $name] ? "gate_clone" : "gate"}]
        } elseif {[string match clock_delay_* $name]} {
          set group delay
        } elseif {[regexp {^clock_(trunk|htree|tap|split|branch|leaf|noc|sram)_} $name -> kind]} {
          set group buffer_$kind
        } else {
          set group buffer_stock
        }
        if {$driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
          puts $out "clock $clock $group $name $master"
          lappend next [list $driven $clock]
        } elseif {$driven eq "NULL" && [regexp {^(BUF|INV|HB)} $master] && ![[$inst getMaster] isBlock]} {
          puts $out "clock $clock load $name $master"
        } else {
          regexp {^[A-Za-z]+} $master family
          dict incr sinks "$clock $family/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  dict for {kind count} $sinks {
    puts $out "clock_sink $kind $count"
  }
  puts $out "clock_nets [dict size $seen] of $clock_nets"

  # HOLD CELLS
  # Each delay cell, and each buffer that hold repair named hold*, is traced forward through HB and BUF cells to the
  # pins where the trace ends.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && ![regexp {^hold[0-9]} [$inst getName]]} {
      continue
    }
    set ends [dict create scan 0 sram 0 other 0]
    set nets [list [output_net $inst]]
    set traced {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $traced $net]} {
        continue
      }
      dict set traced $net 1
      if {[$net getBTermCount] > 0} {
        dict incr ends other [$net getBTermCount]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set sink_master [$sink getMaster]
        if {[regexp {^(HB|BUF)} [$sink_master getName]]} {
          lappend nets [output_net $sink]
        } elseif {[$sink_master isBlock] && [string match fakeram_256x128* [$sink_master getName]]} {
          dict incr ends sram
        } elseif {[regexp {^SDF[HL]} [$sink_master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          dict incr ends scan
        } else {
          dict incr ends other
        }
      }
    }
    puts $out "hold [$inst getName] $master [dict get $ends scan] [dict get $ends sram] [dict get $ends other]"
  }
} else {
  puts $out "session $corner"
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  read_spef $::env(IMPL_FACTS_SPEF)
  sta::worst_slack_cmd max

  proc arrival_ps {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      return none
    }
    return [format %.2f [sta::time_sta_ui [$path arrival]]]
  }

  # REGISTER CLOCK PINS
  # Arrivals are the late ones, derates included, as in the clock-tree check.
  set registers {}
  set core_pins {}
  foreach clock {clk_core clk_noc} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict set registers [get_full_name $pin] $clock
      if {$clock eq "clk_core"} {
        lappend core_pins $pin
      }
    }
  }
  set earliest {}
  foreach pin $core_pins {
    set arrival [arrival_ps $pin]
    if {$arrival eq "none"} {
      puts $out "register_none [get_full_name $pin]"
    } elseif {$earliest eq {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  puts $out "registers clk_core [llength $core_pins] earliest [lindex $earliest 0] [lindex $earliest 1]"

  # SRAM INPUT REGISTERS
  # The SRAM clock pin is told apart from its inputs by the net's signal type in the database.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set inputs {}
    set clock_pin {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_pin $pin
      } else {
        lappend inputs $pin
      }
    }
    if {$clock_pin eq {}} {
      puts $out "sram $name clock none"
      continue
    }
    puts $out "sram $name clock [arrival_ps $clock_pin] inputs [llength $inputs]"
    foreach start [get_fanin -to $inputs -startpoints_only] {
      set start_name [get_full_name $start]
      if {[dict exists $registers $start_name]} {
        puts $out "start $name [dict get $registers $start_name] [arrival_ps $start] $start_name"
      } else {
        puts $out "start $name other none $start_name"
      }
    }
  }
}

puts $out "end"
close $out
puts "Implementation facts written to $::env(IMPL_FACTS_FILE)"
