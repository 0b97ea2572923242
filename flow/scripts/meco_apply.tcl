# APPLY THE METAL-ONLY ECO
# Sources the edit script that scripts/meco_derive.py wrote and writes the database. The session reads no
# liberty, extracts nothing and times nothing: a database written after an extraction in the same session lost the
# router's patch rectangles (probe rcx-1).
read_db $::env(MECO_INPUT_DB)
set block [ord::get_db_block]
set expected {}
set edits 0

proc meco_pin {instance_name pin} {
  set instance [$::block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "meco_apply.tcl: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "meco_apply.tcl: $instance_name has no pin $pin"
  }
  return $iterm
}

# Spare cells and their tie nets are dont-touch, so that repair never uses them. The flag is lifted for one edit and
# set again at once.
proc meco_edit {iterm action net} {
  set instance [$iterm getInst]
  set kept [$instance isDoNotTouch]
  set net_kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $instance setDoNotTouch 0
  if {$net_kept} {
    $net setDoNotTouch 0
  }
  if {$action eq "connect"} {
    $iterm connect $net
  } else {
    $iterm disconnect
  }
  $instance setDoNotTouch $kept
  if {$net_kept} {
    $net setDoNotTouch 1
  }
}

proc meco_net {net_name} {
  if {[$::block findNet $net_name] ne "NULL"} {
    error "meco_apply.tcl: net $net_name exists already"
  }
  odb::dbNet_create $::block $net_name
  incr ::edits
}

proc meco_disconnect {instance_name pin net_name} {
  set iterm [meco_pin $instance_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    error "meco_apply.tcl: $instance_name/$pin is on $found, not on $net_name"
  }
  meco_edit $iterm disconnect $net
  dict set ::expected [list $instance_name $pin] ""
  incr ::edits
}

proc meco_connect {instance_name pin net_name} {
  set iterm [meco_pin $instance_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "meco_apply.tcl: $instance_name/$pin is on [[$iterm getNet] getName] already"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "meco_apply.tcl: no net $net_name"
  }
  meco_edit $iterm connect $net
  dict set ::expected [list $instance_name $pin] $net_name
  incr ::edits
}

source $::env(MECO_EDITS)

# CHECK EVERY EDIT
# Each pin is read back from the database after the whole script has run.
dict for {key net_name} $expected {
  lassign $key instance_name pin
  set net [[meco_pin $instance_name $pin] getNet]
  set found [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$found ne $net_name} {
    error "meco_apply.tcl: $instance_name/$pin ended on '$found', not on '$net_name'"
  }
}
puts "ECO: $edits edits applied, [dict size $expected] pins checked"

write_db $::env(MECO_OUTPUT_DB)
