GATE_PNR := laypnr -threads 4 -no_init -exit
GATE_DIR := $(BUILD)/ci_gate
GATE_DB := $(BUILD)/place/$(TOP).odb
GATE_LIBS := $(LIBS_SS) $(MACRO_LIBS)
GATE_FUNC_SDC := constraints/func.sdc
GATE_SHIFT_SDC := constraints/shift.sdc
GATE_MODES := func=$(GATE_FUNC_SDC) shift=$(GATE_SHIFT_SDC)

# run_gate database modes log
define run_gate
PLACED_DB=$(1) LIB_FILES='$(GATE_LIBS)' GATE_MODES="$(2)" $(GATE_PNR) flow/checks/place_gate.tcl >> $(3) 2>&1
endef

# placement gate
place-gate: $(GATE_DB)
	@mkdir -p $(GATE_DIR)
	@log=$(GATE_DIR)/gate.log; rm -f $$log; \
	$(call run_gate,$<,$(GATE_MODES),$$log); status=$$?; \
	grep -E '^(PASS|FAIL|place_gate:)|rror' $$log; \
	if [ $$status -eq 0 ] && ! grep -Eq '^place_gate: [1-9][0-9]* passed, 0 failed$$' $$log; then \
	  tail -n 20 $$log; echo "place_gate: no verdict"; exit 1; fi; \
	exit $$status

# Each damaged input must fail the gate on the item it breaks, and the gate
# must have run to its end.
PLACE_GATE_FAULTS := port:sdc/func input_delay:constrained/func output_delay:constrained/shift \
  overlap:macro_overlap off_core:macro_core off_grid:macro_grid supply:supply_pins

check-place-gate-fault: $(GATE_DB)
	@mkdir -p $(GATE_DIR)
	@for case in $(PLACE_GATE_FAULTS); do \
	  fault=$${case%%:*}; item=$${case#*:}; log=$(GATE_DIR)/fault_$$fault.log; \
	  case $$fault in \
	    port|input_delay|output_delay) \
	      database=$(GATE_DB); sdc=$(GATE_DIR)/fault_$$fault.sdc; \
	      if [ "$${item#*/}" = shift ]; then original=$(GATE_SHIFT_SDC); modes="func=$(GATE_FUNC_SDC) shift=$$sdc"; \
	      else original=$(GATE_FUNC_SDC); modes="func=$$sdc shift=$(GATE_SHIFT_SDC)"; fi; \
	      damage="SDC_FILE=$$original DAMAGED_SDC=$$sdc";; \
	    *) \
	      database=$(GATE_DIR)/fault_$$fault.odb; modes='$(GATE_MODES)'; \
	      damage="PLACED_DB=$(GATE_DB) DAMAGED_DB=$$database";; \
	  esac; \
	  env $$damage FAULT=$$fault $(GATE_PNR) flow/checks/place_gate_fault.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  $(call run_gate,$$database,$$modes,$$log); status=$$?; \
	  if [ $$status -eq 0 ]; then tail -n 20 $$log; echo "fault $$fault: the gate passed a damaged input"; exit 1; fi; \
	  if ! grep -q "^FAIL $$item:" $$log || ! grep -Eq '^place_gate: [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    tail -n 20 $$log; echo "fault $$fault: the gate did not fail on $$item"; exit 1; fi; \
	  grep -E "^(fault:|FAIL)" $$log; echo "fault $$fault: the gate fails on $$item, as it must"; \
	done

.PHONY: place-gate check-place-gate-fault
