# 1.3's tree stage: clock arrival by sink class, the scan chains re-ordered on the built
# tree, then the repair of release 1.0 at the grade's setup margin

# Root delay buffers, where the settings give any
set block [ord::get_db_block]
foreach cell $::env(CLOCK_ROOT_DELAY_CELLS) {
  set port_net [[$block findBTerm clk] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $cell -buffer_name clk_root_delay -net_name clk_root_delay
}

# Arrivals are read on the built tree, with the port budgets counted from its mean.
source [file join [file dirname [info script]] .. clock_reports.tcl]
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] arrival.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

set ::env(SETUP_SLACK_MARGIN) $::env(GRADE_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_SLACK_MARGIN)
source [file join [file dirname [info script]] .. post_cts.tcl]
