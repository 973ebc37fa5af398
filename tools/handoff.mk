HANDOFF_PNR := laypnr -threads 3 -no_init -exit
HANDOFF_READER := openroad -threads 3 -no_init -exit
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_FINAL := $(BUILD)/final
HANDOFF_FLOORPLAN_PINS := $(BUILD)/floorplan/fabric_pins.csv
HANDOFF_SNAPSHOT := $(HANDOFF_WORK)/final
HANDOFF_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
HANDOFF_MODES := func shift
HANDOFF_SDC_SOURCE_func := constraints/func.sdc
HANDOFF_SDC_SOURCE_shift := constraints/shift.sdc
HANDOFF_FREE_INPUTS_func :=
HANDOFF_FREE_INPUTS_shift := scan_en
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS_ss = $(LIBS_SS) $(MACRO_LIBS)
HANDOFF_LIBS_tt = $(LIBS_TT) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(LIBS_FF) $(MACRO_LIBS)
HANDOFF_TOLERANCE_PS := 2
# The model script writes a second model with the inputs of each gate timed
# one by one, which the first command sets and the second undoes.
HANDOFF_GATE_INPUTS_APART := set_joint_inputs 0
HANDOFF_GATE_INPUTS_TOGETHER := set_joint_inputs 1

HANDOFF_VIEW_NAMES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
SNAPSHOT_FILES := $(addprefix $(HANDOFF_SNAPSHOT)/$(TOP).,odb def v gds) $(HANDOFF_SNAPSHOT)/fabric_pins.csv
FINAL_FILES := $(addprefix $(HANDOFF_FINAL)/$(TOP).,odb def v gds) $(HANDOFF_FLOORPLAN_PINS)
HANDOFF_SESSION_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP).,lef spef) $(HANDOFF_DIR)/fabric_pins.csv
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_MODELS := $(foreach view,$(HANDOFF_VIEW_NAMES),$(HANDOFF_DIR)/$(TOP)_$(view).lib)
HANDOFF_VIEWS := $(HANDOFF_SESSION_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_MODELS) $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v)

# final layout as found
# A flow run can rewrite the final folder at any time, so the views are made
# from a copy. The copy is refused while the files do not hang together (the
# GDS older than the DEF, the DEF or netlist older than the database, or the
# floorplan's pin list newer than it) or change under it.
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
	if [ $$final.gds -ot $$final.def ]; then echo "handoff: $$final.gds is older than $$final.def, run make gds"; rm -f $<; exit 1; fi; \
	if [ $(HANDOFF_FLOORPLAN_PINS) -nt $$final.odb ]; then \
	  echo "handoff: $(HANDOFF_FLOORPLAN_PINS) is newer than $$final.odb, so the layout is not of that floorplan"; rm -f $<; exit 1; fi
	@for file in $(filter-out $(HANDOFF_FLOORPLAN_PINS),$(FINAL_FILES)); do cp $$file $(HANDOFF_SNAPSHOT)/; done
	@cp $(HANDOFF_FLOORPLAN_PINS) $(HANDOFF_SNAPSHOT)/fabric_pins.csv
	@stat -c '%n %s %Y' $(FINAL_FILES) | cmp -s - $< || { echo "handoff: $(HANDOFF_FINAL) changed while it was copied"; rm -f $<; exit 1; }
	@sha256sum $(SNAPSHOT_FILES) > $(HANDOFF_SNAPSHOT)/sha256.txt
	@echo "handoff: final layout of $$(stat -c %y $(HANDOFF_FINAL)/$(TOP).odb | cut -c 1-19) copied"

HANDOFF_ENV = DESIGN_NAME=$(TOP) FINAL_DB=$(HANDOFF_SNAPSHOT)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) \
  WORK_DIR=$(HANDOFF_WORK)

# run_handoff_step script log [environment]
define run_handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "$(notdir $(1)) > $(2)"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(3) $(HANDOFF_PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); rm -f $@; exit 1; }; \
	echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s"
	@grep '^handoff:' $(2)
endef

# abstract, parasitics and fabric pins
$(HANDOFF_SESSION_VIEWS) &: flow/handoff_views.tcl $(SNAPSHOT_FILES) $(HANDOFF_RCX_RULES)
	$(call run_handoff_step,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log,\
	  RCX_RULES=$(HANDOFF_RCX_RULES) FLOORPLAN_PINS=$(HANDOFF_SNAPSHOT)/fabric_pins.csv LIB_FILES='$(HANDOFF_LIBS_ss)')

