# Proofs that mutants 25 and 105, which no bench run can catch, change nothing at the ports

FORMAL_DIR := $(BUILD)/formal
FORMAL_MUTANTS := 25 105
FORMAL_TIMEOUT_S ?= 3600
FORMAL_MODELS := macros/fakeregfile_64x64.v macros/fakeram7_256x32.v tests/models/ICGx2_ASAP7_75t_L.sv

.PHONY: mutant-proofs

# Each proof runs in a folder of its own with the unchanged RTL, the mutant that its patch
# makes and the boxes of the cut-out wrappers. Only a proof that ends in PASS counts.
mutant-proofs:
	@failed=0; \
	for number in $(FORMAL_MUTANTS); do \
	  dir=$(FORMAL_DIR)/mutant_$$number; \
	  rm -rf $$dir; mkdir -p $$dir/golden; \
	  cp rtl/*.sv $$dir/golden/; \
	  cp -r $$dir/golden $$dir/mutant; \
	  patch -s -d $$dir/mutant -p2 < tests/cases/mutant_$$number.patch || { echo "mutant $$number: patch failed"; failed=1; continue; }; \
	  cp formal/mutant_$$number.sby $$dir/; \
	  cp formal/miter_105.v $$dir/; \
	  yosys -q -l $$dir/boxes.log -p "read_slang $(FORMAL_MODELS) rtl/clock_gate.sv rtl/sram_1p_256x32.sv --top sram_1p_256x32; \
	    blackbox sram_1p_256x32; write_verilog -blackboxes $$dir/boxes.v" > /dev/null 2>&1 || { echo "mutant $$number: no boxes"; failed=1; continue; }; \
	  sed -i 's/^mode prove$$/mode prove\ntimeout $(FORMAL_TIMEOUT_S)/' $$dir/mutant_$$number.sby; \
	  ( cd $$dir && sby -f mutant_$$number.sby > sby.log 2>&1 ); status=$$?; \
	  verdict=$$(grep -h 'DONE (' $$dir/sby.log | tail -1 | sed 's/.*DONE/DONE/'); \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $$dir/sby.log; then echo "mutant $$number: proved, $$verdict"; \
	  else echo "mutant $$number: not proved, $$verdict (exit $$status)"; failed=1; fi; \
	done; \
	mkdir -p $(FORMAL_DIR)/status_reach; \
	yosys -l $(FORMAL_DIR)/status_reach/yosys.log -p "read_slang $(FORMAL_MODELS) --top fakeregfile_64x64 --top fakeram7_256x32 \
	  --top ICGx2_ASAP7_75t_L; blackbox *; write_verilog -blackboxes $(FORMAL_DIR)/status_reach/boxes.v; design -reset; \
	  read_verilog -sv -lib $(FORMAL_DIR)/status_reach/boxes.v; read_slang --top gostyn_ecc --ignore-assertions $(BENCH_RTL); \
	  script formal/status_reach.ys" > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(FORMAL_DIR)/status_reach/yosys.log; then \
	  echo "status_reduced readers: the read-buffer slice 8 write data alone, written only with valid decoder output"; \
	else echo "status_reduced readers: check failed (exit $$status), see $(FORMAL_DIR)/status_reach/yosys.log"; failed=1; fi; \
	[ $$failed -eq 0 ]
