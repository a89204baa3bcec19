# ----------------------------------------------------------------------------
# rules.mk    make targets of the slice wb_slice
# ----------------------------------------------------------------------------

SLICE          := wb_slice
SLICE_BUILD    := build/$(SLICE)
SLICE_DESIGN   := designs/$(SLICE).json
SLICE_SDC_DIR  := constraints/$(SLICE)
SLICE_FLOW     := flow/$(SLICE)

# Sources: the design JSON's list, else the RTL folders
ifneq ($(wildcard $(SLICE_DESIGN)),)
SLICE_RTL := $(shell python3 scripts/design_files.py $(SLICE_DESIGN))
else
SLICE_RTL := $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv)
endif
SLICE_PARAMS ?=

SLICE_SDC_FILES := $(wildcard $(SLICE_SDC_DIR)/*.sdc)
SLICE_FLOW_SDC  := $(SLICE_SDC_DIR)/flow.sdc
SLICE_LIB_TCL   := $(wildcard flow/lib/*.tcl)

# Settings of every layout step of the slice
$(SLICE_BUILD)/%: export FLOW_BLOCK    := $(SLICE)
$(SLICE_BUILD)/%: export FLOW_BUILD    := $(SLICE_BUILD)
$(SLICE_BUILD)/%: export FLOW_SDC      := $(SLICE_FLOW_SDC)
$(SLICE_BUILD)/%: export FLOW_NETLIST  := $(SLICE_BUILD)/1_synth.v
$(SLICE_BUILD)/%: export FLOW_SETTINGS := $(SLICE_FLOW)/setup.tcl

$(SLICE_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/1_synth.key: FORCE $(MACRO_VIEWS) | $(SLICE_BUILD)
	@scripts/stage_key.sh $@ $(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl tools/tools.mk \
	  $(call macro_lib,SS) '$(call kit_libs,SS)' '$(KIT_DONT_USE_SYNTH)' 'params $(SLICE_PARAMS)'

$(SLICE_BUILD)/1_synth.v: SYNTH_TOP        = $(SLICE)
$(SLICE_BUILD)/1_synth.v: SYNTH_FILES      = $(SLICE_RTL)
$(SLICE_BUILD)/1_synth.v: SYNTH_PARAMS     = $(SLICE_PARAMS)
$(SLICE_BUILD)/1_synth.v: SYNTH_LIBS       = $(call kit_libs,SS) $(call macro_lib,SS)
$(SLICE_BUILD)/1_synth.v: SYNTH_SDC        = $(SLICE_FLOW_SDC)
$(SLICE_BUILD)/1_synth.v: SYNTH_SDC_DIR    = /opt/signoff
$(SLICE_BUILD)/1_synth.v: SYNTH_DONT_USE   = $(KIT_DONT_USE_SYNTH)
$(SLICE_BUILD)/1_synth.v: SYNTH_PORT_BUFFERS = no
$(SLICE_BUILD)/1_synth.v: SYNTH_PORT_CLOCK = registers
$(SLICE_BUILD)/1_synth.v: SYNTH_NETLIST    = $(SLICE_BUILD)/1_synth.v
$(SLICE_BUILD)/1_synth.v: SYNTH_STAGES     = $(SLICE_BUILD)/1_synth_stages
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.key
	rm -rf $(SYNTH_STAGES)
	$(call synthesize,$(SLICE_BUILD)/1_synth.log)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each key holds the content of the stage's inputs: the netlist for the
# floorplan, the key of the stage before for the others.

SLICE_COMMON := $(SLICE_LIB_TCL) $(SLICE_FLOW)/setup.tcl $(SLICE_SDC_FILES) tools/tools.mk \
  $(wildcard $(PNR_HOOKS)) flow/lib/asap7.mk

$(SLICE_BUILD)/2_floorplan.key: $(SLICE_BUILD)/1_synth.v FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/scan_swap.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/3_pdn.key: $(SLICE_BUILD)/2_floorplan.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/4_global.key: $(SLICE_BUILD)/3_pdn.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/global.tcl $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/5_place.key: $(SLICE_BUILD)/4_global.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/place.tcl $(SLICE_COMMON)

# Placement runs on eight pinned threads
SLICE_PLACE_THREADS := 8
SLICE_PLACE_CPUS    := 4-11

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.key
	$(call pnr,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_BUILD)/2_floorplan.log)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.key $(SLICE_BUILD)/2_floorplan.odb
	$(call pnr,$(SLICE_FLOW)/pdn.tcl,$(SLICE_BUILD)/3_pdn.log)

$(SLICE_BUILD)/4_global.odb $(SLICE_BUILD)/4_global.def $(SLICE_BUILD)/4_global.v &: \
  $(SLICE_BUILD)/4_global.key $(SLICE_BUILD)/3_pdn.odb
	$(call pnr_checked,$(SLICE_FLOW)/global.tcl,$(SLICE_BUILD)/4_global.log,$(SLICE_PLACE_THREADS),$(SLICE_PLACE_CPUS))

$(SLICE_BUILD)/5_place.odb $(SLICE_BUILD)/5_place.def $(SLICE_BUILD)/5_place.v &: \
  $(SLICE_BUILD)/5_place.key $(SLICE_BUILD)/4_global.odb
	$(call pnr,$(SLICE_FLOW)/place.tcl,$(SLICE_BUILD)/5_place.log,$(SLICE_PLACE_THREADS),$(SLICE_PLACE_CPUS))

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------
# The stages after placement, on the same eight threads. The final stage
# (6_final) is the ECO's routed database, which sign-off and the views read.

$(SLICE_BUILD)/6_1_cts.key: $(SLICE_BUILD)/5_place.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/cts.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/6_2_groute.key: $(SLICE_BUILD)/6_1_cts.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/groute.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/6_3_route.key: $(SLICE_BUILD)/6_2_groute.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/route.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/6_final.key: $(SLICE_BUILD)/6_3_route.key FORCE
	@scripts/stage_key.sh $@ $< $(SLICE_FLOW)/eco.tcl $(SLICE_COMMON)

$(SLICE_BUILD)/6_1_cts.odb $(SLICE_BUILD)/6_1_cts.def &: $(SLICE_BUILD)/6_1_cts.key $(SLICE_BUILD)/5_place.odb
	$(call pnr,$(SLICE_FLOW)/cts.tcl,$(SLICE_BUILD)/6_1_cts.log,$(SLICE_PLACE_THREADS),$(SLICE_PLACE_CPUS))

$(SLICE_BUILD)/6_2_groute.odb: $(SLICE_BUILD)/6_2_groute.key $(SLICE_BUILD)/6_1_cts.odb
	$(call pnr,$(SLICE_FLOW)/groute.tcl,$(SLICE_BUILD)/6_2_groute.log,$(SLICE_PLACE_THREADS),$(SLICE_PLACE_CPUS))

$(SLICE_BUILD)/6_3_route.odb $(SLICE_BUILD)/6_3_route.def &: $(SLICE_BUILD)/6_3_route.key $(SLICE_BUILD)/6_2_groute.odb
	$(call pnr,$(SLICE_FLOW)/route.tcl,$(SLICE_BUILD)/6_3_route.log,$(SLICE_PLACE_THREADS),$(SLICE_PLACE_CPUS))

$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef &: \
  $(SLICE_BUILD)/6_final.key $(SLICE_BUILD)/6_3_route.odb
	$(call pnr,$(SLICE_FLOW)/eco.tcl,$(SLICE_BUILD)/6_final.log,$(SLICE_PLACE_THREADS),$(SLICE_PLACE_CPUS))

# GDS: the routed DEF merged with the cells' layouts by KLayout. The
# register-file macro has no layout in the kit and stays an empty cell.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def scripts/stream_gds.py
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $< --tech $(KIT_LAYOUT) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MACRO_LEF) --gds $(KIT_CELL_GDS) \
	  --allow-empty '$(MACRO_NAME)' --out $@ >$(@:.gds=_gds.log) 2>&1 || { cat $(@:.gds=_gds.log); exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each corner's timing model is written in a session of its own, from an SDC
# without input drivers, on the final routed database and its extraction.
# These views are an input of the top's layout and of its sign-off, and
# they stay on the router's extraction (6_final.spef): written from the
# kit-rule extraction (6_final.rcx.spef) they move some arcs by up to 25 ps,
# and the top laid out against them missed flat timing by 0.6 ps
# (runs/2026-12-21-extraction.rst). The flat timing of the top reads the
# kit-rule extraction of both levels.

SLICE_VIEWS := $(SLICE_BUILD)/views/$(SLICE).lef \
  $(foreach corner,ss tt ff,$(SLICE_BUILD)/views/$(SLICE)_$(corner).lib)

$(SLICE_BUILD)/views/%: export FLOW_DB = $(SLICE_BUILD)/6_final.odb
$(SLICE_BUILD)/views/%: export FLOW_SPEF = $(SLICE_BUILD)/6_final.spef
$(SLICE_BUILD)/views/%: export FLOW_VIEW = $@
$(SLICE_BUILD)/views/%: export FLOW_VIEW_SDC = $(SLICE_SDC_DIR)/views.sdc
$(SLICE_BUILD)/views/$(SLICE)_ss.lib: export FLOW_CORNER = SS
$(SLICE_BUILD)/views/$(SLICE)_tt.lib: export FLOW_CORNER = TT
$(SLICE_BUILD)/views/$(SLICE)_ff.lib: export FLOW_CORNER = FF

$(SLICE_BUILD)/views/$(SLICE)_%.lib: $(SLICE_BUILD)/6_final.odb flow/lib/views.tcl $(SLICE_SDC_DIR)/views.sdc
	mkdir -p $(@D)
	$(call pnr,flow/lib/views.tcl,$(@:.lib=.log))

# The abstract's supply shapes go in pieces of 10 um, so that the top's
# drop analysis takes each slice's current along its straps and not at
# their centres. The cuts stand midway between the top's M7 straps, which
# run at 1 and 6 um modulo 10 um (the top's pdn_m7_offset and pitch) over
# slice columns at these x origins (the top's floorplan). They copy the
# top's values and must follow them: the script refuses cuts near the
# straps given here, not near the top's real ones.
SLICE_SUPPLY_CUT_PITCH := 10.0
SLICE_SUPPLY_CUT_PHASE := 5.0
SLICE_TOP_STRAPS       := 1.0 6.0
SLICE_TOP_ORIGINS      := 29.808 154.224 278.640 403.056

$(SLICE_BUILD)/views/$(SLICE).lef: $(SLICE_BUILD)/6_final.odb flow/lib/abstract.tcl scripts/split_supply_pins.py
	mkdir -p $(@D)
	$(call pnr,flow/lib/abstract.tcl,$(@:.lef=_lef.log))
	python3 scripts/split_supply_pins.py --lef $@ --pitch $(SLICE_SUPPLY_CUT_PITCH) \
	  --phase $(SLICE_SUPPLY_CUT_PHASE) --straps $(SLICE_TOP_STRAPS) --origins $(SLICE_TOP_ORIGINS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# OpenROAD draws the placed DEF; 32 colours keep the file small enough to
# commit.

$(SLICE_BUILD)/5_place.png: $(SLICE_BUILD)/5_place.def flow/lib/image.tcl
	FLOW_DEF=$< FLOW_IMAGE=$(@:.png=_full.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl >$(@:.png=_image.log) 2>&1 \
	  || { tail -20 $(@:.png=_image.log); exit 1; }
	magick $(@:.png=_full.png) -colors 32 -define png:compression-level=9 $@

# The routed slice with its signal and clock wires
$(SLICE_BUILD)/6_final.png: $(SLICE_BUILD)/6_final.def flow/lib/image.tcl
	FLOW_DEF=$< FLOW_IMAGE=$(@:.png=_full.png) FLOW_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl >$(@:.png=_image.log) 2>&1 \
	  || { tail -20 $(@:.png=_image.log); exit 1; }
	magick $(@:.png=_full.png) -colors 32 -define png:compression-level=9 $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/5_place.equiv.v: $(SLICE_BUILD)/5_place.v scripts/drop_ports.py
	python3 scripts/drop_ports.py $< $@ scan_out

$(SLICE_BUILD)/4_global.equiv.v: $(SLICE_BUILD)/4_global.v scripts/drop_ports.py
	python3 scripts/drop_ports.py $< $@ scan_out

# $(call slice_equiv,STAGE)
slice_equiv = $(call equivalence,$(SLICE_BUILD)/equiv_$(1),$(SLICE),$(SLICE_RTL),$(SLICE_PARAMS),\
  $(SLICE_BUILD)/$(1).equiv.v,$(call kit_libs,SS) $(call macro_lib,SS),$(SLICE_BUILD)/1_synth_stages,\
  scan_out,scan_en=0)

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice views-slice \
  early-slice equiv-slice check-slice image-slice image-final-slice signoff-slice \
  ci-slice ci-slice-equiv ci-slice-check

synth-slice: $(SLICE_BUILD)/1_synth.v
floorplan-slice: $(SLICE_BUILD)/3_pdn.odb
place-slice: $(SLICE_BUILD)/5_place.odb
cts-slice: $(SLICE_BUILD)/6_1_cts.odb
route-slice: $(SLICE_BUILD)/6_3_route.odb
final-slice: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds
views-slice: $(SLICE_VIEWS)
image-slice: $(SLICE_BUILD)/5_place.png
image-final-slice: $(SLICE_BUILD)/6_final.png

# Whole sign-off of the final layout; it takes many minutes and most of the
# memory, so it runs alone
signoff-slice: $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds
	signoff run signoff/$(SLICE).toml

early-slice: $(SLICE_BUILD)/5_place.def
	signoff run signoff/$(SLICE).toml --early $<

equiv-slice: $(SLICE_BUILD)/5_place.equiv.v
	mkdir -p $(SLICE_BUILD)/equiv_5_place
	$(call slice_equiv,5_place)

check-slice: $(SLICE_BUILD)/5_place.def
	python3 scripts/check_floorplan.py --def $< --settings $(SLICE_FLOW)/setup.tcl \
	  --lef $(KIT_CELL_LEFS) $(MACRO_LEF)

# CI: through global placement with the stage's own checks, then
# equivalence of that netlist, then the floorplan and early sign-off checks
ci: ci-slice
ci-slice: ci-slice-check
ci-slice-equiv: $(SLICE_BUILD)/4_global.equiv.v
	mkdir -p $(SLICE_BUILD)/equiv_4_global
	$(call slice_equiv,4_global)
ci-slice-check: ci-slice-equiv
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/4_global.def --settings $(SLICE_FLOW)/setup.tcl \
	  --lef $(KIT_CELL_LEFS) $(MACRO_LEF) --stage global
	signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/4_global.def
