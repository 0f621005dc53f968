# Gostyn-ECC layout settings for OpenROAD-flow-scripts

FLOW_SETTINGS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS_DIR)/..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Design
export PLATFORM = asap7
export DESIGN_NAME = gostyn_ecc
export DESIGN_NICKNAME = gostyn_ecc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
                         $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) are barred from repair.
# Clock gates may be copied and resized by the tree builder, but stay LVT or SLVT and
# no smaller than x2. The platform sets this list after us, so the assignment is marked override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICGx1_* ICG*_R DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Floorplan
# The first synthesis gave 9,125 um2 of cells (LEF area) beside 4,916 um2 of macros,
# so 52% needs 27,000 um2 of core. Die 236.52 x 118.26 um (2:1), core four rows in.
export DIE_AREA = 0 0 236.52 118.26
export CORE_AREA = 1.08 1.08 235.44 117.18
export CONTROL_COLUMN_WIDTH = 29.16
export SLICE_ORDER = 0 1 2 3 8 control 9 4 5 6 7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_SETTINGS_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl

# Power grid
export PDN_TCL = $(FLOW_SETTINGS_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS_DIR)/post_pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS_DIR)/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/post_place.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing stages, kept apart so that their changes
# leave the floorplan and placement signatures alone
include $(FLOW_SETTINGS_DIR)/route.mk
