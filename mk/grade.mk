# Front end at 800 ps: synthesis, floorplan, spare islands and placement
#
# The RTL and testbench are copied with the design description at 800 ps, and the rules
# of mk/flow.mk build synthesis, the floorplan and placement in a folder of their own, in a
# sub-make pointed at the front end's settings. The back end (mk/recovery.mk) starts from
# this placement.

GRADE_DIR := $(BUILD)/grade
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FLOW := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_RESULTS := $(GRADE_FLOW)/results/asap7/$(NAME)/base
# The floorplan's repair reads the margins of flow/route.mk, so it is a floorplan input too.
GRADE_FLOW_FILES := flow/config.mk flow/grade/config.mk flow/grade/post_global_place.tcl flow/spares.tcl flow/route.mk
GRADE_SETTINGS := DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth/$(NAME) SDC_FUNC=constraints/grade/func.sdc \
  FLOW_WORK=$(GRADE_FLOW) FLOW_CONFIG=flow/grade/config.mk FLOW_CONFIG_FILES="$(GRADE_FLOW_FILES)" \
  FLOW_SDC=constraints/grade/flow.sdc \
  BENCH_DIR=$(GRADE_DIR)/bench BENCH_PERIOD_NS=0.800 EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-floorplan-check grade-early grade-equivalence

# Copy of the RTL and the bench, and its design description at 800 ps
$(GRADE_DESIGN): design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	$(PYTHON) scripts/eco_design.py --source $(GRADE_SOURCE) -o $@ --period clk=0.8 \
	  --flow-config flow/grade/config.mk --flow-sdc constraints/grade/func.sdc

grade-source: $(GRADE_DESIGN)

# Synthesis and layout stages
grade-synth grade-floorplan grade-place grade-floorplan-check: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_SETTINGS)

# Root size on the routed database
# The root stage measures the routed tree's mean register arrival against 1.1's (its clock
# report on eco-3) and sizes the root to it.
GRADE_ROOT_SETTINGS := CLOCK_ROOT_CELLS="BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" \
  CLOCK_MEAN_REFERENCE_PS_SLOW=244.7 CLOCK_MEAN_REFERENCE_PS_FAST=155.6

# Constraints and taps on the placement
grade-early: grade-place
	$(MAKE) --no-print-directory grade-early-run

.PHONY: grade-early-run
grade-early-run:
	signoff run signoff/$(NAME)_1_5.toml --early $(GRADE_RESULTS)/3_place.odb.def -j $(EARLY_JOBS)

# Equivalence of the placed netlist with the RTL
grade-equivalence: grade-place
	$(MAKE) --no-print-directory equivalence $(GRADE_SETTINGS) PLACED_DEF=$(GRADE_RESULTS)/3_place.odb.def

# The mean register arrival stays within 5 ps of 1.1's (its clock report on eco-3), since the
# neighbours clock their port registers there.
GRADE_MEAN_REFERENCE := CLOCK_MEAN_REFERENCE_PS_SS=244.7 CLOCK_MEAN_REFERENCE_PS_FF=155.6

# Drop-in: the abstract keeps the outline and signal pins of 1.4's
ABSTRACT_REFERENCE ?= $(BUILD)/reference_1_4/$(NAME).lef

.PHONY: abstract
abstract:
	$(PYTHON) scripts/lef_compare.py --reference $(ABSTRACT_REFERENCE) --candidate $(HANDOFF_DIR)/$(NAME).lef --self-test
