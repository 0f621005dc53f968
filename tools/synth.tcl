# Flat synthesis of one level for the layout flow
# Settings arrive in the environment from tools/tools.mk.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the time unit, so the LVT and RVT cells come first and the macros, whose
# Liberty is in ns, come last.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# Every flop must have a scan twin (SDFH), so flops with a Q output, falling-edge flops, flops with
# asynchronous controls and latches are barred. RVT flops and gates are barred too, which leaves
# the sequential cells in LVT. The small cells are barred as in the platform.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers keep their names and stay unmerged, so that the RTL check at sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Inferred gates use the same cell as the instantiated ones, which stay as written.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Units kept as modules, for the cell count by unit only
if {[info exists ::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Design
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal
# there and the estimate of the tree does not eat into the port paths.
set_clock_latency 0 [all_clocks]

# Synthesis
synthesize -stages $out/stages
write_netlist -flat $out/$top.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
