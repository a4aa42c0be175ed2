# Release 1.6 (evd_spare): spare cell groups placed in place on release
# 1.3's final database, so that a later fix can be metal-only
#
# Included by the top Makefile at the 1.0 GHz grade. Results go to
# SPARE_BUILD:
#   start/      the copy of release 1.3's final database, checked by MD5
#   plan/       the planned groups, the fill under them and the tie nets
#   placed/     spares placed, gaps filled again, inputs tied, no new wire
#   held/       the held-wiring session that routes the tie nets alone
#   layout/     the final database with the tie nets' routes, GDS, extraction
#   views/, checks/, ...  release 1.6's views, spare list and own checks

SPARE_BUILD ?= $(BUILD)/evd_spare
SPARE_KINDS := eco/spare_kinds.txt
SPARE_START_MD5 := 58a68bcd1b9cfd167c0e9001aaa0ad33
SPARE_START_DIR := $(SPARE_BUILD)/start
SPARE_START := $(SPARE_START_DIR)/$(TOP)_final
SPARE_PLAN_DIR := $(SPARE_BUILD)/plan
SPARE_PLAN := $(SPARE_PLAN_DIR)/groups.txt
SPARE_REMOVED := $(SPARE_PLAN_DIR)/removed.txt
SPARE_TIE_NETS := $(SPARE_PLAN_DIR)/tie_nets.txt
SPARE_PLACED := $(SPARE_BUILD)/placed/$(TOP)_spared
SPARE_HELD_DIR := $(SPARE_BUILD)/held
SPARE_LAYOUT_DIR := $(SPARE_BUILD)/layout
SPARE_FINAL := $(SPARE_LAYOUT_DIR)/$(TOP)_final
SPARE_LIST := $(SPARE_BUILD)/views/work/$(TOP)_spares.txt
SPARE_COMMITTED_LIST := views/release-1.6/$(TOP)_spares.txt
# Tile, distance and the pin corridor: half the channel between a pair of
# memories, outside each memory's pin edge
SPARE_TILE_UM := 20
SPARE_LIMIT_UM := 25
SPARE_CORRIDOR_UM := 7
SPARE_ROUTE_LAYERS := M1 M3
# Set to a group number for a confirmation build of that group alone
SPARE_ONLY_GROUP ?=
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
spares_py = $(PYTHON) scripts/spares.py $1 --kinds $(SPARE_KINDS) --lef $(SPARE_LEFS) --limit $(SPARE_LIMIT_UM)

# This make again on release 1.6's results, with release 1.3's patched RTL
# and memory windows, and the committed views of views/release-1.6
SPARE_MAKE = $(call eco_make,$(SPARE_BUILD),odb def v spef) COMMITTED_VIEWS=views/release-1.6

ifndef ECO_SUBMAKE
.PHONY: spare-start-check
spare-start-check:
	@sum=$$(md5sum < $(ECO_FINAL).def | cut -c1-32); test "$$sum" = $(SPARE_START_MD5) || \
	  { echo "SPARE START FAIL: $(ECO_FINAL).def has MD5 $$sum, release 1.3's final DEF $(SPARE_START_MD5)"; exit 1; }
	@echo "SPARE START PASS: $(ECO_FINAL).def is release 1.3's ($(SPARE_START_MD5))"

$(foreach suffix,odb def v spef,$(SPARE_START).$(suffix)) &: $(foreach suffix,odb def v spef,$(ECO_FINAL).$(suffix))
	@$(MAKE) --no-print-directory spare-start-check
	@mkdir -p $(SPARE_START_DIR)
	cp $^ $(SPARE_START_DIR)/

# The plan, with the distance check on the planned list before any edit
.PHONY: spare-plan
spare-plan: $(SPARE_PLAN)

