# Release 1.2: the 1.25 GHz grade of release 1.1
#
# The grade has 1.1's function (the 1.0 RTL with the ECO's patches), its own constraints at
# 800 ps and its own layout settings, and is built from synthesis on in a folder of its own
# by the rules of 1.0, in a sub-make pointed at the grade's files.

GRADE_DIR := $(BUILD)/grade
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_PATCHES :=
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FLOW := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_RESULTS := $(GRADE_FLOW)/results/asap7/$(NAME)/base
GRADE_ROOT_RESULTS := $(GRADE_FLOW)/results/asap7/$(NAME)/root
GRADE_FINAL := $(GRADE_DIR)/final
# The floorplan's repair reads the margins of flow/route.mk, so it is a floorplan input too.
GRADE_FLOW_FILES := flow/config.mk flow/grade/config.mk flow/grade/post_global_place.tcl flow/spares.tcl flow/route.mk
GRADE_STAGE_FILES := flow/grade/route.mk flow/grade/post_cts.tcl flow/grade/pre_grt.tcl
GRADE_SETTINGS := DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth/$(NAME) SDC_FUNC=constraints/grade/func.sdc \
  FLOW_WORK=$(GRADE_FLOW) FLOW_CONFIG=flow/grade/config.mk FLOW_CONFIG_FILES="$(GRADE_FLOW_FILES)" \
  FLOW_STAGE_FILES="$(GRADE_STAGE_FILES)" FLOW_SDC=constraints/grade/flow.sdc \
  BENCH_DIR=$(GRADE_DIR)/bench BENCH_PERIOD_NS=0.800 EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence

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

# Root size on the routed grade
# The stage measures the routed tree's mean register arrival against 1.1's (its clock report
# on eco-3) and sizes the root to it, then the flow's extraction, reports and GDS merge follow
# in a flow variant of its own.
GRADE_ROOT_SETTINGS := CLOCK_ROOT_CELLS="BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" \
  CLOCK_MEAN_REFERENCE_PS_SLOW=244.7 CLOCK_MEAN_REFERENCE_PS_FAST=155.6
GRADE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/grade/config.mk \
  WORK_HOME=$(GRADE_FLOW) SYNTH_NETLIST=$(abspath $(GRADE_DIR)/synth/$(NAME)/$(NAME).v) \
  TIMING_SDC_FILE=$(abspath constraints/grade/flow.sdc) $(FLOW_SETTINGS) LAYOUT_TOOL_STEPS=$(abspath $(FLOW_TOOL_STEPS)) \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc FLOW_VARIANT=root $(GRADE_ROOT_SETTINGS)
GRADE_ROOT_INPUTS := flow/grade/root_eco.tcl flow/config.mk flow/grade/config.mk flow/route.mk flow/grade/route.mk flow/grade/pre_grt.tcl \
  flow/layer_rc.tcl flow/final_checks.tcl flow/clock_reports.tcl

.PHONY: grade-root grade-final

ifeq ($(GRADE_VIEWS),)
# Its signature follows the content of its inputs and of the routed grade, which is brought
# up to date first.
$(GRADE_DIR)/root.sig: grade-gds FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_ROOT_INPUTS) $(GRADE_FLOW)/finish.sig > $@.new && echo '$(FLOW_SETTINGS) $(GRADE_ROOT_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the grade's root stage changed"; fi

