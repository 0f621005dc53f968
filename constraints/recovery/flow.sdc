# Gostyn-ECC layout constraints at 800 ps: the grade's, with more hold on the data inputs (ps, fF)
#
# Repair stops at its 5 ps margin, and each input port group must keep 10 ps of hold at FF
# for a top that times the block flat. The minimum input delays are therefore lower here
# than in sign-off's modes, which keep the specification's budgets. Aimed 9 ps higher, one
# DFI input kept -0.8 ps at sign-off's FF corner once extracted (mend-3), so the DFI
# inputs aim 13 ps higher. Aimed 5 ps higher, the ring inputs kept 10.0 ps, just under
# the 10 ps (mend-4), so theirs aim 8 ps higher.
# CONSTRAINTS_DIR is the grade's (flow/grade/config.mk).

source [file join $::env(CONSTRAINTS_DIR) flow.sdc]

set_input_delay {*}$core_reference -min -5 $host_inputs
set_input_delay {*}$core_reference -min -13 $dfi_inputs
set_input_delay {*}$core_reference -min -5 $core_scan_inputs
set_input_delay {*}$ring_reference -min -8 $ring_inputs
set_input_delay {*}$ring_reference -min -5 $ring_scan_inputs
