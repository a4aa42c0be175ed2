# Testbench runs in poppy (four-state) and Verilator, from the repository root

SIM ?= poppy sim
VERILATOR ?= verilator
SIM_DIR ?= build/sim
DESIGN_JSON ?= design.json
CORE_PERIOD_NS ?= $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(DESIGN_JSON)'))['clocks'] if c['port'] == 'core_clk'))")
SIGNOFF_TOML ?= signoff/evd.toml

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
MACRO_MODELS ?= models/fakeram_256x128.sv models/fakeregfile_64x64.sv
KIT_MODELS ?= $(SIM_DIR)/kit_cells.sv
TB_FILES ?= tb/evd_tb.sv
CHAIN_TB_FILES ?= tb/evd_chain4_tb.sv

POPPY_SEED ?= 1
POPPY_FLAGS ?= --timescale 1ns/1ps --cache $(SIM_DIR)/poppy/cache --seed $(POPPY_SEED)
VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

# The runs are the ones sign-off makes: plusargs from the design file and the
# extra bench, one run a line, with the design file's core period added last.
BENCH_RUNS ?= python3 -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]"
CHAIN_RUNS ?= python3 -c "import tomllib; [print(p) for b in tomllib.load(open('$(SIGNOFF_TOML)', 'rb')).get('extra_bench', []) for p in b['plusargs']]"

# run_all LIST-COMMAND, SIMULATE-COMMAND, LOG-PREFIX: one log a run, named after its plusargs
run_all = $(1) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  /usr/bin/time -f 'wall %e' -o $(3).$$name.time $(2) $$args +period_ns=$(CORE_PERIOD_NS) > $(3).$$name.log 2>&1; \
	done

# A run passes when its last bench line is BENCH PASS.
check_logs = status=0; for log in $(1); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-40s %s\n' "$$(basename $$log .log)" "$${verdict:-no verdict}"; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	cat $(subst .log,.time,$(1)) | awk '{ sum += $$2 } END { printf "wall time of the runs: %.1f s\n", sum }'; \
	exit $$status

.PHONY: sim sim-verilator sim-clean

sim: $(KIT_MODELS)
	@rm -f $(SIM_DIR)/poppy/*.log $(SIM_DIR)/poppy/*.time
	@mkdir -p $(SIM_DIR)/poppy
	@$(call run_all,$(BENCH_RUNS),$(SIM) $(POPPY_FLAGS) --top evd_tb $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) $(TB_FILES),$(SIM_DIR)/poppy/evd_tb)
	@$(call run_all,$(CHAIN_RUNS),$(SIM) $(POPPY_FLAGS) --top evd_chain4_tb $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) $(CHAIN_TB_FILES),$(SIM_DIR)/poppy/evd_chain4_tb)
	@$(call check_logs,$(SIM_DIR)/poppy/*.log)

sim-verilator: $(SIM_DIR)/verilator/evd_tb/evd_tb $(SIM_DIR)/verilator/evd_chain4_tb/evd_chain4_tb
	@rm -f $(SIM_DIR)/verilator/*.log $(SIM_DIR)/verilator/*.time
	@$(call run_all,$(BENCH_RUNS),$(SIM_DIR)/verilator/evd_tb/evd_tb,$(SIM_DIR)/verilator/evd_tb)
	@$(call run_all,$(CHAIN_RUNS),$(SIM_DIR)/verilator/evd_chain4_tb/evd_chain4_tb,$(SIM_DIR)/verilator/evd_chain4_tb)
	@$(call check_logs,$(SIM_DIR)/verilator/*.log)

$(SIM_DIR)/verilator/evd_tb/evd_tb: $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) $(TB_FILES)
$(SIM_DIR)/verilator/evd_chain4_tb/evd_chain4_tb: $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) $(CHAIN_TB_FILES)
$(SIM_DIR)/verilator/evd_tb/evd_tb $(SIM_DIR)/verilator/evd_chain4_tb/evd_chain4_tb:
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top $(@F) -Mdir $(@D) -o $(@F) $^ > $(@D)/build.log 2>&1

# Sign-off models kit cells from Liberty. Here the clock gate gets a plain
# latch model, because the kit's Verilog has it only in RVT.
$(KIT_MODELS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch' \
	  '    if (!CLK)' \
	  '      enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

sim-clean:
	rm -rf $(SIM_DIR)
