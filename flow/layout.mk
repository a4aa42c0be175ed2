# Layout of evd: one script and one database a stage, from the synthesized netlist to GDS

# The top Makefile includes this file before it names its own paths
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= $(BUILD)/synth/$(TOP).sdc
LAYOUT_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
# A folder of per-stage Tcl hooks (floorplan.tcl, place.tcl and so on) for the tool's own commands
LAYOUT_HOOKS ?=
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl views/reference/release-1.0.interface
LAYOUT_DB = $(LAYOUT_DIR)/$(TOP)_$1.odb $(LAYOUT_DIR)/$(TOP)_$1.def
OPENROAD ?= openroad
KLAYOUT ?= klayout

layout_env = EVD_NETLIST=$(abspath $(LAYOUT_NETLIST)) EVD_SDC=$(abspath $(LAYOUT_SDC)) \
             EVD_SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) EVD_LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
             EVD_HOOKS=$(if $(LAYOUT_HOOKS),$(abspath $(LAYOUT_HOOKS)))

# A stage's hook, where the folder has one
layout_hook = $(if $(LAYOUT_HOOKS),$(wildcard $(LAYOUT_HOOKS)/$1.tcl))

# $(call layout_step,NAME): runs flow/NAME.tcl, keeps its log and shows the end of it on failure
layout_step = @mkdir -p $(LAYOUT_DIR)/logs && echo "layout: $1" && \
              $(layout_env) $(PNR_RUN) flow/$1.tcl > $(LAYOUT_DIR)/logs/$1.log 2>&1 \
              || (tail -30 $(LAYOUT_DIR)/logs/$1.log; exit 1)

$(call LAYOUT_DB,floorplan) &: $(LAYOUT_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) $(call layout_hook,floorplan)
	$(call layout_step,floorplan)

$(call LAYOUT_DB,pdn) &: $(LAYOUT_DIR)/$(TOP)_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) $(call layout_hook,pdn)
	$(call layout_step,pdn)

$(call LAYOUT_DB,placed) &: $(LAYOUT_DIR)/$(TOP)_pdn.odb flow/place.tcl $(LAYOUT_COMMON) $(call layout_hook,place)
	$(call layout_step,place)

$(call LAYOUT_DB,cts) &: $(LAYOUT_DIR)/$(TOP)_placed.odb flow/cts.tcl $(LAYOUT_COMMON) $(call layout_hook,cts) $(call layout_hook,cts_tree)
	$(call layout_step,cts)

$(call LAYOUT_DB,hold) &: $(LAYOUT_DIR)/$(TOP)_cts.odb flow/hold.tcl $(LAYOUT_SHIFT_SDC) $(LAYOUT_COMMON) $(call layout_hook,hold)
	$(call layout_step,hold)

$(call LAYOUT_DB,routed) &: $(LAYOUT_DIR)/$(TOP)_hold.odb flow/route.tcl $(LAYOUT_COMMON) $(call layout_hook,route)
	$(call layout_step,route)

$(call LAYOUT_DB,eco) &: $(LAYOUT_DIR)/$(TOP)_routed.odb flow/eco.tcl $(LAYOUT_COMMON) $(call layout_hook,eco)
	$(call layout_step,eco)

$(call LAYOUT_DB,final) $(LAYOUT_DIR)/$(TOP)_final.v &: $(LAYOUT_DIR)/$(TOP)_eco.odb flow/final.tcl $(LAYOUT_COMMON) $(call layout_hook,final)
	$(call layout_step,final)

# GDS: the final DEF with the cells' and the memories' layouts merged in
$(LAYOUT_DIR)/$(TOP)_final.gds: $(LAYOUT_DIR)/$(TOP)_final.def flow/merge_gds.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) -rd platform=$(PLATFORM_DIR) \
	  -r flow/merge_gds.py > $(LAYOUT_DIR)/logs/merge_gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/merge_gds.log; exit 1)

# Pictures of a stage, drawn from its DEF
$(LAYOUT_DIR)/$(TOP)_%.png: $(LAYOUT_DIR)/$(TOP)_%.def flow/image.tcl
	EVD_DEF=$< EVD_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  > $(LAYOUT_DIR)/logs/image_$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/image_$*.log; exit 1)

.PHONY: floorplan pdn place cts hold route eco final gds layout layout-check layout-picture
floorplan: $(LAYOUT_DIR)/$(TOP)_floorplan.odb
pdn: $(LAYOUT_DIR)/$(TOP)_pdn.odb
place: $(LAYOUT_DIR)/$(TOP)_placed.odb
cts: $(LAYOUT_DIR)/$(TOP)_cts.odb
hold: $(LAYOUT_DIR)/$(TOP)_hold.odb
route: $(LAYOUT_DIR)/$(TOP)_routed.odb
eco: $(LAYOUT_DIR)/$(TOP)_eco.odb
final: $(LAYOUT_DIR)/$(TOP)_final.odb
gds: $(LAYOUT_DIR)/$(TOP)_final.gds
layout: gds

# The placed design and the flow's settings against the floorplan and scan plan
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/$(TOP)_placed.def
layout-check: $(LAYOUT_CHECK_DEF)
	EVD_DEF=$(abspath $<) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

layout-picture: $(LAYOUT_DIR)/$(TOP)_placed.png
