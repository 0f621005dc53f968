# Release 1.1: functional ECO on the routed 1.0 database
#
# The frozen RTL and scripts still build 1.0. The ECO's RTL and test changes are patches
# in eco/, applied to a copy, and its layout is a stage on 1.0's routed database.

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SETTINGS := DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench SYNTH_DIR=$(ECO_DIR)/synth/$(NAME) \
  EQCHECK_DIR=$(ECO_DIR)/eqcheck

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
