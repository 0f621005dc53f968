# Worst timing paths of a routed layout, with what limits each

PATHS_DEF ?= $(BUILD)/flow/final/$(NAME).def
PATHS_SPEF ?= $(BUILD)/handoff/$(NAME).spef
PATHS_SDC_DIR ?= constraints
PATHS_OUT ?= $(BUILD)/paths/$(NAME)
PATHS_COUNT ?= 10
PATHS_THREADS ?= 4
PATHS_SHELL ?= openroad -no_init -no_splash -exit

# Input port groups of the hold table at FF, each a name, the mode that judges it and its port patterns
# Scan inputs reach their flops' scan pins only while scan_en is 1, so shift judges them.
PATHS_PORT_GROUPS ?= \
  host func {host_req_valid host_req_write host_req_addr[*] host_req_tag[*] host_req_wdata[*] host_req_wmeta[*] host_rsp_ready} \
  dfi func {dfi_req_ready dfi_rd_valid dfi_rd_tag[*] dfi_rd_data[*]} \
  ring func {ring_in_valid ring_in_data[*]} \
  scan shift {scan_in[*]}
PATHS_NON_DATA_INPUTS ?= clk ring_clk rst_n ring_rst_n scan_en
# The specification asks only that port hold is met; 1.3's input_hold check asks 10 ps.
PATHS_PORT_HOLD_LIMIT_PS ?= 0

.PHONY: worst-paths worst-paths-hold-func worst-paths-selftest input-hold input-hold-run

# Setup at SS and hold at FF, one session each, in turn
# Each shift session is checked against the endpoints that the func session of its check timed.
paths_run = rm -f $(PATHS_OUT)/$(1)_$(2)_$(3).*; \
  PATHS_ROLE=$(1) PATHS_NAME=$(1)_$(2)_$(3) PATHS_COUNT=$(PATHS_COUNT) PATHS_THREADS=$(PATHS_THREADS) \
  PATHS_LEFS="$(OWN_LEFS)" PATHS_LIBS="$(call own_libs,$(4))" PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
  PATHS_SDC=$(PATHS_SDC_DIR)/$(2).sdc PATHS_OUT=$(PATHS_OUT) PATHS_REFERENCE=$(5) PATHS_MODE=$(2) \
  PATHS_PORT_GROUPS="$(PATHS_PORT_GROUPS)" PATHS_NON_DATA_INPUTS="$(PATHS_NON_DATA_INPUTS)" \
  PATHS_PORT_HOLD_LIMIT_PS=$(PATHS_PORT_HOLD_LIMIT_PS) \
  $(PATHS_SHELL) scripts/worst_paths.tcl > $(PATHS_OUT)/$(1)_$(2)_$(3).log 2>&1 || failed=1; \
  grep -E '^WORST PATHS' $(PATHS_OUT)/$(1)_$(2)_$(3).log || { failed=1; tail -3 $(PATHS_OUT)/$(1)_$(2)_$(3).log; }; \
  cat $(PATHS_OUT)/$(1)_$(2)_$(3).txt >> $(PATHS_OUT)/summary.txt 2>/dev/null; echo >> $(PATHS_OUT)/summary.txt

worst-paths:
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/summary.txt
	@failed=0; \
	$(call paths_run,setup,func,ss,SS); \
	$(call paths_run,setup,shift,ss,SS,$(PATHS_OUT)/setup_func_ss.endpoints); \
	$(call paths_run,hold,func,ff,FF); \
	$(call paths_run,hold,shift,ff,FF,$(PATHS_OUT)/hold_func_ff.endpoints); \
	echo "Summary in $(PATHS_OUT)/summary.txt"; \
	[ $$failed -eq 0 ]

# Hold at FF in func alone
worst-paths-hold-func:
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/summary.txt
	@failed=0; \
	$(call paths_run,hold,func,ff,FF); \
	[ $$failed -eq 0 ]

# Hold at FF of every input port group, in both modes, against a limit of its own
INPUT_HOLD_LIMIT_PS ?= 10

input-hold:
	$(MAKE) --no-print-directory input-hold-run PATHS_OUT=$(PATHS_OUT)/input_hold PATHS_PORT_HOLD_LIMIT_PS=$(INPUT_HOLD_LIMIT_PS)

input-hold-run:
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/summary.txt
	@failed=0; \
	$(call paths_run,hold,func,ff,FF); \
	$(call paths_run,hold,shift,ff,FF,$(PATHS_OUT)/hold_func_ff.endpoints); \
	[ $$failed -eq 0 ]

# The port hold table must fail on a group whose pattern matches no input.
worst-paths-selftest:
	@mkdir -p $(PATHS_OUT)/selftest
	@if $(MAKE) --no-print-directory worst-paths-hold-func PATHS_OUT=$(PATHS_OUT)/selftest \
	    PATHS_PORT_GROUPS="$(PATHS_PORT_GROUPS) unmatched func {host_req_unmatched[*]}" \
	    > $(PATHS_OUT)/selftest/unmatched.log 2>&1; then \
	  echo "self-test: worst-paths passed a port group that matches no input"; exit 1; fi; \
	if grep -E '^WORST PATHS hold_func_ff: input port hold FAIL .*unmatched none \(no port, host_req_unmatched\[\*\] matches no input\)' \
	    $(PATHS_OUT)/selftest/unmatched.log; then \
	  echo "self-test: worst-paths caught a port group that matches no input"; \
	else echo "self-test: worst-paths failed, but not on the unmatched group"; tail -3 $(PATHS_OUT)/selftest/unmatched.log; exit 1; fi
