# Release 1.5 (evd_1100_lkg): leakage recovery of the 1.1 GHz grade, in
# place on release 1.4's final database of the grade
#
# Included by the grade's make (GRADE=1100), whose bound mode SDCs and
# clock gate ECO's results it reads; `make grade-lkg-TARGET` runs a target
# from the top. Its results go to LKG_BUILD, a folder of its own:
#   start/       the copy of release 1.4's final database, checked by MD5
#   parasitics/  sign-off's own extraction of that start, at SS, TT and FF
#   recovery/    the timing sessions, the swap list and the prediction
#   layout/      the recovered final database, its GDS and extraction
#   views/, checks/, ...  release 1.5's views and own checks
# The stages redo when their inputs change; the edit is the last of them.

LKG_BUILD ?= build/evd_1100_lkg
LKG_VIEWS := views/release-1.5
LKG_WINDOWS := scripts/memory_windows_1100_lkg.tcl
# Cells kept in SLVT: those that a confirmation run found below the guard
LKG_HELD := eco/leakage_held.txt
# Release 1.4's final DEF of the grade, as its record gives it
LKG_START_MD5 := 7a5dd7708e9e117b9466e3c93bc63c47
LKG_START_DIR := $(LKG_BUILD)/start
LKG_START := $(LKG_START_DIR)/$(TOP)_final
LKG_PARASITICS := $(LKG_BUILD)/parasitics
LKG_RECOVERY := $(LKG_BUILD)/recovery
LKG_SWAPS := $(LKG_RECOVERY)/swaps.txt
LKG_PREDICTION := $(LKG_RECOVERY)/prediction.txt
LKG_LAYOUT_DIR := $(LKG_BUILD)/layout
LKG_FINAL := $(LKG_LAYOUT_DIR)/$(TOP)_final
LKG_PERIOD_PS := $(shell $(PYTHON) -c 'print(round($(CORE_PERIOD_NS) * 1000))')
LKG_TT_LIBS = $(subst _SS_,_TT_,$(call vt_libs,LVT) $(call vt_libs,SLVT))
LKG_SIGNOFF_JOBS ?= 4

# This make again on release 1.5's results, with its windows and views.
# Its models are written on sign-off's extraction, on which the recovery
# was judged: on the layout's own, which reads the recovered block's setup
# at SS about 10 ps worse on average, the models' minimum period of
# core_clk at SS came out at 910.9 ps, above the grade's 909 (run lkg-1).
LKG_MAKE = $(call eco_make,$(LKG_BUILD),odb def v spef) COMMITTED_VIEWS=$(LKG_VIEWS) MEMORY_WINDOWS=$(LKG_WINDOWS) \
           VIEW_SPEF_DIR=$(LKG_PARASITICS)

ifndef ECO_SUBMAKE
# The start: release 1.4's final database of the grade, from the clock gate
# ECO's rules; the stage stops on any other DEF
.PHONY: lkg-start-check
lkg-start-check:
	@sum=$$(md5sum < $(ECO_FINAL).def | cut -c1-32); test "$$sum" = $(LKG_START_MD5) || \
	  { echo "LEAKAGE START FAIL: $(ECO_FINAL).def has MD5 $$sum, release 1.4's final DEF of the grade $(LKG_START_MD5)"; exit 1; }
	@echo "LEAKAGE START PASS: $(ECO_FINAL).def is release 1.4's ($(LKG_START_MD5))"

$(foreach suffix,odb def v spef,$(LKG_START).$(suffix)) &: $(foreach suffix,odb def v spef,$(ECO_FINAL).$(suffix))
	@$(MAKE) --no-print-directory lkg-start-check
	@mkdir -p $(LKG_START_DIR)
	cp $^ $(LKG_START_DIR)/

# Sign-off's own extraction of the start, from a run of the grade's
# configuration with its own folder; the wires don't change, so it holds
# for the recovered block. The run reads the grade's design file too.
LKG_CORNERS := SS TT FF
LKG_SPEFS := $(foreach corner,$(LKG_CORNERS),$(LKG_PARASITICS)/$(corner).spef)

