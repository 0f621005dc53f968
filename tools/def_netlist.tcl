# Gate netlist of a placed DEF, for the equivalence check
foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells $::env(NETLIST_SKIP_CELLS) $::env(NETLIST_OUT)
