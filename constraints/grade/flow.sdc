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