# constraints of each mode
define handoff_sdc_rule
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: flow/handoff_sdc.tcl $(HANDOFF_SDC_SOURCE_$(1)) $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SNAPSHOT)/$(TOP).odb
	$$(call run_handoff_step,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1).log,\
	  MODE=$(1) SDC_FILE=$(HANDOFF_SDC_SOURCE_$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  LIB_FILES='$(HANDOFF_LIBS_ss)' TYPICAL_LIB_FILES='$(HANDOFF_LIBS_tt)' FAST_LIB_FILES='$(HANDOFF_LIBS_ff)')
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Each model is written in a session of its own, with its corner's libraries
# alone, because a session with several corners gives every model the
# clock-to-output times of the slowest.
define handoff_model_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: flow/handoff_model.tcl flow/handoff_liberty.tcl $(HANDOFF_DIR)/$(TOP)_$(1).sdc \
  $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SNAPSHOT)/$(TOP).odb
	$$(call run_handoff_step,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$(1)_$(2).log,\
	  MODE=$(1) CORNER=$(2) FREE_INPUTS='$(HANDOFF_FREE_INPUTS_$(1))' LIB_FILES='$(HANDOFF_LIBS_$(2))' \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  GATE_INPUTS_APART='$(HANDOFF_GATE_INPUTS_APART)' GATE_INPUTS_TOGETHER='$(HANDOFF_GATE_INPUTS_TOGETHER)')
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

$(addprefix $(HANDOFF_DIR)/$(TOP).,gds v): $(HANDOFF_DIR)/$(TOP).%: $(HANDOFF_SNAPSHOT)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# read-back check
# The structure of every view is read back in OpenROAD, and each model's
# arcs are compared with the routed database at its corner and mode.
HANDOFF_CHECK_ENV = DESIGN_NAME=$(TOP) FINAL_DEF=$(HANDOFF_SNAPSHOT)/$(TOP).def \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' ADDITIONAL_LEFS='$(MACRO_LEFS)' LIB_FILES='$(LIBS_SS) $(MACRO_LIBS)' \
  CORNER_LIBS='ss=$(filter %_SEQ_LVT_SS_nldm_220123.lib,$(LIBS_SS)) tt=$(filter %_SEQ_LVT_TT_nldm_220123.lib,$(LIBS_TT)) ff=$(filter %_SEQ_LVT_FF_nldm_220123.lib,$(LIBS_FF))' \
  MODES='$(HANDOFF_MODES)' PYTHON_EXE=$(PYTHON_EXE) GDS_CHECK=flow/checks/handoff_gds.py LAYER_PROPERTIES=$(KIT_DIR)/KLayout/asap7.lyp
HANDOFF_TIMING_ENV = DESIGN_NAME=$(TOP) FINAL_DB=$(HANDOFF_SNAPSHOT)/$(TOP).odb TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)
HANDOFF_CHECK_INPUTS := flow/checks/handoff_check.tcl flow/checks/handoff_gds.py flow/checks/handoff_timing.tcl \
  flow/handoff_liberty.tcl $(HANDOFF_VIEWS) $(SNAPSHOT_FILES) $(TECH_LEF)

# handoff_part views folder part
# A part is the structure or one view, such as func_ss, and must run to its
# last line.
handoff_part_command = $(if $(filter structure,$(3)),\
  $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(1) $(HANDOFF_READER) flow/checks/handoff_check.tcl,\
  $(HANDOFF_TIMING_ENV) HANDOFF_DIR=$(1) MODE=$(word 1,$(subst _, ,$(3))) CORNER=$(word 2,$(subst _, ,$(3))) \
    FREE_INPUTS='$(HANDOFF_FREE_INPUTS_$(word 1,$(subst _, ,$(3))))' LIB_FILES='$(HANDOFF_LIBS_$(word 2,$(subst _, ,$(3))))' \
    $(HANDOFF_PNR) flow/checks/handoff_timing.tcl)

define handoff_part
$(call handoff_part_command,$(1),$(2),$(3)) > $(2)/$(3).log 2>&1; \
if ! grep -Eq '^handoff [a-z_ ]+: [0-9]+ passed, [0-9]+ failed$$' $(2)/$(3).log; then \
  tail -n 20 $(2)/$(3).log; echo "handoff: the $(3) check did not finish"; unfinished=1; fi;
endef

