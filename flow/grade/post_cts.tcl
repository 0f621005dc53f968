# Clock root delay, then the repair of release 1.0

# The neighbours clock their port registers at 1.1's mean register arrival, which the grade
# keeps. Its own tree came out 11 ps (SS) and 6 ps (FF) earlier on the first layout, so a
# buffer on the common trunk ahead of the root brings the mean up without touching a branch.
# The stage on the routed database then sizes the root to it.
set block [ord::get_db_block]
foreach cell $::env(CLOCK_ROOT_DELAY_CELLS) {
  set port_net [[$block findBTerm clk] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $cell -buffer_name clk_root_delay -net_name clk_root_delay
}

# Repair margin of the grade
set ::env(SETUP_SLACK_MARGIN) $::env(GRADE_SETUP_SLACK_MARGIN)

source [file join [file dirname [info script]] .. post_cts.tcl]
