# birjand-prs slice: RTL to sign-off
BUILD ?= build
TOP := prs_slice
THREADS ?= 4

.DEFAULT_GOAL := help

help:
	@echo "targets: tech synth floorplan pdn place scan cts route eco gds handoff bench model equiv ci signoff"

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: help
