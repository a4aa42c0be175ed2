# Oyapock-EVD block build

TOP := evd
BUILD := build
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

# Sources
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
LANES ?= 4

# Slow-corner Liberty: LVT first, SLVT after it, the macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$1_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$1_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$1_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$1_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$1_SS_nldm_220123.lib
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
SLOW_LIBS := $(call vt_libs,LVT) $(call vt_libs,SLVT) $(MACRO_LIBS)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LEAK_PRICE ?= 0.5

synth_env = SYNTH_TOP=$(TOP) SYNTH_OUT=$1 SYNTH_THREADS=$2 SYNTH_PARAMS="LANES=$3" \
            SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=$(FUNC_SDC) \
            SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	$(call synth_env,$(SYNTH_DIR),$(SYNTH_THREADS),$(LANES)) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cell_mix.py $(SYNTH_NETLIST) --max-slvt 25

# Layout stages
-include flow/layout.mk
LAYOUT_DIR ?= $(BUILD)/layout

# Cell counts for each accepted lane count, one thread each
LANE_COUNTS := 3 4 5 6
LANE_NETLISTS := $(foreach lanes,$(LANE_COUNTS),$(BUILD)/synth_lanes/$(lanes)/$(TOP).v)

.PHONY: synth-lanes
synth-lanes: $(LANE_NETLISTS)
	$(PYTHON) scripts/cell_mix.py --table $(LANE_NETLISTS)

$(BUILD)/synth_lanes/%/$(TOP).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl design.json
	@mkdir -p $(@D)
	$(call synth_env,$(@D),1,$*) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1

# Equivalence of the last netlist of the CI flow, the placed one, against the RTL
PLACED_NETLIST := $(LAYOUT_DIR)/$(TOP)_placed.v
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_LIBS := $(call vt_libs,LVT) $(call vt_libs,RVT) $(call vt_libs,SLVT) $(MACRO_LIBS)
SCAN_OUTPUTS := scan_out

$(PLACED_NETLIST): $(LAYOUT_DIR)/$(TOP)_placed.odb scripts/stage_netlist.tcl
	EVD_DB=$(abspath $<) EVD_VERILOG=$(abspath $@) $(PNR_RUN) scripts/stage_netlist.tcl \
	  > $(LAYOUT_DIR)/logs/stage_netlist.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/stage_netlist.log; exit 1)

.PHONY: eqcheck
eqcheck: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	TOP=$(TOP) CLOCKS="core_clk cfg_clk" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" HELD="scan_en=0" \
	RESETS="core_rst_n=0 cfg_rst_n=0" LIBS="$(EQUIV_LIBS)" THREADS=$(SYNTH_THREADS) BUDGET_S=900 \
	$(EQUIV_RUN) $(EQUIV_DIR) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages -- $(RTL_FILES)

# Sign-off
SIGNOFF_JOBS ?= 4
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: signoff-ci early signoff
signoff-ci:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci

PLACED_DEF ?= $(BUILD)/layout/$(TOP)_placed.def
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF)

.PHONY: ci
ci: signoff-ci synth

.PHONY: help
help:
	@echo "make synth | synth-lanes | eqcheck | signoff-ci | early | signoff | views | ci"
