# Layout flow from the netlist to GDS

FLOW_WORK := $(CURDIR)/build/flow
# Layout settings; a grade gives its own, which include these
FLOW_CONFIG ?= flow/config.mk
# The floorplan's repair reads the margins of flow/route.mk, so it is a floorplan input too.
FLOW_CONFIG_FILES ?= flow/config.mk flow/route.mk
FLOW_STAGE_FILES ?=
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/gostyn_ecc/base
FLOW_CORES ?= 8
FLOW_PICTURE ?= $(FLOW_WORK)/layout.png

FLOW_SETTINGS := NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE)
FLOW_SDC ?= constraints/flow.sdc
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) TIMING_SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_SETTINGS) \
  LAYOUT_TOOL_STEPS=$(abspath $(FLOW_TOOL_STEPS)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) $(SDC_FUNC) $(FLOW_CONFIG_FILES) \
  flow/checks.tcl flow/scan.tcl flow/pre_floorplan.tcl flow/scan_swap.tcl \
  flow/slices.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_INPUTS := $(FLOW_CONFIG_FILES) flow/checks.tcl flow/scan.tcl flow/scan_stitch.tcl flow/post_place.tcl
CTS_INPUTS := flow/route.mk flow/checks.tcl flow/clock_reports.tcl flow/tool_steps.tcl flow/pre_cts.tcl \
  flow/post_cts.tcl $(FLOW_SDC) $(SDC_FUNC) $(FLOW_TOOL_STEPS) $(FLOW_STAGE_FILES)
GRT_INPUTS := flow/route.mk flow/clock_reports.tcl flow/tool_steps.tcl flow/pre_grt.tcl flow/post_grt.tcl \
  $(FLOW_TOOL_STEPS) $(FLOW_STAGE_FILES)
ROUTE_INPUTS := flow/route.mk $(FLOW_STAGE_FILES)
FINISH_INPUTS := flow/route.mk flow/clock_reports.tcl flow/layer_rc.tcl flow/final_checks.tcl $(FLOW_STAGE_FILES)
ECO_INPUTS := flow/route.mk flow/clock_reports.tcl flow/eco.tcl

# Hand-off files at the paths that the sign-off configuration names
FLOW_FINAL := $(FLOW_WORK)/final

.PHONY: floorplan place cts grt route gds eco layout-picture floorplan-check FORCE

# A stage reruns only when the content of its inputs changes. Its signature (hashes
# of the input files and settings) is rewritten only when it differs, so make's date
# check on the signature follows the content.
$(FLOW_WORK)/%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SIGNATURE_INPUTS) > $@.new && echo "$(FLOW_SETTINGS)" >> $@.new
	@$(if $(SIGNATURE_SETTINGS),echo '$(SIGNATURE_SETTINGS)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

$(FLOW_WORK)/floorplan.sig: SIGNATURE_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_WORK)/floorplan.sig: $(SYNTH_NETLIST)
$(FLOW_WORK)/place.sig: SIGNATURE_INPUTS = $(PLACE_INPUTS) $(FLOW_WORK)/floorplan.sig
$(FLOW_WORK)/cts.sig: SIGNATURE_INPUTS = $(CTS_INPUTS) $(FLOW_WORK)/place.sig
$(FLOW_WORK)/cts.sig: SIGNATURE_SETTINGS = $(CTS_TOOL_ARGS)
$(FLOW_WORK)/grt.sig: SIGNATURE_INPUTS = $(GRT_INPUTS) $(FLOW_WORK)/cts.sig
$(FLOW_WORK)/route.sig: SIGNATURE_INPUTS = $(ROUTE_INPUTS) $(FLOW_WORK)/grt.sig
$(FLOW_WORK)/finish.sig: SIGNATURE_INPUTS = $(FINISH_INPUTS) $(FLOW_WORK)/route.sig
$(FLOW_WORK)/eco.sig: SIGNATURE_INPUTS = $(ECO_INPUTS) $(FLOW_WORK)/finish.sig

# Floorplan, macros, pins, taps, grid and scan swap
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.sig
	@test -n "$(SYNTH_NETLIST)" || { echo "SYNTH_NETLIST is not set"; exit 1; }
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(ORFS) 2_floorplan.odb.def

# Global placement, scan stitch, repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/place.sig
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-place
	$(ORFS) 3_place.odb.def 3_place.odb.v

# Clock tree, then setup and hold repair on the built tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/cts.sig
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' do-cts
	$(ORFS) 4_cts.odb.def

# Global route with repair on its parasitics
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/grt.sig
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_1_grt
	$(ORFS) 5_1_grt.odb.def

# Detailed route and filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/route.sig
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) 5_route.odb.def

# Extraction, final reports and the GDS merge, then the hand-off copies
$(FLOW_FINAL)/$(NAME).gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sig
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/$(NAME).def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/$(NAME).v
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_FINAL)/$(NAME).sdc
	cp $(FLOW_RESULTS)/6_final.gds $@

# ECO round on the routed database: repair on extracted parasitics and an incremental
# route. It reads the flow's own extraction unless FLOW_ECO_SPEF names other files.
FLOW_ECO_SPEF ?= slow $(FLOW_RESULTS)/6_final.spef fast $(FLOW_RESULTS)/6_final.spef
$(FLOW_RESULTS)/7_eco.odb: $(FLOW_FINAL)/$(NAME).gds $(FLOW_WORK)/eco.sig
	rm -f $(FLOW_RESULTS)/7_*
	$(ORFS) ECO_SPEF="$(FLOW_ECO_SPEF)" RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	test -f $@

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
gds: $(FLOW_FINAL)/$(NAME).gds
eco: $(FLOW_RESULTS)/7_eco.odb

floorplan-check: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb.def --placed $(FLOW_RESULTS)/3_place.odb.def --self-test

$(FLOW_PICTURE): $(FLOW_FINAL)/$(NAME).gds flow/picture.tcl
	PICTURE_DEF=$(FLOW_FINAL)/$(NAME).def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

layout-picture: $(FLOW_PICTURE)
