# Timing view of the routed block at one corner

foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_OUT)
