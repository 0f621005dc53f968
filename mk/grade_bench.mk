# Release 1.2 bench runs at the grade's core period

GRADE_DIR ?= $(BUILD)/grade
GRADE_SOURCE ?= $(GRADE_DIR)/source
GRADE_DESIGN ?= $(GRADE_DIR)/design.json

# Sub-make settings for the grade's copy
# The period is the first clock's in the grade's design description, as sign-off takes it.
GRADE_BENCH_SETTINGS = DESIGN_JSON=$(GRADE_DESIGN) PROBE_FILES=$(GRADE_SOURCE)/tb/gostyn_ecc_probe_tb.sv
grade_period = $(PYTHON) -c 'import json; print("%.3f" % json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])'

# The mode race steps every 112 ring cycles, 700 core cycles at 800 ps, so that the two clocks
# meet at one phase in every step. The default of 111 is a whole number of core cycles only at
# 888 ps.
GRADE_RACE_ALIGN_RING_CYCLES ?= 112
GRADE_PROBE_RUNS := +test=parity +test=mode_race,+race_align_ring_cycles=$(GRADE_RACE_ALIGN_RING_CYCLES) \
  +test=ring_breach +test=workload

.PHONY: grade-bench-held grade-probe grade-probe-two-state

# The design description's runs, which the grade's patches leave as in 1.1
grade-bench-held: $(GRADE_DESIGN)
	period=$$($(grade_period)) && $(MAKE) --no-print-directory bench $(GRADE_BENCH_SETTINGS) \
	  BENCH_PERIOD_NS=$$period BENCH_DIR=$(GRADE_DIR)/bench_held

# Probe bench with the grade's race step and the idle gate check of the workload run
grade-probe: $(GRADE_DESIGN)
	period=$$($(grade_period)) && $(MAKE) --no-print-directory bench-probe $(GRADE_BENCH_SETTINGS) \
	  BENCH_PERIOD_NS=$$period BENCH_DIR=$(GRADE_DIR)/bench PROBE_RUNS="$(GRADE_PROBE_RUNS)"

# The same runs with the design in two states, which builds in seconds
grade-probe-two-state: $(GRADE_DESIGN)
	period=$$($(grade_period)) && $(MAKE) --no-print-directory bench-probe-two-state $(GRADE_BENCH_SETTINGS) \
	  BENCH_PERIOD_NS=$$period BENCH_DIR=$(GRADE_DIR)/bench_probe PROBE_RUNS="$(GRADE_PROBE_RUNS)"
