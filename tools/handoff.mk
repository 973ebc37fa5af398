HANDOFF_PNR := laypnr -threads 2 -no_init -exit
HANDOFF_READER := openroad -threads 2 -no_init -exit
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_FINAL := $(BUILD)/final
HANDOFF_SNAPSHOT := $(HANDOFF_WORK)/final
HANDOFF_SDC_SOURCE ?= constraints/func.sdc
HANDOFF_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
HANDOFF_FLOORPLAN_PINS := $(BUILD)/floorplan/fabric_pins.csv
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS_ss = $(LIBS_SS) $(MACRO_LIBS)
HANDOFF_LIBS_tt = $(LIBS_TT) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(LIBS_FF) $(MACRO_LIBS)

SNAPSHOT_FILES := $(addprefix $(HANDOFF_SNAPSHOT)/$(TOP).,odb def v gds)
FINAL_FILES := $(addprefix $(HANDOFF_FINAL)/$(TOP).,odb def v gds)
HANDOFF_SESSION_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP).,lef spef sdc) $(HANDOFF_DIR)/fabric_pins.csv
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_SESSION_VIEWS) $(HANDOFF_MODELS) $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v)

# final layout as found
# A flow run can rewrite the final folder at any time, so the views are made
# from a copy. The copy is refused while the files do not hang together (the
# GDS older than the DEF, or the DEF or netlist older than the database) or
# change under it.
$(HANDOFF_WORK)/final.inputs: handoff-force
	@mkdir -p $(@D)
	@for file in $(FINAL_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@stat -c '%n %s %Y' $(FINAL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SNAPSHOT_FILES) &: $(HANDOFF_WORK)/final.inputs
	@mkdir -p $(HANDOFF_SNAPSHOT)
	@final=$(HANDOFF_FINAL)/$(TOP); \
	for view in def v; do \
	  if [ $$final.$$view -ot $$final.odb ]; then echo "handoff: $$final.$$view is older than $$final.odb"; rm -f $<; exit 1; fi; \
	done; \
	if [ $$final.gds -ot $$final.def ]; then echo "handoff: $$final.gds is older than $$final.def, run make gds"; rm -f $<; exit 1; fi
	@for file in $(FINAL_FILES); do cp $$file $(HANDOFF_SNAPSHOT)/; done
	@stat -c '%n %s %Y' $(FINAL_FILES) | cmp -s - $< || { echo "handoff: $(HANDOFF_FINAL) changed while it was copied"; rm -f $<; exit 1; }
	@sha256sum $(SNAPSHOT_FILES) > $(HANDOFF_SNAPSHOT)/sha256.txt
	@echo "handoff: final layout of $$(stat -c %y $(HANDOFF_FINAL)/$(TOP).odb | cut -c 1-19) copied"

HANDOFF_ENV = DESIGN_NAME=$(TOP) FINAL_DB=$(HANDOFF_SNAPSHOT)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) \
  WORK_DIR=$(HANDOFF_WORK)

# abstract, parasitics, constraints and fabric pins
$(HANDOFF_SESSION_VIEWS) &: flow/handoff_views.tcl $(HANDOFF_SDC_SOURCE) $(HANDOFF_SNAPSHOT)/$(TOP).odb $(HANDOFF_RCX_RULES)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff_views.tcl > $(HANDOFF_WORK)/views.log"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) SDC_FILE=$(HANDOFF_SDC_SOURCE) RCX_RULES=$(HANDOFF_RCX_RULES) FLOORPLAN_PINS=$(HANDOFF_FLOORPLAN_PINS) \
	  LIB_FILES='$(HANDOFF_LIBS_ss)' TYPICAL_LIB_FILES='$(HANDOFF_LIBS_tt)' FAST_LIB_FILES='$(HANDOFF_LIBS_ff)' \
	  $(HANDOFF_PNR) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
	  { tail -n 30 $(HANDOFF_WORK)/views.log; rm -f $(HANDOFF_SESSION_VIEWS); exit 1; }; \
	echo "views: $$(( $$(date +%s) - start )) s"
	@grep '^handoff:' $(HANDOFF_WORK)/views.log

