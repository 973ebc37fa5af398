SYNTH_DIR ?= $(BUILD)/synth
SYNTH_FILES ?= rtl/files.f
SYNTH_SDC ?= constraints/func.sdc

# Flops without a scan twin are barred, since every flop is swapped to SDFHx1 after the floorplan.
# SLVT flops, latches and clock cells are barred too, which keeps sequential and clock cells in LVT.
SYNTH_DONT_USE := $(KIT_DONT_USE) DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL CKINVDC*_ASAP7_75t_SL

SYNTH_SOURCES := $(SYNTH_FILES) $(wildcard $(dir $(SYNTH_FILES))*.sv $(dir $(SYNTH_FILES))*.svh)

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/sources.f &: tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_SDC) $(TECH_LEF) $(SET_RC)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES=$(SYNTH_FILES) SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' LIBS_SS='$(LIBS_SS)' MACRO_LIBS='$(MACRO_LIBS)' \
	TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' SET_RC=$(SET_RC) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/units.rpt
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

synth: $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
