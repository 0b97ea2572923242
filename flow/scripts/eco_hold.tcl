# HOLD ECO ON THE ROUTED DATABASE
# The last hold misses are mended on the routed database by threshold-voltage swaps alone. In this kit a cell's
# SLVT, LVT and RVT layouts differ only in their implant layer, so a swap to a slower flavour moves no pin and no wire:
# the routing stays as the router left it and only the GDS is streamed again. The repair at global route works on
# estimated wires and leaves a few picoseconds of hold at the fast corner once the real wires are extracted; this
# stage reads the extracted wires.
#
# Timing is read at the slow, typical and fast corners at once, each with its own Liberty and the one extraction
# (the kit has one set of rules), with the flow's constraints (scan enable free, so that both the functional and the
# shift paths are timed). For each endpoint whose hold slack at any corner is below ECO_HOLD_MARGIN_PS, the cells
# of its worst hold path, from the launching register on, are swapped one step slower (SLVT to LVT, LVT to RVT),
# the cell with the most setup slack first, as long as every path through the cell keeps ECO_SETUP_MARGIN_PS of
# setup slack at every corner. A swap that would break setup is taken back. Registers other than the launching one,
# clock gates and the clock tree are never touched.
#
# Inputs: ECO_INPUT_DB, ECO_SWAPS, ECO_SDC, ECO_SPEF, ECO_REPORT, ECO_HOLD_MARGIN_PS, ECO_SETUP_MARGIN_PS,
# SLOW_LIB_FILES, TYP_LIB_FILES, FAST_LIB_FILES.

set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
set corners {slow typical fast}

define_corners {*}$corners
foreach corner $corners variable {SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]

# PARASITICS
# ECO_SPEF_IN, when set, names a SPEF already extracted from the same input database, for trying the script again
# without the extraction; the flow's stage always extracts.
if {[info exists ::env(ECO_SPEF_IN)] && $::env(ECO_SPEF_IN) ne ""} {
  set ::env(ECO_SPEF) $::env(ECO_SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set report [open $::env(ECO_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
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
  set worst 1.0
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

summary before
say "hold margin [expr {$hold_margin * 1e12}] ps, setup margin [expr {$setup_margin * 1e12}] ps"

set swaps 0
set ::original_master {}
set taken_back 0
set unmended {}
foreach corner {fast typical slow} {
  # The endpoints are named before any swap: a swap invalidates the path objects found before it.
  set endpoints {}
  foreach end [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    lappend endpoints [get_full_name [[$end vertex] pin]]
  }
  say "$corner corner: [llength $endpoints] endpoints under the hold margin"
  foreach endpoint $endpoints {
    set tried {}
    # Up to eight swaps an endpoint, each followed by a fresh look at its worst hold path.
    for {set round 0} {$round < 8} {incr round} {
      set paths [find_timing_paths -corner $corner -path_delay min -to [get_pins $endpoint] -group_path_count 1]
      if {[llength $paths] == 0} {
        break
      }
      set path_end [lindex $paths 0]
      set slack [$path_end slack]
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
        if {[slower_master $master] eq ""} {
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
        say "  $endpoint ($corner, [format %.1f [expr {$slack * 1e12}]] ps): $name $master -> $new_master"
        incr swaps
        set swapped 1
        break
      }
      if {!$swapped} {
        break
      }
    }
    set paths [find_timing_paths -corner $corner -path_delay min -to [get_pins $endpoint] -group_path_count 1]
    if {[llength $paths] > 0 && [[lindex $paths 0] slack] < 0} {
      lappend unmended "$endpoint ($corner, [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] ps)"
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
