# Simulator and layout tool commands of the own checks (scripts/checks.mk)

CHECK_THREADS ?= 4
CHECK_SIM_FLAGS ?= --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify
KIT_CELL_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# $(CHECK_PNR_RUN) SCRIPT.tcl, without the flow's run records
CHECK_PNR_RUN ?= $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# sim_verdict LOG, WORD: the run's exit status stands only with WORD PASS in its log
sim_verdict = status=$$?; tail -n 12 $1; grep -q '^$2 PASS' $1 || status=1; exit $$status

.PHONY: sim-scan-shift sim-reset-x sim-throughput

# The routed netlist shifting through its chains, from an unknown state
sim-scan-shift: scan-netlist $(SCAN_TB) $(CHECK_MACRO_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(SIM) $(CHECK_SIM_FLAGS) --cache $(CHECKS_DIR)/scan/cache --top scan_shift_tb \
	  $(SCAN_TB) $(SCAN_NETLIST) $(CHECK_MACRO_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) \
	  $(SCAN_LENGTH_ARGS) > $(CHECKS_DIR)/scan/run.log 2>&1; \
	  $(call sim_verdict,$(CHECKS_DIR)/scan/run.log,SCAN)

# The RTL in four states from power-up through both resets
sim-reset-x: $(RTL_FILES) $(RESET_X_FILES) $(CHECK_MACRO_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_x
	@$(SIM) $(CHECK_SIM_FLAGS) --cache $(CHECKS_DIR)/reset_x/cache --top reset_x_tb \
	  $(RTL_FILES) $(CHECK_MACRO_MODELS) $(RESET_X_FILES) $(addprefix -v ,$(KIT_CELL_MODELS)) \
	  > $(CHECKS_DIR)/reset_x/run.log 2>&1; \
	  $(call sim_verdict,$(CHECKS_DIR)/reset_x/run.log,RESET_X)

# The bench's workload and lone runs, as the design file gives them, with
# the block at four lanes: a configuration of the bench sets the lane count
# at elaboration, and the RTL and the bench stay as they are.
THROUGHPUT_LANES ?= 4
THROUGHPUT_CONFIG := tb/evd_tb_lanes4.sv
THROUGHPUT_TESTS := workload lone
THROUGHPUT_DIR := $(BUILD)/throughput
THROUGHPUT_LOGS := $(foreach test,$(THROUGHPUT_TESTS),$(THROUGHPUT_DIR)/$(test).log)
THROUGHPUT_TIMEOUT ?= 600

sim-throughput:
	@mkdir -p $(THROUGHPUT_DIR)
	@rm -f $(THROUGHPUT_LOGS)
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_DIR=$(THROUGHPUT_DIR) $(THROUGHPUT_DIR)/kit_cells.sv
	@status=0; for test in $(THROUGHPUT_TESTS); do \
	  args=$$($(PYTHON) -c "import json, sys; runs = json.load(open('$(DESIGN)'))['bench']['plusargs']; \
	    print(next((p for p in runs if p.split()[0] == sys.argv[1]), ''))" +test=$$test); \
	  if [ -z "$$args" ]; then echo "$(DESIGN) has no run +test=$$test"; status=1; continue; fi; \
	  timeout $(THROUGHPUT_TIMEOUT) $(SIM) --timescale 1ns/1ps --cache $(THROUGHPUT_DIR)/cache \
	    --top evd_tb_lanes4 $(RTL_FILES) $(CHECK_MACRO_MODELS) $(THROUGHPUT_DIR)/kit_cells.sv \
	    tb/evd_tb.sv $(THROUGHPUT_CONFIG) $$args +period_ns=$(CORE_PERIOD_NS) > $(THROUGHPUT_DIR)/$$test.log 2>&1 \
	    || { echo "run $$args ended with status $$?"; status=1; }; \
	done; exit $$status

# Simulator options and error lines of the gated memory clock check
SIM_TOP_FLAG ?= --top
CHECK_SIM_CELLS ?= $(addprefix -v ,$(KIT_CELL_MODELS))
SIM_ERROR_PATTERN ?= (?i:(?P<file>\S+?):(?P<line>\d+):\s*error)|poppy:(?i:.*error)
