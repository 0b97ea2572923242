# HOLD ECO ON THE ROUTED DATABASE
# The last hold misses are mended on the routed database by threshold-voltage swaps alone. In this kit a cell's
# SLVT, LVT and RVT layouts differ only in their implant layer, so a swap to a slower flavour moves no pin and no wire.
# The routing stays as the router left it and only the GDS is streamed again.
#
# Each session times one corner (ECO_CORNER), as the sign-off does. With several corners loaded, the port delays
# that refer to the register nearest the mean clock arrival take that register from another corner, and port paths
# then read several picoseconds off the sign-off's figure (runs eco-1 and route-2). The stage runs a fast, a typical
# and a slow session in turn, each starting from the swaps of the one before (ECO_SWAPS_IN). In the fast and typical
# sessions, the cells on each worst hold path under ECO_HOLD_MARGIN_PS are swapped one step slower, the cell with
# the most setup slack first. The slow session mends its own hold misses too, then takes back every swap that
# leaves a path through its cell with less than ECO_SETUP_MARGIN_PS of setup slack. The candidates are the cells
# of the path as the timer lists it, from the clock source on, so a clock buffer on the launch side may be swapped
# too (clock_leaf_178 went from SLVT to LVT in the frozen flow and in the kit-update ECO; the clock-tree check reads
# the tree after the swaps). Registers other than the launching one and clock gates are never touched.

# Times are in the timer's user unit, which is the picosecond of the kit's Liberty and the SDC. A path's own slack
# comes in seconds and is converted by slack_ps.
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set corner $::env(ECO_CORNER)
set corners [list $corner]
set library_variable [dict get {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES} $corner]