$(GRADE_ROOT_RESULTS)/5_route.odb: $(GRADE_DIR)/root.sig
	rm -rf $(GRADE_ROOT_RESULTS)
	mkdir -p $(GRADE_ROOT_RESULTS)
	cp $(GRADE_RESULTS)/6_1_fill.odb $(GRADE_ROOT_RESULTS)/eco_start.odb
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(GRADE_ROOT_RESULTS)/eco_start.sdc
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(GRADE_ROOT_RESULTS)/5_route.sdc
	$(GRADE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/grade/root_eco.tcl RUN_LOG_NAME_STEM=5_4_root run
	test -f $@

$(GRADE_FINAL)/$(NAME).gds: $(GRADE_ROOT_RESULTS)/5_route.odb
	rm -f $(GRADE_ROOT_RESULTS)/6_*
	$(GRADE_ORFS) do-finish
	$(GRADE_ORFS) do-gds
	mkdir -p $(GRADE_FINAL)
	cp $(GRADE_ROOT_RESULTS)/6_final.def $(GRADE_FINAL)/$(NAME).def
	cp $(GRADE_ROOT_RESULTS)/6_final.v $(GRADE_FINAL)/$(NAME).v
	cp $(GRADE_ROOT_RESULTS)/6_final.sdc $(GRADE_FINAL)/$(NAME).sdc
	cp $(GRADE_ROOT_RESULTS)/6_final.gds $@
endif

grade-root: $(GRADE_DESIGN) $(GRADE_ROOT_RESULTS)/5_route.odb
grade-final: $(GRADE_DESIGN) $(GRADE_FINAL)/$(NAME).gds

# Constraints and taps on the placed grade
grade-early: grade-place
	$(MAKE) --no-print-directory grade-early-run

.PHONY: grade-early-run
grade-early-run:
	signoff run signoff/$(NAME)_grade.toml --early $(GRADE_RESULTS)/3_place.odb.def -j $(EARLY_JOBS)

# Equivalence of the placed grade with the patched RTL
grade-equivalence: grade-place
	$(MAKE) --no-print-directory equivalence $(GRADE_SETTINGS) PLACED_DEF=$(GRADE_RESULTS)/3_place.odb.def

# Hand-off views and own checks of the grade
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_SIGNOFF_LOGS := $(GRADE_DIR)/signoff_logs
GRADE_VIEW_SETTINGS := $(GRADE_SETTINGS) GRADE_VIEWS=1 FLOW_FINAL=$(GRADE_FINAL) FLOW_RESULTS=$(GRADE_ROOT_RESULTS) \
  HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_SDC_DIR=constraints/grade -o $(GRADE_FINAL)/$(NAME).gds
# The mean register arrival stays within 5 ps of 1.1's (its clock report on eco-3), since the
# neighbours clock their port registers there.
GRADE_MEAN_REFERENCE := CLOCK_MEAN_REFERENCE_PS_SS=244.7 CLOCK_MEAN_REFERENCE_PS_FF=155.6
GRADE_CHECK_SETTINGS := $(GRADE_VIEW_SETTINGS) OWN_DEF=$(GRADE_FINAL)/$(NAME).def \
  OWN_NETLIST=$(GRADE_FINAL)/$(NAME).v OWN_SDC=constraints/grade/func.sdc OWN_DIR=$(GRADE_DIR)/ownchecks \
  OWN_WORKLOAD_LOG=$(GRADE_DIR)/bench/logs/test_workload.log SIGNOFF_LOGS=$(GRADE_SIGNOFF_LOGS) \
  SIGNOFF_CONFIG=signoff/$(NAME)_grade.toml PATHS_DEF=$(GRADE_FINAL)/$(NAME).def \
  PATHS_SPEF=$(GRADE_HANDOFF)/$(NAME).spef PATHS_SDC_DIR=constraints/grade PATHS_OUT=$(GRADE_DIR)/paths \
  $(GRADE_MEAN_REFERENCE)
# The ECO's checks, the probe bench with the race aligned to 800 ps, the worst-path report in
# both modes, and the abstract against 1.1's
GRADE_OWN_CHECKS := OWN_CHECKS="scan_flush fourstate clock_report cell_shares idle_power idle_gates grade_probe worst_paths abstract"

.PHONY: grade-handoff grade-signoff-run grade-signoff-checks grade-signoff grade-layout-picture

# The sub-make takes the layout as it stands, so the views are built afresh for each new layout.
$(GRADE_HANDOFF)/built: $(GRADE_FINAL)/$(NAME).gds
	rm -rf $(GRADE_HANDOFF)
	$(MAKE) --no-print-directory handoff $(GRADE_VIEW_SETTINGS)
	touch $@

grade-handoff: $(GRADE_DESIGN) $(GRADE_HANDOFF)/built

# The grade's grid is 1.0's, so its bumps are those of the sign-off settings.
.PHONY: grade-bumps-check
grade-bumps-check: grade-final
	$(MAKE) --no-print-directory bumps-check $(GRADE_CHECK_SETTINGS)

# Everything that the grade's sign-off configuration reads: its design description, its
# synthesis, its layout, and 1.1's routed DEF as the frozen start. 1.1's views give the
# reference of the abstract check.
GRADE_SIGNOFF_INPUTS := grade-handoff grade-synth eco-gds eco-handoff

# GRADE_SIGNOFF_ARGS=--release makes the grade's run of `make signoff` its release run.
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
grade-signoff-run: $(GRADE_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-run $(GRADE_CHECK_SETTINGS) SIGNOFF_ARGS="$(GRADE_SIGNOFF_ARGS)"

grade-signoff-checks: $(GRADE_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-own $(GRADE_CHECK_SETTINGS) $(GRADE_OWN_CHECKS)
	$(MAKE) --no-print-directory signoff-summary $(GRADE_CHECK_SETTINGS) $(GRADE_OWN_CHECKS)

# The own checks and the summary alone, on the layout and views as they stand
.PHONY: grade-signoff-own grade-signoff-summary
grade-signoff-own:
	@mkdir -p $(GRADE_SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-own $(GRADE_CHECK_SETTINGS) $(GRADE_OWN_CHECKS) > $(GRADE_SIGNOFF_LOGS)/own.log 2>&1; \
	  cat $(GRADE_SIGNOFF_LOGS)/own.log

grade-signoff-summary:
	@$(MAKE) --no-print-directory signoff-summary $(GRADE_CHECK_SETTINGS) $(GRADE_OWN_CHECKS)

.PHONY: grade-signoff-binaries
grade-signoff-binaries:
	$(MAKE) --no-print-directory signoff-own-binaries $(GRADE_CHECK_SETTINGS) $(GRADE_OWN_CHECKS)

grade-signoff: $(GRADE_SIGNOFF_INPUTS)
	-$(MAKE) --no-print-directory grade-signoff-run
	$(MAKE) --no-print-directory grade-signoff-checks

# Spare-cell trial: a change in metal alone through one island of the routed grade
# The stage puts an island's two inverters in series into one register's output net, which
# keeps the function, and routes the touched nets again, in a flow variant of its own. It is
# a trial of the spare cells' path, not a release.
GRADE_SPARE_RESULTS := $(GRADE_FLOW)/results/asap7/$(NAME)/spare
GRADE_SPARE_FINAL := $(GRADE_DIR)/spare_trial
GRADE_SPARE_SETTINGS := SPARE_TRIAL_ISLAND=spare_ring_node_0 'SPARE_TRIAL_REGISTERS=u_ring_node.in_packet*'
GRADE_SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/grade/config.mk \
  WORK_HOME=$(GRADE_FLOW) SYNTH_NETLIST=$(abspath $(GRADE_DIR)/synth/$(NAME)/$(NAME).v) \
  TIMING_SDC_FILE=$(abspath constraints/grade/flow.sdc) $(FLOW_SETTINGS) LAYOUT_TOOL_STEPS=$(abspath $(FLOW_TOOL_STEPS)) \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc FLOW_VARIANT=spare $(GRADE_SPARE_SETTINGS)
GRADE_SPARE_INPUTS := flow/grade/spare_trial.tcl flow/config.mk flow/grade/config.mk flow/route.mk flow/grade/route.mk \
  flow/grade/pre_grt.tcl flow/layer_rc.tcl flow/final_checks.tcl flow/clock_reports.tcl

.PHONY: grade-spare-trial grade-spare-trial-signoff

ifeq ($(GRADE_VIEWS),)
# Its signature follows the content of its inputs and of the routed grade.
$(GRADE_DIR)/spare.sig: grade-final FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_SPARE_INPUTS) $(GRADE_FINAL)/$(NAME).def > $@.new && echo '$(FLOW_SETTINGS) $(GRADE_SPARE_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the spare-cell trial changed"; fi

$(GRADE_SPARE_RESULTS)/5_route.odb: $(GRADE_DIR)/spare.sig
	rm -rf $(GRADE_SPARE_RESULTS)
	mkdir -p $(GRADE_SPARE_RESULTS)
	cp $(GRADE_ROOT_RESULTS)/6_1_fill.odb $(GRADE_SPARE_RESULTS)/eco_start.odb
	cp $(GRADE_ROOT_RESULTS)/6_1_fill.sdc $(GRADE_SPARE_RESULTS)/eco_start.sdc
	cp $(GRADE_ROOT_RESULTS)/6_1_fill.sdc $(GRADE_SPARE_RESULTS)/5_route.sdc
	$(GRADE_SPARE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/grade/spare_trial.tcl RUN_LOG_NAME_STEM=5_4_spare run
	test -f $@

$(GRADE_SPARE_FINAL)/$(NAME).gds: $(GRADE_SPARE_RESULTS)/5_route.odb
	rm -f $(GRADE_SPARE_RESULTS)/6_*
	$(GRADE_SPARE_ORFS) do-finish
	$(GRADE_SPARE_ORFS) do-gds
	mkdir -p $(GRADE_SPARE_FINAL)
	cp $(GRADE_SPARE_RESULTS)/6_final.def $(GRADE_SPARE_FINAL)/$(NAME).def
	cp $(GRADE_SPARE_RESULTS)/6_final.v $(GRADE_SPARE_FINAL)/$(NAME).v
	cp $(GRADE_SPARE_RESULTS)/6_final.gds $@
endif

grade-spare-trial: $(GRADE_DESIGN) $(GRADE_SPARE_FINAL)/$(NAME).gds

# Sign-off's logic, timing, layout and deck checks on the trial, against the routed grade as
# its frozen start; a trial has no record, so the run leaves the rest out (SIGNOFF PARTIAL).
GRADE_SPARE_SIGNOFF_OUT := $(GRADE_SPARE_FINAL)/signoff
grade-spare-trial-signoff: grade-spare-trial grade-synth
	@if pgrep -af 'signoff[ ]run' | grep -v -e '--only' -e '--early'; then \
	  echo "A whole sign-off run is going; this run waits for it to end"; exit 1; fi
	signoff run signoff/$(NAME)_spare_trial.toml --only logic,timing,layout,decks --out $(GRADE_SPARE_SIGNOFF_OUT) \
	  -j $(SIGNOFF_JOBS) > $(GRADE_SPARE_FINAL)/signoff.log 2>&1; status=$$?; tail -1 $(GRADE_SPARE_FINAL)/signoff.log; exit $$status

# Picture of the grade's layout
GRADE_PICTURE := $(GRADE_DIR)/layout.png

$(GRADE_PICTURE): $(GRADE_FINAL)/$(NAME).gds flow/picture.tcl
	PICTURE_DEF=$(GRADE_FINAL)/$(NAME).def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

grade-layout-picture: $(GRADE_PICTURE)

# Drop-in: the grade's abstract keeps the outline and signal pins of 1.1's
ABSTRACT_REFERENCE ?= $(BUILD)/eco/handoff/$(NAME).lef

.PHONY: abstract
abstract:
	$(PYTHON) scripts/lef_compare.py --reference $(ABSTRACT_REFERENCE) --candidate $(HANDOFF_DIR)/$(NAME).lef --self-test

# Clock report document of the grade
.PHONY: grade-clock-report-doc
grade-clock-report-doc: grade-handoff
	$(MAKE) --no-print-directory clock-report-doc $(GRADE_CHECK_SETTINGS) CLOCK_DOC=doc/clock_report_grade.rst \
	  OWN_SPEF_SS=$(GRADE_HANDOFF)/$(NAME).spef OWN_SPEF_TT=$(GRADE_HANDOFF)/$(NAME).spef \
	  OWN_SPEF_FF=$(GRADE_HANDOFF)/$(NAME).spef CLOCK_DOC_POWER_LOG=$(GRADE_SIGNOFF_LOGS)/idle_power.log

# Hold-buffer power by class of the grade, at TT in the idle power check's windows
.PHONY: grade-hold-power
grade-hold-power:
	$(MAKE) --no-print-directory hold-power $(GRADE_CHECK_SETTINGS)