$(LKG_SPEFS) &: $(LKG_START).def $(ECO_DESIGN)
	signoff run signoff/evd_1100.toml --only parasitics -j $(LKG_SIGNOFF_JOBS) --out $(LKG_BUILD)/signoff_start \
	  > $(LKG_BUILD)/signoff_start.log 2>&1 || { tail -20 $(LKG_BUILD)/signoff_start.log; exit 1; }
	@mkdir -p $(LKG_PARASITICS)
	cp $(foreach corner,$(LKG_CORNERS),$(LKG_BUILD)/signoff_start/parasitics/$(corner).spef) $(LKG_PARASITICS)/

# $(call lkg_session,MODE,SDC,SWAPS-IN,RECOVER,NAME): one timing session of
# flow/leakage_recovery.tcl in one mode
lkg_session = EVD_MODE=$1 EVD_SDC=$(abspath $2) EVD_SWAPS_IN=$(if $3,$(abspath $3)) EVD_RECOVER=$4 \
              EVD_START_DB=$(abspath $(LKG_START).odb) EVD_SPEF_DIR=$(abspath $(LKG_PARASITICS)) \
              EVD_HELD=$(abspath $(LKG_HELD)) EVD_SWAPS_OUT=$(abspath $(LKG_RECOVERY)/swaps_$5.txt) \
              EVD_TAKEN_BACK=$(abspath $(LKG_RECOVERY)/taken_back_$5.txt) EVD_REPORT=$(abspath $(LKG_RECOVERY)/report_$5.txt) \
              EVD_ENDPOINTS=$(abspath $(LKG_RECOVERY)/endpoints_$5.tsv) \
              $(PNR_RUN) flow/leakage_recovery.tcl > $(LKG_RECOVERY)/$5.log 2>&1 \
              || { grep -v '^\[WARNING STA-1140' $(LKG_RECOVERY)/$5.log | tail -20; exit 1; }

# The swap list: every candidate tried in func, the survivors judged in
# shift, and those judged in func again; a swap that the last session
# takes back stops the stage. Then the prediction, before any edit.
LKG_RECOVERY_SOURCES := $(LKG_START).odb $(LKG_SPEFS) $(FUNC_SDC) $(SHIFT_SDC) flow/leakage_recovery.tcl \
                        flow/settings.tcl $(LKG_HELD)

.PHONY: lkg-recover lkg-check-swaps
lkg-recover: $(LKG_PREDICTION)

$(LKG_SWAPS): $(LKG_RECOVERY_SOURCES)
	@mkdir -p $(LKG_RECOVERY)
	@echo "leakage recovery: func"
	@$(call lkg_session,func,$(FUNC_SDC),,1,func)
	@echo "leakage recovery: shift"
	@$(call lkg_session,shift,$(SHIFT_SDC),$(LKG_RECOVERY)/swaps_func.txt,0,shift)
	@$(MAKE) --no-print-directory lkg-check-swaps LKG_CHECK_SWAPS=$(LKG_RECOVERY)/swaps_shift.txt
	cp $(LKG_RECOVERY)/swaps_shift.txt $@

# The func session on a given list alone: it fails if the guard takes any
# swap back
LKG_CHECK_SWAPS ?= $(LKG_SWAPS)
lkg-check-swaps: $(FUNC_SDC)
	@mkdir -p $(LKG_RECOVERY)
	@echo "leakage recovery: func, the list of $(LKG_CHECK_SWAPS) alone"
	@$(call lkg_session,func,$(FUNC_SDC),$(LKG_CHECK_SWAPS),0,check)
	@grep '^LEAKAGE RECOVERY\|^start:\|^end:' $(LKG_RECOVERY)/check.log
	@if grep -qv '^#' $(LKG_RECOVERY)/taken_back_check.txt; then \
	  echo "LEAKAGE CHECK FAIL: the func session took back $$(grep -cv '^#' $(LKG_RECOVERY)/taken_back_check.txt) swaps of $(LKG_CHECK_SWAPS):"; \
	  grep -v '^#' $(LKG_RECOVERY)/taken_back_check.txt | head -5; exit 1; fi
	@echo "LEAKAGE CHECK PASS: every swap of $(LKG_CHECK_SWAPS) keeps the guard in func"

