# Sourced by the flow's canonicalisation step, right after the RTL is read (SYNTH_CANONICALIZE_TCL).

# MEMORIES
# The fetch scheduler keeps its per-job and per-layer state in unpacked arrays (job_done[12] of 8 bits and the like).
# The stock synthesis script treats them as memories and, before mapping them to registers, merges parallel write
# ports into wider words: twelve 8-bit jobs become three or four 32-bit words, and the registers are then named by
# word and bit (job_done[1][0] is job 4, bit 0). The sign-off's rtl check pairs registers by name, so those names pair
# the wrong bits. Mapping every array to registers here, before any merging, keeps one register per RTL element and
# bit under the RTL's own name. The block has no memory that should stay one: its line buffers are SRAM macros.
yosys memory_collect
yosys memory_map
yosys opt_clean

# LANE NAMES
# The fourth lane stands in a generate block that only a four-layer build has (g_lane_3 in compositor.sv), so the
# front end names its instance g_lane_3.u_lane_3 and its modules after that path. The floorplan, clock-tree and
# unit-count scripts find the lanes as u_lane_N, and the released databases and their ECOs carry those names, so the
# block's name is taken out here: each lane keeps the instance name u_lane_N and the module names that go with it,
# and a four-layer build gives the netlist that it gave when the four lanes were written out one by one. Other
# generate blocks keep their names.
proc lane_listing {name command} {
  set path $::env(OBJECTS_DIR)/$name
  yosys tee -q -o $path {*}$command
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}
set lane_cells 0
foreach line [lane_listing canonicalize_lanes.txt {select -list compositor/c:g_lane_*}] {
  if {![regexp {^compositor/(g_lane_([0-9]+)\.(u_lane_\2))$} [string trim $line] -> cell lane name]} {
    error "synth_canonicalize.tcl: unexpected lane instance '$line'"
  }
  yosys cd compositor
  yosys rename $cell $name
  yosys setattr -set hdlname "\"$name\"" c:$name
  yosys cd
  incr lane_cells
}
set lane_modules 0
foreach line [lane_listing canonicalize_modules.txt ls] {
  set module [string trim $line]
  if {[regexp {^([A-Za-z0-9_]+\$compositor\.)g_lane_([0-9]+)\.(u_lane_\2(\..*)?)$} $module -> head lane tail]} {
    # rename does not follow a module's instances: they take the new type first.
    yosys chtype -set $head$tail t:[string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $module]
    yosys rename $module $head$tail
    incr lane_modules
  }
}
if {($lane_cells == 0) != ($lane_modules == 0)} {
  error "synth_canonicalize.tcl: $lane_cells lane instances and $lane_modules lane modules renamed"
}
puts "synth_canonicalize.tcl: $lane_cells lane instances and $lane_modules lane modules renamed"
