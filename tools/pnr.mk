PNR := laypnr -threads 4 -no_init -exit
PNR_ROUTE := laypnr -threads 7 -no_init -exit
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place
SCAN_DIR := $(BUILD)/scan
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
# The outline was frozen at RTL freeze; `make outline` recounts the current
# netlist into the build folder for comparison.
OUTLINE_FILE ?= flow/outline_frozen.tcl

PNR_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PNR_LIBS := $(LIBS_SS) $(MACRO_LIBS)
PNR_ENV = DESIGN_NAME=$(TOP) TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' ADDITIONAL_LEFS='$(MACRO_LEFS)' \
  LIB_FILES='$(PNR_LIBS)' SET_RC_TCL=$(SET_RC) SDC_FILE=$(PNR_SDC) DONT_USE_CELLS='$(KIT_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) OUTLINE_FILE=$(OUTLINE_FILE) FAST_LIB_FILES='$(LIBS_FF) $(MACRO_LIBS)' \
  SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOKS=tools/pnr_hooks.tcl

# A stage runs again only when the checksum of its inputs changes, and the
# command line counts as an input.
define pnr_inputs
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out pnr-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage script folder name [environment] [command]
# A stage that fails drops its input checksums, so that it runs again.
define run_stage
	@echo "$(notdir $(1)) > $(2)/$(3).log"
	@start=$$(date +%s); \
	$(PNR_ENV) RESULTS_DIR=$(2) FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb PDN_DB=$(PDN_DIR)/$(TOP).odb $(4) \
	  $(or $(5),$(PNR)) $(1) > $(2)/$(3).log 2>&1 || { tail -n 30 $(2)/$(3).log; rm -f $<; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

$(FLOORPLAN_DIR)/outline.inputs: flow/outline.tcl $(PNR_NETLIST) $(PNR_VIEWS) $(PNR_LIBS) pnr-force
	$(pnr_inputs)

$(FLOORPLAN_DIR)/outline.tcl: $(FLOORPLAN_DIR)/outline.inputs
	$(call run_stage,flow/outline.tcl,$(FLOORPLAN_DIR),outline,OUTLINE_FILE=$@)
	@grep '^outline:' $(FLOORPLAN_DIR)/outline.log

outline: $(FLOORPLAN_DIR)/outline.tcl

$(FLOORPLAN_DIR)/floorplan.inputs: flow/floorplan.tcl $(OUTLINE_FILE) $(PNR_NETLIST) $(PNR_SDC) $(PNR_VIEWS) $(PNR_LIBS) pnr-force
	$(pnr_inputs)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR),floorplan)
	@grep '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

$(PDN_DIR)/pdn.inputs: flow/pdn.tcl flow/pdn_grid.tcl flow/pdn_band.tcl $(FLOORPLAN_DIR)/$(TOP).odb pnr-force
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

STAGE_SCRIPTS := flow/stage_setup.tcl flow/stage_report.tcl tools/pnr_hooks.tcl

$(SCAN_DIR)/scan.inputs: flow/scan_stitch.tcl flow/scan_chains.tcl $(STAGE_SCRIPTS) $(PLACE_DIR)/$(TOP).odb \
  $(PNR_SDC) $(SHIFT_SDC) $(PNR_LIBS) $(LIBS_FF) $(SET_RC) pnr-force
	$(pnr_inputs)

$(SCAN_DIR)/$(TOP).odb $(SCAN_DIR)/scan_chains.txt &: $(SCAN_DIR)/scan.inputs
	$(call run_stage,flow/scan_stitch.tcl,$(SCAN_DIR),scan,STAGE_DB=$(PLACE_DIR)/$(TOP).odb)
	@cat $(SCAN_DIR)/reports/summary.rpt

$(CTS_DIR)/cts.inputs: flow/cts.tcl flow/scan_chains.tcl $(STAGE_SCRIPTS) $(SCAN_DIR)/$(TOP).odb \
  $(PNR_SDC) $(SHIFT_SDC) $(PNR_LIBS) $(LIBS_FF) $(SET_RC) pnr-force
	$(pnr_inputs)

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/cts.inputs
	$(call run_stage,flow/cts.tcl,$(CTS_DIR),cts,STAGE_DB=$(SCAN_DIR)/$(TOP).odb)
	@cat $(CTS_DIR)/reports/summary.rpt

RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
FINAL_STAGE_SCRIPTS := $(STAGE_SCRIPTS) flow/scan_chains.tcl flow/final_reports.tcl flow/channel_bridges.tcl

