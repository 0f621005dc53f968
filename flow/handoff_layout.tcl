# Abstract and parasitics of the routed block

read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The database already carries the platform's via resistances. The rules hold
# one model, so this one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
