# whole sign-off from a clean checkout
SIGNOFF_OUT ?= $(BUILD)/signoff/prs_slice
SIGNOFF_CORES ?= 8
# --record writes runs/signoff.csv from a run that ends with a verdict
SIGNOFF_FLAGS ?=

OWN_CHECKS := check-floorplan check-floorplan-fault check-gds check-gds-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault check-handoff check-handoff-fault

# The layout is built to GDS and the hand-off views first, then the project's
# own checks run, and the sign-off command judges the result last. A failing
# own check stops the run before the sign-off.
signoff: tech synth floorplan pdn place scan cts route eco gds final-pictures handoff
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	signoff run signoff/prs_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

.PHONY: signoff