$(LKG_PREDICTION): $(LKG_SWAPS) $(LKG_START).def scripts/leakage.py
	$(PYTHON) scripts/leakage.py predict --def $(LKG_START).def --swaps $(LKG_SWAPS) --libs $(LKG_TT_LIBS) \
	  -o $(LKG_RECOVERY)/leakage_prediction.txt
	(echo "# Prediction of release 1.5, before the edit: the timing sessions' figures (ps) and the leakage at TT"; \
	 for name in func shift check; do echo "## $$name"; grep -v '^#' $(LKG_RECOVERY)/report_$$name.txt; done; \
	 echo "## leakage"; grep -v '^#' $(LKG_RECOVERY)/leakage_prediction.txt | sed -n '1,3p') > $@
	cat $@

# The edit, on a copy of the start
.PHONY: lkg-layout lkg-gds lkg-views lkg-views-commit lkg-windows lkg-own-checks
lkg-layout: $(LKG_FINAL).odb

$(LKG_FINAL).odb $(LKG_FINAL).def $(LKG_FINAL).v $(LKG_FINAL).spef &: $(LKG_START).odb $(LKG_SWAPS) $(LKG_PREDICTION) \
                                                                      flow/leakage_swap.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LKG_LAYOUT_DIR)/logs $(LKG_LAYOUT_DIR)/reports
	cp $(ECO_LAYOUT_DIR)/reports/scan_chains.txt $(LKG_LAYOUT_DIR)/reports/
	@echo "layout: leakage_swap"
	$(layout_env) EVD_LAYOUT_DIR=$(abspath $(LKG_LAYOUT_DIR)) EVD_ECO_START=$(abspath $(LKG_START).odb) \
	  EVD_SWAPS=$(abspath $(LKG_SWAPS)) $(PNR_RUN) flow/leakage_swap.tcl > $(LKG_LAYOUT_DIR)/logs/leakage_swap.log 2>&1 \
	  || (tail -30 $(LKG_LAYOUT_DIR)/logs/leakage_swap.log; exit 1)

# The GDS is made here: the make on release 1.5's results takes its final
# DEF as never changing, so there the GDS would stay that of the first edit
# (run lkg-2's GDS was still run lkg-1's, and sign-off lvs found 776 cells
# whose masters differ from the database's)
lkg-gds: $(LKG_FINAL).gds

$(LKG_FINAL).gds: $(LKG_FINAL).def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(LKG_LAYOUT_DIR)/logs/merge_gds.log)

# For the same reason the views are made again from nothing whenever the
# recovered block or the parasitics that its models read change
LKG_VIEWS_STAMP := $(LKG_BUILD)/views.stamp

$(LKG_VIEWS_STAMP): $(foreach suffix,odb def v spef gds,$(LKG_FINAL).$(suffix)) $(LKG_SPEFS)
	rm -rf $(LKG_BUILD)/views
	touch $@

lkg-views: $(LKG_FINAL).gds $(LKG_VIEWS_STAMP)
	$(LKG_MAKE) -o $(LKG_FINAL).gds views

lkg-views-commit: lkg-views
	$(LKG_MAKE) -o $(LKG_FINAL).gds views-commit

# Release 1.5's memory windows, from its own routed memory path reports
lkg-windows: $(LKG_FINAL).odb
	$(LKG_MAKE) report-memory-paths
	$(PYTHON) scripts/memory_windows.py --period $(LKG_PERIOD_PS) --windows $(LKG_WINDOWS) \
	  $(foreach corner,$(LKG_CORNERS),$(LKG_BUILD)/checks/memory_paths_$(corner).txt)

lkg-own-checks: $(ECO_DESIGN)
	$(LKG_MAKE) own-checks

# All that release 1.5's sign-off reads
.PHONY: lkg-signoff-inputs
lkg-signoff-inputs: lkg-views

# Any other target in release 1.5's results: make grade-lkg-do-TARGET
lkg-do-%:
	$(LKG_MAKE) $*
endif
