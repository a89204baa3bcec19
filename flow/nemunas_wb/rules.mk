# ----------------------------------------------------------------------------
# rules.mk    make targets of the top level nemunas_wb
# ----------------------------------------------------------------------------

TOP          := nemunas_wb
TOP_BUILD    := build/$(TOP)
TOP_DESIGN   := designs/$(TOP).json
TOP_SDC_DIR  := constraints/$(TOP)
TOP_FLOW     := flow/$(TOP)

# Sources
# The slice's RTL is read only for its ports: it stays a black box.
ifneq ($(wildcard $(TOP_DESIGN)),)
TOP_RTL := $(shell python3 scripts/design_files.py $(TOP_DESIGN))
else
TOP_RTL := $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
endif

# Slice views: the routed slice's abstract and timing models, which the
# slice's rules make. TOP_SLICE_VIEWS may name another folder with the same
# four files.
TOP_SLICE       := wb_slice
TOP_SLICE_VIEWS ?= build/$(TOP_SLICE)/views
TOP_SLICE_LEF   := $(TOP_SLICE_VIEWS)/$(TOP_SLICE).lef
top_slice_lib    = $(TOP_SLICE_VIEWS)/$(TOP_SLICE)_$(shell echo $(1) | tr A-Z a-z).lib
TOP_SLICE_FILES := $(TOP_SLICE_LEF) $(foreach corner,SS TT FF,$(call top_slice_lib,$(corner)))

# The slice's chain lengths, which the head segments make up to one length
TOP_SLICE_STITCH_LOG ?= build/$(TOP_SLICE)/4_global.log

