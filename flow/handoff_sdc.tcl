# One mode's constraints on the routed block, with the port budgets resolved

foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_OUT)
