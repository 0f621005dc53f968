# Gostyn-ECC 1.25 GHz grade, layout constraints: the functional mode with scan_en left free (ps, fF)
#
# Sign-off's two modes hold scan_en by case analysis (0 in func, 1 in shift), and a held
# net has no slew in the timer. Layout therefore reads the functional constraints with
# scan_en free, so that placement, the clock tree stage and every repair size the scan_en
# buffer tree from its load and time the shift paths (Q to SI) for hold as well.
# CONSTRAINTS_DIR is set by the layout settings (flow/config.mk).

source [file join $::env(CONSTRAINTS_DIR) func.sdc]
unset_case_analysis [get_ports scan_en]

# The tester drives scan_en on the core clock with the scan pins' budget.
set_input_delay {*}$core_reference -max 355 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# The ring flops take scan_en on ring_clk with the same budget, and each domain's flops
# only from their own clock. The one-cycle bound between the clocks is for the ring
# handshake's data, and on a port budget counted from the core's mean arrival it left the
# scan_en tree about 150 ps to reach the ring's clock gates, which repair then chased in
# place of real paths. scan_en only moves between modes, with the clocks stopped.
set_input_delay {*}$ring_reference -max 355 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_reference -min 0 [get_ports scan_en] -add_delay
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