# run_handoff_check views folder parts
# The verdict counts the items of all parts, and fails on any FAIL item or on
# a part that did not finish.
define run_handoff_check
mkdir -p $(2); rm -f $(2)/*.log $(2)/*.txt; unfinished=0; start=$$(date +%s); \
$(foreach part,$(3),$(call handoff_part,$(1),$(2),$(part))) \
cat $(addprefix $(2)/,$(addsuffix .log,$(3))) | grep -E '^(PASS|FAIL|INFO) ' > $(2)/items.txt; \
cat $(2)/items.txt; echo $$unfinished > $(2)/unfinished.txt; \
echo "handoff: $$(grep -c '^PASS ' $(2)/items.txt) passed, $$(grep -c '^FAIL ' $(2)/items.txt) failed" \
  "($$(( $$(date +%s) - start )) s)" | tee $(2)/verdict.txt; \
[ $$unfinished -eq 0 ] && ! grep -q '^FAIL ' $(2)/items.txt
endef

check-handoff: $(HANDOFF_CHECK_INPUTS)
	@$(call run_handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/check,structure $(HANDOFF_VIEW_NAMES))

# damaged views
# Each fault damages one view in a folder that links to all the others, runs
# the parts of the check that read it, and passes only when every part ran to
# its end and the check failed on the item named.
HANDOFF_FAULT_DIR := $(HANDOFF_WORK)/fault
HANDOFF_FAULT_TOOL := $(PYTHON_EXE) flow/checks/handoff_fault.py

# handoff_fault name view damage parts item
define handoff_fault
handoff-fault-$(1): $(HANDOFF_CHECK_INPUTS) flow/checks/handoff_fault.py
	@rm -rf $(HANDOFF_FAULT_DIR)/$(1); mkdir -p $(HANDOFF_FAULT_DIR)/$(1)/views
	@for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$$$view $(HANDOFF_FAULT_DIR)/$(1)/views/; done
	@rm $(HANDOFF_FAULT_DIR)/$(1)/views/$(2)
	@$(HANDOFF_FAULT_TOOL) --view $(HANDOFF_DIR)/$(2) --out $(HANDOFF_FAULT_DIR)/$(1)/views/$(2) -- $(3) \
	  || { echo "handoff fault $(1): $(2) was not damaged"; exit 1; }
	@{ $$(call run_handoff_check,$(HANDOFF_FAULT_DIR)/$(1)/views,$(HANDOFF_FAULT_DIR)/$(1)/check,$(4)); } > $(HANDOFF_FAULT_DIR)/$(1)/check.log 2>&1; \
	check=$(HANDOFF_FAULT_DIR)/$(1)/check; \
	if [ "$$$$(cat $$$$check/unfinished.txt 2>/dev/null)" != 0 ]; then \
	  tail -n 20 $(HANDOFF_FAULT_DIR)/$(1)/check.log; echo "handoff fault $(1): the check did not run to its end"; exit 1; fi; \
	if ! grep -q '^FAIL $(5)' $$$$check/items.txt || ! grep -Eq '^handoff: [0-9]+ passed, [1-9][0-9]* failed' $$$$check/verdict.txt; then \
	  grep -E '^(FAIL|handoff)' $(HANDOFF_FAULT_DIR)/$(1)/check.log; echo "handoff fault $(1): the check did not fail on $(5)"; exit 1; fi; \
	grep -h '^FAIL ' $$$$check/items.txt | cut -c 1-240; \
	echo "handoff fault $(1): $(2) damaged ($(3)), the check fails on $(5), as it must"
HANDOFF_FAULT_TARGETS += handoff-fault-$(1)
endef

$(eval $(call handoff_fault,lef_pin,$(TOP).lef,rename-pin rsp0_valid,structure,pins/))
$(eval $(call handoff_fault,lef_band,$(TOP).lef,close-band,structure,m7_band))
$(eval $(call handoff_fault,liberty_arc,$(TOP)_func_ss.lib,scale-arc rsp0_valid 1.1,func_ss,outputs/func_ss))
$(eval $(call handoff_fault,liberty_bound,$(TOP)_func_tt.lib,drop-arc clk minimum_period,func_tt,arcs/func_tt))
$(eval $(call handoff_fault,liberty_reset,$(TOP)_shift_ff.lib,scale-arc rst_n 1.5,shift_ff,resets/shift_ff))
$(eval $(call handoff_fault,liberty_input,$(TOP)_shift_ss.lib,shift-arc rstc_req_valid 10,shift_ss,inputs/shift_ss))
$(eval $(call handoff_fault,liberty_edge,$(TOP)_func_ss.lib,shift-edge rstc_done_valid fall -10,func_ss,outputs/func_ss))
$(eval $(call handoff_fault,spef,$(TOP).spef,scale-net rsp0_valid 100,func_ss,outputs/func_ss))
$(eval $(call handoff_fault,gds_layer,$(TOP).gds,add-shape 80 0 10 10 20 20,structure,gds_layers: .*stack does not have: M8 80/0))
$(eval $(call handoff_fault,gds_band,$(TOP).gds,add-shape 70 0 170 10 171 20,structure,gds_band))
$(eval $(call handoff_fault,gds_top,$(TOP).gds,rename-top $(TOP)_renamed,structure,gds_top))
$(eval $(call handoff_fault,fabric_pins,fabric_pins.csv,swap-rows 3 4,structure,fabric_pins))
$(eval $(call handoff_fault,netlist,$(TOP).v,rename-port rsp0_valid,structure,pins/netlist))
$(eval $(call handoff_fault,sdc,$(TOP)_shift.sdc,add-line set_input_delay 1 -clock clk [get_ports no_such_port],structure,sdc/shift))

check-handoff-fault: $(HANDOFF_FAULT_TARGETS)

handoff-force:

.NOTPARALLEL: handoff check-handoff check-handoff-fault $(HANDOFF_FAULT_TARGETS)
.PHONY: handoff check-handoff check-handoff-fault handoff-force $(HANDOFF_FAULT_TARGETS)
