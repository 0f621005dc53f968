# Gostyn-ECC 1.25 GHz grade: layout settings on top of release 1.0's
# The outline, macros, pins and power grid are 1.0's, so the grade drops into the same slot.

GRADE_SETTINGS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_SETTINGS_DIR)/../config.mk

# Constraints at 800 ps
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/grade
export SDC_FILE = $(PROJECT_ROOT)/constraints/grade/flow.sdc

# Spare cells
# About 1% of the placed cells, in islands of 18 beside each unit's registers, so that the
# next functional fix can be made in metal alone.
export SPARE_CELLS = 720
export POST_GLOBAL_PLACE_TCL = $(GRADE_SETTINGS_DIR)/post_global_place.tcl

# Clock tree, repair and routing
include $(GRADE_SETTINGS_DIR)/route.mk
