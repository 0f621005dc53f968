# Layout flow through placement

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/gostyn_ecc/base
FLOW_CORES ?= 8
FLOW_PICTURE ?= $(FLOW_WORK)/layout.png

FLOW_SETTINGS := NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) $(FLOW_SETTINGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_SDC ?= constraints/func.sdc
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk \
  flow/checks.tcl flow/scan.tcl flow/pre_floorplan.tcl flow/scan_swap.tcl \
  flow/slices.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_INPUTS := flow/config.mk flow/checks.tcl flow/scan.tcl flow/scan_stitch.tcl flow/post_place.tcl

.PHONY: floorplan place layout-picture floorplan-check FORCE

# A stage reruns only when the content of its inputs changes. Its signature (hashes
# of the input files and settings) is rewritten only when it differs, so make's date
# check on the signature follows the content.
$(FLOW_WORK)/%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SIGNATURE_INPUTS) > $@.new && echo "$(FLOW_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

$(FLOW_WORK)/floorplan.sig: SIGNATURE_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_WORK)/floorplan.sig: $(SYNTH_NETLIST)
$(FLOW_WORK)/place.sig: SIGNATURE_INPUTS = $(PLACE_INPUTS) $(FLOW_WORK)/floorplan.sig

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

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

floorplan-check: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb.def --placed $(FLOW_RESULTS)/3_place.odb.def --self-test

$(FLOW_PICTURE): $(FLOW_RESULTS)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.odb.def PICTURE_FILE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

layout-picture: $(FLOW_PICTURE)
