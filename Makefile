# birjand-prs slice: RTL to sign-off
BUILD ?= build
TOP := prs_slice
THREADS ?= 4

.DEFAULT_GOAL := help

help:
	@echo "targets: model bench synth floorplan place checks equiv early signoff ci"

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: help
