# Planted faults that need the layout tool, run by sign-off in a copy of the build

FAULTS_DIR := $(BUILD)/faults

# Port register clock behind three extra buffers, in the final database and its SPEF
.PHONY: fault-port-clock
fault-port-clock:
	@test ! -L $(BUILD) || { echo "$(BUILD) is a link to a shared build: plant this fault only in a copy of the project"; exit 1; }
	$(call require_files,$(FINAL_DB) $(FINAL_SPEF))
	@mkdir -p $(FAULTS_DIR)
	@EVD_DB=$(abspath $(FINAL_DB)) EVD_ECO=$(abspath $(FAULTS_DIR)/port_clock.eco) \
	  $(CHECK_PNR_RUN) tests/faults/delay_port_clock.tcl > $(FAULTS_DIR)/port_clock.log 2>&1 \
	  || { tail -20 $(FAULTS_DIR)/port_clock.log; exit 1; }
	@tail -n 1 $(FAULTS_DIR)/port_clock.log
	@$(PYTHON) tests/faults/spef_eco.py $(FINAL_SPEF) $(FAULTS_DIR)/port_clock.eco

# A memory clock pin back on a leaf of the register tree, in the final
# database and its SPEF
.PHONY: fault-memory-clock
fault-memory-clock:
	@test ! -L $(BUILD) || { echo "$(BUILD) is a link to a shared build: plant this fault only in a copy of the project"; exit 1; }
	$(call require_files,$(FINAL_DB) $(FINAL_SPEF))
	@mkdir -p $(FAULTS_DIR)
	@EVD_DB=$(abspath $(FINAL_DB)) EVD_ECO=$(abspath $(FAULTS_DIR)/memory_clock.eco) \
	  $(CHECK_PNR_RUN) tests/faults/memory_on_tree.tcl > $(FAULTS_DIR)/memory_clock.log 2>&1 \
	  || { tail -20 $(FAULTS_DIR)/memory_clock.log; exit 1; }
	@tail -n 1 $(FAULTS_DIR)/memory_clock.log
	@$(PYTHON) tests/faults/spef_eco.py $(FINAL_SPEF) $(FAULTS_DIR)/memory_clock.eco
