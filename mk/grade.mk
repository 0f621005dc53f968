# Release 1.2: the 1.25 GHz grade of release 1.1
#
# The grade has 1.1's function (the 1.0 RTL with the ECO's patches), its own constraints at
# 800 ps and its own layout settings, and is built from synthesis on in a folder of its own
# by the rules of 1.0, in a sub-make pointed at the grade's files.

GRADE_DIR := $(BUILD)/grade
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grade/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FLOW := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_RESULTS := $(GRADE_FLOW)/results/asap7/$(NAME)/base
GRADE_FINAL := $(GRADE_FLOW)/final
GRADE_FLOW_FILES := flow/config.mk flow/grade/config.mk
GRADE_STAGE_FILES := flow/grade/route.mk
GRADE_SETTINGS := DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth/$(NAME) SDC_FUNC=constraints/grade/func.sdc \
  FLOW_WORK=$(GRADE_FLOW) FLOW_CONFIG=flow/grade/config.mk FLOW_CONFIG_FILES="$(GRADE_FLOW_FILES)" \
  FLOW_STAGE_FILES="$(GRADE_STAGE_FILES)" FLOW_SDC=constraints/grade/flow.sdc \
  BENCH_DIR=$(GRADE_DIR)/bench EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-gds \
  grade-floorplan-check grade-early grade-equivalence

# Patched copy of the RTL and the bench, and its design description at 800 ps
$(GRADE_DESIGN): design.json $(GRADE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --source $(GRADE_SOURCE) -o $@ --period clk=0.8 \
	  --flow-config flow/grade/config.mk --flow-sdc constraints/grade/func.sdc

grade-source: $(GRADE_DESIGN)

# Synthesis and layout stages
grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-gds grade-floorplan-check: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_SETTINGS)

# Constraints and taps on the placed grade
grade-early: grade-place
	$(MAKE) --no-print-directory grade-early-run

.PHONY: grade-early-run
grade-early-run:
	signoff run signoff/$(NAME)_grade.toml --early $(GRADE_RESULTS)/3_place.odb.def -j $(EARLY_JOBS)

# Equivalence of the placed grade with the patched RTL
grade-equivalence: grade-place
	$(MAKE) --no-print-directory equivalence $(GRADE_SETTINGS) PLACED_DEF=$(GRADE_RESULTS)/3_place.odb.def
