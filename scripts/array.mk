# Four-copy column check from the hand-off views alone

ARRAY_VIEWS ?= views
ARRAY_DIR := $(BUILD)/array
ARRAY_THREADS ?= 4
ARRAY_CORNERS := SS FF
ARRAY_LEF := $(ARRAY_VIEWS)/$(TOP).lef
ARRAY_PINS := $(ARRAY_VIEWS)/$(TOP).pins
ARRAY_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ARRAY_SDC := scripts/array/column.sdc

ARRAY_NETLIST := $(ARRAY_DIR)/column.v
ARRAY_ROUTE_DEF := $(ARRAY_DIR)/column_route.def
ARRAY_TRACKS := $(ARRAY_DIR)/carrier_tracks.txt
ARRAY_SECTIONS := pins $(addprefix timing_,$(ARRAY_CORNERS)) route
ARRAY_OUTPUTS := $(ARRAY_DIR)/array.rpt $(foreach section,$(ARRAY_SECTIONS),$(ARRAY_DIR)/$(section).rpt) \
                 $(ARRAY_NETLIST) $(ARRAY_ROUTE_DEF) $(ARRAY_TRACKS) $(ARRAY_DIR)/column_routed.def \
                 $(ARRAY_DIR)/route_drc.rpt $(ARRAY_DIR)/route.log \
                 $(foreach corner,$(ARRAY_CORNERS),$(ARRAY_DIR)/timing_$(corner).slacks $(ARRAY_DIR)/timing_$(corner).log)

array_env = ARRAY_TECH_LEF=$(abspath $(ARRAY_TECH_LEF)) ARRAY_LEF=$(abspath $(ARRAY_LEF))

# $(call array_timing,CORNER): one session per corner, with that corner's model alone
array_timing = $(array_env) ARRAY_LIB=$(abspath $(ARRAY_VIEWS)/$(TOP)_$1.lib) ARRAY_NETLIST=$(abspath $(ARRAY_NETLIST)) \
               ARRAY_SDC=$(abspath $(ARRAY_SDC)) ARRAY_SLACKS=$(abspath $(ARRAY_DIR)/timing_$1.slacks) \
               $(PNR_RUN) scripts/array/timing.tcl > $(ARRAY_DIR)/timing_$1.log 2>&1; \
               $(PYTHON) scripts/array/array_report.py timing $1 $(ARRAY_VIEWS)/$(TOP)_$1.lib \
                 $(ARRAY_DIR)/timing_$1.slacks $(ARRAY_DIR)/timing_$1.log --status $$? -o $(ARRAY_DIR)/timing_$1.rpt

# Every part runs even when one before it fails, and the summary gives the
# verdict, so a part that could not run fails by its missing section. The
# runs keep off the layout's run records, whose end-of-run checks would judge
# the column's open top ports.
.PHONY: check-array
check-array: THREADS = $(ARRAY_THREADS)
check-array: override PNR_CHECKS = 0
check-array:
	@mkdir -p $(ARRAY_DIR)
	@rm -f $(ARRAY_OUTPUTS)
	@$(PYTHON) scripts/array/check_pins.py $(ARRAY_LEF) $(ARRAY_PINS) $(ARRAY_TECH_LEF) -o $(ARRAY_DIR)/pins.rpt || true
	@$(PYTHON) scripts/array/build_column.py $(ARRAY_LEF) $(ARRAY_TECH_LEF) --netlist $(ARRAY_NETLIST) \
	  --route-def $(ARRAY_ROUTE_DEF) --tracks $(ARRAY_TRACKS) || true
	@$(foreach corner,$(ARRAY_CORNERS),echo; $(call array_timing,$(corner)) || true;)
	@echo; $(array_env) ARRAY_ROUTE_DEF=$(abspath $(ARRAY_ROUTE_DEF)) ARRAY_DRC=$(abspath $(ARRAY_DIR)/route_drc.rpt) \
	  ARRAY_ROUTED_DEF=$(abspath $(ARRAY_DIR)/column_routed.def) \
	  $(PNR_RUN) scripts/array/route.tcl > $(ARRAY_DIR)/route.log 2>&1; \
	  $(PYTHON) scripts/array/array_report.py route $(ARRAY_TRACKS) $(ARRAY_DIR)/route_drc.rpt \
	    $(ARRAY_DIR)/column_routed.def $(ARRAY_DIR)/route.log --status $$? -o $(ARRAY_DIR)/route.rpt || true
	@$(PYTHON) scripts/array/array_report.py summary -o $(ARRAY_DIR)/array.rpt \
	  --names pins $(addprefix "timing ",$(ARRAY_CORNERS)) route \
	  --sections $(foreach section,$(ARRAY_SECTIONS),$(ARRAY_DIR)/$(section).rpt)