# Each corner's model is written in a session of its own, with that corner's
# libraries alone, because a session with several corners gives every model
# the clock-to-output times of the slowest.
$(HANDOFF_DIR)/$(TOP)_%.lib: flow/handoff_model.tcl $(HANDOFF_DIR)/$(TOP).sdc $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SNAPSHOT)/$(TOP).odb
	@echo "handoff_model.tcl $* > $(HANDOFF_WORK)/model_$*.log"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) CORNER=$* LIB_FILES='$(HANDOFF_LIBS_$*)' HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || \
	  { tail -n 30 $(HANDOFF_WORK)/model_$*.log; rm -f $@; exit 1; }; \
	echo "model $*: $$(( $$(date +%s) - start )) s"

$(addprefix $(HANDOFF_DIR)/$(TOP).,gds v): $(HANDOFF_DIR)/$(TOP).%: $(HANDOFF_SNAPSHOT)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# read-back check
HANDOFF_CHECK_ENV = DESIGN_NAME=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DEF=$(HANDOFF_SNAPSHOT)/$(TOP).def \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' ADDITIONAL_LEFS='$(MACRO_LEFS)' LIB_FILES='$(LIBS_SS) $(MACRO_LIBS)' \
  CORNER_LIBS='ss=$(filter %_SEQ_LVT_SS_nldm_220123.lib,$(LIBS_SS)) tt=$(filter %_SEQ_LVT_TT_nldm_220123.lib,$(LIBS_TT)) ff=$(filter %_SEQ_LVT_FF_nldm_220123.lib,$(LIBS_FF))' \
  PYTHON_EXE=$(PYTHON_EXE) GDS_CHECK=flow/checks/handoff_gds.py

# run_handoff_check abstract log
define run_handoff_check
$(HANDOFF_CHECK_ENV) HANDOFF_LEF=$(1) $(HANDOFF_READER) flow/checks/handoff_check.tcl > $(2) 2>&1
endef

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_SNAPSHOT)/$(TOP).def
	@log=$(HANDOFF_WORK)/check.log; \
	$(call run_handoff_check,$(HANDOFF_DIR)/$(TOP).lef,$$log); status=$$?; \
	grep -E '^(PASS|FAIL|handoff:)|rror' $$log; \
	if [ $$status -eq 0 ] && ! grep -Eq '^handoff: [1-9][0-9]* passed, 0 failed$$' $$log; then \
	  tail -n 20 $$log; echo "handoff: no verdict"; exit 1; fi; \
	exit $$status

# The copy of the abstract with one pin renamed must fail on the pin lists,
# and the check must have run to its end.
HANDOFF_FAULT_PIN := rsp0_valid

check-handoff-fault: $(HANDOFF_VIEWS) $(HANDOFF_SNAPSHOT)/$(TOP).def
	@mkdir -p $(HANDOFF_WORK)/fault; damaged=$(HANDOFF_WORK)/fault/$(TOP).lef; log=$(HANDOFF_WORK)/fault/check.log; \
	sed -e 's/^\(  *\)PIN $(HANDOFF_FAULT_PIN)$$/\1PIN $(HANDOFF_FAULT_PIN)_renamed/' \
	  -e 's/^\(  *\)END $(HANDOFF_FAULT_PIN)$$/\1END $(HANDOFF_FAULT_PIN)_renamed/' $(HANDOFF_DIR)/$(TOP).lef > $$damaged; \
	if [ "$$(grep -c 'PIN $(HANDOFF_FAULT_PIN)_renamed$$' $$damaged)" != 1 ]; then \
	  echo "handoff fault: pin $(HANDOFF_FAULT_PIN) was not renamed in the copy"; exit 1; fi; \
	$(call run_handoff_check,$$damaged,$$log); status=$$?; \
	if [ $$status -eq 0 ]; then cat $$log; echo "handoff fault: the check passed a damaged abstract"; exit 1; fi; \
	if ! grep -q '^FAIL pins/' $$log || ! grep -Eq '^handoff: [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	  tail -n 20 $$log; echo "handoff fault: the check did not fail on the pin lists"; exit 1; fi; \
	grep -E '^(FAIL|handoff:)' $$log; echo "handoff fault: the check fails on the renamed pin $(HANDOFF_FAULT_PIN), as it must"

handoff-force:

.NOTPARALLEL: handoff check-handoff check-handoff-fault
.PHONY: handoff check-handoff check-handoff-fault handoff-force
