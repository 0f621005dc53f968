# Release 1.5: the back end, from the placed database of the 800 ps front end
#
# From the front end's placement (mk/grade.mk) the back end builds the clock tree with
# arrival by sink class, the scan order, repair and routing, in a folder of its own, and
# then sizes the root on the routed database against 1.1's mean register arrival.

RECOVERY_DIR := $(BUILD)/recovery
RECOVERY_FLOW := $(CURDIR)/$(RECOVERY_DIR)/flow
RECOVERY_RESULTS := $(RECOVERY_FLOW)/results/asap7/$(NAME)/base
RECOVERY_ROOT_RESULTS := $(RECOVERY_FLOW)/results/asap7/$(NAME)/root
RECOVERY_FINAL := $(RECOVERY_DIR)/final
RECOVERY_SDC := constraints/recovery/flow.sdc
RECOVERY_CORES ?= $(FLOW_CORES)
RECOVERY_SETTINGS := NUM_CORES=$(RECOVERY_CORES) OPENROAD_EXE=$(OPENROAD_EXE)
RECOVERY_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/recovery/config.mk \
  WORK_HOME=$(RECOVERY_FLOW) SYNTH_NETLIST=$(abspath $(GRADE_DIR)/synth/$(NAME)/$(NAME).v) \
  TIMING_SDC_FILE=$(abspath $(RECOVERY_SDC)) $(RECOVERY_SETTINGS) LAYOUT_TOOL_STEPS=$(abspath $(FLOW_TOOL_STEPS)) \
  -o $(RECOVERY_RESULTS)/1_2_yosys.v -o $(RECOVERY_RESULTS)/1_2_yosys.sdc

RECOVERY_CONFIG_FILES := flow/config.mk flow/route.mk flow/grade/config.mk flow/grade/route.mk flow/recovery/config.mk \
  $(RECOVERY_SDC) constraints/grade/flow.sdc constraints/grade/func.sdc tools/laypnr_steps.tcl flow/tool_steps.tcl
