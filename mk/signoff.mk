# Hand-off views and the full sign-off run

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DB := $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF := $(HANDOFF_DIR)/$(NAME).spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR ?= constraints
HANDOFF_THREADS ?= 4
HANDOFF_SHELL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(NAME), .gds .v .lef .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff bumps-check signoff signoff-run signoff-checks

handoff: $(HANDOFF_FILES)

# Layout and netlist as the flow wrote them
$(HANDOFF_DIR)/$(NAME).gds: $(FLOW_FINAL)/$(NAME).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(NAME).v: $(FLOW_FINAL)/$(NAME).gds
	mkdir -p $(@D)
	cp $(FLOW_FINAL)/$(NAME).v $@

# Abstract and parasitics
# The platform's extraction rules hold one model, so one SPEF serves all three corners.
$(HANDOFF_DIR)/$(NAME).lef $(HANDOFF_SPEF) &: $(FLOW_FINAL)/$(NAME).gds flow/handoff_layout.tcl
	@test -n "$(OPENROAD_EXE)" || { echo "No layout tool: OPENROAD_EXE is empty"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/$(NAME).lef $(HANDOFF_SPEF)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/$(NAME).lef HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(HANDOFF_SHELL) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	test -s $(HANDOFF_DIR)/$(NAME).lef && test -s $(HANDOFF_SPEF)

# Constraints of each mode, with the port budgets resolved against the built tree at every corner
# They are written by the sign-off's own timer from the DEF, so that each budget counts
# from a register that the sign-off timer clocks. In mode shift the layout tool took a
# register behind a clock gate, which that timer sees with no clock while scan_en is
# held high, so the port delays that named it lost their budget.
HANDOFF_SDC_SHELL := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

$(HANDOFF_DIR)/$(NAME)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	rm -f $@
	HANDOFF_LEFS="$(OWN_LEFS)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call own_libs,$(corner))") \
	  HANDOFF_DEF=$(FLOW_FINAL)/$(NAME).def HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_MODE_SDC=$< HANDOFF_OUT=$@ \
	  $(HANDOFF_SDC_SHELL) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	test -s $@

# Timing views, one corner a session
# The driving cells name the slow library, and write_timing_model would count the
# clock port's driver into every arc, so the views are written without them.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_DIR)/$(NAME)_func.sdc
	sed '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF_DIR)/$(NAME)_%.lib: $(HANDOFF_WORK)/views.sdc $(HANDOFF_SPEF) flow/handoff_timing.tcl
	rm -f $@
	HANDOFF_LIBS="$(call own_libs,$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_LIBRARY=$(NAME)_$* HANDOFF_CELL=$(NAME) HANDOFF_OUT=$@ \
	  $(HANDOFF_SHELL) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	test -s $@

# Hand-off SDCs against the block's own, on the routed netlist and its parasitics
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/sdc_check
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_EXCEPTION ?= 0
HANDOFF_CHECK_INPUTS := $(HANDOFF_DIR)/$(NAME).v $(HANDOFF_SPEF) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(NAME)_$(mode).sdc)

handoff_check = $(PYTHON) scripts/handoff_sdc_check.py --netlist $(HANDOFF_DIR)/$(NAME).v --spef $(HANDOFF_SPEF) \
  --lefs $(OWN_LEFS) --libs-ss "$(call own_libs,SS)" --libs-ff "$(call own_libs,FF)" \
  --tcl-command "$(OWN_TCL_SHELL)" --threads $(HANDOFF_THREADS) \
  --handoff-sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_DIR)/$(NAME)_$(mode).sdc)

.PHONY: handoff-sdc-check handoff-sdc-check-selftest

handoff-sdc-check: $(HANDOFF_CHECK_INPUTS)
	$(handoff_check) --modes $(HANDOFF_CHECK_MODES) --build $(HANDOFF_CHECK_DIR)

# The check must fail on the functional hand-off SDC with one exception taken out.
handoff-sdc-check-selftest: $(HANDOFF_CHECK_INPUTS)
	$(handoff_check) --modes func --build $(HANDOFF_CHECK_DIR)/selftest --self-test $(HANDOFF_CHECK_EXCEPTION)

# Bump feed points must match the routed grid
SIGNOFF_LOGS := $(BUILD)/signoff_logs

bumps-check: $(FLOW_FINAL)/$(NAME).gds
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON) scripts/bump_sources.py $(FLOW_FINAL)/$(NAME).def -o $(SIGNOFF_LOGS)/bumps.toml
	@diff -u signoff/bumps.toml $(SIGNOFF_LOGS)/bumps.toml > $(SIGNOFF_LOGS)/bumps.diff \
	  || { head -20 $(SIGNOFF_LOGS)/bumps.diff; echo "signoff/bumps.toml differs from the routed DEF's bumps"; exit 1; }

# Whole sign-off run
# A whole run takes about 36 GB at 8 jobs, so it refuses to start beside another whole run,
# unless SIGNOFF_BESIDE=1 says that the caller has shared the machine between two of them.
# Runs with --only or --early are smaller and do not hold it back.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/$(NAME).toml
SIGNOFF_BESIDE ?=
signoff-run:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/signoff.log
	@if [ -z "$(SIGNOFF_BESIDE)" ] && pgrep -af 'signoff[ ]run' | grep -v -e '--only' -e '--early'; then \
	  echo "Another whole sign-off run is going, so this one is not started"; exit 1; fi
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -1 $(SIGNOFF_LOGS)/signoff.log; exit $$status

