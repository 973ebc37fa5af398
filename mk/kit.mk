KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR := $(KIT_DIR)/lef
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# derived technology
TECH_DIR := $(BUILD)/tech
TECH_LEF := $(TECH_DIR)/asap7_tech_m7.lef
SET_RC := $(TECH_DIR)/asap7_setRC_m7.tcl

# standard cells, LVT first
VT_TAGS := L SL
VT_NAMES := LVT SLVT
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

kit_libs = $(foreach vt,$(VT_NAMES),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)

# cells the kit keeps out of mapping
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# macros, typical view only
MACROS := fakeram_256x128 fakeram_256x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

$(TECH_LEF) $(SET_RC) &: flow/tech/derive_tech.tcl $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl
	tclsh flow/tech/derive_tech.tcl $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl $(TECH_DIR)

tech: $(TECH_LEF) $(SET_RC)

.PHONY: tech