$(ROUTE_DIR)/route.inputs: flow/route.tcl flow/route_close.tcl $(FINAL_STAGE_SCRIPTS) $(CTS_DIR)/$(TOP).odb \
  $(PNR_SDC) $(SHIFT_SDC) $(PNR_LIBS) $(LIBS_FF) $(SET_RC) $(RCX_RULES) pnr-force
	$(pnr_inputs)

# Detailed routing takes seven threads, so that the routes of two trial
# layouts fit side by side on the machine's fifteen cores. Nothing else of
# this size should run beside it.
$(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef &: $(ROUTE_DIR)/route.inputs
	$(call run_stage,flow/route.tcl,$(ROUTE_DIR),route,STAGE_DB=$(CTS_DIR)/$(TOP).odb FINAL_DIR=$(FINAL_DIR) RCX_RULES=$(RCX_RULES),$(PNR_ROUTE))
	@cat $(ROUTE_DIR)/reports/summary.rpt

# The ECO runs twice, the second time on the first one's extracted layout,
# since rerouted nets can lose what the first repair gained. A round that
# finds nothing to repair keeps its layout as it is.
ECO_DIR := $(BUILD)/eco

$(ECO_DIR)/eco.inputs: flow/eco.tcl $(FINAL_STAGE_SCRIPTS) $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef \
  $(PNR_SDC) $(SHIFT_SDC) $(PNR_LIBS) $(LIBS_FF) $(SET_RC) $(RCX_RULES) pnr-force
	$(pnr_inputs)

$(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).spef &: $(ECO_DIR)/eco.inputs
	$(call run_stage,flow/eco.tcl,$(ECO_DIR),eco,STAGE_DB=$(ROUTE_DIR)/$(TOP).odb ROUTED_SPEF=$(ROUTE_DIR)/$(TOP).spef RCX_RULES=$(RCX_RULES),$(PNR_ROUTE))
	@cat $(ECO_DIR)/reports/summary.rpt

$(FINAL_DIR)/eco.inputs: flow/eco.tcl $(FINAL_STAGE_SCRIPTS) $(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).spef \
  $(PNR_SDC) $(SHIFT_SDC) $(PNR_LIBS) $(LIBS_FF) $(SET_RC) $(RCX_RULES) pnr-force
	$(pnr_inputs)

$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v &: $(FINAL_DIR)/eco.inputs
	$(call run_stage,flow/eco.tcl,$(FINAL_DIR),eco,STAGE_DB=$(ECO_DIR)/$(TOP).odb ROUTED_SPEF=$(ECO_DIR)/$(TOP).spef RCX_RULES=$(RCX_RULES),$(PNR_ROUTE))
	@cat $(FINAL_DIR)/reports/summary.rpt

# GDS, drop maps and picture of the final layout
PYTHON_EXE ?= python3
KIT_LAYER_TECH := $(KIT_DIR)/KLayout/asap7.lyt

$(FINAL_DIR)/$(TOP).gds: flow/gds.py $(FINAL_DIR)/$(TOP).def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
	@echo "gds.py > $(FINAL_DIR)/gds.log"
	@$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --technology $(KIT_LAYER_TECH) \
	  --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) --macro-lefs $(MACRO_LEFS) --cell-gds $(CELL_GDS) \
	  --black-boxes $(MACROS) --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(FINAL_DIR)/gds.log

$(FINAL_DIR)/ir_%.png: flow/ir_map.py $(FINAL_DIR)/$(TOP).odb
	@$(PYTHON_EXE) flow/ir_map.py --voltages $(FINAL_DIR)/reports/ir_$*.csv \
	  --report $(FINAL_DIR)/reports/ir_$*.rpt --def $(FINAL_DIR)/$(TOP).def --out $@

$(FINAL_DIR)/layout.png: flow/picture.tcl $(FINAL_DIR)/$(TOP).def $(PNR_VIEWS)
	@echo "picture.tcl > $(FINAL_DIR)/picture.log"
	@$(PNR_ENV) PLACED_DEF=$(FINAL_DIR)/$(TOP).def PICTURE=$@ \
	  $(PICTURE_TOOL) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }
	@test -s $@

gds: $(FINAL_DIR)/$(TOP).gds
final-pictures: $(FINAL_DIR)/layout.png $(FINAL_DIR)/ir_vdd.png $(FINAL_DIR)/ir_vss.png

GDS_CHECK = $(PYTHON_EXE) flow/checks/gds_check.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --black-boxes $(MACROS)

check-gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(FINAL_DIR)/checks
	@$(GDS_CHECK) --gds $< > $(FINAL_DIR)/checks/gds_check.log 2>&1; status=$$?; cat $(FINAL_DIR)/checks/gds_check.log; exit $$status

