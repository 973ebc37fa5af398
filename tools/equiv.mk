SYNTH_DIR ?= $(BUILD)/synth
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_STAGE := $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
EQUIV_DIR ?= $(BUILD)/equiv/$(EQUIV_STAGE)
EQUIV_LIBS := $(LIBS_SS) $(MACRO_LIBS)
comma := ,
space := $() $()
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# Both clocks are listed, so the control rule is off and crossings are left to the crossings check.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$(realpath $(SYNTH_DIR)/stages)']
threads: $(THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

# Where the rtl leaves a value open (an x, a read past the end of an array), the netlist may take any value there.
# Once the netlist has scan flops, scan_out carries the chains, which the rtl ties low, so it is compared in neither.
equiv: $(NETLIST) $(SYNTH_DIR)/sources.f
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	@echo "gatesyn ref > $(EQUIV_DIR)/ref.log"
	@scan=$$(grep -l 'SDF[HL]x[0-9]' $(NETLIST)); \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $${scan:+--remove-port scan_out} \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v -f $(SYNTH_DIR)/sources.f > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }; \
	if [ -n "$$scan" ]; then tclsh tools/scan_out_to_wire.tcl $(NETLIST) $(EQUIV_DIR)/in/net.v; \
	else cp $(NETLIST) $(EQUIV_DIR)/in/net.v; fi
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; then \
	  grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(EQUIV_DIR)/findings.txt; \
	  sed -i 's/^golden_x: free$$/golden_x: dont_care/' $(EQUIV_DIR)/job.yaml; \
	fi
	@echo "eqcheck --config job.yaml > $(EQUIV_DIR)/run.log"
	@cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; echo "equivalence of $(NETLIST): exit $$status"; exit $$status

.PHONY: equiv
