# Testbench runs: every run of design.json in Verilator, and the four-state check

BENCH_DIR ?= $(BUILD)/bench
BENCH_TOP := gostyn_ecc_tb
BENCH_PERIOD_NS := 0.888
BENCH_THREADS ?= 2

design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
BENCH_RTL := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; [print(p.replace(" ", ",")) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]')

# Simulation models of the kit macros and the clock-gate cell, bench only
BENCH_MODELS := $(wildcard macros/*.v) $(wildcard tests/models/*.sv)
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

BENCH_BINARY := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-build bench-random-start bench-random-start-verilator bench-probe fourstate

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(@D)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Runs of one bench binary from the project root, as sign-off does, each judged by its exit code
# and last line: $(1) binary, $(2) log folder, $(3) runs, $(4) options ahead of the period
bench_runs = mkdir -p $(2); failed=0; \
  for run in $(3); do \
    log=$(2)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
    began=$$(date +%s%N); \
    $(1) $$(echo $$run | tr ',' ' ') $(4) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
    status=$$?; \
    milliseconds=$$(( ($$(date +%s%N) - began) / 1000000 )); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
    else verdict=FAIL; failed=$$((failed + 1)); fi; \
    printf '%-28s %-5s %7d ms  %s\n' "$$(echo $$run | tr -d '+')" $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
  done; \
  [ $$failed -eq 0 ]

bench: $(BENCH_BINARY)
	@$(call bench_runs,$(BENCH_BINARY),$(BENCH_DIR)/logs,$(BENCH_RUNS))

# Every run from random and from all-ones register starts
# From such a start the synchronized core reset can begin low, which the RTL's assertions must
# ride out. It always does from all ones, and from about half of the random starts.
BENCH_START_SEEDS ?= 2 4 10
BENCH_STARTS := $(BENCH_START_SEEDS) ones

bench-random-start: bench-random-start-verilator

bench-random-start-verilator: $(BENCH_BINARY)
	@failed=0; \
	for start in $(BENCH_STARTS); do \
	  case $$start in \
	    ones) options=+verilator+rand+reset+1 ;; \
	    *) options="+verilator+rand+reset+2 +verilator+seed+$$start" ;; \
	  esac; \
	  echo "Verilator, start $$start"; \
	  ( $(call bench_runs,$(BENCH_BINARY),$(BENCH_DIR)/random-start/$$start,$(BENCH_RUNS),$$options) ) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Probe bench: the same bench inside a top that flips a write-buffer bit, times the mode race
# against the engine's table write and watches the unit gates over the idle window. Sign-off
# takes twelve runs at most, none of them reaching inside the design, so the runs added after
# those twelve stand here.
PROBE_TOP := gostyn_ecc_probe_tb
PROBE_FILES := tb/gostyn_ecc_probe_tb.sv
PROBE_RUNS := +test=parity +test=mode_race +test=ring_breach +test=workload
PROBE_BINARY := $(BENCH_DIR)/verilator-probe/$(PROBE_TOP)

$(PROBE_BINARY): $(BENCH_SOURCES) $(PROBE_FILES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module $(PROBE_TOP) -Mdir $(@D)/obj -o ../$(PROBE_TOP) \
	  $(BENCH_SOURCES) $(PROBE_FILES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

.PHONY: probe-build
probe-build: $(PROBE_BINARY)

bench-probe: $(PROBE_BINARY)
	@$(call bench_runs,$(PROBE_BINARY),$(BENCH_DIR)/probe-logs,$(PROBE_RUNS))

# The idle gate check alone: every unit gate closed over the workload's idle window
.PHONY: idle-gates
idle-gates: $(PROBE_BINARY)
	@$(call bench_runs,$(PROBE_BINARY),$(BENCH_DIR)/probe-logs,+test=workload)

# Four-state run of the top after reset; the simulator command comes from the tools fragment
FOURSTATE_RESET_NS ?= 40
# A patched copy brings its own four-state bench.
FOURSTATE_BENCH ?= tb/fourstate_tb.sv

fourstate:
	$(PYTHON) scripts/fourstate.py --build $(BENCH_DIR)/fourstate --sim '$(FOURSTATE_SIM)' \
	  --reset-ns $(FOURSTATE_RESET_NS) --files $(BENCH_RTL) $(BENCH_MODELS) $(FOURSTATE_BENCH)

# The same check on a gate netlist, with zero-delay cell models from Liberty
.PHONY: fourstate-netlist
FOURSTATE_NETLIST ?= $(OWN_NETLIST)

fourstate-netlist:
	$(PYTHON) scripts/fourstate.py --build $(BENCH_DIR)/fourstate_netlist --sim '$(FOURSTATE_SIM)' \
	  --reset-ns $(FOURSTATE_RESET_NS) --netlist $(FOURSTATE_NETLIST) --liberty $(call own_cell_libs,SS) \
	  --files $(BENCH_MODELS) $(FOURSTATE_BENCH)