$(SPARE_PLAN) $(SPARE_REMOVED) $(SPARE_TIE_NETS) &: $(SPARE_START).def scripts/spares.py $(SPARE_KINDS)
	@mkdir -p $(SPARE_PLAN_DIR)
	$(call spares_py,plan) --start $(SPARE_START).def --tile $(SPARE_TILE_UM) --channel $(SPARE_CORRIDOR_UM) \
	  --halo-y $(shell sed -n 's/^set floorplan(macro_halo_y) //p' flow/settings.tcl) \
	  --output $(SPARE_PLAN_DIR)/planned.txt --removed $(SPARE_PLAN_DIR)/planned_removed.txt \
	  --report $(SPARE_PLAN_DIR)/report.txt
ifeq ($(SPARE_ONLY_GROUP),)
	cp $(SPARE_PLAN_DIR)/planned.txt $(SPARE_PLAN)
	cp $(SPARE_PLAN_DIR)/planned_removed.txt $(SPARE_REMOVED)
else
	awk '/^#/ || $$1 == "$(SPARE_ONLY_GROUP)"' $(SPARE_PLAN_DIR)/planned.txt > $(SPARE_PLAN)
	awk '/^#/ || $$3 == "$(SPARE_ONLY_GROUP)"' $(SPARE_PLAN_DIR)/planned_removed.txt > $(SPARE_REMOVED)
endif
	awk '!/^#/ { print "spare_" $$1 "_lo" }' $(SPARE_PLAN) | sort -u > $(SPARE_TIE_NETS)

# Spares placed and tied, the freed gaps filled again
$(SPARE_PLACED).odb $(SPARE_PLACED).def &: $(SPARE_START).odb $(SPARE_PLAN) $(SPARE_REMOVED) flow/spare_place.tcl \
                                          $(LAYOUT_COMMON)
	@mkdir -p $(dir $(SPARE_PLACED))logs
	@echo "layout: spare_place"
	$(layout_env) EVD_LAYOUT_DIR=$(abspath $(dir $(SPARE_PLACED))) EVD_SPARE_START=$(abspath $(SPARE_START).odb) \
	  EVD_SPARE_PLAN=$(abspath $(SPARE_PLAN)) EVD_SPARE_REMOVED=$(abspath $(SPARE_REMOVED)) \
	  EVD_SPARE_PLACED=$(abspath $(SPARE_PLACED)) $(PNR_RUN) flow/spare_place.tcl \
	  > $(dir $(SPARE_PLACED))logs/spare_place.log 2>&1 || (tail -30 $(dir $(SPARE_PLACED))logs/spare_place.log; exit 1)
	@grep '^SPARES:' $(dir $(SPARE_PLACED))logs/spare_place.log

$(SPARE_HELD_DIR)/routed.def: $(SPARE_PLACED).def $(SPARE_TIE_NETS) scripts/held_wiring.py flow/held_route.tcl
	@mkdir -p $(SPARE_HELD_DIR)
	@echo "layout: held_route of the tie nets"
	$(call held_route,$(SPARE_HELD_DIR),$(SPARE_PLACED).def,$(SPARE_TIE_NETS),$(SPARE_ROUTE_LAYERS))

$(SPARE_FINAL).odb $(SPARE_FINAL).def $(SPARE_FINAL).v $(SPARE_FINAL).spef &: $(SPARE_PLACED).odb \
                   $(SPARE_HELD_DIR)/routed.def flow/held_wires.tcl $(LAYOUT_COMMON)
	@mkdir -p $(SPARE_LAYOUT_DIR)/logs $(SPARE_LAYOUT_DIR)/reports
	cp $(ECO_LAYOUT_DIR)/reports/scan_chains.txt $(SPARE_LAYOUT_DIR)/reports/
	@echo "layout: held_wires"
	$(call held_wires,$(SPARE_PLACED),$(SPARE_HELD_DIR),$(SPARE_TIE_NETS),$(SPARE_LAYOUT_DIR))

.PHONY: spare-layout spare-gds spare-views spare-views-commit spare-list spare-check-distance spare-own-checks
spare-layout: $(SPARE_FINAL).odb