RECOVERY_CTS_INPUTS := $(RECOVERY_CONFIG_FILES) flow/checks.tcl flow/clock_reports.tcl flow/scan.tcl flow/pre_cts.tcl \
  flow/post_cts.tcl $(wildcard flow/recovery/*.tcl)
RECOVERY_GRT_INPUTS := flow/pre_grt.tcl flow/post_grt.tcl flow/grade/pre_grt.tcl
RECOVERY_ROOT_INPUTS := flow/grade/root_eco.tcl flow/layer_rc.tcl flow/final_checks.tcl

.PHONY: recovery-cts recovery-grt recovery-route recovery-root recovery-final

ifeq ($(RECOVERY_VIEWS),)
# Each stage's signature follows the content of its inputs and of the stage before; the
# tree stage's follows the front end's placement signature.
$(RECOVERY_DIR)/%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SIGNATURE_INPUTS) > $@.new && echo '$(RECOVERY_SETTINGS) $(CTS_TOOL_ARGS) $(GRADE_ROOT_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the back end's $* stage changed"; fi

$(RECOVERY_DIR)/cts.sig: SIGNATURE_INPUTS = $(RECOVERY_CTS_INPUTS) $(GRADE_FLOW)/place.sig
$(RECOVERY_DIR)/cts.sig: grade-place
$(RECOVERY_DIR)/grt.sig: SIGNATURE_INPUTS = $(RECOVERY_GRT_INPUTS) $(RECOVERY_DIR)/cts.sig
$(RECOVERY_DIR)/route.sig: SIGNATURE_INPUTS = $(RECOVERY_DIR)/grt.sig
$(RECOVERY_DIR)/root.sig: SIGNATURE_INPUTS = $(RECOVERY_ROOT_INPUTS) $(RECOVERY_DIR)/route.sig

# Clock tree, arrival by sink class, scan order and repair, from the front end's placement
$(RECOVERY_RESULTS)/4_cts.odb: $(RECOVERY_DIR)/cts.sig
	rm -rf $(RECOVERY_FLOW)
	mkdir -p $(RECOVERY_RESULTS)
	cp $(addprefix $(GRADE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) $(RECOVERY_RESULTS)/
	$(RECOVERY_ORFS) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' do-cts
	$(RECOVERY_ORFS) 4_cts.odb.def

# Global route with repair
$(RECOVERY_RESULTS)/5_1_grt.odb: $(RECOVERY_RESULTS)/4_cts.odb $(RECOVERY_DIR)/grt.sig
	rm -f $(RECOVERY_RESULTS)/5_* $(RECOVERY_RESULTS)/6_*
	$(RECOVERY_ORFS) do-5_1_grt
	$(RECOVERY_ORFS) 5_1_grt.odb.def

# Detailed route, filler cells and the fill step, which the root stage starts from
$(RECOVERY_RESULTS)/6_1_fill.odb: $(RECOVERY_RESULTS)/5_1_grt.odb $(RECOVERY_DIR)/route.sig
	rm -f $(RECOVERY_RESULTS)/5_2_* $(RECOVERY_RESULTS)/5_3_* $(RECOVERY_RESULTS)/5_route.* $(RECOVERY_RESULTS)/6_*
	$(RECOVERY_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(RECOVERY_ORFS) do-6_1_fill do-6_1_fill.sdc

# Root size on the routed database against 1.1's mean register arrival
RECOVERY_ROOT_ORFS = $(RECOVERY_ORFS) FLOW_VARIANT=root $(GRADE_ROOT_SETTINGS)

$(RECOVERY_ROOT_RESULTS)/5_route.odb: $(RECOVERY_RESULTS)/6_1_fill.odb $(RECOVERY_DIR)/root.sig
	rm -rf $(RECOVERY_ROOT_RESULTS)
	mkdir -p $(RECOVERY_ROOT_RESULTS)
	cp $(RECOVERY_RESULTS)/6_1_fill.odb $(RECOVERY_ROOT_RESULTS)/eco_start.odb
	cp $(RECOVERY_RESULTS)/6_1_fill.sdc $(RECOVERY_ROOT_RESULTS)/eco_start.sdc
	cp $(RECOVERY_RESULTS)/6_1_fill.sdc $(RECOVERY_ROOT_RESULTS)/5_route.sdc
	$(RECOVERY_ROOT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/grade/root_eco.tcl RUN_LOG_NAME_STEM=5_4_root run
	test -f $@

# Extraction, final reports and the GDS merge, then the hand-off copies
$(RECOVERY_FINAL)/$(NAME).gds: $(RECOVERY_ROOT_RESULTS)/5_route.odb
	rm -f $(RECOVERY_ROOT_RESULTS)/6_*
	$(RECOVERY_ROOT_ORFS) do-finish
	$(RECOVERY_ROOT_ORFS) do-gds
	mkdir -p $(RECOVERY_FINAL)
	cp $(RECOVERY_ROOT_RESULTS)/6_final.def $(RECOVERY_FINAL)/$(NAME).def
	cp $(RECOVERY_ROOT_RESULTS)/6_final.v $(RECOVERY_FINAL)/$(NAME).v
	cp $(RECOVERY_ROOT_RESULTS)/6_final.sdc $(RECOVERY_FINAL)/$(NAME).sdc
	cp $(RECOVERY_ROOT_RESULTS)/6_final.gds $@
endif

recovery-cts: $(GRADE_DESIGN) $(RECOVERY_RESULTS)/4_cts.odb
recovery-grt: $(GRADE_DESIGN) $(RECOVERY_RESULTS)/5_1_grt.odb
recovery-route: $(GRADE_DESIGN) $(RECOVERY_RESULTS)/6_1_fill.odb
recovery-root: $(GRADE_DESIGN) $(RECOVERY_ROOT_RESULTS)/5_route.odb
recovery-final: $(GRADE_DESIGN) $(RECOVERY_FINAL)/$(NAME).gds

# Equivalence of the routed netlist with the RTL, in a folder of its own
.PHONY: recovery-equivalence
recovery-equivalence: recovery-final
	$(MAKE) --no-print-directory equivalence $(GRADE_SETTINGS) PLACED_DEF=$(RECOVERY_FINAL)/$(NAME).def \
	  EQUIVALENCE_DIR=$(RECOVERY_DIR)/equivalence

# Hand-off views and own checks
RECOVERY_HANDOFF := $(RECOVERY_DIR)/handoff
RECOVERY_SIGNOFF_LOGS := $(RECOVERY_DIR)/signoff_logs
RECOVERY_VIEW_SETTINGS := $(GRADE_SETTINGS) RECOVERY_VIEWS=1 GRADE_VIEWS=1 FLOW_FINAL=$(RECOVERY_FINAL) \
  FLOW_RESULTS=$(RECOVERY_ROOT_RESULTS) HANDOFF_DIR=$(RECOVERY_HANDOFF) HANDOFF_SDC_DIR=constraints/grade \
  -o $(RECOVERY_FINAL)/$(NAME).gds
RECOVERY_CHECK_SETTINGS := $(RECOVERY_VIEW_SETTINGS) OWN_DEF=$(RECOVERY_FINAL)/$(NAME).def \
  OWN_NETLIST=$(RECOVERY_FINAL)/$(NAME).v OWN_SDC=constraints/grade/func.sdc OWN_DIR=$(RECOVERY_DIR)/ownchecks \
  OWN_WORKLOAD_LOG=$(GRADE_DIR)/bench/logs/test_workload.log SIGNOFF_LOGS=$(RECOVERY_SIGNOFF_LOGS) \
  SIGNOFF_CONFIG=signoff/$(NAME)_1_5.toml PATHS_DEF=$(RECOVERY_FINAL)/$(NAME).def \
  PATHS_SPEF=$(RECOVERY_HANDOFF)/$(NAME).spef PATHS_SDC_DIR=constraints/grade PATHS_OUT=$(RECOVERY_DIR)/paths \
  $(GRADE_MEAN_REFERENCE) ABSTRACT_REFERENCE=$(BUILD)/reference_1_4/$(NAME).lef
RECOVERY_OWN_CHECKS := OWN_CHECKS="scan_flush fourstate fourstate_netlist clock_report cell_shares idle_power idle_gates grade_probe worst_paths abstract input_hold"

.PHONY: recovery-handoff recovery-signoff-run recovery-signoff-checks recovery-signoff recovery-signoff-own \
  recovery-signoff-summary recovery-signoff-binaries recovery-layout-picture recovery-clock-report-doc

$(RECOVERY_HANDOFF)/built: $(RECOVERY_FINAL)/$(NAME).gds
	rm -rf $(RECOVERY_HANDOFF)
	$(MAKE) --no-print-directory handoff $(RECOVERY_VIEW_SETTINGS)
	touch $@

recovery-handoff: $(GRADE_DESIGN) $(RECOVERY_HANDOFF)/built

# The bumps of the sign-off settings against the routed grid
.PHONY: recovery-bumps-check
recovery-bumps-check: recovery-final
	$(MAKE) --no-print-directory bumps-check $(RECOVERY_CHECK_SETTINGS)

# Everything that the release's sign-off configuration reads: the front end's design
# description and synthesis, the layout with its views, and 1.4's layout and abstract as
# the frozen start and the abstract's reference.
RECOVERY_SIGNOFF_INPUTS := recovery-handoff grade-synth reference

RECOVERY_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
recovery-signoff-run: $(RECOVERY_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-run $(RECOVERY_CHECK_SETTINGS) SIGNOFF_ARGS="$(RECOVERY_SIGNOFF_ARGS)"

recovery-signoff-checks: $(RECOVERY_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-own $(RECOVERY_CHECK_SETTINGS) $(RECOVERY_OWN_CHECKS)
	$(MAKE) --no-print-directory signoff-summary $(RECOVERY_CHECK_SETTINGS) $(RECOVERY_OWN_CHECKS)

recovery-signoff-own:
	@mkdir -p $(RECOVERY_SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-own $(RECOVERY_CHECK_SETTINGS) $(RECOVERY_OWN_CHECKS) \
	  > $(RECOVERY_SIGNOFF_LOGS)/own.log 2>&1; cat $(RECOVERY_SIGNOFF_LOGS)/own.log

recovery-signoff-summary:
	@$(MAKE) --no-print-directory signoff-summary $(RECOVERY_CHECK_SETTINGS) $(RECOVERY_OWN_CHECKS)

recovery-signoff-binaries:
	$(MAKE) --no-print-directory signoff-own-binaries $(RECOVERY_CHECK_SETTINGS) $(RECOVERY_OWN_CHECKS)

recovery-signoff: $(RECOVERY_SIGNOFF_INPUTS)
	-$(MAKE) --no-print-directory recovery-signoff-run
	$(MAKE) --no-print-directory recovery-signoff-checks

# Picture of the layout
RECOVERY_PICTURE := $(RECOVERY_DIR)/layout.png

$(RECOVERY_PICTURE): $(RECOVERY_FINAL)/$(NAME).gds flow/picture.tcl
	PICTURE_DEF=$(RECOVERY_FINAL)/$(NAME).def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

recovery-layout-picture: $(RECOVERY_PICTURE)

# Clock report document
recovery-clock-report-doc: recovery-handoff
	$(MAKE) --no-print-directory clock-report-doc $(RECOVERY_CHECK_SETTINGS) CLOCK_DOC=doc/clock_report.rst \
	  OWN_SPEF_SS=$(RECOVERY_HANDOFF)/$(NAME).spef OWN_SPEF_TT=$(RECOVERY_HANDOFF)/$(NAME).spef \
	  OWN_SPEF_FF=$(RECOVERY_HANDOFF)/$(NAME).spef CLOCK_DOC_POWER_LOG=$(RECOVERY_SIGNOFF_LOGS)/idle_power.log \
	  CLOCK_DOC_ARGS=--macro-clocks-early
