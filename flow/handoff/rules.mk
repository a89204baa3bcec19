# ----------------------------------------------------------------------------
# rules.mk    hand-off views of each level
# ----------------------------------------------------------------------------
# Collects the final views that chip integration takes under build/handoff:
# GDS, LEF, Liberty by corner, netlist, parasitics (the kit's rules, as
# sign-off extracts them) and the constraints of every mode.

HANDOFF       := build/handoff
HANDOFF_VIEWS := $(HANDOFF)/views

# The levels' rules are read after this file, so prerequisites expand late
# and the top's view names are spelled out
.SECONDEXPANSION:

.PHONY: handoff handoff-slice handoff-top handoff-check handoff-check-planted

handoff: handoff-slice handoff-top

# $(call handoff_sums,DIR) lists the folder's files with their checksums
handoff_sums = cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum >SHA256SUMS

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The slice's flow writes its abstract and timing models for the top.

handoff-slice: $$(SLICE_BUILD)/6_final.gds $$(SLICE_BUILD)/6_final.v $$(SLICE_BUILD)/6_final.rcx.spef $$(SLICE_VIEWS)
	rm -rf $(HANDOFF)/$(SLICE)
	mkdir -p $(HANDOFF)/$(SLICE)/sdc
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/$(SLICE)/$(SLICE).gds
	cp $(SLICE_BUILD)/6_final.v $(HANDOFF)/$(SLICE)/$(SLICE).v
	cp $(SLICE_BUILD)/6_final.rcx.spef $(HANDOFF)/$(SLICE)/$(SLICE).spef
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
$(HANDOFF_VIEWS)/nemunas_wb%: export FLOW_SPEF     = $(TOP_BUILD)/6_final.rcx.spef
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
$(HANDOFF_TOP_LIBS): $(HANDOFF_VIEWS)/nemunas_wb_%.lib: $$(TOP_BUILD)/6_final.odb $$(TOP_BUILD)/6_final.rcx.spef \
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

handoff-top: $$(TOP_BUILD)/6_final.gds $$(TOP_BUILD)/6_final.v $$(TOP_BUILD)/6_final.rcx.spef $(HANDOFF_TOP_VIEWS)
	rm -rf $(HANDOFF)/$(TOP)
	mkdir -p $(HANDOFF)/$(TOP)/sdc
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(TOP_BUILD)/6_final.rcx.spef $(HANDOFF)/$(TOP)/$(TOP).spef
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/$(TOP)/
	cp $(TOP_SDC_DIR)/*.sdc $(HANDOFF)/$(TOP)/sdc/
	cp $(HANDOFF_TOP_SDC) $(HANDOFF)/$(TOP)/sdc/views.sdc
	$(call handoff_sums,$(HANDOFF)/$(TOP))
	@echo "hand-off: $(HANDOFF)/$(TOP)"

# ----------------------------------------------------------------------------
# Checks of the top's views
# ----------------------------------------------------------------------------
# The abstract against the routed DEF, and each corner's timing model against
# the port slacks of a sign-off run on the same layout, in func mode, whose
# constraints the models take. Sign-off's slack check alone gives them:
#   signoff run signoff/nemunas_wb.toml --only slack --out build/signoff/handoff_slack
# Sign-off counts each port budget from one reference register and credits
# the clock tree that it shares with the port's register, where the models
# count from the clock pin. A port may therefore differ from the others by
# the spread of the registers' clock arrivals that sign-off lists.

HANDOFF_CHECKS  := build/checks/handoff
HANDOFF_SIGNOFF ?= build/signoff/handoff_slack

# $(call handoff_abstract,LEF,LOG) and $(call handoff_timing,LIB,CORNER,OUT),
# which writes OUT.log and a table of every port, OUT.tsv
handoff_abstract = python3 scripts/check_views.py abstract --lef $(1) --def $(TOP_BUILD)/6_final.def \
  --tech-lef $(KIT_TECH_LEF) --macro $(TOP) >$(2) 2>&1
handoff_timing = python3 scripts/check_views.py timing --lib $(1) --cell $(TOP) \
  --facts $(HANDOFF_SIGNOFF)/timing/func/$(2)/sta.tsv --layout $(TOP_BUILD)/6_final.def \
  --driver-lib $(call kit_libs,$(2)) --table $(3).tsv >$(3).log 2>&1
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Every check runs; the target fails if any of them failed
handoff-check: $(HANDOFF_TOP_VIEWS) $$(TOP_BUILD)/6_final.def
	@mkdir -p $(HANDOFF_CHECKS); failed=""; \
	$(call handoff_abstract,$(HANDOFF_TOP_LEF),$(HANDOFF_CHECKS)/abstract.log) || failed="$$failed abstract"; \
	grep -v ': layer ' $(HANDOFF_CHECKS)/abstract.log; \
	$(foreach corner,SS TT FF,\
	  $(call handoff_timing,$(HANDOFF_VIEWS)/nemunas_wb_$(call handoff_lower,$(corner)).lib,$(corner),$(HANDOFF_CHECKS)/timing_$(call handoff_lower,$(corner))) \
	    || failed="$$failed timing_$(call handoff_lower,$(corner))"; \
	  head -20 $(HANDOFF_CHECKS)/timing_$(call handoff_lower,$(corner)).log;) \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every check passed"

# Each check on a copy with one planted fault, which it must find: a pin
# moved by one M3 track, and one arc of hold_alu[0] 100 ps late at SS
HANDOFF_PLANTED := $(HANDOFF_CHECKS)/planted

handoff-check-planted: $(HANDOFF_TOP_VIEWS) $$(TOP_BUILD)/6_final.def
	@mkdir -p $(HANDOFF_PLANTED); failed=""; \
	python3 scripts/plant_view_fault.py lef --in $(HANDOFF_TOP_LEF) --out $(HANDOFF_PLANTED)/$(TOP).lef \
	  --pin 'alu_addr[0]' --dx 0.036 || exit 1; \
	python3 scripts/plant_view_fault.py lib --in $(HANDOFF_VIEWS)/nemunas_wb_ss.lib \
	  --out $(HANDOFF_PLANTED)/nemunas_wb_ss.lib --pin 'hold_alu[0]' --delta 100 || exit 1; \
	$(call handoff_abstract,$(HANDOFF_PLANTED)/$(TOP).lef,$(HANDOFF_PLANTED)/abstract.log); status=$$?; \
	grep -v ': layer ' $(HANDOFF_PLANTED)/abstract.log; [ $$status -eq 1 ] || failed="$$failed abstract"; \
	$(call handoff_timing,$(HANDOFF_PLANTED)/nemunas_wb_ss.lib,SS,$(HANDOFF_PLANTED)/timing_ss); status=$$?; \
	head -20 $(HANDOFF_PLANTED)/timing_ss.log; [ $$status -eq 1 ] || failed="$$failed timing_ss"; \
	if [ -n "$$failed" ]; then echo "handoff-check-planted: not found:$$failed"; exit 1; fi; \
	echo "handoff-check-planted: every planted fault was found"
