# Gated memory clocks of release 1.3, on a netlist of the block

# The kit's Verilog models are RVT only, so a copy of the netlist names the
# RVT twins, as in the scan check.
GATED_NETLIST ?= $(LAYOUT_DIR)/$(TOP)_final.v
GATED_DIR = $(CHECKS_DIR)/gated
GATED_RVT_NETLIST = $(GATED_DIR)/$(TOP)_rvt.v
GATED_LOG = $(GATED_DIR)/run.log
GATED_MONITOR := tests/gated_clocks/gated_clocks_monitor.sv
GATED_TEST := workload
GATED_TIMEOUT ?= 600
# Bench top and files
GATED_BENCH = $(shell $(PYTHON) -c 'import json; b = json.load(open("$(DESIGN)"))["bench"]; \
  print(b["top"], " ".join(b["files"]))')

# The bench's workload run with the monitor bound in. The script judges a
# failed build or run too, so the verdict is always printed. The run keeps
# no build cache, since its build is short.
.PHONY: check-gated-clocks
check-gated-clocks:
	$(call require_files,$(GATED_NETLIST))
	@mkdir -p $(GATED_DIR)
	@rm -f $(GATED_LOG) $(GATED_RVT_NETLIST)
	@sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(GATED_NETLIST) > $(GATED_RVT_NETLIST)
	@echo "netlist $(GATED_NETLIST), log $(GATED_LOG)"
	@set -- $(GATED_BENCH); top=$$1; shift; bench="$$*"; \
	  args=$$($(PYTHON) -c "import json, sys; runs = json.load(open('$(DESIGN)'))['bench']['plusargs']; \
	    print(next((p for p in runs if p.split()[0] == sys.argv[1]), ''))" +test=$(GATED_TEST)); \
	  if [ -z "$$args" ]; then echo "GATED CLOCKS FAIL: $(DESIGN) has no run +test=$(GATED_TEST)"; exit 1; fi; \
	  start=$$(date +%s); \
	  timeout $(GATED_TIMEOUT) $(SIM) $(CHECK_SIM_FLAGS) $(SIM_TOP_FLAG) $$top \
	    $$bench $(GATED_MONITOR) $(GATED_RVT_NETLIST) $(CHECK_MACRO_MODELS) $(CHECK_SIM_CELLS) \
	    $$args +period_ns=$(CORE_PERIOD_NS) > $(GATED_LOG) 2>&1; status=$$?; \
	  echo "simulation of $$args +period_ns=$(CORE_PERIOD_NS): status $$status, $$(( $$(date +%s) - start )) s"; \
	  $(PYTHON) scripts/check_gated_clocks.py --status $$status --timeout $(GATED_TIMEOUT) \
	    --monitor $(GATED_MONITOR) --test $(GATED_TEST) --sim-error '$(SIM_ERROR_PATTERN)' $(GATED_LOG)
