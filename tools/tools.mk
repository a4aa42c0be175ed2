# Tool commands, included by the top Makefile and by flow/layout.mk

THREADS ?= 8
SYNTH_THREADS ?= 4

# Synthesis: $(SYNTH) tools/synth.tcl OPTIONS
SYNTH ?= gatesyn

# Place and route: $(PNR_RUN) SCRIPT.tcl
PNR ?= laypnr
PNR_RUN ?= $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Simulation: $(SIM) -f FILES.f --top TB [+plusargs]
SIM ?= poppy sim

# Equivalence: $(EQUIV) --config JOB.yaml
EQUIV ?= eqcheck

# Equivalence run: $(EQUIV_RUN) WORK NETLIST STAGES -- RTL files
EQUIV_RUN ?= tools/eqcheck/run.sh
