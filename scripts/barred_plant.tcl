# PLANTED BARRED INSTANCE
# Swaps one instance of FLOW_CHECK_DB to a barred master with the same pins and writes the copy to
# BARRED_PLANTED_DB. An xp33 twin of a combinational cell is tried first, then an SLVT twin of a flop. The planted
# instance is written to BARRED_PLANTED as the line the listing will hold for it.
set barred [dict create]
set handle [open $::env(BARRED_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set barred $name 1
  }
}
close $handle

read_db $::env(FLOW_CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

set twin_rules {
  {{x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} {xp33\1}}
  {{_ASAP7_75t_[A-Z]+$} {_ASAP7_75t_SL}}
}
set planted ""
foreach rule $twin_rules {
  lassign $rule pattern replacement
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub $pattern $name $replacement twin] || $twin eq $name || ![dict exists $barred $twin]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL" || [pin_names $twin_master] ne [pin_names $master]} {
      continue
    }
    if {[$inst swapMaster $twin_master]} {
      set planted "instance $twin [$inst getName]"
      puts "planted $twin on [$inst getName], was $name"
      break
    }
  }
  if {$planted ne ""} {
    break
  }
}
if {$planted eq ""} {
  error "no instance has a barred twin with the same pins"
}

write_db $::env(BARRED_PLANTED_DB)
set handle [open $::env(BARRED_PLANTED) w]
puts $handle $planted
close $handle
