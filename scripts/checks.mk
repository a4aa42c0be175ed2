# Own checks of the finished layout and the RTL, beside sign-off

# The checks judge the layout as it stands and never start a layout run, so
# a missing file fails the check that needs it.
require_files = @for file in $1; do test -f $$file || { echo "$$file is missing, run make final"; exit 1; }; done

CHECKS_DIR := $(BUILD)/checks
CHECK_MACRO_MODELS := models/fakeram_256x128.sv models/fakeregfile_64x64.sv

# Scan shift on the routed netlist
# The kit's Verilog models are RVT only. The LVT and SLVT cells have the
# same functions, so a copy of the netlist names the RVT twins.
SCAN_NETLIST := $(CHECKS_DIR)/scan/$(TOP)_final_rvt.v
SCAN_CHAIN_REPORT := $(LAYOUT_DIR)/reports/scan_chains.txt
SCAN_TB := tests/scan/scan_shift_tb.sv
SCAN_LENGTH_ARGS = $(shell awk '{ count[$$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' $(SCAN_CHAIN_REPORT))

.PHONY: scan-netlist
scan-netlist:
	$(call require_files,$(LAYOUT_DIR)/$(TOP)_final.v $(SCAN_CHAIN_REPORT))
	@mkdir -p $(dir $(SCAN_NETLIST))
	@sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(LAYOUT_DIR)/$(TOP)_final.v > $(SCAN_NETLIST)

# Unknown outputs after reset, on the RTL
RESET_X_FILES := tests/reset_x/kit_cells.sv tests/reset_x/reset_x_tb.sv

include tools/checks.mk

# Clock tree at each corner, on the routed database and its extracted parasitics
CHECK_CORNERS := SS TT FF
FINAL_DB := $(LAYOUT_DIR)/$(TOP)_final.odb
FINAL_SPEF := $(LAYOUT_DIR)/$(TOP)_final.spef

# Pins, layers, reserved tracks, utilization and threshold mix of the final DEF
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

OWN_CHECKS := check-scan check-reset-x check-clocks check-layout check-throughput count-hold

.PHONY: own-checks $(OWN_CHECKS)

# Release checks, run by own-checks and by make signoff after the sign-off
# command. check-models is in flow/views.mk, check-array and check-interface
# in scripts/array.mk.
RELEASE_CHECKS := $(OWN_CHECKS) check-range check-models check-array check-interface check-pin-access \
                  report-memory-paths check-gated-clocks
CHECKS_SUMMARY := $(CHECKS_DIR)/summary.txt

# Every release check runs, even after one has failed. Each adds its verdict
# and time to the summary, and the shell's status becomes 1 on any failure.
# A check that ran nothing fails, because a target that is declared but has
# no recipe yet would otherwise pass.
# The make calls are reached only through this variable, so make -n on a
# target that runs it prints the loop and starts nothing.
run_release_checks = for check in $(RELEASE_CHECKS); do \
	  log=$(CHECKS_DIR)/$$check.log; start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$check 2>&1; echo $$? > $$log.status; } | tee $$log; \
	  if [ "$$(cat $$log.status)" = 0 ] && ! grep -qE "Nothing to be done for .$$check.|.$$check. is up to date" $$log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict, $$(( $$(date +%s) - start )) s" >> $(CHECKS_SUMMARY); \
	done

check-scan: sim-scan-shift

check-reset-x: sim-reset-x

# Throughput at four lanes. The script judges a failed build or run too, so
# the verdict is always printed.
check-throughput:
	@$(MAKE) --no-print-directory sim-throughput; status=$$?; \
	  $(PYTHON) scripts/check_throughput.py --lanes $(THROUGHPUT_LANES) --status $$status $(THROUGHPUT_LOGS)

# Usable eigenvalue range of the model, release 1.1 against release 1.0
.PHONY: check-range
check-range:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) model/eig_range.py > $(CHECKS_DIR)/range.log 2>&1; status=$$?; \
	  grep -E '^(MISS|FAIL|RANGE)' $(CHECKS_DIR)/range.log; exit $$status

check-clocks: $(FUNC_SDC)
	$(call require_files,$(FINAL_DB) $(FINAL_SPEF) $(MEMORY_WINDOWS))
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/clocks_$$corner.log; \
	  EVD_CORNER=$$corner EVD_DB=$(abspath $(FINAL_DB)) EVD_SPEF=$(abspath $(FINAL_SPEF)) \
	  EVD_SDC=$(abspath $(FUNC_SDC)) EVD_MEMORY_WINDOWS=$(abspath $(MEMORY_WINDOWS)) \
	  $(CHECK_PNR_RUN) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(core_clk|FAIL)' $$log; \
	  grep -q "^CLOCKS PASS $$corner" $$log || { echo "$$corner: failed, see $$log"; status=1; }; \
	done; exit $$status

# Write and read paths of each memory at every corner, for the release
# record; a corner without all eleven clock pins fails
report-memory-paths: $(FUNC_SDC)
	$(call require_files,$(FINAL_DB) $(FINAL_SPEF))
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/memory_paths_$$corner.txt; \
	  EVD_CORNER=$$corner EVD_DB=$(abspath $(FINAL_DB)) EVD_SPEF=$(abspath $(FINAL_SPEF)) \
	  EVD_SDC=$(abspath $(FUNC_SDC)) $(CHECK_PNR_RUN) scripts/memory_paths.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(memory|u_)' $$log; \
	  test "$$(grep -cE '^u_\S+ +(clk|wclk|rclk) ' $$log)" = 11 || { echo "$$corner: not all eleven memory clock pins, see $$log"; status=1; }; \
	done; exit $$status

check-layout:
	$(call require_files,$(LAYOUT_DIR)/$(TOP)_final.def)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_layout.py $(LAYOUT_DIR)/$(TOP)_final.def $(LAYOUT_LEFS) > $(CHECKS_DIR)/layout.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/layout.log; exit $$status

# Hold cells of the final layout, each chain counted once by the kind of
# pin it ends on
count-hold:
	$(call require_files,$(LAYOUT_DIR)/$(TOP)_final.def)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/hold_chains.py $(LAYOUT_DIR)/$(TOP)_final.def > $(CHECKS_DIR)/hold_chains.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/hold_chains.txt; exit $$status

# The build's committed views against the views that it built, byte for
# byte. Sign-off's rebuilt check lets Liberty figures differ by 1%, and two
# releases of one grade differ by less, so the own checks start with this
# and stop on a difference.
.PHONY: check-views
check-views:
	$(call require_files,$(VIEW_HANDOFF))
	@status=0; for file in $(VIEW_HANDOFF); do \
	  committed=$(COMMITTED_VIEWS)/$$(basename $$file); \
	  if cmp -s $$committed $$file; then echo "$$committed: equal to $$file"; \
	  else echo "VIEWS FAIL: $$committed is not $$file"; status=1; fi; \
	done; exit $$status

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@$(MAKE) --no-print-directory check-views || { echo "OWN CHECKS STOPPED: the committed views in $(COMMITTED_VIEWS) are not the views built"; exit 1; }
	@status=0; rm -f $(CHECKS_SUMMARY); $(run_release_checks); cat $(CHECKS_SUMMARY); exit $$status
