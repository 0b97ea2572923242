# SHIFT MODE CONSTRAINTS
# Written in a session of its own, because a port delay given against a reference pin cannot be replaced once read.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/compositor.spef
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/compositor_shift.sdc
