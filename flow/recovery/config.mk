# Gostyn-ECC 1.3: the 1.25 GHz grade with clock arrival by sink class and hold recovery
# The grade's settings and placement, with a tree stage of its own.

RECOVERY_SETTINGS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RECOVERY_SETTINGS_DIR)/../grade/config.mk

# Layout constraints with 5 ps more hold on the data inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/recovery/flow.sdc

# Clock arrival by sink class on the built tree (the specification's arrival table)
# The macros' earlier gates load the trunk, which lifts the mean register arrival about
# 2 ps over the grade's, already 4.6 ps over 1.1's at SS, so 1.3 leaves out the grade's
# delay buffer ahead of the root. The root stage then sizes the root to 1.1's mean.
export ARRIVAL_MACRO_LEVELS ?= 1
# The leaves that clock only input-port registers take the largest SLVT gate or buffer.
# Their registers launch the decoder's D1 line sums from the tree's late end, which lost
# setup when the DFI inputs' hold repair was aimed higher (recovery-8).
export ARRIVAL_INPUT_LEAF_CELLS ?= ICGx5_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_ROOT_DELAY_CELLS =
export POST_CTS_TCL = $(RECOVERY_SETTINGS_DIR)/post_cts.tcl

# Hold repair on global routes alone
# Repaired to 5 ps on the tree's estimates, about 1,800 ends read under 5 ps again on global
# routes and each took a second, small delay cell. The tree stage therefore repairs setup
# only (a hold margin of -1000 ps leaves every end as it is), and global routing repairs
# hold once, to the grade's 5 ps.
export TREE_HOLD_SLACK_MARGIN ?= -1000

# Scan chains re-ordered on the built tree
export SCAN_LINK_ABSORB_PS ?= 5
export SCAN_SWAP_WINDOW ?= 6
export SCAN_SWAP_WIRE_UM ?= 10

# Delay cells for hold repair
# The platform bars every cell with "xp" in its name. Hold repair gets the RVT delay cells
# HB1xp67 to HB4xp67, which give 1.2 to 1.8 times a BUFx2's delay for their area at FF, and
# the others stay barred by name (the fillers have no Liberty).
HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
BARRED_XP_CELLS := $(filter-out $(HOLD_DELAY_CELLS) FILLER%,$(shell sed -n 's/^MACRO \([A-Za-z0-9_]*x1\{0,1\}p[A-Za-z0-9_]*\)/\1/p' \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)))
override export DONT_USE_CELLS = $(BARRED_XP_CELLS) ICGx1_* ICG*_R DFFHQx4* DFFLQx4* DFFASRHQNx1*
