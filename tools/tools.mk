# Tool commands, included by the top Makefile and by flow/layout.mk

THREADS ?= 8
SYNTH_THREADS ?= 4

# Synthesis: $(SYNTH) tools/synth.tcl, with its settings in the environment
SYNTH ?= gatesyn

# Place and route: $(PNR_RUN) SCRIPT.tcl
PNR ?= laypnr
PNR_RUN ?= $(PNR) $(pnr_checks) -no_init -no_splash -threads $(THREADS) -exit

# Simulation: $(SIM) -f FILES.f --top TB [+plusargs]
SIM ?= poppy sim

# Equivalence: $(EQUIV) --config JOB.yaml
EQUIV ?= eqcheck

# Equivalence run: $(EQUIV_RUN) WORK NETLIST STAGES -- RTL files
EQUIV_RUN ?= tools/eqcheck/run.sh

# Checked layout steps: with PNR_CHECKS=1 a step writes a run record beside
# its database and ends with 1 on a failed check (check_run in the script
# names the checks), or 2 where laypnr drops, defaults or guesses anything
PNR_CHECKS ?= 0
# STA-1140: each corner reads the memories' one typical Liberty again.
# STA-1556: laypnr's own timed check queries a two-corner session without
# naming a corner; the flow's reports name theirs.
# LPN-0006: the Liberty model leaves out exceptions with -to or -through.
# The functional SDC has only its cross-clock bounds and false paths of
# that kind, and the top times those crossings on its own.
PNR_ALLOW ?= STA-1140,STA-1556,LPN-0006
pnr_checks = $(if $(filter 1,$(PNR_CHECKS)),--run-record $@.run.json --no-guess --allow $(PNR_ALLOW))

# Per-stage hooks with laypnr's own commands, sourced by flow/common.tcl
LAYOUT_HOOKS ?= tools/hooks

# Commands that the build needs on PATH
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQUIV)); do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done