spare-gds: $(SPARE_FINAL).gds

$(SPARE_FINAL).gds: $(SPARE_FINAL).def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(SPARE_LAYOUT_DIR)/logs/merge_gds.log)

# The hand-off spare list, from the final DEF
spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(SPARE_FINAL).def scripts/spares.py $(SPARE_KINDS)
	@mkdir -p $(dir $@)
	$(call spares_py,list) --block $(SPARE_FINAL).def --output $@

# Views made again from nothing whenever the block changes, as release 1.5's
SPARE_VIEWS_STAMP := $(SPARE_BUILD)/views.stamp

$(SPARE_VIEWS_STAMP): $(foreach suffix,odb def v spef gds,$(SPARE_FINAL).$(suffix))
	rm -rf $(SPARE_BUILD)/views
	touch $@

spare-views: $(SPARE_FINAL).gds $(SPARE_VIEWS_STAMP)
	$(SPARE_MAKE) -o $(SPARE_FINAL).gds views
	$(MAKE) --no-print-directory $(SPARE_LIST)

spare-views-commit: spare-views
	$(SPARE_MAKE) -o $(SPARE_FINAL).gds views-commit
	cp $(SPARE_LIST) $(SPARE_COMMITTED_LIST)

# The layout picture of release 1.6 with its groups marked, for doc/
.PHONY: spare-picture
spare-picture: $(SPARE_FINAL).def flow/spare_image.py
	$(KLAYOUT) -zz -rd def_file=$(abspath $(SPARE_FINAL).def) -rd png_file=$(abspath doc/$(TOP)_spare_routed.png) \
	  -r flow/spare_image.py

# Sign-off's frozen exceptions, generated from the committed spare list
.PHONY: spare-except
spare-except: $(SPARE_COMMITTED_LIST) scripts/spares.py
	$(PYTHON) scripts/spares.py except --list $(SPARE_COMMITTED_LIST) --output signoff/$(TOP)_spare_frozen.toml

# The committed spare list against the one built, byte for byte
.PHONY: spare-check-list
spare-check-list:
	$(call require_files,$(SPARE_LIST))
	@if cmp -s $(SPARE_COMMITTED_LIST) $(SPARE_LIST); then echo "$(SPARE_COMMITTED_LIST): equal to $(SPARE_LIST)"; \
	  else echo "VIEWS FAIL: $(SPARE_COMMITTED_LIST) is not $(SPARE_LIST)"; exit 1; fi

# Distance from every standard cell of the final block to the nearest
# spare of each kind that the committed list gives
SPARE_CHECK_LIST ?= $(SPARE_COMMITTED_LIST)
spare-check-distance:
	$(call require_files,$(SPARE_FINAL).def $(SPARE_CHECK_LIST) $(SPARE_LAYOUT_DIR)/reports/scan_chains.txt)
	@mkdir -p $(SPARE_BUILD)/checks
	@$(call spares_py,check) --block $(SPARE_FINAL).def --list $(SPARE_CHECK_LIST) \
	  --chains $(SPARE_LAYOUT_DIR)/reports/scan_chains.txt \
	  > $(SPARE_BUILD)/checks/spare_distance.log 2>&1; status=$$?; cat $(SPARE_BUILD)/checks/spare_distance.log; exit $$status

# Release 1.6's own checks: its views and spare list, the distance, then
# every release check of release 1.3 on its block
spare-own-checks: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory spare-check-list || { echo "OWN CHECKS STOPPED: the committed spare list is not the one built"; exit 1; }
	@$(MAKE) --no-print-directory spare-check-distance || { echo "OWN CHECKS STOPPED: the distance check failed"; exit 1; }
	$(SPARE_MAKE) own-checks

.PHONY: spare-signoff-inputs
spare-signoff-inputs: spare-views

# Any other target in release 1.6's results: make spare-do-TARGET
spare-do-%:
	$(SPARE_MAKE) $*
endif
