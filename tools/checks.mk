# scan shift on the final netlist, and four-state reset on the rtl, in poppy

CHECKS_DIR := $(BUILD)/checks
CHECK_SIM := timeout 900 poppy sim --threads 2 --build-threads 1 --timescale 1ns/1ps --seed 1
CHECK_MODELS := $(sort $(wildcard tb/models/*.sv))

# scan shift
SCAN_FINAL_DIR := $(BUILD)/final
SCAN_CHECK_DIR := $(CHECKS_DIR)/scan
SCAN_FAULT_DIR := $(CHECKS_DIR)/scan_fault
SCAN_CHAIN_COUNT := 9
KIT_CELL_MODELS := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SCAN_FAULTS := swap:3:1000 cut:8:300

# The netlist and its chain list are copied first, since the flow may write
# new ones during the run.
define scan_inputs
	@mkdir -p $(1)
	@for file in $(SCAN_FINAL_DIR)/$(TOP).v $(SCAN_FINAL_DIR)/scan_chains.txt; do \
	  test -s $$file || { echo "scan: no $$file"; exit 1; }; \
	done
	@cp $(SCAN_FINAL_DIR)/$(TOP).v $(SCAN_FINAL_DIR)/scan_chains.txt $(1)/
	@tclsh flow/checks/cell_models.tcl $(1)/$(TOP).v tb/models $(1)/cells.v $(KIT_CELL_MODELS) > $(1)/models.log 2>&1 \
	  || { cat $(1)/models.log; exit 1; }
	@tclsh flow/checks/scan_lengths.tcl $(1)/scan_chains.txt $(1)/$(TOP).v $(SCAN_CHAIN_COUNT) > $(1)/lengths.txt \
	  || exit 1
endef

# scan_shift folder netlist log
define scan_shift
$(CHECK_SIM) -nospecify $(1)/cells.v $(CHECK_MODELS) $(2) tests/scan_shift_tb.sv --top scan_shift_tb \
  --cache $(1)/poppy $$(cat $(1)/lengths.txt) > $(3) 2>&1
endef

check-scan:
	$(call scan_inputs,$(SCAN_CHECK_DIR))
	@log=$(SCAN_CHECK_DIR)/scan.log; start=$$(date +%s.%N); \
	$(call scan_shift,$(SCAN_CHECK_DIR),$(SCAN_CHECK_DIR)/$(TOP).v,$$log); status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^(chain|scan:)' $$log; \
	printf 'scan shift: %.1f s\n' $$(awk "BEGIN { print $$end - $$start }"); \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^chain .*PASS$$' $$log)" -ne $(SCAN_CHAIN_COUNT) ] \
	  || ! grep -qx 'scan: $(SCAN_CHAIN_COUNT) passed, 0 failed' $$log; then \
	  tail -n 20 $$log; echo "scan: FAILED, see $$log"; exit 1; fi

# Each damaged copy must fail on its own chain alone, and the bench must have
# run to its end.
check-scan-fault:
	$(call scan_inputs,$(SCAN_FAULT_DIR))
	@for case in $(SCAN_FAULTS); do \
	  fault=$${case%%:*}; place=$${case#*:}; chain=$${place%%:*}; position=$${place#*:}; \
	  log=$(SCAN_FAULT_DIR)/$$fault.log; start=$$(date +%s.%N); \
	  tclsh flow/checks/scan_fault.tcl $(SCAN_FAULT_DIR)/$(TOP).v $(SCAN_FAULT_DIR)/scan_chains.txt \
	    $(SCAN_FAULT_DIR)/$$fault.v $$fault $$chain $$position > $$log 2>&1 || { cat $$log; exit 1; }; \
	  $(call scan_shift,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/$$fault.v,$$log.sim); status=$$?; \
	  cat $$log.sim >> $$log; end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ]; then tail -n 20 $$log; echo "fault $$fault: the check passed a damaged netlist"; exit 1; fi; \
	  if ! grep -q "^chain $$chain: .*FAIL" $$log || \
	    ! grep -qx "scan: $$(( $(SCAN_CHAIN_COUNT) - 1 )) passed, 1 failed" $$log; then \
	    tail -n 20 $$log; echo "fault $$fault: the check did not fail on chain $$chain alone"; exit 1; fi; \
	  grep -E "^(scan fault|chain $$chain:)" $$log; \
	  printf 'fault %s: the check fails on chain %s, as it must (%.1f s)\n' $$fault $$chain \
	    $$(awk "BEGIN { print $$end - $$start }"); \
	done

# reset from x
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_FAULT_DIR := $(CHECKS_DIR)/reset_x_fault
RESET_X_FAULT_OUTPUT := rsp0_valid

# reset_x folder file_list log
define reset_x
$(CHECK_SIM) -f $(2) $(CHECK_MODELS) tests/reset_x_tb.sv --top reset_x_tb --cache $(1)/poppy > $(3) 2>&1
endef

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@log=$(RESET_X_DIR)/reset_x.log; start=$$(date +%s.%N); \
	$(call reset_x,$(RESET_X_DIR),rtl/files.f,$$log); status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^([a-z0-9_]+: (PASS|FAIL)|traffic:|reset x:)' $$log; \
	printf 'reset x: %.1f s\n' $$(awk "BEGIN { print $$end - $$start }"); \
	if [ $$status -ne 0 ] || ! grep -Eqx 'reset x: [1-9][0-9]* passed, 0 failed' $$log; then \
	  grep -m 10 -E 'ERROR|error' $$log; echo "reset x: FAILED, see $$log"; exit 1; fi

# The copy of the rtl loses the reset of the response valid registers, and
# must fail on rsp0_valid.
check-reset-x-fault:
	@rm -rf $(RESET_X_FAULT_DIR)/rtl
	@mkdir -p $(RESET_X_FAULT_DIR)
	@cp -r rtl $(RESET_X_FAULT_DIR)/rtl
	@patch -p1 -d $(RESET_X_FAULT_DIR) < tests/reset_x_fault.patch > $(RESET_X_FAULT_DIR)/patch.log 2>&1 \
	  || { cat $(RESET_X_FAULT_DIR)/patch.log; echo "reset x fault: the patch does not apply"; exit 1; }
	@sed 's|^rtl/|$(RESET_X_FAULT_DIR)/rtl/|' rtl/files.f > $(RESET_X_FAULT_DIR)/files.f
	@log=$(RESET_X_FAULT_DIR)/reset_x.log; start=$$(date +%s.%N); \
	$(call reset_x,$(RESET_X_FAULT_DIR),$(RESET_X_FAULT_DIR)/files.f,$$log); status=$$?; \
	end=$$(date +%s.%N); \
	if [ $$status -eq 0 ]; then tail -n 20 $$log; echo "reset x fault: the check passed the damaged rtl"; exit 1; fi; \
	if ! grep -q '^$(RESET_X_FAULT_OUTPUT): FAIL' $$log || ! grep -Eqx 'reset x: [0-9]+ passed, [1-9][0-9]* failed' $$log; then \
	  tail -n 20 $$log; echo "reset x fault: the check did not fail on $(RESET_X_FAULT_OUTPUT)"; exit 1; fi; \
	grep -E '^[a-z0-9_]+: FAIL|^reset x:' $$log; \
	printf 'reset x fault: the check fails on %s, as it must (%.1f s)\n' $(RESET_X_FAULT_OUTPUT) \
	  $$(awk "BEGIN { print $$end - $$start }")

.PHONY: check-scan check-scan-fault check-reset-x check-reset-x-fault
