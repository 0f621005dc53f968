# Project checks of the targets that sign-off does not measure

OWN_DIR := $(BUILD)/ownchecks
OWN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OWN_THREADS ?= 2
OWN_TCL_SHELL ?= openroad -no_init -no_splash -exit

# Final layout
OWN_DEF ?= build/flow/final/gostyn_ecc.def
OWN_NETLIST ?= build/flow/final/gostyn_ecc.v
OWN_SDC ?= constraints/func.sdc
OWN_SPEF_SS ?= $(FLOW_RESULTS)/6_final.spef
OWN_SPEF_TT ?= $(OWN_SPEF_SS)
OWN_SPEF_FF ?= $(OWN_SPEF_SS)
OWN_WORKLOAD_LOG ?= $(BUILD)/bench/logs/test_workload.log

# Views
OWN_MACROS := fakeregfile_64x64 fakeram7_256x32
OWN_LEFS := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lef/$(macro).lef)
own_cell_libs = $(foreach vt,L R SL, \
  $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# The macros have one Liberty view for every corner, and go last because the first file sets the units.
own_libs = $(call own_cell_libs,$(1)) $(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lib/NLDM/$(macro).lib)
OWN_MACRO_MODELS := $(foreach macro,$(OWN_MACROS),macros/$(macro).v)

.PHONY: own-checks clock-report cell-shares idle-power hold-power scan-flush own-checks-selftest

# Clock tree, one session per corner, limits judged at SS
CLOCK_SKEW_LIMIT_PS ?= 80
CLOCK_INSERTION_LIMIT_PS ?= 350

clock_environment = CLOCK_CORNER=$(1) CLOCK_LEFS="$(OWN_LEFS)" CLOCK_LIBS="$(call own_libs,$(2))" \
  CLOCK_DEF=$(OWN_DEF) CLOCK_SDC=$(OWN_SDC) CLOCK_SPEF=$(3) CLOCK_SET_RC=$(OWN_PLATFORM)/setRC.tcl \
  CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
  CLOCK_THREADS=$(OWN_THREADS) CLOCK_TABLE=$(OWN_DIR)/clock/$(1).txt \
  CLOCK_MEAN_REFERENCE_PS_$(2)=$(CLOCK_MEAN_REFERENCE_PS_$(2))

clock_run = rm -f $(OWN_DIR)/clock/$(1).txt; \
  $(call clock_environment,$(1),$(2),$(3)) $(OWN_TCL_SHELL) scripts/clock_report.tcl > $(OWN_DIR)/clock/$(1).log 2>&1 \
    || failed=1; \
  cat $(OWN_DIR)/clock/$(1).txt 2>/dev/null; \
  grep -E '^(miss|CLOCK REPORT)' $(OWN_DIR)/clock/$(1).log || { failed=1; tail -3 $(OWN_DIR)/clock/$(1).log; }

clock-report:
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; \
	$(call clock_run,ss,SS,$(OWN_SPEF_SS)); \
	$(call clock_run,tt,TT,$(OWN_SPEF_TT)); \
	$(call clock_run,ff,FF,$(OWN_SPEF_FF)); \
	[ $$failed -eq 0 ]

# Hold-buffer and SLVT shares
cell-shares:
	$(PYTHON) scripts/cell_shares.py --def $(OWN_DEF) --lef $(OWN_LEFS)

# Idle and full-load power of the standard cells, macros excluded
POWER_ENVIRONMENT = POWER_LEFS="$(OWN_LEFS)" POWER_LIBS="$(call own_libs,TT)" POWER_DEF=$(OWN_DEF) \
  POWER_SDC=$(OWN_SDC) POWER_SPEF=$(OWN_SPEF_TT) POWER_SET_RC=$(OWN_PLATFORM)/setRC.tcl
POWER_WINDOWS ?= --idle idle_start_ns idle_end_ns --full load_start_ns load_end_ns
# The specification's limit; the ECO sets its own, lower target
IDLE_LIMIT_PCT ?= 15
POWER_BUILD ?= $(OWN_DIR)/idle_power
POWER_SELF_TEST ?=
POWER_HOLD_LISTS ?=

idle-power:
	$(POWER_ENVIRONMENT) $(PYTHON) scripts/idle_power.py --netlist $(OWN_NETLIST) --bench $(BENCH_FILES) \
	  --liberty-models $(call own_cell_libs,SS) --models $(OWN_MACRO_MODELS) --figures-log $(OWN_WORKLOAD_LOG) \
	  --plusargs "+test=workload +period_ns=$(BENCH_PERIOD_NS)" \
	  $(POWER_WINDOWS) --limit-pct $(IDLE_LIMIT_PCT) --sim '$(POWER_SIM)' --power-command "$(OWN_TCL_SHELL)" --threads $(OWN_THREADS) \
	  --build $(POWER_BUILD) $(POWER_SELF_TEST) $(if $(POWER_HOLD_LISTS),--hold-lists $(POWER_HOLD_LISTS))

# Power of the hold buffers by class, in the idle power check's windows
# The classes come from the clock report's details at TT. That session exits 1 on any missed
# clock limit, which is not this check's concern, so the power step judges it by the lists
# that it leaves: a missing list fails there.
HOLD_CLASSES := macro port scan other
HOLD_POWER_BUILD ?= $(OWN_DIR)/hold_power

hold-power:
	@mkdir -p $(HOLD_POWER_BUILD)
	@rm -rf $(HOLD_POWER_BUILD)/classes
	-$(call clock_environment,tt,TT,$(OWN_SPEF_TT)) CLOCK_TABLE=$(HOLD_POWER_BUILD)/clock_tt.txt \
	  CLOCK_DETAILS=$(HOLD_POWER_BUILD)/clock_tt.details CLOCK_HOLD_LISTS=$(HOLD_POWER_BUILD)/classes \
	  $(OWN_TCL_SHELL) scripts/clock_report.tcl > $(HOLD_POWER_BUILD)/clock_tt.log 2>&1 \
	  || tail -3 $(HOLD_POWER_BUILD)/clock_tt.log
	$(MAKE) --no-print-directory idle-power POWER_BUILD=$(HOLD_POWER_BUILD) \
	  POWER_HOLD_LISTS="$(foreach class,$(HOLD_CLASSES),$(HOLD_POWER_BUILD)/classes/$(class).txt)"

# Shift through every chain
scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(OWN_NETLIST) --liberty $(call own_cell_libs,SS) \
	  --models $(OWN_MACRO_MODELS) --build $(OWN_DIR)/scan_flush

own-checks:
	@failed=""; \
	for check in clock-report cell-shares idle-power scan-flush; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

# Each check must fail on a bad input: a tiny skew limit, a tiny hold limit, an
# empty power window, a SAIF whose instances match no cell, a cut scan link and a
# scan enable tied low in copies of the netlist, and a mean arrival reference far off.
# The renamed SAIF counts only when the annotation floor stops it, not on any other failure.
own-checks-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@caught=0; \
	if $(MAKE) --no-print-directory clock-report CLOCK_SKEW_LIMIT_PS=1 > $(OWN_DIR)/selftest/clock.log 2>&1; \
	  then echo "clock-report: tiny skew limit not caught"; else echo "clock-report: tiny skew limit caught"; caught=$$((caught + 1)); fi; \
	if $(PYTHON) scripts/cell_shares.py --def $(OWN_DEF) --lef $(OWN_LEFS) --hold-limit-pct 0 > $(OWN_DIR)/selftest/shares.log 2>&1; \
	  then echo "cell-shares: zero hold limit not caught"; else echo "cell-shares: zero hold limit caught"; caught=$$((caught + 1)); fi; \
	if $(MAKE) --no-print-directory idle-power POWER_WINDOWS="--idle 100 100 --full 100 200" > $(OWN_DIR)/selftest/power.log 2>&1; \
	  then echo "idle-power: empty window not caught"; else echo "idle-power: empty window caught"; caught=$$((caught + 1)); fi; \
	rm -f $(OWN_DIR)/selftest/idle_power/*_power.log; \
	$(MAKE) --no-print-directory idle-power POWER_BUILD=$(OWN_DIR)/selftest/idle_power \
	  POWER_SELF_TEST=--self-test-rename-instances > $(OWN_DIR)/selftest/annotation.log 2>&1; \
	if grep -q '^IDLE POWER FAIL: .*of pins have activity' $(OWN_DIR)/selftest/annotation.log; \
	  then echo "idle-power: renamed instances caught"; caught=$$((caught + 1)); \
	  else echo "idle-power: renamed instances not caught by the annotation floor"; tail -3 $(OWN_DIR)/selftest/annotation.log; fi; \
	grep -h '^activity on' $(OWN_DIR)/selftest/idle_power/*_power.log 2>/dev/null; \
	$(PYTHON) scripts/scan_flush.py --netlist $(OWN_NETLIST) --liberty $(call own_cell_libs,SS) \
	  --models $(OWN_MACRO_MODELS) --build $(OWN_DIR)/selftest/scan_flush --self-test 5 > $(OWN_DIR)/selftest/scan.log 2>&1; \
	grep '^self-test' $(OWN_DIR)/selftest/scan.log; \
	grep -q '^SELF-TEST PASS' $(OWN_DIR)/selftest/scan.log && caught=$$((caught + 1)); \
	$(MAKE) --no-print-directory clock-report CLOCK_MEAN_REFERENCE_PS_SS=0 > $(OWN_DIR)/selftest/mean.log 2>&1; \
	if grep -q '^miss: mean register arrival' $(OWN_DIR)/selftest/mean.log; \
	  then echo "clock-report: far mean reference caught"; caught=$$((caught + 1)); \
	  else echo "clock-report: far mean reference not caught"; fi; \
	echo "$$caught of 6 bad inputs caught"; \
	[ $$caught -eq 6 ]
