CI_SIGNOFF := signoff run signoff/$(TOP).toml
# cores of the sign-off's function checks, which run beside the bench and the flow
CI_FUNCTION_JOBS := 6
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
	$(call ci_step,function,$(CI_SIGNOFF) -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_SIGNOFF_DIR)/ci-function)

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
	$(call ci_step,early sign-off,$(CI_SIGNOFF) -j $(THREADS) --early $(CI_PLACED).def --out $(CI_SIGNOFF_DIR)/ci-early)

CI_STEPS := function bench flow gate floorplan equiv early
CI_LOG := $(BUILD)/ci.log

# The function checks, the bench and the flow share nothing, so they run side
# by side; the four steps on the placed design follow the flow, also side by
# side. Each step's output is printed whole when it ends.
ci-parallel: ci-function ci-bench ci-placed

ci-placed: ci-flow
	@$(SUBMAKE) -O ci-gate ci-floorplan ci-equiv ci-early

ci:
	@mkdir -p $(BUILD); start=$$(date +%s); \
	{ $(SUBMAKE) -j 4 -O ci-parallel; echo $$? > $(CI_LOG).status; } 2>&1 | tee $(CI_LOG); \
	passed=$$(grep -c '^ci: .* passed in ' $(CI_LOG)); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: all steps in $$(( $$(date +%s) - start )) s"; echo "ci: $$passed passed, $$failed failed"; \
	[ "$$(cat $(CI_LOG).status)" = 0 ] && [ $$failed = 0 ]

.PHONY: ci ci-parallel ci-placed ci-function ci-bench ci-flow ci-gate ci-floorplan ci-equiv ci-early
