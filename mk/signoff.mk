# whole sign-off from a clean checkout
SIGNOFF_OUT ?= $(BUILD)/signoff/prs_slice
SIGNOFF_CORES ?= 8
# --record writes runs/signoff.csv from a run that ends with a verdict
SIGNOFF_FLAGS ?=

OWN_CHECKS := check-floorplan check-floorplan-fault check-gds check-gds-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault check-handoff check-handoff-fault

# The layout is built to GDS and the hand-off views first, then the project's
# own checks run, and the sign-off command judges the result last. A failing
# own check stops the run before the sign-off.
signoff: tech synth floorplan pdn place scan cts route eco gds final-pictures handoff
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	signoff run signoff/prs_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

.PHONY: signoff

# power of the current layout alone, and its tables by unit, class and stage
POWER_OUT ?= $(BUILD)/signoff/power
POWER_TABLES ?= $(BUILD)/power/tables.rst
POWER_TITLE ?= Power of the layout in $(BUILD)
POWER_STAGES := floorplan place scan cts route eco final
POWER_STAGE_CELLS := $(foreach stage,$(POWER_STAGES),$(BUILD)/power/$(stage).cells)

power-run:
	signoff run signoff/prs_slice.toml -j 4 --only power --out $(POWER_OUT)

power-tables: $(POWER_STAGE_CELLS)
	@test -s $(POWER_OUT)/power/instances.tsv || { echo "power tables: no instance table in $(POWER_OUT), run make power-run"; exit 1; }
	@test $(POWER_OUT)/power/instances.tsv -nt $(FINAL_DIR)/$(TOP).odb || { echo "power tables: $(POWER_OUT) is older than the layout"; exit 1; }
	$(PYTHON_EXE) flow/power_breakdown.py --instances $(POWER_OUT)/power/instances.tsv \
	  --activity $(POWER_OUT)/activity/activity.tcl --netlist $(FINAL_DIR)/$(TOP).v \
	  --stages $(foreach stage,$(POWER_STAGES),$(stage)=$(BUILD)/power/$(stage).cells) \
	  --title "$(POWER_TITLE)" > $(POWER_TABLES).new
	@mv $(POWER_TABLES).new $(POWER_TABLES)
	@echo "power tables: $(POWER_TABLES)"

.PHONY: power-run power-tables
