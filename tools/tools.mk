# Synthesis, equivalence and early sign-off with the installed tools (see tools/README.rst)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Layout tool for the ORFS flow
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE

# Design sources, in compile order, from the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/func.sdc

# Liberty at SS for the Vt flavours given
ss_libs = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
MACROS := fakeregfile_64x64 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis: LVT first, then RVT, macros last
SYNTH_LIBS := $(call ss_libs,L R)
SYNTH_CLOCK_GATE := ICGx2_ASAP7_75t_L
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* DFFHQN*_ASAP7_75t_R \
  ICGx1_* ICGx2_ASAP7_75t_R ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
SYNTH_THREADS := 4
SYNTH_DIR ?= $(BUILD)/synth/$(NAME)
SYNTH_NETLIST := $(abspath $(SYNTH_DIR)/$(NAME).v)

synth_environment = SYNTH_TOP=$(NAME) SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC)

.PHONY: synth synth-units eqcheck equivalence early

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	$(call synth_environment,$(SYNTH_DIR)) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# Cell counts by unit: the same synthesis with the units kept as modules
SYNTH_UNITS_DIR := $(BUILD)/synth/units
SYNTH_UNITS := host_ingress mode_table request_queue inflight_tracker convert_engine write_buffer read_buffer \
  encoder decoder dfi_egress dfi_ingress host_egress failure_history csr_block ring_node

synth-units:
	mkdir -p $(SYNTH_UNITS_DIR)
	$(call synth_environment,$(SYNTH_UNITS_DIR)) SYNTH_KEEP="$(SYNTH_UNITS)" gatesyn tools/synth.tcl \
	  > $(SYNTH_UNITS_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/unit_counts.py $(SYNTH_UNITS_DIR)/cells.txt $(SYNTH_UNITS)

# Equivalence of a gate netlist with the RTL
EQUIVALENCE_DIR ?= $(BUILD)/eqcheck
# Repair in the flow may use any of the three Vt flavours.
EQ_LIBS := $(call ss_libs,L R SL) $(MACRO_LIBS)
EQ_CLOCKS := clk ring_clk
# More for one job, such as a longer search budget (--wall SECONDS)
EQ_JOB_ARGS ?=
eq_job = $(PYTHON) tools/eqcheck_job.py --top $(NAME) --netlist $(1) --out $(2) --files $(RTL_FILES) \
  --libs $(EQ_LIBS) --clocks $(EQ_CLOCKS) --constant scan_en=0 --reset rst_n=0 --reset ring_rst_n=0 \
  --hints $(SYNTH_DIR)/hints $(3)
eq_run = cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log; exit $$status

eqcheck: $(SYNTH_NETLIST)
	$(call eq_job,$(SYNTH_NETLIST),$(EQUIVALENCE_DIR)/synth)
	$(call eq_run,$(EQUIVALENCE_DIR)/synth)

# Placed netlist, written from the flow's DEF
# It carries the stitched chains, so scan_out is compared in neither design.
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST := $(EQUIVALENCE_DIR)/$(NAME)_placed.v
PLACED_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PLACED_SKIP_CELLS := TAPCELL* FILLER* DECAP*

equivalence:
	mkdir -p $(dir $(PLACED_NETLIST))
	NETLIST_LEFS="$(PLACED_LEFS)" NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$(PLACED_NETLIST) \
	  NETLIST_SKIP_CELLS="$(PLACED_SKIP_CELLS)" laypnr -exit tools/def_netlist.tcl > $(PLACED_NETLIST).log 2>&1 \
	  || { tail -20 $(PLACED_NETLIST).log; exit 1; }
	$(call eq_job,$(PLACED_NETLIST),$(EQUIVALENCE_DIR)/placed,--remove-port scan_out $(EQ_JOB_ARGS))
	$(call eq_run,$(EQUIVALENCE_DIR)/placed)

# Constraints and taps on the placed design
EARLY_JOBS ?= 8

early:
	signoff run signoff/$(NAME).toml --early $(PLACED_DEF) -j $(EARLY_JOBS)

# Clock tree
# laypnr's tree builder spends skew on setup paths unless -max_skew bounds it. The
# value stays a layout setting (CTS_SKEW_LIMIT), so it is expanded by the flow's make.
# -clone_clock_gates lets it copy an inferred gate beside each group of its registers,
# which keeps long wires off the gated branches that routing would slow.
CTS_TOOL_ARGS = -max_skew $$(CTS_SKEW_LIMIT) -clone_clock_gates

# Steps of laypnr's own that the layout hooks call by role
FLOW_TOOL_STEPS := tools/laypnr_steps.tcl
