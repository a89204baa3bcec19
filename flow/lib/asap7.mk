# ----------------------------------------------------------------------------
# asap7.mk    ASAP7 files and cell choices shared by every block
# ----------------------------------------------------------------------------

KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(KIT_DIR)/lib/NLDM
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_TRACKS   := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RC       := $(KIT_DIR)/setRC.tcl
KIT_RCX      := $(KIT_DIR)/rcx_patterns.rules
KIT_LAYOUT   := $(KIT_DIR)/KLayout/asap7.lyt
KIT_SITE     := asap7sc7p5t

# Threshold flavours: LVT first, so that it gives flops, ties and taps
KIT_VTS      := LVT SLVT
KIT_VT_TAGS  := L SL

KIT_CELL_LEFS := $(foreach tag,$(KIT_VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_CELL_GDS  := $(foreach tag,$(KIT_VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# $(call kit_libs,CORNER) gives the standard-cell Liberty of SS, TT or FF
kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# Register-file macro: the kit's LEF and run-time Liberty views
MACRO_NAME  := fakeregfile_64x64
MACRO_LEF   := $(KIT_DIR)/lef/$(MACRO_NAME).lef
VIEWS_DIR   := build/views
macro_lib    = $(VIEWS_DIR)/$(MACRO_NAME)_$(shell echo $(1) | tr A-Z a-z).lib
MACRO_VIEWS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(MACRO_NAME)_$(corner).lib)

$(MACRO_VIEWS) &: scripts/macro_views.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/macro_views.py --kit-lib $(KIT_LIB_DIR) --out $(VIEWS_DIR) >$(VIEWS_DIR)/macro_views.log 2>&1 \
	  || { cat $(VIEWS_DIR)/macro_views.log; exit 1; }

# Cells kept out of synthesis and repair
# Flops without a scan twin (DFFHQx4, falling-edge and set/reset flops),
# latches and the large clock gates that the RTL does not instantiate. The
# scan flops are barred in synthesis only, because they are swapped in after
# the floorplan.
KIT_DONT_USE_LAYOUT := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC_*
KIT_DONT_USE_SYNTH  := $(KIT_DONT_USE_LAYOUT) SDFH*

# Scan swap: each plain flop and its scan twin
KIT_SCAN_SWAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

KIT_TAP_CELL  := TAPCELL_ASAP7_75t_L

# Layout scripts read these from the environment
export KIT_TECH_LEF KIT_TRACKS KIT_RC KIT_RCX KIT_SITE KIT_TAP_CELL KIT_SCAN_SWAP
export KIT_CELL_LEFS := $(KIT_CELL_LEFS)
export KIT_LIBS_SS   := $(call kit_libs,SS)
export KIT_LIBS_TT   := $(call kit_libs,TT)
export KIT_LIBS_FF   := $(call kit_libs,FF)
export KIT_DONT_USE  := $(KIT_DONT_USE_LAYOUT)
export MACRO_LEFS    := $(MACRO_LEF)
export MACRO_LIBS_SS := $(call macro_lib,SS)
export MACRO_LIBS_TT := $(call macro_lib,TT)
export MACRO_LIBS_FF := $(call macro_lib,FF)
