# ----------------------------------------------------------------------------
# rules.mk    hand-off views of each level
# ----------------------------------------------------------------------------
# Collects the final views that chip integration takes under build/handoff:
# GDS, LEF, Liberty by corner, netlist, parasitics and the constraints of
# every mode.

HANDOFF       := build/handoff
HANDOFF_VIEWS := $(HANDOFF)/views

# The levels' rules are read after this file, so prerequisites expand late
# and the top's view names are spelled out
.SECONDEXPANSION:

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# $(call handoff_sums,DIR) lists the folder's files with their checksums
handoff_sums = cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum >SHA256SUMS

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The slice's flow writes its abstract and timing models for the top.

handoff-slice: $$(SLICE_BUILD)/6_final.gds $$(SLICE_BUILD)/6_final.v $$(SLICE_BUILD)/6_final.spef $$(SLICE_VIEWS)
	rm -rf $(HANDOFF)/$(SLICE)
	mkdir -p $(HANDOFF)/$(SLICE)/sdc
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/$(SLICE)/$(SLICE).gds
	cp $(SLICE_BUILD)/6_final.v $(HANDOFF)/$(SLICE)/$(SLICE).v
	cp $(SLICE_BUILD)/6_final.spef $(HANDOFF)/$(SLICE)/$(SLICE).spef
	cp $(filter %.lef %.lib,$(SLICE_VIEWS)) $(HANDOFF)/$(SLICE)/
	cp $(SLICE_SDC_DIR)/*.sdc $(HANDOFF)/$(SLICE)/sdc/
	$(call handoff_sums,$(HANDOFF)/$(SLICE))
	@echo "hand-off: $(HANDOFF)/$(SLICE)"

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# The scripts of flow/lib write them, with the slices read as macros. The
# views' SDC stays out of constraints/nemunas_wb, where every SDC counts into
# the top's stage keys and a new one would restart its layout.

HANDOFF_TOP_SDC   := flow/handoff/top_views.sdc
HANDOFF_TOP_LEF   := $(HANDOFF_VIEWS)/nemunas_wb.lef
HANDOFF_TOP_LIBS  := $(foreach corner,ss tt ff,$(HANDOFF_VIEWS)/nemunas_wb_$(corner).lib)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS)

# Cores apart from the layout runs
HANDOFF_THREADS := 4
HANDOFF_CPUS    := 12-14

$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_BLOCK    = $(TOP)
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_BUILD    = $(TOP_BUILD)
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_SDC      = $(TOP_FLOW_SDC)
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_SETTINGS = $(TOP_FLOW)/setup.tcl
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_DB       = $(TOP_BUILD)/6_final.odb
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_SPEF     = $(TOP_BUILD)/6_final.spef
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_VIEW     = $@
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_VIEW_SDC = $(HANDOFF_TOP_SDC)
$(HANDOFF_VIEWS)/nemunas_wb%: export MACRO_LEFS    = $(MACRO_LEF) $(TOP_SLICE_LEF)
$(HANDOFF_VIEWS)/nemunas_wb%: export MACRO_LIBS_SS = $(call macro_lib,SS) $(call top_slice_lib,SS)
$(HANDOFF_VIEWS)/nemunas_wb%: export MACRO_LIBS_TT = $(call macro_lib,TT) $(call top_slice_lib,TT)
$(HANDOFF_VIEWS)/nemunas_wb%: export MACRO_LIBS_FF = $(call macro_lib,FF) $(call top_slice_lib,FF)
$(HANDOFF_VIEWS)/nemunas_wb_ss.lib: export FLOW_CORNER = SS
$(HANDOFF_VIEWS)/nemunas_wb_tt.lib: export FLOW_CORNER = TT
$(HANDOFF_VIEWS)/nemunas_wb_ff.lib: export FLOW_CORNER = FF

# Each corner in a session of its own, on the routed top and its extraction
$(HANDOFF_TOP_LIBS): $(HANDOFF_VIEWS)/nemunas_wb_%.lib: $$(TOP_BUILD)/6_final.odb $$(TOP_BUILD)/6_final.spef \
  $$(TOP_SLICE_FILES) $$(MACRO_VIEWS) $$(TOP_SDC_FILES) $(HANDOFF_TOP_SDC) flow/lib/views.tcl
	mkdir -p $(@D)
	$(call pnr,flow/lib/views.tcl,$(@:.lib=.log),$(HANDOFF_THREADS),$(HANDOFF_CPUS))

$(HANDOFF_TOP_LEF): $$(TOP_BUILD)/6_final.odb $$(TOP_SLICE_LEF) flow/lib/abstract.tcl
	mkdir -p $(@D)
	$(call pnr,flow/lib/abstract.tcl,$(@:.lef=_lef.log),$(HANDOFF_THREADS),$(HANDOFF_CPUS))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The extraction rules of the kit have one corner, so one SPEF serves SS, TT
# and FF.

handoff-top: $$(TOP_BUILD)/6_final.gds $$(TOP_BUILD)/6_final.v $$(TOP_BUILD)/6_final.spef $(HANDOFF_TOP_VIEWS)
	rm -rf $(HANDOFF)/$(TOP)
	mkdir -p $(HANDOFF)/$(TOP)/sdc
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/$(TOP)/$(TOP).spef
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/$(TOP)/
	cp $(TOP_SDC_DIR)/*.sdc $(HANDOFF)/$(TOP)/sdc/
	cp $(HANDOFF_TOP_SDC) $(HANDOFF)/$(TOP)/sdc/views.sdc
	$(call handoff_sums,$(HANDOFF)/$(TOP))
	@echo "hand-off: $(HANDOFF)/$(TOP)"
