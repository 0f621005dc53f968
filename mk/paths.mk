# Worst timing paths of a routed layout, with what limits each

PATHS_DEF ?= $(BUILD)/flow/final/$(NAME).def
PATHS_SPEF ?= $(BUILD)/handoff/$(NAME).spef
PATHS_SDC_DIR ?= constraints
PATHS_OUT ?= $(BUILD)/paths/$(NAME)
PATHS_COUNT ?= 10
PATHS_THREADS ?= 4
PATHS_SHELL ?= openroad -no_init -no_splash -exit

.PHONY: worst-paths

# Setup at SS and hold at FF, one session each, in turn
# Each shift session is checked against the endpoints that the func session of its check timed.
paths_run = rm -f $(PATHS_OUT)/$(1)_$(2)_$(3).*; \
  PATHS_ROLE=$(1) PATHS_NAME=$(1)_$(2)_$(3) PATHS_COUNT=$(PATHS_COUNT) PATHS_THREADS=$(PATHS_THREADS) \
  PATHS_LEFS="$(OWN_LEFS)" PATHS_LIBS="$(call own_libs,$(4))" PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
  PATHS_SDC=$(PATHS_SDC_DIR)/$(2).sdc PATHS_OUT=$(PATHS_OUT) PATHS_REFERENCE=$(5) \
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