TOP_SDC_FILES := $(wildcard $(TOP_SDC_DIR)/*.sdc)
TOP_FLOW_SDC  := $(TOP_SDC_DIR)/func.sdc

# Synthesis times the capture mode, which holds every register to the 1 ns
# clock, those of the tck domain too, and the mission paths as func does
TOP_SYNTH_SDC := $(TOP_SDC_DIR)/capture.sdc

# The TAP's registers reset asynchronously and TDO changes on the falling
# edge, so the top keeps those flops that the slice bars.
TOP_DONT_USE_SYNTH := $(filter-out DFFASRHQN* DFFLQ*,$(KIT_DONT_USE_SYNTH))

# Settings of every layout step of the top. The slice's own steps, which the
# top's targets may start, set their FLOW_* values for themselves, and the
# slice views go by names of the top's own.
$(TOP_BUILD)/%: export FLOW_BLOCK     := $(TOP)
$(TOP_BUILD)/%: export FLOW_BUILD     := $(TOP_BUILD)
$(TOP_BUILD)/%: export FLOW_SDC       := $(TOP_FLOW_SDC)
$(TOP_BUILD)/%: export FLOW_NETLIST   := $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/%: export FLOW_SETTINGS  := $(TOP_FLOW)/setup.tcl
$(TOP_BUILD)/%: export TOP_SLICE_LEF  := $(TOP_SLICE_LEF)
$(TOP_BUILD)/%: export TOP_SLICE_LIB_SS := $(call top_slice_lib,SS)
$(TOP_BUILD)/%: export TOP_SLICE_LIB_TT := $(call top_slice_lib,TT)
$(TOP_BUILD)/%: export TOP_SLICE_LIB_FF := $(call top_slice_lib,FF)
$(TOP_BUILD)/%: export TOP_SLICE_STITCH_LOG := $(TOP_SLICE_STITCH_LOG)

$(TOP_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.key: FORCE $(TOP_SLICE_FILES) $(MACRO_VIEWS) | $(TOP_BUILD)
	@scripts/stage_key.sh $@ $(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TOP_FLOW)/rules.mk \
	  $(call top_slice_lib,SS) '$(call kit_libs,SS)' '$(TOP_DONT_USE_SYNTH)'

$(TOP_BUILD)/1_synth.v: private SYNTH_TOP        = $(TOP)
$(TOP_BUILD)/1_synth.v: private SYNTH_FILES      = $(TOP_RTL)
$(TOP_BUILD)/1_synth.v: private SYNTH_PARAMS     =
$(TOP_BUILD)/1_synth.v: private SYNTH_LIBS       = $(call kit_libs,SS) $(call top_slice_lib,SS)
$(TOP_BUILD)/1_synth.v: private SYNTH_SDC        = $(TOP_SYNTH_SDC)
$(TOP_BUILD)/1_synth.v: private SYNTH_SDC_DIR    = /opt/signoff
$(TOP_BUILD)/1_synth.v: private SYNTH_DONT_USE   = $(TOP_DONT_USE_SYNTH)
$(TOP_BUILD)/1_synth.v: private SYNTH_BLACKBOXES = $(TOP_SLICE)
$(TOP_BUILD)/1_synth.v: private SYNTH_PORT_CLOCK = registers
$(TOP_BUILD)/1_synth.v: private SYNTH_NETLIST    = $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: private SYNTH_STAGES     = $(TOP_BUILD)/1_synth_stages
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.key
	rm -rf $(SYNTH_STAGES)
	$(call synthesize,$(TOP_BUILD)/1_synth.log)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each key holds the content of the stage's inputs: the netlist for the
# floorplan, the key of the stage before for the others.

TOP_COMMON := $(wildcard flow/lib/*.tcl) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC_FILES) \
  tools/tools.mk $(wildcard $(PNR_HOOKS)) flow/lib/asap7.mk $(TOP_SLICE_FILES)

$(TOP_BUILD)/2_floorplan.key: $(TOP_BUILD)/1_synth.v FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_COMMON)

$(TOP_BUILD)/3_pdn.key: $(TOP_BUILD)/2_floorplan.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)

$(TOP_BUILD)/4_place.key: $(TOP_BUILD)/3_pdn.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_COMMON) \
	  $(TOP_SLICE_STITCH_LOG)

# Layout runs on eight pinned threads
TOP_THREADS := 8
TOP_CPUS    := 4-11

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.key
	$(call pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/2_floorplan.log,$(TOP_THREADS),$(TOP_CPUS))

$(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/3_pdn.def &: $(TOP_BUILD)/3_pdn.key $(TOP_BUILD)/2_floorplan.odb
	$(call pnr,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/3_pdn.log,$(TOP_THREADS),$(TOP_CPUS))

$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def $(TOP_BUILD)/4_place.v &: \
  $(TOP_BUILD)/4_place.key $(TOP_BUILD)/3_pdn.odb
	$(call pnr,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/4_place.log,$(TOP_THREADS),$(TOP_CPUS))

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------
# The tree and its repair in func mode, then hold repair in shift and in
# capture, each in a session of its own with that mode's constraints. On
# the routed database the ECO runs the same way: hold in shift, hold in
# capture, then setup and hold in func. The final stage (6_final) is the
# func ECO's routed database.

$(TOP_BUILD)/6_1_cts.key: $(TOP_BUILD)/4_place.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/cts.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_1_shift.key: $(TOP_BUILD)/6_1_cts.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/cts_mode.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_1_capture.key: $(TOP_BUILD)/6_1_shift.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/cts_mode.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_2_groute.key: $(TOP_BUILD)/6_1_capture.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/groute.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_3_route.key: $(TOP_BUILD)/6_2_groute.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/route.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_4_shift.key: $(TOP_BUILD)/6_3_route.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/eco.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_5_capture.key: $(TOP_BUILD)/6_4_shift.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/eco.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_final.key: $(TOP_BUILD)/6_5_capture.key FORCE
	@scripts/stage_key.sh $@ $< $(TOP_FLOW)/eco.tcl $(TOP_COMMON)

$(TOP_BUILD)/6_1_cts.odb $(TOP_BUILD)/6_1_cts.def &: $(TOP_BUILD)/6_1_cts.key $(TOP_BUILD)/4_place.odb
	$(call pnr,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/6_1_cts.log,$(TOP_THREADS),$(TOP_CPUS))

$(TOP_BUILD)/6_1_shift.odb: export FLOW_SDC  := $(TOP_SDC_DIR)/shift.sdc
$(TOP_BUILD)/6_1_shift.odb: export FLOW_FROM := 6_1_cts
$(TOP_BUILD)/6_1_shift.odb: export FLOW_TO   := 6_1_shift
$(TOP_BUILD)/6_1_shift.odb: $(TOP_BUILD)/6_1_shift.key $(TOP_BUILD)/6_1_cts.odb
	$(call pnr,$(TOP_FLOW)/cts_mode.tcl,$(TOP_BUILD)/6_1_shift.log,$(TOP_THREADS),$(TOP_CPUS))

$(TOP_BUILD)/6_1_capture.odb: export FLOW_SDC  := $(TOP_SDC_DIR)/capture.sdc
$(TOP_BUILD)/6_1_capture.odb: export FLOW_FROM := 6_1_shift
$(TOP_BUILD)/6_1_capture.odb: export FLOW_TO   := 6_1_capture
$(TOP_BUILD)/6_1_capture.odb: $(TOP_BUILD)/6_1_capture.key $(TOP_BUILD)/6_1_shift.odb
	$(call pnr,$(TOP_FLOW)/cts_mode.tcl,$(TOP_BUILD)/6_1_capture.log,$(TOP_THREADS),$(TOP_CPUS))

$(TOP_BUILD)/6_2_groute.odb: $(TOP_BUILD)/6_2_groute.key $(TOP_BUILD)/6_1_capture.odb
	$(call pnr,$(TOP_FLOW)/groute.tcl,$(TOP_BUILD)/6_2_groute.log,$(TOP_THREADS),$(TOP_CPUS))

$(TOP_BUILD)/6_3_route.odb $(TOP_BUILD)/6_3_route.def &: $(TOP_BUILD)/6_3_route.key $(TOP_BUILD)/6_2_groute.odb
	$(call pnr,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/6_3_route.log,$(TOP_THREADS),$(TOP_CPUS))

# $(call top_eco_mode,STAGE,MODE,FROM) repairs hold in MODE on the routed
# database of stage FROM
define top_eco_mode
$(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).spef: export FLOW_SDC  := $(TOP_SDC_DIR)/$(2).sdc
$(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).spef: export FLOW_FROM := $(3)
$(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).spef: export FLOW_TO   := $(1)
$(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).spef: export FLOW_ECO_REPAIRS := hold
$(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).spef &: $(TOP_BUILD)/$(1).key $(TOP_BUILD)/$(3).odb
	$$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/$(1).log,$(TOP_THREADS),$(TOP_CPUS))
endef

$(eval $(call top_eco_mode,6_4_shift,shift,6_3_route))
$(eval $(call top_eco_mode,6_5_capture,capture,6_4_shift))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: export FLOW_FROM := 6_5_capture
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: export FLOW_TO   := 6_final
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: export FLOW_ECO_REPAIRS := power edits setup hold
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: \
  $(TOP_BUILD)/6_final.key $(TOP_BUILD)/6_5_capture.odb
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/6_final.log,$(TOP_THREADS),$(TOP_CPUS))

# GDS: the routed DEF merged with the cells' and the slice's layouts. The
# slice's GDS is the slice's own build, which a clean make of the top
# builds first.
TOP_SLICE_GDS ?= build/$(TOP_SLICE)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def scripts/stream_gds.py $(TOP_SLICE_GDS)
	$(call check_inputs,$(TOP_SLICE_GDS))
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $< --tech $(KIT_LAYOUT) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MACRO_LEF) $(TOP_SLICE_LEF) \
	  --gds $(KIT_CELL_GDS) $(TOP_SLICE_GDS) \
	  --allow-empty '$(MACRO_NAME)' --out $@ >$(@:.gds=_gds.log) 2>&1 || { cat $(@:.gds=_gds.log); exit 1; }

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# OpenROAD draws the placed DEF; half the size and 32 colours keep the file
# small enough to commit.

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.def $(TOP_FLOW)/image.tcl
	FLOW_DEF=$< FLOW_IMAGE=$(@:.png=_full.png) TOP_SLICE_LEF=$(TOP_SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(TOP_FLOW)/image.tcl >$(@:.png=_image.log) 2>&1 \
	  || { tail -20 $(@:.png=_image.log); exit 1; }
	magick $(@:.png=_full.png) -resize 50% -colors 32 -define png:compression-level=9 $@

# The routed top with its signal and clock wires
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/image.tcl
	FLOW_DEF=$< FLOW_IMAGE=$(@:.png=_full.png) FLOW_IMAGE_WIRES=1 TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(TOP_FLOW)/image.tcl >$(@:.png=_image.log) 2>&1 \
	  || { tail -20 $(@:.png=_image.log); exit 1; }
	magick $(@:.png=_full.png) -resize 50% -colors 32 -define png:compression-level=9 $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top early-top check-top image-top \
  image-final-top signoff-top

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
cts-top: $(TOP_BUILD)/6_1_capture.odb
route-top: $(TOP_BUILD)/6_3_route.odb
final-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
image-top: $(TOP_BUILD)/4_place.png
image-final-top: $(TOP_BUILD)/6_final.png

# Whole sign-off of the final layout, after the slice's own, every check of
# the configuration in one run; it takes most of the machine at first and
# some three and a half hours in all, most of it the timing audits, which
# run two modes at a time. TOP_SIGNOFF_ARGS adds options, such as --record
# after a change that moves the top's figures.
TOP_SIGNOFF_ARGS ?=

signoff-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds
	signoff run signoff/$(TOP).toml $(TOP_SIGNOFF_ARGS)

# Constraints and taps before routing, on the placed DEF
early-top: $(TOP_BUILD)/4_place.def
	signoff run signoff/$(TOP).toml --early $<

# Outline, slices, pins, regions and the drop muxes against the settings
check-top: $(TOP_BUILD)/4_place.def
	python3 scripts/check_top.py --def $< --settings $(TOP_FLOW)/setup.tcl --slice-lef $(TOP_SLICE_LEF)
