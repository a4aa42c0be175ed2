# Speed grade evd_1100 (release 1.4): release 1.3's block at 1.1 GHz
#
# The grade is built by this Makefile run again in a folder of its own,
# with the grade's period file, design file, memory windows, committed
# views and layout hooks: release 1.2's RTL synthesized at 909 ps, the
# same layout stages to a final database, then the clock gate ECO with its
# prediction on that database. `make grade-TARGET` runs TARGET there, for
# instance grade-synth, grade-place, grade-gds, grade-eco-layout,
# grade-eco-views or grade-eco-own-checks.

GRADE_NAME := evd_1100
GRADE_BUILD := $(BUILD)/$(GRADE_NAME)
GRADE_PERIOD_SDC := constraints/$(TOP)_grade_1100.sdc
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/$(GRADE_NAME).toml
# Release 1.5, its leakage recovery, made in its make (grade/evd_1100_lkg.mk)
GRADE_LKG_CONFIG := signoff/$(GRADE_NAME)_lkg.toml
# Release 1.4's views; release 1.5's are in views/release-1.5 and release
# 1.7's, the grade's hand-off, in views/evd_1100
GRADE_VIEWS := views/release-1.4
# Layout hooks of the grade: release 1.2's until a setting of the grade's
# own is needed
GRADE_HOOKS ?= $(LAYOUT_HOOKS)
GRADE_LEAK_PRICE ?= $(SYNTH_LEAK_PRICE)

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1100 DESIGN=$(GRADE_DESIGN) \
             CONFIG=$(GRADE_CONFIG) COMMITTED_VIEWS=$(GRADE_VIEWS) LAYOUT_HOOKS=$(GRADE_HOOKS) \
             SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) LKG_BUILD=$(BUILD)/evd_1100_lkg

# The grade's design file, from the release's and the grade's period file
$(GRADE_DESIGN): $(DESIGN) $(GRADE_PERIOD_SDC) scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py $(DESIGN) $(GRADE_PERIOD_SDC) -o $@

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

# The grade's memory windows from its own routed memory path reports (the
# final database before the clock gate ECO, as release 1.2's windows came
# from release 1.2's), written to the committed windows file
GRADE_WINDOWS := scripts/memory_windows_1100.tcl
GRADE_PERIOD_PS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' $(GRADE_PERIOD_SDC))

.PHONY: grade-windows
grade-windows: $(GRADE_DESIGN)
	$(GRADE_MAKE) report-memory-paths
	$(PYTHON) scripts/memory_windows.py --period $(GRADE_PERIOD_PS) --windows $(GRADE_WINDOWS) \
	  $(foreach corner,SS TT FF,$(GRADE_BUILD)/checks/memory_paths_$(corner).txt)

# All that the grade's sign-off reads: the patched RTL's netlist at 909 ps,
# the final database before the ECO, and the ECO's layout, GDS and views
.PHONY: grade-signoff-inputs
grade-signoff-inputs: $(GRADE_DESIGN)
	$(GRADE_MAKE) eco-synth eco-views

# Go or no go at placement: the grade's placed database at the slow corner
GRADE_GATE_DIR := $(GRADE_BUILD)/gate

.PHONY: grade-placement-gate
grade-placement-gate:
	@test -f $(GRADE_BUILD)/layout/$(TOP)_placed.odb || { echo "$(GRADE_BUILD)/layout/$(TOP)_placed.odb is missing, run make grade-place"; exit 1; }
	@mkdir -p $(GRADE_GATE_DIR)
	@EVD_LAYOUT_DIR=$(abspath $(GRADE_BUILD)/layout) EVD_SDC=$(abspath $(GRADE_BUILD)/synth/$(TOP).sdc) \
	  EVD_GATE_PATHS=$(abspath $(GRADE_GATE_DIR)/paths.txt) \
	  $(CHECK_PNR_RUN) scripts/placement_gate.tcl > $(GRADE_GATE_DIR)/gate.log 2>&1; status=$$?; \
	  $(PYTHON) scripts/placement_gate.py $(GRADE_GATE_DIR)/gate.log $(GRADE_GATE_DIR)/paths.txt \
	    --period $(GRADE_PERIOD_PS) > $(GRADE_GATE_DIR)/gate.rpt; gate=$$?; cat $(GRADE_GATE_DIR)/gate.rpt; \
	  test $$status = 0 || echo "GATE FAIL: the timing run ended with status $$status, see $(GRADE_GATE_DIR)/gate.log"; \
	  test $$status = 0 -a $$gate = 0