# The damaged copy must fail on the reserved band and on the filled SRAM cell,
# and the check must have run to its end.
check-gds-fault: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(FINAL_DIR)/checks; log=$(FINAL_DIR)/checks/gds_fault.log; \
	$(PYTHON_EXE) flow/checks/gds_fault.py $< $(FINAL_DIR)/checks/fault_band.gds $(TOP) $(firstword $(MACROS)) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	$(GDS_CHECK) --gds $(FINAL_DIR)/checks/fault_band.gds >> $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $$log; echo "gds fault: the check passed a damaged layout"; exit 1; fi; \
	if ! grep -q '^FAIL m7_band:' $$log || ! grep -q '^FAIL cells:' $$log || ! grep -Eq '^gds: [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	  cat $$log; echo "gds fault: the check did not fail on m7_band and cells"; exit 1; fi; \
	grep -E '^(gds fault|FAIL)' $$log; echo "gds fault: the check fails on m7_band and cells, as it must"

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
pdn: $(PDN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb
picture: $(PLACE_DIR)/layout.png
scan: $(SCAN_DIR)/$(TOP).odb
cts: $(CTS_DIR)/$(TOP).odb
route: $(ROUTE_DIR)/$(TOP).odb
eco: $(FINAL_DIR)/$(TOP).odb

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

.PHONY: outline floorplan pdn place picture scan cts route eco gds final-pictures check-gds check-gds-fault check-floorplan check-floorplan-fault pnr-force

# drop by cell class and by supply path, on the final layout or another given
IR_CAUSES_DB ?= $(FINAL_DIR)/$(TOP).odb
IR_CAUSES_SPEF ?= $(FINAL_DIR)/$(TOP).spef
IR_CAUSES_DIR ?= $(BUILD)/ir_causes

# The layout is read as it stands, and never rebuilt for this.
ir-causes:
	@test -s $(IR_CAUSES_DB) && test -s $(IR_CAUSES_SPEF)
	@mkdir -p $(IR_CAUSES_DIR)
	$(call run_stage,flow/ir_causes.tcl,$(IR_CAUSES_DIR),ir_causes,STAGE_DB=$(IR_CAUSES_DB) ROUTED_SPEF=$(IR_CAUSES_SPEF))

.PHONY: ir-causes

# the timer's power under three activity settings, on a stage's layout
POWER_STAGE ?= final
POWER_ACTIVITY_DIR ?= $(BUILD)/power_activity

power-activity:
	@test -s $(BUILD)/$(POWER_STAGE)/$(TOP).odb
	@mkdir -p $(POWER_ACTIVITY_DIR)
	$(call run_stage,flow/power_activity.tcl,$(POWER_ACTIVITY_DIR),$(POWER_STAGE),STAGE_DB=$(BUILD)/$(POWER_STAGE)/$(TOP).odb ROUTED_SPEF=$(BUILD)/$(POWER_STAGE)/$(TOP).spef POWER_STAGE=$(POWER_STAGE))
	@grep '^power_activity' $(POWER_ACTIVITY_DIR)/$(POWER_STAGE).log

.PHONY: power-activity

# global routing of the clock-tree stage alone, to judge a floorplan or grid
# change before detailed routing; the database is read as it stands
GR_USAGE_DIR ?= $(BUILD)/gr_usage

gr-usage:
	@test -s $(CTS_DIR)/$(TOP).odb
	@mkdir -p $(GR_USAGE_DIR)
	$(call run_stage,flow/gr_usage.tcl,$(GR_USAGE_DIR),gr_usage,STAGE_DB=$(CTS_DIR)/$(TOP).odb)
	@cat $(GR_USAGE_DIR)/usage_map.txt

.PHONY: gr-usage

# instances of each stage database, for the power tables
$(BUILD)/power/%.cells: $(BUILD)/%/$(TOP).odb flow/stage_cells.tcl
	@mkdir -p $(@D)
	@STAGE_DB=$< STAGE_CELLS_OUT=$@.new $(PNR) flow/stage_cells.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	@test -s $@.new || { echo "stage cells: $@ is empty"; exit 1; }
	@mv $@.new $@

# clock arrival of the port registers against the mean, on the final layout
port-skew: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef
	@mkdir -p $(BUILD)/port_skew
	$(call run_stage,flow/port_skew.tcl,$(BUILD)/port_skew,port_skew,STAGE_DB=$(FINAL_DIR)/$(TOP).odb ROUTED_SPEF=$(FINAL_DIR)/$(TOP).spef)
	@grep '^port skew:' $(BUILD)/port_skew/port_skew.log

.PHONY: port-skew