# Own checks and the summary
# The pending keys of the own checks are their names, so each make target is the
# key with hyphens. The checks read the hand-off SPEF at every corner.
OWN_CHECKS ?= scan_flush fourstate clock_report cell_shares idle_power
OWN_CHECK_SETTINGS := OWN_SPEF_SS=$(HANDOFF_SPEF) OWN_SPEF_TT=$(HANDOFF_SPEF) OWN_SPEF_FF=$(HANDOFF_SPEF)
OWN_CHECK_FIGURES := ^(Clock .* at corner|Insertion \(latest|Skew |Mean register|CLOCK REPORT|miss:|Hold buffers \(|SLVT cells|Idle share|IDLE POWER|SCAN FLUSH|fourstate:|ABSTRACT|WORST PATHS|self-test:)

# signoff-own runs the workload bench and each own check, and writes one result line a check;
# signoff-summary adds the sign-off run's verdict and fails on any check that failed outside
# the pending list, did not run, or on a run without SIGNOFF PASS or OPEN. Neither builds
# anything: signoff-checks brings the layout and its views up to date first.
OWN_RESULTS = $(SIGNOFF_LOGS)/own_results.txt
# The bench binaries that the checks run, built side by side ahead of the checks
OWN_BINARIES ?= bench-build $(if $(filter idle_gates grade_probe,$(OWN_CHECKS)),probe-build)
OWN_BUILD_JOBS ?= 2

signoff-own-binaries:
	$(MAKE) --no-print-directory -j $(OWN_BUILD_JOBS) $(OWN_BINARIES)

signoff-own:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(OWN_RESULTS) $(OWN_RESULTS).new
	@echo "Bench binaries: $(OWN_BINARIES)"
	@$(MAKE) --no-print-directory -j $(OWN_BUILD_JOBS) $(OWN_BINARIES) > $(SIGNOFF_LOGS)/bench_build.log 2>&1 \
	  || { tail -5 $(SIGNOFF_LOGS)/bench_build.log; echo "bench binaries not built"; }
	@echo "Workload run for the power windows"
	@$(MAKE) --no-print-directory bench BENCH_RUNS=+test=workload > $(SIGNOFF_LOGS)/bench.log 2>&1 || true
	@for check in $(OWN_CHECKS); do \
	  echo "Own check $$check"; \
	  if $(MAKE) --no-print-directory $$(echo $$check | tr _ -) $(OWN_CHECK_SETTINGS) > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	    then result=PASS; \
	  elif grep -Eq "^$$check([[:space:]]|$$)" signoff/pending; then result="FAIL (pending)"; \
	  else result=FAIL; fi; \
	  printf '%-14s %s\n' $$check "$$result" >> $(OWN_RESULTS).new; \
	done; \
	mv $(OWN_RESULTS).new $(OWN_RESULTS)

signoff-summary:
	@failed=0; summary=$(SIGNOFF_LOGS)/summary.txt; \
	printf '%-14s %s\n' Check Result > $$summary; \
	for check in $(OWN_CHECKS); do \
	  line=$$(grep -E "^$$check[[:space:]]" $(OWN_RESULTS) 2>/dev/null | tail -1); \
	  case "$$line" in \
	    "") line=$$(printf '%-14s %s' $$check "FAIL (no result)"); failed=1 ;; \
	    *"FAIL (pending)") ;; \
	    *PASS) ;; \
	    *) failed=1 ;; \
	  esac; \
	  echo "$$line" >> $$summary; \
	done; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/signoff.log 2>/dev/null | tail -1); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed=1 ;; esac; \
	printf '%-14s %s\n' signoff "$${verdict:-no verdict}" >> $$summary; \
	for check in $(OWN_CHECKS); do grep -hE '$(OWN_CHECK_FIGURES)' $(SIGNOFF_LOGS)/$$check.log 2>/dev/null; done; \
	echo; cat $$summary; \
	[ $$failed -eq 0 ]

signoff-checks: $(HANDOFF_SPEF)
	@$(MAKE) --no-print-directory signoff-own
	@$(MAKE) --no-print-directory signoff-summary

# Everything from a clean checkout
# The layout and its views are built first, with the bench binaries beside them, since
# those need only the sources. The own checks follow, one at a time, and then the whole
# sign-off run with nothing beside it, since it takes about 36 GB of the machine's 47. The
# summary judges the own checks and the run.
signoff:
	$(MAKE) --no-print-directory grade-source
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory recovery-signoff-binaries > $(BUILD)/signoff_benches.log 2>&1 & benches=$$!; \
	$(MAKE) --no-print-directory recovery-handoff grade-synth recovery-bumps-check reference; \
	status=$$?; \
	wait $$benches || echo "Some bench binaries were not built: $(BUILD)/signoff_benches.log"; \
	exit $$status
	-$(MAKE) --no-print-directory recovery-signoff-own
	-$(MAKE) --no-print-directory recovery-signoff-run
	$(MAKE) --no-print-directory recovery-signoff-summary

.PHONY: signoff-own signoff-summary signoff-own-base signoff-own-binaries

signoff-own-base:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-own > $(SIGNOFF_LOGS)/own.log 2>&1; cat $(SIGNOFF_LOGS)/own.log
