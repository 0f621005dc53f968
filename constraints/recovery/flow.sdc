# Gostyn-ECC 1.3, layout constraints: the grade's, with 5 ps more hold on the data inputs (ps, fF)
#
# Repair stops at its 5 ps margin, and each input port group must keep 10 ps of hold at FF
# for a top that times the block flat. The minimum input delays are therefore 5 ps lower
# here than in sign-off's modes, which keep the specification's budgets.
# CONSTRAINTS_DIR is the grade's (flow/grade/config.mk).

source [file join $::env(CONSTRAINTS_DIR) flow.sdc]

set_input_delay {*}$core_reference -min -5 $host_inputs
set_input_delay {*}$core_reference -min -5 $dfi_inputs
set_input_delay {*}$core_reference -min -5 $core_scan_inputs
set_input_delay {*}$ring_reference -min -5 $ring_inputs
set_input_delay {*}$ring_reference -min -5 $ring_scan_inputs
