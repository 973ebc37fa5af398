PNR := laypnr -threads 4 -no_init -exit
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= constraints/func.sdc
OUTLINE_FILE ?= $(FLOORPLAN_DIR)/outline.tcl

PNR_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PNR_LIBS := $(LIBS_SS) $(MACRO_LIBS)
PNR_ENV = DESIGN_NAME=$(TOP) TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' ADDITIONAL_LEFS='$(MACRO_LEFS)' \
  LIB_FILES='$(PNR_LIBS)' SET_RC_TCL=$(SET_RC) SDC_FILE=$(PNR_SDC) DONT_USE_CELLS='$(KIT_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) OUTLINE_FILE=$(OUTLINE_FILE)

# A stage runs again only when the checksum of its inputs changes, and the
# command line counts as an input.
define pnr_inputs
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out pnr-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage script folder name [environment]
# A stage that fails drops its input checksums, so that it runs again.
define run_stage
	@echo "$(notdir $(1)) > $(2)/$(3).log"
	@start=$$(date +%s); \
	$(PNR_ENV) RESULTS_DIR=$(2) FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb PDN_DB=$(PDN_DIR)/$(TOP).odb $(4) \
	  $(PNR) $(1) > $(2)/$(3).log 2>&1 || { tail -n 30 $(2)/$(3).log; rm -f $<; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

$(FLOORPLAN_DIR)/outline.inputs: flow/outline.tcl $(PNR_NETLIST) $(PNR_VIEWS) $(PNR_LIBS) pnr-force
	$(pnr_inputs)

$(FLOORPLAN_DIR)/outline.tcl: $(FLOORPLAN_DIR)/outline.inputs
	$(call run_stage,flow/outline.tcl,$(FLOORPLAN_DIR),outline,OUTLINE_FILE=$@)
	@grep '^outline:' $(FLOORPLAN_DIR)/outline.log

$(FLOORPLAN_DIR)/floorplan.inputs: flow/floorplan.tcl $(OUTLINE_FILE) $(PNR_NETLIST) $(PNR_SDC) $(PNR_VIEWS) $(PNR_LIBS) pnr-force
	$(pnr_inputs)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR),floorplan)
	@grep '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

$(PDN_DIR)/pdn.inputs: flow/pdn.tcl $(FLOORPLAN_DIR)/$(TOP).odb pnr-force
	$(pnr_inputs)

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/pdn.inputs
	$(call run_stage,flow/pdn.tcl,$(PDN_DIR),pdn)
	@grep 'PSM-0040' $(PDN_DIR)/pdn.log

$(PLACE_DIR)/place.inputs: flow/place.tcl flow/scan_swap.tcl $(PDN_DIR)/$(TOP).odb $(PNR_SDC) $(PNR_LIBS) $(SET_RC) pnr-force
	$(pnr_inputs)

$(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v &: $(PLACE_DIR)/place.inputs
	$(call run_stage,flow/place.tcl,$(PLACE_DIR),place)
	@cat $(PLACE_DIR)/reports/summary.rpt

$(PLACE_DIR)/picture.inputs: flow/picture.tcl $(PLACE_DIR)/$(TOP).def $(PNR_VIEWS) pnr-force
	$(pnr_inputs)

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/picture.inputs
	@echo "picture.tcl > $(PLACE_DIR)/picture.log"
	@$(PNR_ENV) PLACED_DEF=$(PLACE_DIR)/$(TOP).def PICTURE=$@ \
	  $(PICTURE_TOOL) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }
	@test -s $@

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
pdn: $(PDN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb
picture: $(PLACE_DIR)/layout.png

# floorplan and scan targets on the placed design
FLOORPLAN_CHECK_ENV = OUTLINE_FILE=$(OUTLINE_FILE) FABRIC_PINS=$(FLOORPLAN_DIR)/fabric_pins.csv

check-floorplan: $(PLACE_DIR)/$(TOP).odb
	@$(FLOORPLAN_CHECK_ENV) PLACED_DB=$< $(PNR) flow/checks/floorplan_check.tcl > $(PLACE_DIR)/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|floorplan:)|rror' $(PLACE_DIR)/floorplan_check.log; exit $$status

# Each damaged copy must fail on the item it breaks, and the check must have
# run to its end.
FLOORPLAN_FAULTS := macro:bank_pairs pin:south_order

check-floorplan-fault: $(PLACE_DIR)/$(TOP).odb
	@for case in $(FLOORPLAN_FAULTS); do \
	  fault=$${case%%:*}; item=$${case#*:}; log=$(PLACE_DIR)/fault_$$fault.log; \
	  PLACED_DB=$< FAULT=$$fault DAMAGED_DB=$(PLACE_DIR)/fault_$$fault.odb \
	    $(PNR) flow/checks/floorplan_fault.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  $(FLOORPLAN_CHECK_ENV) PLACED_DB=$(PLACE_DIR)/fault_$$fault.odb \
	    $(PNR) flow/checks/floorplan_check.tcl >> $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "fault $$fault: the check passed a damaged layout"; exit 1; fi; \
	  if ! grep -q "^FAIL $$item:" $$log || ! grep -Eq '^floorplan: [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    tail -n 20 $$log; echo "fault $$fault: the check did not fail on $$item"; exit 1; fi; \
	  echo "fault $$fault: the check fails on $$item, as it must"; \
	done

pnr-force:

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-fault pnr-force
