# Release 1.1: functional ECO on the routed 1.0 database
#
# The frozen RTL and scripts still build 1.0. The ECO's RTL and test changes are patches
# in eco/, applied to a copy, and its layout is a stage on 1.0's routed database.

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SETTINGS := DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench SYNTH_DIR=$(ECO_DIR)/synth/$(NAME) \
  EQUIVALENCE_DIR=$(ECO_DIR)/equivalence

.PHONY: eco-source eco-bench eco-probe eco-synth

# Patched copy of the RTL and the bench, and its design description
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) -o $@

eco-source: $(ECO_DESIGN)

# Every bench run of the design description on the patched copy
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench $(ECO_SETTINGS)

# Probe bench on the patched copy, with the idle gate check of the workload run
eco-probe: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench-probe $(ECO_SETTINGS)

# Synthesis of the patched copy, the reference of the ECO's equivalence
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth $(ECO_SETTINGS)

# Layout: the ECO stage on 1.0's routed and filled database, then extraction, the final
# reports and the GDS merge of the flow, in a flow variant of its own
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(NAME)/eco
ECO_FINAL := $(ECO_DIR)/final
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_LAYOUT_INPUTS := flow/eco_match_load.tcl flow/clock_reports.tcl flow/config.mk flow/route.mk \
  flow/layer_rc.tcl flow/final_checks.tcl

.PHONY: eco-layout eco-gds

ifeq ($(ECO_VIEWS),)
# Its signature follows the content of its inputs and of 1.0's finished layout.
$(ECO_DIR)/layout.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LAYOUT_INPUTS) $(FLOW_WORK)/finish.sig > $@.new && echo "$(FLOW_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO layout changed"; fi

$(ECO_RESULTS)/5_route.odb: $(FLOW_FINAL)/$(NAME).gds $(ECO_DIR)/layout.sig
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_match_load.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(ECO_FINAL)/$(NAME).gds: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(NAME).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(NAME).v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/$(NAME).sdc
	cp $(ECO_RESULTS)/6_final.gds $@

endif

eco-layout: $(ECO_RESULTS)/5_route.odb
eco-gds: $(ECO_FINAL)/$(NAME).gds

# Equivalence of the ECO layout's netlist with the patched RTL
# The hints must come from a synthesis of the same RTL as the reference, so they are the
# patched copy's, although the layout's netlist descends from 1.0's synthesis.
eco-equivalence: $(ECO_FINAL)/$(NAME).gds
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory equivalence $(ECO_SETTINGS) PLACED_DEF=$(ECO_FINAL)/$(NAME).def

# Hand-off views and own checks of the ECO layout
# A make of its own builds them with the rules of 1.0, pointed at the ECO's layout, which
# it takes as it stands.
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF_LOGS := $(ECO_DIR)/signoff_logs
ECO_VIEW_SETTINGS := ECO_VIEWS=1 FLOW_FINAL=$(ECO_FINAL) FLOW_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF) \
  -o $(ECO_FINAL)/$(NAME).gds
ECO_CHECK_SETTINGS := $(ECO_VIEW_SETTINGS) DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench \
  OWN_DEF=$(ECO_FINAL)/$(NAME).def OWN_NETLIST=$(ECO_FINAL)/$(NAME).v OWN_DIR=$(ECO_DIR)/ownchecks \
  OWN_WORKLOAD_LOG=$(ECO_DIR)/bench/logs/test_workload.log SIGNOFF_LOGS=$(ECO_SIGNOFF_LOGS) \
  SIGNOFF_CONFIG=signoff/$(NAME)_eco.toml
# The ECO's own targets: the idle ratio at most 4.5%, and every unit gate, the engine's
# too, closed over the probe bench's idle window.
ECO_OWN_CHECKS := OWN_CHECKS="scan_flush fourstate clock_report cell_shares idle_power idle_gates" IDLE_LIMIT_PCT=4.5

.PHONY: eco-handoff eco-equivalence eco-signoff-run eco-signoff-checks eco-signoff

# The sub-make takes the layout as it stands, so the views are built afresh for each new layout.
$(ECO_HANDOFF)/built: $(ECO_FINAL)/$(NAME).gds
	rm -rf $(ECO_HANDOFF)
	$(MAKE) --no-print-directory handoff $(ECO_VIEW_SETTINGS)
	touch $@

eco-handoff: $(ECO_HANDOFF)/built $(ECO_DESIGN)

# Everything that the ECO's sign-off configuration reads: its design description, the
# synthesis of the patched copy (files.synth), the ECO layout (files.def and files.gds) and
# 1.0's routed DEF ([frozen] start), which the ECO layout depends on.
ECO_SIGNOFF_INPUTS := eco-handoff eco-synth

eco-signoff-run: $(ECO_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-run $(ECO_CHECK_SETTINGS)

eco-signoff-checks: $(ECO_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-own $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS)
	$(MAKE) --no-print-directory signoff-summary $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS)

# The own checks and the summary alone, on the layout and views as they stand
.PHONY: eco-signoff-own eco-signoff-summary
eco-signoff-own:
	@mkdir -p $(ECO_SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-own $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS) > $(ECO_SIGNOFF_LOGS)/own.log 2>&1; \
	  cat $(ECO_SIGNOFF_LOGS)/own.log

eco-signoff-summary:
	@$(MAKE) --no-print-directory signoff-summary $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS)

.PHONY: eco-signoff-binaries
eco-signoff-binaries:
	$(MAKE) --no-print-directory signoff-own-binaries $(ECO_CHECK_SETTINGS) $(ECO_OWN_CHECKS)

eco-signoff: $(ECO_SIGNOFF_INPUTS)
	-$(MAKE) --no-print-directory eco-signoff-run
	$(MAKE) --no-print-directory eco-signoff-checks

# Picture and clock report document of the ECO layout
ECO_PICTURE := $(ECO_DIR)/layout.png

$(ECO_PICTURE): $(ECO_FINAL)/$(NAME).gds flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL)/$(NAME).def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: eco-layout-picture eco-clock-report-doc
eco-layout-picture: $(ECO_PICTURE)

eco-clock-report-doc: eco-handoff
	$(MAKE) --no-print-directory clock-report-doc $(ECO_CHECK_SETTINGS) OWN_SPEF_SS=$(ECO_HANDOFF)/$(NAME).spef \
	  OWN_SPEF_TT=$(ECO_HANDOFF)/$(NAME).spef OWN_SPEF_FF=$(ECO_HANDOFF)/$(NAME).spef \
	  CLOCK_DOC_POWER_LOG=$(ECO_SIGNOFF_LOGS)/idle_power.log
