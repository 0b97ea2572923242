set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_TIMING_SDC)

write_timing_model -library_name compositor_$corner -cell_name compositor $::env(HANDOFF_DIR)/compositor_$corner.lib
