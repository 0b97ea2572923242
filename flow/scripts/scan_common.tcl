proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  set frontier [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF|HB)} $master]} {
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
  return ""
}

# Removes a net that drives nothing, with its drivers and the nets feeding them that are left driving nothing
proc remove_dangling {net {drivers {^(TIE|BUF|INV)}}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp $drivers [[$driver getMaster] getName]]} {
      return
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input $drivers
  }
}

# DOMAINS
# Returns the clock and edge of every scan flop and its timer name, both keyed by the database name. The timer's
# names, without escapes, go into the report. Errors name the script being sourced, which is the one that called.
proc scan_domains {block} {
  set caller [file tail [info script]]
  set domain_of {}
  set timer_name {}
  foreach clock {clk_core clk_noc} {
    foreach register [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $register]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF([HL])} $master -> edge]} {
        if {[dict exists $domain_of [$inst getName]]} {
          error "$caller: [$inst getName] is clocked by both clocks"
        }
        dict set domain_of [$inst getName] "$clock $edge"
        dict set timer_name [$inst getName] [get_full_name $register]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
      error "$caller: scan flop [$inst getName] has no clock"
    }
  }
  return [list $domain_of $timer_name]
}

# UNITS
# A unit is one flop, or a synchronizer's first and second stage. Returns each domain's units as {x y members}.
proc scan_units {block domain_of timer_name} {
  set caller [file tail [info script]]
  set second_stages {}
  set pairs {}
  dict for {name domain} $domain_of {
    if {[regexp {(^|/)stage1(\[[0-9]+\])*($|\$)} [dict get $timer_name $name]]} {
      set second [next_flop [$block findInst $name]]
      if {$second eq "" || [dict get $domain_of [$second getName]] ne $domain} {
        error "$caller: first stage $name feeds no second stage of its clock"
      }
      dict set pairs $name [$second getName]
      dict set second_stages [$second getName] $name
    }
  }
  set domain_units {}
  dict for {name domain} $domain_of {
    if {[dict exists $second_stages $name]} {
      continue
    }
    set members [list $name]
    if {[dict exists $pairs $name]} {
      lappend members [dict get $pairs $name]
    }
    lassign [flop_location [$block findInst $name]] x y
    dict lappend domain_units $domain [list $x $y $members]
  }
  return $domain_units
}

# CHAINS PER DOMAIN
# Each domain gets one chain, and each further chain goes to the domain whose chains are longest. Returns the flop
# count and the chain count of every domain.
proc chains_per_domain {domain_units chain_count} {
  set caller [file tail [info script]]
  set sizes {}
  set chains_of {}
  dict for {domain unit_list} $domain_units {
    set size 0
    foreach unit $unit_list {
      incr size [llength [lindex $unit 2]]
    }
    dict set sizes $domain $size
    dict set chains_of $domain 1
  }
  if {[dict size $chains_of] > $chain_count} {
    error "$caller: [dict size $chains_of] clock domains for $chain_count chains"
  }
  for {set given [dict size $chains_of]} {$given < $chain_count} {incr given} {
    set longest ""
    dict for {domain count} $chains_of {
      set length [expr {double([dict get $sizes $domain]) / $count}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }
  return [list $sizes $chains_of]
}

# CHAIN REPORT
# The chains go in as {index clock edge flops}, with H or L for the edge and the flops by database name.
proc write_chain_report {path report_chains timer_name} {
  set report [open $path w]
  puts $report "\{\"chains\": \["
  set separator ""
  foreach chain $report_chains {
    lassign $chain index clock edge flops
    set names {}
    foreach name $flops {
      lappend names "\"[string map {\\ \\\\ \" \\\"} [dict get $timer_name $name]]\""
    }
    puts -nonewline $report "$separator  \{\"index\": $index, \"clock\": \"$clock\", \"edge\": \"[expr {$edge eq "H" ? "rise" : "fall"}]\", "
    # Every stage takes its QN, so a chain inverts from scan_in to scan_out when it has an odd number of flops.
    set inverting [expr {[llength $flops] % 2 ? "true" : "false"}]
    puts -nonewline $report "\"length\": [llength $flops], \"inverting\": $inverting, \"scan_in\": \"scan_in\[$index\]\", "
    puts -nonewline $report "\"scan_out\": \"scan_out\[$index\]\", \"flops\": \[[join $names {, }]\]\}"
    set separator ",\n"
  }
  puts $report "\n\]\}"
  close $report
}
