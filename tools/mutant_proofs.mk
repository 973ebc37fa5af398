# Mutants that no port can show, proved equal to the RTL.
# Each mutant is the RTL with one line changed (tests/mutants.txt), proved in its own unit: a module with its
# parameters, or the slice with the blocks that play no part cut out, whose pins are then compared as ports.
# eqcheck proves what it can. Where it was seen to end undecided, Yosys and ABC stand in (tools/README.rst).

MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_LIST := tests/mutants.txt
MUTANT_PROOFS := room2_reset
MUTANT_OPEN_PROOFS := inject_fall inject_held
MUTANT_FAULT := response_stuck
MUTANT_OPEN_FAULT := response_stuck_slice
MUTANT_LIBS := $(LIBS_SS) $(MACRO_LIBS)
MUTANT_CELL_LIBS := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBS)
MUTANT_BUDGET := 1800
MUTANT_DEPTH := 4
mutant_comma := ,
mutant_space := $() $()
MUTANT_LIB_LIST := $(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(strip $(foreach lib,$(MUTANT_LIBS),'$(lib)')))
MUTANT_INPUTS := $(MUTANT_LIST) tests/mutate.py rtl/files.f $(wildcard rtl/*.sv)

# mutant_refs name: the mutated copy and both references of its unit, into $(MUTANT_DIR)/name
define mutant_refs
	@rm -rf $(MUTANT_DIR)/$(1)
	@mkdir -p $(MUTANT_DIR)/$(1)/job/in
	@python3 tests/mutate.py $(MUTANT_LIST) $(1) $(MUTANT_DIR)/$(1) > $(MUTANT_DIR)/$(1)/mutate.log \
	  || { cat $(MUTANT_DIR)/$(1)/mutate.log; exit 1; }
	@dir=$(MUTANT_DIR)/$(1); \
	flags="--top $$(cat $$dir/top.txt) $(addprefix --lib ,$(MUTANT_LIBS)) $$(sed 's/^/-G /' $$dir/params.txt) \
	  $$(sed 's/^/--blackbox /' $$dir/cut.txt)"; \
	sed 's|^|$(CURDIR)/|' rtl/files.f > $$dir/rtl.f; \
	gatesyn ref $$flags -o $$dir/job/in/golden.v -f $$dir/rtl.f > $$dir/golden.log 2>&1 \
	  || { tail -n 20 $$dir/golden.log; exit 1; }; \
	gatesyn ref $$flags -o $$dir/mutant_ref.v -f $$dir/files.f > $$dir/mutant_ref.log 2>&1 \
	  || { tail -n 20 $$dir/mutant_ref.log; exit 1; }
endef

# The checker takes Yosys's word cells in the golden only, so the mutant's reference is mapped to gate cells.
# An x that the reference leaves open behind an enable is read as zero there, and golden_x: free makes the
# golden hold under every value of its own.
mutant-proof-%: $(MUTANT_INPUTS)
	$(call mutant_refs,$*)
	@dir=$(MUTANT_DIR)/$*; top=$$(cat $$dir/top.txt); \
	case $$top in \
	  prs_slice) clocks="'clk', 'ring_clk'"; reset="rst_n: 0, ring_rst_n: 0"; cycles=4;; \
	  *) clocks="'clk'"; reset="core_rst: 1"; cycles=2;; \
	esac; \
	yosys -q -l $$dir/lower.log -p "$(foreach lib,$(MUTANT_CELL_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $$dir/mutant_ref.v.boxes; read_verilog -icells $$dir/mutant_ref.v; hierarchy -top $$top; \
	  techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $$dir/job/in/mutant.v" > /dev/null 2>&1 \
	  || { tail -n 20 $$dir/lower.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$$top'"; \
	  echo "verilog_design2_top: '$$top'"; \
	  echo "liberty_files: [$(MUTANT_LIB_LIST)]"; \
	  echo "mode: reset"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "golden_x: free"; \
	  echo "clock: [$$clocks]"; \
	  echo "control_rule: off"; \
	  echo "reset: {$$reset}"; \
	  echo "reset_cycles: $$cycles"; \
	  echo "unset_registers: coupled"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$dir/job/job.yaml; \
	start=$$(date +%s); \
	cd "$$(realpath $$dir/job)" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	case $$status in \
	  0) verdict="equivalent";; \
	  1) verdict="not equivalent";; \
	  2) verdict="undecided";; \
	  *) verdict="no verdict, exit $$status";; \
	esac; \
	echo "$*: $$verdict" > ../verdict.txt; \
	grep -E 'Verdict:' run.log | tail -n 1 | cut -c1-200; \
	echo "mutant proof $*: $$verdict, unit $$top$$(sed 's/^/ /' ../params.txt | tr -d '\n'), $$(grep -c . ../cut.txt) blocks cut out, $$(( $$(date +%s) - start )) s"

# The stand-in pairs the registers of both designs by name, the changed ones aside, and proves by induction over
# MUTANT_DEPTH cycles the pairs that follow from the others (tests/mutant_models.py). ABC then checks the first
# MUTANT_DEPTH cycles from the zero start with every pair compared, and the pairs left over without bound on the
# model in which the proved pairs are merged.
mutant-open-proof-%: $(MUTANT_INPUTS) tests/mutant_models.py
	$(call mutant_refs,$*)
	@dir=$(MUTANT_DIR)/$*; top=$$(cat $$dir/top.txt); start=$$(date +%s); \
	TOP=$$top GOLD_REF=$$dir/job/in/golden.v MUTANT_REF=$$dir/mutant_ref.v CELL_LIBS='$(MUTANT_CELL_LIBS)' \
	CHANGED=$$dir/changed.txt DEPTH=$(MUTANT_DEPTH) PROOF_DIR=$$dir \
	  timeout $(MUTANT_BUDGET) yosys -q -l $$dir/models.log -y tests/mutant_models.py > $$dir/models.out 2>&1 \
	  || { tail -n 20 $$dir/models.log; exit 1; }; \
	timeout $(MUTANT_BUDGET) yosys-abc -c "read_aiger $$dir/base.aig; bmc3 -F $(MUTANT_DEPTH)" > $$dir/base.log 2>&1; \
	timeout $(MUTANT_BUDGET) yosys-abc -c "read_aiger $$dir/rest.aig; pdr -T $(MUTANT_BUDGET)" > $$dir/rest.log 2>&1; \
	if grep -q 'was asserted' $$dir/base.log $$dir/rest.log; then verdict="not equivalent"; \
	elif grep -q 'No output asserted in $(MUTANT_DEPTH) frames' $$dir/base.log && grep -q '^Property proved' $$dir/rest.log; \
	  then verdict="equivalent"; \
	else verdict="undecided"; fi; \
	echo "$*: $$verdict" > $$dir/verdict.txt; \
	tail -n 1 $$dir/base.log; grep -E 'Property proved|was asserted|Invariant' $$dir/rest.log | tail -n 2; \
	echo "mutant proof $*: $$verdict, unit $$top, $$(grep -c . $$dir/cut.txt) blocks cut out,\
	 $$(sed -n 's/^mutant models: rest, \([0-9]*\) pairs/\1/p' $$dir/models.out) pairs left after the induction,\
	 $$(( $$(date +%s) - start )) s"

# every listed proof must come out equal; an undecided one fails
mutant-proofs:
	@status=0; \
	for proof in $(addprefix mutant-proof-,$(MUTANT_PROOFS)) $(addprefix mutant-open-proof-,$(MUTANT_OPEN_PROOFS)); do \
	  $(MAKE) --no-print-directory $$proof || status=1; \
	  name=$${proof#mutant-proof-}; name=$${name#mutant-open-proof-}; \
	  grep -qx "$$name: equivalent" $(MUTANT_DIR)/$$name/verdict.txt 2>/dev/null \
	    || { echo "mutant proofs: $$name is not proved"; status=1; }; \
	done; \
	exit $$status

# a mutant that the testbench catches must come out not equal in both ways, or the proofs above show nothing
mutant-proofs-fault:
	@$(MAKE) --no-print-directory mutant-proof-$(MUTANT_FAULT) mutant-open-proof-$(MUTANT_OPEN_FAULT)
	@status=0; \
	for name in $(MUTANT_FAULT) $(MUTANT_OPEN_FAULT); do \
	  if grep -qx "$$name: not equivalent" $(MUTANT_DIR)/$$name/verdict.txt; then \
	    echo "mutant proofs fault: $$name is found different, as it must be"; \
	  else echo "mutant proofs fault: $$name was not found different"; status=1; fi; \
	done; \
	exit $$status

.PHONY: mutant-proofs mutant-proofs-fault
