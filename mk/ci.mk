CI_SIGNOFF := signoff run signoff/$(TOP).toml -j $(THREADS)
CI_SIGNOFF_DIR := $(BUILD)/signoff
CI_FUNCTION_CHECKS := lock,design,bench,mutants
CI_PLACED := $(BUILD)/place/$(TOP)
SUBMAKE := $(MAKE) --no-print-directory

# step name, then its command
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); \
	$(2) || { echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"
endef

# A failing check ends the run, unless the pending list of the sign-off holds
# it, which leaves the verdict OPEN or PARTIAL and the exit status 0.
ci-function:
	$(call ci_step,function,$(CI_SIGNOFF) --only $(CI_FUNCTION_CHECKS) --out $(CI_SIGNOFF_DIR)/ci-function)

# every testbench run, also those that the sign-off's bench leaves out
ci-bench:
	$(call ci_step,bench,$(SUBMAKE) bench-verilator)

ci-flow:
	$(call ci_step,flow,$(SUBMAKE) tech synth floorplan pdn place)

ci-gate:
	$(call ci_step,placement gate,$(SUBMAKE) place-gate check-place-gate-fault)

ci-floorplan:
	$(call ci_step,floorplan check,$(SUBMAKE) check-floorplan check-floorplan-fault)

ci-equiv:
	$(call ci_step,equivalence,$(SUBMAKE) equiv NETLIST=$(CI_PLACED).v)

ci-early:
	$(call ci_step,early sign-off,$(CI_SIGNOFF) --early $(CI_PLACED).def --out $(CI_SIGNOFF_DIR)/ci-early)

CI_STEPS := function bench flow gate floorplan equiv early

ci:
	@start=$$(date +%s); passed=0; \
	for step in $(CI_STEPS); do \
	  if ! $(SUBMAKE) ci-$$step; then \
	    echo "ci: stopped at $$step after $$(( $$(date +%s) - start )) s"; echo "ci: $$passed passed, 1 failed"; exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	done; \
	echo "ci: all steps in $$(( $$(date +%s) - start )) s"; echo "ci: $$passed passed, 0 failed"

.PHONY: ci ci-function ci-bench ci-flow ci-gate ci-floorplan ci-equiv ci-early
