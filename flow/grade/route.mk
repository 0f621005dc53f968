# Gostyn-ECC 1.25 GHz grade: clock tree and repair settings on top of release 1.0's

# Clock tree
# One SLVT buffer ahead of the root brings the mean register arrival up to 1.1's, and the
# root's size is set on the routed database to meet it within 5 ps.
export CLOCK_ROOT_DELAY_CELLS = BUFx2_ASAP7_75t_SL
export POST_CTS_TCL = $(GRADE_SETTINGS_DIR)/post_cts.tcl

# Timing repair
# On global routes the decoder's syndrome paths read about 15 ps better than they did once
# extracted, so repair after the tree and after global routing aims 20 ps above the clock.
# The hooks of those two stages set it, because the flow's variable also drives the
# floorplan's repair, which keeps 1.0's margin.
export GRADE_SETUP_SLACK_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_SETTINGS_DIR)/pre_grt.tcl