define_corners $corner
foreach library $::env($library_variable) {
  read_liberty -corner $corner $library
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# PARASITICS
# The first session extracts the input database. The later ones read its SPEF (ECO_SPEF_IN), since a swap moves
# no wire.
if {[info exists ::env(ECO_SPEF_IN)] && $::env(ECO_SPEF_IN) ne ""} {
  set spef $::env(ECO_SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_SPEF)
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The SDC is read after the parasitics, because its port delays refer to the register nearest the mean clock
# arrival, which the extracted wires decide. The SPEF is read again afterwards, because the nets' reduced models
# kept from the arrivals that the SDC asked for would not see its set_load.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

set report [open $::env(ECO_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

proc slack_ps {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [slack_ps [lindex $paths 0]]]
}

proc summary {label} {
  foreach corner $::corners {
    say [format "%-7s %-8s setup %8s ps, hold %8s ps" $label $corner [worst $corner max] [worst $corner min]]
  }
}

# The next slower flavour of a master, or "" where there is none.
proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Worst setup slack over the pins of an instance, all corners.
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc is_untouchable {master} {
  return [regexp {^(ICG|DFF|SDF|DLL|DHL|TIE|TAP|FILL|DECAP|fakeram)} $master]
}

# EARLIER SWAPS
set ::original_master {}
if {[info exists ::env(ECO_SWAPS_IN)] && $::env(ECO_SWAPS_IN) ne ""} {
  set swaps_in [open $::env(ECO_SWAPS_IN)]
  while {[gets $swaps_in line] >= 0} {
    lassign $line name master
    set inst [get_cells $name]
    dict set ::original_master $name [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
  close $swaps_in
}

summary before
say "hold margin $hold_margin ps, setup margin $setup_margin ps"

set swaps 0
set taken_back 0
set unmended {}
# A swap of a clock buffer on one path's launch side delays the capture clock of other paths, which can then fall
# under the margin though they were above it when the endpoints were listed (run spare-4's first frozen ECO ended at
# +6.1 ps for a 7 ps margin). The endpoints are therefore listed again after each pass, up to ECO_HOLD_PASSES
# passes, until a pass swaps nothing.
foreach corner $corners {
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    set swaps_before $swaps
    set unmended {}
    # The endpoints are named before any swap: a swap invalidates the path objects found before it.
    set endpoints {}
    foreach end [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
      lappend endpoints [get_full_name [[$end vertex] pin]]
    }
    say "$corner corner, pass $pass: [llength $endpoints] endpoints under the hold margin"
    foreach endpoint $endpoints {
      set tried {}
      # Up to eight swaps an endpoint, each followed by a fresh look at its worst hold path.
      for {set round 0} {$round < 8} {incr round} {
        set paths [find_timing_paths -corner $corner -path_delay min -to [get_pins $endpoint] -group_path_count 1]
        if {[llength $paths] == 0} {
          break
        }
        set path_end [lindex $paths 0]
        set slack [slack_ps $path_end]
        if {$slack >= $hold_margin} {
          break
        }
        # Candidates: the instances along the data path, the endpoint's own register left out.
        set candidates {}
        set end_inst [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
        foreach pin [[$path_end path] pins] {
          set inst [get_cells -of_objects $pin]
          set name [get_full_name $inst]
          if {$name eq $end_inst || [lsearch -exact $tried $name] >= 0} {
            continue
          }
          set master [get_property $inst ref_name]
          # Spare cells keep their flavour for a later metal-only change.
          if {[slower_master $master] eq "" || [string match spare_* $name]} {
            continue
          }
          # The launching register may be slowed; no other register, gate or fixed cell is.
          if {[is_untouchable $master] && [llength $candidates] > 0} {
            continue
          }
          if {[lsearch -exact [dict keys $candidates] $name] < 0} {
            dict set candidates $name [instance_setup_slack $inst]
          }
        }
        if {[dict size $candidates] == 0} {
          break
        }
        set ranked [lsort -real -decreasing -stride 2 -index 1 $candidates]
        set swapped 0
        foreach {name setup} $ranked {
          lappend tried $name
          if {$setup < $setup_margin} {
            continue
          }
          set inst [get_cells $name]
          set master [get_property $inst ref_name]
          set new_master [slower_master $master]
          set lib_cell [lindex [get_lib_cells */$new_master] 0]
          if {$lib_cell eq ""} {
            continue
          }
          if {![dict exists $::original_master $name]} {
            dict set ::original_master $name $master
          }
          replace_cell $inst $lib_cell
          if {[instance_setup_slack $inst] < $setup_margin} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            incr taken_back
            continue
          }
          say "  $endpoint ($corner, [format %.1f $slack] ps): $name $master -> $new_master,\
   setup [format %.1f [instance_setup_slack $inst]] ps"
          incr swaps
          set swapped 1
          break
        }
        if {!$swapped} {
          break
        }
      }
      set paths [find_timing_paths -corner $corner -path_delay min -to [get_pins $endpoint] -group_path_count 1]
      if {[llength $paths] > 0 && [slack_ps [lindex $paths 0]] < 0} {
        lappend unmended "$endpoint ($corner, [format %.1f [slack_ps [lindex $paths 0]]] ps)"
      }
    }
    if {$swaps == $swaps_before} {
      break
    }
  }
}

# SETUP CHECK
# At the slow corner every swapped cell, earlier sessions' included, must leave the setup margin on its paths.
if {$corner eq "slow"} {
  dict for {name master} $::original_master {
    set inst [get_cells $name]
    if {[get_property $inst ref_name] ne $master && [instance_setup_slack $inst] < $setup_margin} {
      say "  $name back to $master for setup"
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr taken_back
    }
  }
}

say "swaps: $swaps, taken back for setup: $taken_back"
foreach miss $unmended {
  say "still missing hold: $miss"
}
summary after
close $report

# The swaps are written out and applied to the input database in a session of its own (eco_apply.tcl). Writing
# this session's database would keep the wires as the extraction re-ordered them, and 16 wire ends on M2 then went
# missing from the streamed GDS (run eco-1).
set swap_file [open $::env(ECO_SWAPS) w]
dict for {name master} $::original_master {
  set final_master [get_property [get_cells $name] ref_name]
  if {$final_master ne $master} {
    puts $swap_file "$name $final_master"
  }
}
close $swap_file
