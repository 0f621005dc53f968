# Clock report document from the routed layout

CLOCK_DOC := doc/clock_report.rst
CLOCK_DOC_DIR = $(OWN_DIR)/clock_doc
# The idle power check's output as the own checks keep it
CLOCK_DOC_POWER_LOG ?= $(SIGNOFF_LOGS)/idle_power.log
CLOCK_DOC_ARGS ?=

.PHONY: clock-report-doc

# A clock session exits 1 when a limit is missed, and the document still reports
# that, so the generator judges each session by its details file instead.
clock_doc_run = $(call clock_environment,$(1),$(2),$(3)) CLOCK_TABLE=$(CLOCK_DOC_DIR)/$(1).txt \
  CLOCK_DETAILS=$(CLOCK_DOC_DIR)/$(1).details $(OWN_TCL_SHELL) scripts/clock_report.tcl \
  > $(CLOCK_DOC_DIR)/$(1).log 2>&1; grep -E '^(miss|CLOCK REPORT)' $(CLOCK_DOC_DIR)/$(1).log

clock-report-doc:
	@test -n "$(RUN)" || { echo "Name the run that the figures come from: make clock-report-doc RUN=NAME"; exit 1; }
	@mkdir -p $(CLOCK_DOC_DIR)
	@rm -f $(CLOCK_DOC_DIR)/*.details $(CLOCK_DOC_DIR)/shares.txt
	-@$(call clock_doc_run,ss,SS,$(OWN_SPEF_SS))
	-@$(call clock_doc_run,tt,TT,$(OWN_SPEF_TT))
	-@$(call clock_doc_run,ff,FF,$(OWN_SPEF_FF))
	-@$(PYTHON) scripts/cell_shares.py --def $(OWN_DEF) --lef $(OWN_LEFS) > $(CLOCK_DOC_DIR)/shares.txt
	$(PYTHON) scripts/clock_report_doc.py --run $(RUN) --details $(CLOCK_DOC_DIR) --shares $(CLOCK_DOC_DIR)/shares.txt \
	  --power-log $(CLOCK_DOC_POWER_LOG) --layout $(OWN_DEF) --spef $(OWN_SPEF_SS) \
	  --skew-limit $(CLOCK_SKEW_LIMIT_PS) --insertion-limit $(CLOCK_INSERTION_LIMIT_PS) -o $(CLOCK_DOC) $(CLOCK_DOC_ARGS)