# Hand-off interface against release 1.0's, from the committed views alone.
# The reference is written once with --write-reference from the views of
# commit d862e15, so the check needs no history.
INTERFACE_VIEWS ?= views
INTERFACE_REFERENCE := views/reference/release-1.0.interface

.PHONY: check-interface
check-interface:
	@$(PYTHON) scripts/check_interface.py $(INTERFACE_VIEWS)/$(TOP).lef $(INTERFACE_VIEWS)/$(TOP).pins $(INTERFACE_REFERENCE)

# One copy reached from a top through every signal pin, from the hand-off
# views alone. Each pin gets a port on the top's edge in line with it, and
# the router runs on M2 to M7 with the layout's run records off, as above.
PIN_ACCESS_VIEWS ?= views
PIN_ACCESS_DIR := $(BUILD)/pinaccess
PIN_ACCESS_LEF := $(PIN_ACCESS_VIEWS)/$(TOP).lef
PIN_ACCESS_DEF := $(PIN_ACCESS_DIR)/top.def
PIN_ACCESS_NETS := $(PIN_ACCESS_DIR)/top_nets.txt
PIN_ACCESS_REPORT := $(PIN_ACCESS_DIR)/pin_access.rpt
PIN_ACCESS_OUTPUTS := $(PIN_ACCESS_DEF) $(PIN_ACCESS_NETS) $(PIN_ACCESS_REPORT) $(PIN_ACCESS_DIR)/top_routed.def \
                      $(PIN_ACCESS_DIR)/route_drc.rpt $(PIN_ACCESS_DIR)/route.log

# A routing run past the time limit is stopped and fails by its status, and a
# report that was not written fails the check.
PIN_ACCESS_TIME_LIMIT ?= 600

.PHONY: check-pin-access
check-pin-access: THREADS = $(ARRAY_THREADS)
check-pin-access: override PNR_CHECKS = 0
check-pin-access:
	@mkdir -p $(PIN_ACCESS_DIR)
	@rm -f $(PIN_ACCESS_OUTPUTS)
	@$(PYTHON) scripts/array/build_top.py $(PIN_ACCESS_LEF) $(ARRAY_TECH_LEF) \
	  --def $(PIN_ACCESS_DEF) --nets $(PIN_ACCESS_NETS) || true
	@PIN_ACCESS_TECH_LEF=$(abspath $(ARRAY_TECH_LEF)) PIN_ACCESS_LEF=$(abspath $(PIN_ACCESS_LEF)) \
	  PIN_ACCESS_DEF=$(abspath $(PIN_ACCESS_DEF)) PIN_ACCESS_DRC=$(abspath $(PIN_ACCESS_DIR)/route_drc.rpt) \
	  PIN_ACCESS_ROUTED_DEF=$(abspath $(PIN_ACCESS_DIR)/top_routed.def) \
	  timeout $(PIN_ACCESS_TIME_LIMIT) $(PNR_RUN) scripts/array/pin_access.tcl > $(PIN_ACCESS_DIR)/route.log 2>&1; \
	  $(PYTHON) scripts/array/pin_access_report.py $(PIN_ACCESS_NETS) $(PIN_ACCESS_DIR)/route_drc.rpt \
	    $(PIN_ACCESS_DIR)/top_routed.def $(PIN_ACCESS_DIR)/route.log $(ARRAY_TECH_LEF) --status $$? \
	    -o $(PIN_ACCESS_REPORT) \
	  || { test -s $(PIN_ACCESS_REPORT) || echo "FAIL pin access: no report written, see $(PIN_ACCESS_DIR)"; exit 1; }
