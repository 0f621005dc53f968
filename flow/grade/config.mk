# Gostyn-ECC 1.25 GHz grade: layout settings on top of release 1.0's
# The outline, macros, pins and power grid are 1.0's, so the grade drops into the same slot.

GRADE_SETTINGS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(GRADE_SETTINGS_DIR)/../config.mk

# Constraints at 800 ps
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/grade
export SDC_FILE = $(PROJECT_ROOT)/constraints/grade/flow.sdc

# Clock tree, repair and routing
include $(GRADE_SETTINGS_DIR)/route.mk
