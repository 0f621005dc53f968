# Release 1.4: CONTROL.history_hold, a functional change in metal alone on 1.3
#
# The frozen RTL and scripts still build 1.0 to 1.3. 1.4's RTL and bench changes are patches
# in history_hold/, applied to a copy after eco/ and grade/, so that the copy is 1.3's plus
# the bit. Its layout is a stage on 1.3's routed database that connects spare cells and
# routes only the nets that it touched.

HOLD_DIR := $(BUILD)/history_hold
HOLD_SOURCE := $(HOLD_DIR)/source
HOLD_DESIGN := $(HOLD_DIR)/design.json
HOLD_OWN_PATCHES := $(sort $(wildcard history_hold/*.patch))
HOLD_PATCHES := $(GRADE_PATCHES) $(HOLD_OWN_PATCHES)
# 1.3's bench, unchanged, on 1.4's RTL: the copy with every patch but 1.4's bench patches
HOLD_HELD_SOURCE := $(HOLD_DIR)/source_held
HOLD_HELD_DESIGN := $(HOLD_DIR)/design_held.json
HOLD_HELD_PATCHES := $(GRADE_PATCHES) $(filter %/rtl.patch,$(HOLD_OWN_PATCHES))

HOLD_SETTINGS := DESIGN_JSON=$(HOLD_DESIGN) SYNTH_DIR=$(HOLD_DIR)/synth/$(NAME) SDC_FUNC=constraints/grade/func.sdc \
  BENCH_DIR=$(HOLD_DIR)/bench BENCH_PERIOD_NS=0.800 EQUIVALENCE_DIR=$(HOLD_DIR)/equivalence \
  FOURSTATE_BENCH=$(HOLD_SOURCE)/tb/fourstate_tb.sv PROBE_FILES=$(HOLD_SOURCE)/tb/gostyn_ecc_probe_tb.sv
HOLD_HELD_SETTINGS := DESIGN_JSON=$(HOLD_HELD_DESIGN) BENCH_DIR=$(HOLD_DIR)/bench_held BENCH_PERIOD_NS=0.800

# A patched copy and its design description at 800 ps: $(1) folder, $(2) patches, $(3) description
define hold_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --source $(1) -o $(3) --period clk=0.8 \
	  --flow-config flow/grade/config.mk --flow-sdc constraints/grade/func.sdc
endef

$(HOLD_DESIGN): design.json $(HOLD_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) scripts/eco_design.py
	$(call hold_copy,$(HOLD_SOURCE),$(HOLD_PATCHES),$@)

$(HOLD_HELD_DESIGN): design.json $(HOLD_HELD_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) scripts/eco_design.py
	$(call hold_copy,$(HOLD_HELD_SOURCE),$(HOLD_HELD_PATCHES),$@)

.PHONY: history-hold-source history-hold-bench history-hold-bench-held history-hold-fourstate history-hold-synth \
  history-hold-probe

history-hold-source: $(HOLD_DESIGN) $(HOLD_HELD_DESIGN)

# Every run of the patched bench on the patched RTL
history-hold-bench: $(HOLD_DESIGN)
	$(MAKE) --no-print-directory bench $(HOLD_SETTINGS)

# 1.3's bench on 1.4's RTL: firmware that never sets the bit sees 1.3's behaviour
history-hold-bench-held: $(HOLD_HELD_DESIGN)
	$(MAKE) --no-print-directory bench $(HOLD_HELD_SETTINGS)

# Four-state check of the patched copy, which reads CONTROL after reset
history-hold-fourstate: $(HOLD_DESIGN)
	$(MAKE) --no-print-directory fourstate $(HOLD_SETTINGS)

# Probe bench of the patched copy, with the grade's race step
history-hold-probe: $(HOLD_DESIGN)
	$(MAKE) --no-print-directory bench-probe $(HOLD_SETTINGS) PROBE_RUNS="$(GRADE_PROBE_RUNS)"

# Synthesis of the patched copy, the reference of 1.4's equivalence
history-hold-synth: $(HOLD_DESIGN)
	$(MAKE) --no-print-directory synth $(HOLD_SETTINGS)

# Layout: the stage on 1.3's routed and filled database, then extraction, the final reports
# and the GDS merge, in a flow variant of its own beside 1.3's
HOLD_RESULTS := $(RECOVERY_FLOW)/results/asap7/$(NAME)/history_hold
HOLD_FINAL := $(HOLD_DIR)/final
HOLD_ORFS = $(RECOVERY_ORFS) FLOW_VARIANT=history_hold
HOLD_LAYOUT_INPUTS := flow/history_hold/eco.tcl flow/config.mk flow/route.mk flow/grade/config.mk flow/grade/route.mk \
  flow/recovery/config.mk flow/layer_rc.tcl flow/final_checks.tcl flow/clock_reports.tcl

.PHONY: history-hold-layout history-hold-final

ifeq ($(HOLD_VIEWS),)
# Its signature follows the content of its inputs and of 1.3's finished layout, which is
# brought up to date first.
$(HOLD_DIR)/layout.sig: recovery-final FORCE
	@mkdir -p $(@D)
	@sha256sum $(HOLD_LAYOUT_INPUTS) $(RECOVERY_FINAL)/$(NAME).def > $@.new && echo '$(RECOVERY_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of 1.4's layout stage changed"; fi

$(HOLD_RESULTS)/5_route.odb: $(HOLD_DIR)/layout.sig
	rm -rf $(HOLD_RESULTS)
	mkdir -p $(HOLD_RESULTS)
	cp $(RECOVERY_ROOT_RESULTS)/6_1_fill.odb $(HOLD_RESULTS)/eco_start.odb
	cp $(RECOVERY_ROOT_RESULTS)/6_1_fill.sdc $(HOLD_RESULTS)/eco_start.sdc
	cp $(RECOVERY_ROOT_RESULTS)/6_1_fill.sdc $(HOLD_RESULTS)/5_route.sdc
	$(HOLD_ORFS) RUN_SCRIPT=$(CURDIR)/flow/history_hold/eco.tcl RUN_LOG_NAME_STEM=5_4_history_hold run
	test -f $@

$(HOLD_FINAL)/$(NAME).gds: $(HOLD_RESULTS)/5_route.odb
	rm -f $(HOLD_RESULTS)/6_*
	$(HOLD_ORFS) do-finish
	$(HOLD_ORFS) do-gds
	mkdir -p $(HOLD_FINAL)
	cp $(HOLD_RESULTS)/6_final.def $(HOLD_FINAL)/$(NAME).def
	cp $(HOLD_RESULTS)/6_final.v $(HOLD_FINAL)/$(NAME).v
	cp $(HOLD_RESULTS)/6_final.sdc $(HOLD_FINAL)/$(NAME).sdc
	cp $(HOLD_RESULTS)/6_final.gds $@
endif

history-hold-layout: $(HOLD_RESULTS)/5_route.odb
history-hold-final: $(HOLD_DESIGN) $(HOLD_FINAL)/$(NAME).gds

# Equivalence of 1.4's routed netlist with the patched RTL's synthesis, in a folder of its own
.PHONY: history-hold-equivalence
history-hold-equivalence: history-hold-final history-hold-synth
	$(MAKE) --no-print-directory equivalence $(HOLD_SETTINGS) PLACED_DEF=$(HOLD_FINAL)/$(NAME).def

# Hand-off views and own checks
HOLD_HANDOFF := $(HOLD_DIR)/handoff
HOLD_SIGNOFF_LOGS := $(HOLD_DIR)/signoff_logs
HOLD_VIEW_SETTINGS := $(GRADE_SETTINGS) HOLD_VIEWS=1 RECOVERY_VIEWS=1 GRADE_VIEWS=1 FLOW_FINAL=$(HOLD_FINAL) \
  FLOW_RESULTS=$(HOLD_RESULTS) HANDOFF_DIR=$(HOLD_HANDOFF) HANDOFF_SDC_DIR=constraints/grade \
  -o $(HOLD_FINAL)/$(NAME).gds
HOLD_CHECK_SETTINGS := $(HOLD_VIEW_SETTINGS) $(HOLD_SETTINGS) OWN_DEF=$(HOLD_FINAL)/$(NAME).def \
  OWN_NETLIST=$(HOLD_FINAL)/$(NAME).v OWN_SDC=constraints/grade/func.sdc OWN_DIR=$(HOLD_DIR)/ownchecks \
  OWN_WORKLOAD_LOG=$(HOLD_DIR)/bench/logs/test_workload.log SIGNOFF_LOGS=$(HOLD_SIGNOFF_LOGS) \
  SIGNOFF_CONFIG=signoff/$(NAME)_history_hold.toml PATHS_DEF=$(HOLD_FINAL)/$(NAME).def \
  PATHS_SPEF=$(HOLD_HANDOFF)/$(NAME).spef PATHS_SDC_DIR=constraints/grade PATHS_OUT=$(HOLD_DIR)/paths \
  $(GRADE_MEAN_REFERENCE) ABSTRACT_REFERENCE=$(RECOVERY_HANDOFF)/$(NAME).lef \
  HOLD_RECOVERY_CANDIDATE_FINAL=$(HOLD_FINAL) HOLD_RECOVERY_CANDIDATE_HANDOFF=$(HOLD_HANDOFF)
# 1.3's checks, with the four-state check of the patched copy on its RTL and on the routed netlist
HOLD_OWN_CHECKS := OWN_CHECKS="scan_flush fourstate fourstate_netlist clock_report cell_shares idle_power idle_gates grade_probe worst_paths abstract hold_recovery input_hold"

.PHONY: history-hold-handoff history-hold-signoff-run history-hold-signoff-checks history-hold-signoff \
  history-hold-signoff-own history-hold-signoff-summary history-hold-signoff-binaries history-hold-layout-picture \
  history-hold-clock-report-doc

$(HOLD_HANDOFF)/built: $(HOLD_FINAL)/$(NAME).gds
	rm -rf $(HOLD_HANDOFF)
	$(MAKE) --no-print-directory handoff $(HOLD_VIEW_SETTINGS)
	touch $@

history-hold-handoff: $(HOLD_DESIGN) $(HOLD_HANDOFF)/built

# Everything that 1.4's sign-off configuration reads: its design description and synthesis,
# its layout, and 1.3's routed DEF and views as the frozen start and the abstract's reference.
HOLD_SIGNOFF_INPUTS := history-hold-handoff history-hold-synth recovery-final recovery-handoff

HOLD_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
history-hold-signoff-run: $(HOLD_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-run $(HOLD_CHECK_SETTINGS) SIGNOFF_ARGS="$(HOLD_SIGNOFF_ARGS)"

history-hold-signoff-checks: $(HOLD_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory signoff-own $(HOLD_CHECK_SETTINGS) $(HOLD_OWN_CHECKS)
	$(MAKE) --no-print-directory signoff-summary $(HOLD_CHECK_SETTINGS) $(HOLD_OWN_CHECKS)

history-hold-signoff-own:
	@mkdir -p $(HOLD_SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-own $(HOLD_CHECK_SETTINGS) $(HOLD_OWN_CHECKS) \
	  > $(HOLD_SIGNOFF_LOGS)/own.log 2>&1; cat $(HOLD_SIGNOFF_LOGS)/own.log

history-hold-signoff-summary:
	@$(MAKE) --no-print-directory signoff-summary $(HOLD_CHECK_SETTINGS) $(HOLD_OWN_CHECKS)

history-hold-signoff-binaries:
	$(MAKE) --no-print-directory signoff-own-binaries $(HOLD_CHECK_SETTINGS) $(HOLD_OWN_CHECKS)

history-hold-signoff: $(HOLD_SIGNOFF_INPUTS)
	-$(MAKE) --no-print-directory history-hold-signoff-run
	$(MAKE) --no-print-directory history-hold-signoff-checks

# Picture of 1.4's layout
HOLD_PICTURE := $(HOLD_DIR)/layout.png

$(HOLD_PICTURE): $(HOLD_FINAL)/$(NAME).gds flow/picture.tcl
	PICTURE_DEF=$(HOLD_FINAL)/$(NAME).def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

history-hold-layout-picture: $(HOLD_PICTURE)

# Clock report document of 1.4
history-hold-clock-report-doc: history-hold-handoff
	$(MAKE) --no-print-directory clock-report-doc $(HOLD_CHECK_SETTINGS) CLOCK_DOC=doc/clock_report_history_hold.rst \
	  OWN_SPEF_SS=$(HOLD_HANDOFF)/$(NAME).spef OWN_SPEF_TT=$(HOLD_HANDOFF)/$(NAME).spef \
	  OWN_SPEF_FF=$(HOLD_HANDOFF)/$(NAME).spef CLOCK_DOC_POWER_LOG=$(HOLD_SIGNOFF_LOGS)/idle_power.log \
	  CLOCK_DOC_ARGS=--macro-clocks-early

# Setup at SS and hold at FF through every touched pin, on 1.3 and on 1.4
# The spare cells' pins have no path on 1.3, and the report says so.
HOLD_THROUGH_PINS := spare_csr_block_1_sdfh_r_16/D spare_csr_block_1_oai22_r_10/Y spare_csr_block_1_and2_r_7/Y \
  spare_csr_block_0_inv_r_0/Y spare_csr_block_0_ao32_r_8/Y spare_failure_history_2_and2_r_7/Y \
  _063353_/Y _096140_/Y _069501_/Y _069502_/Y rebuffer8933/Y rebuffer6355/Y _070306_/A \
  spare_dfi_ingress_0_buf_r_2/Y input3209/Y
HOLD_THROUGH_DIR := $(HOLD_DIR)/through_paths
through_run = THROUGH_SIDE=$(2) THROUGH_THREADS=$(PATHS_THREADS) THROUGH_LEFS="$(OWN_LEFS)" \
  THROUGH_LIBS="$(call own_libs,$(3))" THROUGH_DEF=$(4)/$(NAME).def THROUGH_SPEF=$(5)/$(NAME).spef \
  THROUGH_SDC=constraints/grade/func.sdc THROUGH_PINS="$(HOLD_THROUGH_PINS)" THROUGH_OUT=$(HOLD_THROUGH_DIR)/$(1).txt \
  $(PATHS_SHELL) scripts/through_paths.tcl > $(HOLD_THROUGH_DIR)/$(1).log 2>&1 || failed=1; \
  grep -q '^THROUGH PATHS done' $(HOLD_THROUGH_DIR)/$(1).log || { failed=1; tail -3 $(HOLD_THROUGH_DIR)/$(1).log; }

.PHONY: history-hold-through-paths
history-hold-through-paths: history-hold-handoff recovery-handoff
	@mkdir -p $(HOLD_THROUGH_DIR)
	@failed=0; \
	$(call through_run,setup_ss_1.3,max,SS,$(RECOVERY_FINAL),$(RECOVERY_HANDOFF)); \
	$(call through_run,setup_ss_1.4,max,SS,$(HOLD_FINAL),$(HOLD_HANDOFF)); \
	$(call through_run,hold_ff_1.3,min,FF,$(RECOVERY_FINAL),$(RECOVERY_HANDOFF)); \
	$(call through_run,hold_ff_1.4,min,FF,$(HOLD_FINAL),$(HOLD_HANDOFF)); \
	for name in setup_ss_1.3 setup_ss_1.4 hold_ff_1.3 hold_ff_1.4; do echo "== $$name"; cat $(HOLD_THROUGH_DIR)/$$name.txt; done; \
	[ $$failed -eq 0 ]

# Nets that 1.4's stage touched
HOLD_TOUCHED_NETS := _014499_ _023588_ _029978_ _029979_ _029980_ _058177_ net6355 net8933 scan_chain_23_477 \
  history_hold_next history_hold_kept history_hold_bit history_hold_response_terms history_hold_event_decoded \
  net3209 hold_fix_dfi_rd_data_572

.PHONY: history-hold-net-lengths

# Routed length and layers of every touched net, on 1.3 and on 1.4
history-hold-net-lengths: history-hold-final
	-$(PYTHON) scripts/net_lengths.py --def $(RECOVERY_FINAL)/$(NAME).def --nets $(HOLD_TOUCHED_NETS)
	$(PYTHON) scripts/net_lengths.py --def $(HOLD_FINAL)/$(NAME).def --nets $(HOLD_TOUCHED_NETS)

# The netlist's four-state check must fail on a copy whose bit is cut off its reset term,
# so that D floats and the bit stays unknown after reset.
HOLD_FOURSTATE_SELFTEST := $(HOLD_DIR)/fourstate_selftest

.PHONY: history-hold-fourstate-selftest
history-hold-fourstate-selftest: history-hold-final $(HOLD_DESIGN)
	@mkdir -p $(HOLD_FOURSTATE_SELFTEST)
	sed 's/\.D(history_hold_next)/.D(fourstate_selftest_open)/' $(HOLD_FINAL)/$(NAME).v > $(HOLD_FOURSTATE_SELFTEST)/$(NAME).v
	@! cmp -s $(HOLD_FINAL)/$(NAME).v $(HOLD_FOURSTATE_SELFTEST)/$(NAME).v || { echo "self-test: the cut was not made"; exit 1; }
	@if $(MAKE) --no-print-directory fourstate-netlist $(HOLD_SETTINGS) BENCH_DIR=$(HOLD_FOURSTATE_SELFTEST) \
	  FOURSTATE_NETLIST=$(HOLD_FOURSTATE_SELFTEST)/$(NAME).v > $(HOLD_FOURSTATE_SELFTEST)/run.log 2>&1; \
	then echo "self-test: fourstate_netlist passed a netlist whose bit has no reset"; exit 1; \
	else grep -h '^fourstate:' $(HOLD_FOURSTATE_SELFTEST)/run.log; echo "self-test: fourstate_netlist failed a netlist whose bit has no reset"; fi
