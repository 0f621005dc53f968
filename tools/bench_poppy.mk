# Testbench runs in Poppy: the same runs as the bench target, and the four-state check's command

BENCH_POPPY_DIR := $(or $(BENCH_DIR),$(BUILD)/bench)/poppy
BENCH_SEED ?= 1
BENCH_POPPY_THREADS = --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS)

# Four states from reset, no random start; {files} and {top} are filled in by the script
FOURSTATE_SIM := poppy sim --timescale 1ns/1ps -f {files} --top {top} --seed 1

.PHONY: bench-poppy bench-random-start-poppy bench-probe-poppy

$(BENCH_POPPY_DIR)/files.f: $(BENCH_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_POPPY_DIR)/files.f
	@mkdir -p $(BENCH_POPPY_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_POPPY_DIR)/logs/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(BENCH_POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --cache $(BENCH_POPPY_DIR)/cache $(BENCH_POPPY_THREADS) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^poppy' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-5s %7d ms  %s\n' "$$(echo $$run | tr -d '+')" $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	[ $$failed -eq 0 ]

# Random and all-ones starts in two states, the design alone, for the random-start target
# The all-ones start (1) always begins with the synchronized core reset low.
BENCH_POPPY_STARTS ?= random:10 random:12 random:14 1

bench-random-start: bench-random-start-poppy

bench-random-start-poppy: $(BENCH_POPPY_DIR)/files.f
	@failed=0; \
	for start in $(BENCH_POPPY_STARTS); do \
	  echo "Poppy, start $$start"; \
	  logs=$(BENCH_POPPY_DIR)/random-start/$$(echo $$start | tr ':' '-'); \
	  mkdir -p $$logs; \
	  for run in $(BENCH_RUNS); do \
	    log=$$logs/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	    start_ns=$$(date +%s%N); \
	    poppy sim -f $(BENCH_POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --cache $(BENCH_POPPY_DIR)/cache $(BENCH_POPPY_THREADS) \
	      --two-state=$$start --two-state-module gostyn_ecc $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start_ns) / 1000000 )); \
	    last=$$(grep -v '^poppy' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-28s %-5s %7d ms\n' "$$(echo $$run | tr -d '+')" $$verdict $$milliseconds; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# Probe bench runs, started from zeros like the Verilator runs
$(BENCH_POPPY_DIR)/probe-files.f: $(BENCH_POPPY_DIR)/files.f $(PROBE_FILES)
	cat $< > $@
	printf '%s\n' $(PROBE_FILES) >> $@

bench-probe-poppy: $(BENCH_POPPY_DIR)/probe-files.f
	@mkdir -p $(BENCH_POPPY_DIR)/probe-logs
	@failed=0; \
	for run in $(PROBE_RUNS); do \
	  log=$(BENCH_POPPY_DIR)/probe-logs/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  poppy sim -f $(BENCH_POPPY_DIR)/probe-files.f --top $(PROBE_TOP) --seed $(BENCH_SEED) --cache $(BENCH_POPPY_DIR)/cache $(BENCH_POPPY_THREADS) \
	    --two-state=0 --two-state-module gostyn_ecc $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^poppy' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-5s\n' "$$(echo $$run | tr -d '+')" $$verdict; \
	done; \
	[ $$failed -eq 0 ]

# Gate-level workload run for the idle power check, with SAIF of the design from the window's start.
# Registers start at 0, as in the bench's Verilator runs; the script fills in the braces.
POWER_SIM := poppy sim --timescale 1ns/1ps -f {files} --top {top} --seed 1 --x-initial 0 \
  --threads {threads} --build-threads {threads} --cache {cache} \
  --activity {saif} --activity-scope {scope} --activity-from {from_ps}

# Names for CI that leave the simulator out
.PHONY: bench-random-start-two-state bench-probe-two-state print-probe-logs
bench-random-start-two-state: bench-random-start-poppy
bench-probe-two-state: bench-probe-poppy

# Log folder of bench-probe-two-state, where CI reads the message of a listed miss
print-probe-logs:
	@echo $(BENCH_POPPY_DIR)/probe-logs
