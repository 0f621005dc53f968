# Gostyn-ECC settings from the clock tree to GDS

# Clock tree
# Sign-off derates every branch by 5%, which moves the earliest and the latest sink
# another 35 to 45 ps apart, so the tree's own skew is held to 35 ps of the 80 ps limit.
# With more room the tree builder spends skew on setup paths.
export UNIT_CLOCK_GATES = 9
export UNIT_GATE_DEPTH = 4.0
export CTS_SKEW_LIMIT = 35
# Clock buffers are SLVT. With LVT the routed tree reached 300 ps of insertion, and the
# derates on that much left 81 ps between the earliest and the latest sink.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
  -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SETTINGS_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS_DIR)/post_cts.tcl

# Timing repair after the tree, at both corners
# The SRAMs ask 50 ps of hold on every input at every corner, which their Liberty
# already holds, so the margin only covers estimate against extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE ?= $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
export SCAN_ENABLE_SLEW_MARGIN = 20

# Routing
# The clock trunk routes on M5 to M7.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS_DIR)/post_grt.tcl
export GRT_HORIZONTAL_ADJUSTMENT = M2 0.1 M4 0.1 M6 0.1

# Detailed route, fill and final reports
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS_DIR)/final_checks.tcl
