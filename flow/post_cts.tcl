# Ring clock, port budgets from the built tree, then setup and hold repair

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_reports.tcl]

set block [ord::get_db_block]

# The tree builder may leave a clock with few registers on its bare port net, which
# sign-off fails as a clock without a tree.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_loads [llength [$ring_net getITerms]]
if { $ring_loads > 1 } {
  insert_buffer -net [$ring_net getName] -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
    -buffer_name ring_clk_root -net_name ring_clk_root
  puts "Ring clock: root buffer added ahead of $ring_loads loads"
}

# Port budgets count from the mean register arrival, which only exists once the tree is built.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "after the tree"

# The layout constraints leave scan_en free, so its buffer tree has slews here. Sign-off's
# extraction read 3% over the limit where this estimate met it, hence the margin.
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN) -verbose

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_endpoints
report_clock_tree "after repair"
report_macro_balance
report_corner_slack
