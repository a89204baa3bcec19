# ----------------------------------------------------------------------------
# rules.mk    hand-off views of each level
# ----------------------------------------------------------------------------
# Collects the final views that chip integration takes under build/handoff:
# GDS, LEF, Liberty by corner, netlist, parasitics (the kit's rules, as
# sign-off extracts them) and one plain SDC a mode, which names no file.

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

handoff-slice: $$(SLICE_BUILD)/6_final.gds $$(SLICE_BUILD)/6_final.v $$(SLICE_BUILD)/6_final.rcx.spef $$(SLICE_VIEWS) \
  $$(filter $$(HANDOFF_SDC)/wb_slice/%,$$(HANDOFF_SDC_FILES))
	rm -rf $(HANDOFF)/$(SLICE)
	mkdir -p $(HANDOFF)/$(SLICE)/sdc
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/$(SLICE)/$(SLICE).gds
	cp $(SLICE_BUILD)/6_final.v $(HANDOFF)/$(SLICE)/$(SLICE).v
	cp $(SLICE_BUILD)/6_final.rcx.spef $(HANDOFF)/$(SLICE)/$(SLICE).spef
	cp $(filter %.lef %.lib,$(SLICE_VIEWS)) $(HANDOFF)/$(SLICE)/
	cp $(HANDOFF_SDC)/$(SLICE)/sdc/*.sdc $(HANDOFF)/$(SLICE)/sdc/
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

handoff-top: $$(TOP_BUILD)/6_final.gds $$(TOP_BUILD)/6_final.v $$(TOP_BUILD)/6_final.rcx.spef $(HANDOFF_TOP_VIEWS) \
  $$(filter $$(HANDOFF_SDC)/nemunas_wb/%,$$(HANDOFF_SDC_FILES))
	rm -rf $(HANDOFF)/$(TOP)
	mkdir -p $(HANDOFF)/$(TOP)/sdc
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(TOP_BUILD)/6_final.rcx.spef $(HANDOFF)/$(TOP)/$(TOP).spef
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/$(TOP)/
	cp $(HANDOFF_SDC)/$(TOP)/sdc/*.sdc $(HANDOFF)/$(TOP)/sdc/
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

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# The project's mode SDCs count the port budgets from a reference register
# that the sign-off command's helper picks on the routed layout. The hand-off
# folder takes plain files instead, one a mode and corner (MODE_CORNER.sdc):
# the project's files inlined, and each budget's clock and reference pin
# written out as the helper gave them on this layout at that corner, timed
# in a session of its own as sign-off times it; the register nearest the
# mean differs between corners. The check then times the routed block under
# both SDCs at every corner and wants the same slack at every port.

HANDOFF_SDC         := build/handoff_sdc
HANDOFF_SDC_CORNERS := ss tt ff
HANDOFF_SDC_MODES_nemunas_wb := func mbist shift capture tap
HANDOFF_SDC_MODES_wb_slice := func mbist shift capture
HANDOFF_SDC_HELPER  := /opt/signoff/sdc.tcl
HANDOFF_SDC_LEVELS  := wb_slice nemunas_wb

# Each level's routed database, extraction and views; the levels' rules
# are read after this file, so these expand late
HANDOFF_SDC_BUILD_nemunas_wb = $(TOP_BUILD)
HANDOFF_SDC_BUILD_wb_slice   = $(SLICE_BUILD)
HANDOFF_SDC_DEPS_nemunas_wb = $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.rcx.spef $(TOP_SLICE_FILES) $(MACRO_VIEWS) $(TOP_SDC_FILES) \
  $(HANDOFF_ICG_LIBS)
HANDOFF_SDC_DEPS_wb_slice   = $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.rcx.spef $(MACRO_VIEWS) $(SLICE_SDC_FILES) \
  $(HANDOFF_ICG_LIBS)

$(HANDOFF_SDC)/nemunas_wb/%: export FLOW_BLOCK    = $(TOP)
$(HANDOFF_SDC)/nemunas_wb/%: export FLOW_BUILD    = $(TOP_BUILD)
$(HANDOFF_SDC)/nemunas_wb/%: export FLOW_SDC      = $(TOP_FLOW_SDC)
$(HANDOFF_SDC)/nemunas_wb/%: export FLOW_SETTINGS = $(TOP_FLOW)/setup.tcl
$(HANDOFF_SDC)/nemunas_wb/%: export FLOW_DEF      = $(TOP_BUILD)/6_final.def
$(HANDOFF_SDC)/nemunas_wb/%: export FLOW_SPEF     = $(TOP_BUILD)/6_final.rcx.spef
$(HANDOFF_SDC)/nemunas_wb/%: export MACRO_LEFS    = $(MACRO_LEF) $(TOP_SLICE_LEF)
$(HANDOFF_SDC)/nemunas_wb/%: export MACRO_LIBS_SS = $(call macro_lib,SS) $(call top_slice_lib,SS)
$(HANDOFF_SDC)/nemunas_wb/%: export MACRO_LIBS_TT = $(call macro_lib,TT) $(call top_slice_lib,TT)
$(HANDOFF_SDC)/nemunas_wb/%: export MACRO_LIBS_FF = $(call macro_lib,FF) $(call top_slice_lib,FF)

$(HANDOFF_SDC)/wb_slice/%: export FLOW_BLOCK    = $(SLICE)
$(HANDOFF_SDC)/wb_slice/%: export FLOW_BUILD    = $(SLICE_BUILD)
$(HANDOFF_SDC)/wb_slice/%: export FLOW_SDC      = $(SLICE_FLOW_SDC)
$(HANDOFF_SDC)/wb_slice/%: export FLOW_SETTINGS = $(SLICE_FLOW)/setup.tcl
$(HANDOFF_SDC)/wb_slice/%: export FLOW_DEF      = $(SLICE_BUILD)/6_final.def
$(HANDOFF_SDC)/wb_slice/%: export FLOW_SPEF     = $(SLICE_BUILD)/6_final.rcx.spef

$(HANDOFF_SDC)/%: export PORT_HELPER = $(HANDOFF_SDC_HELPER)

# The kit's clock gates pass the clock under a condition that the open
# timer drops where the scan enable is held at 1, so that in shift no clock
# reaches the registers behind them and the helper's mean moves. These
# sessions read a run-time copy of the sequential libraries whose gates pass
# it in every mode (scripts/icg_liberty.py).
HANDOFF_ICG_DIR := build/views/icg
handoff_kit_libs = $(foreach lib,$(call kit_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_ICG_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_ICG_LIBS = $(filter $(HANDOFF_ICG_DIR)/%,$(foreach corner,SS TT FF,$(call handoff_kit_libs,$(corner))))

$(HANDOFF_ICG_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/icg_liberty.py --in $< --out $@

$(HANDOFF_SDC)/%: export KIT_LIBS_SS = $(call handoff_kit_libs,SS)
$(HANDOFF_SDC)/%: export KIT_LIBS_TT = $(call handoff_kit_libs,TT)
$(HANDOFF_SDC)/%: export KIT_LIBS_FF = $(call handoff_kit_libs,FF)

handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# $(call handoff_timer,LOG): one session of flow/handoff/port_slack.tcl in
# the open timer, which sign-off times with. The layout tool's timer picked
# other reference registers than sign-off's helper does in sign-off's own
# run, so the hand-off SDCs take the open timer's.
define handoff_timer
@echo "timing: flow/handoff/port_slack.tcl -> $(1)"
@taskset -c $(HANDOFF_CPUS) openroad -exit -no_splash -threads 1 flow/handoff/port_slack.tcl >$(1) 2>&1 \
  || { tail -20 $(1); exit 1; }
@! grep -m5 -i 'not found\|^Error' $(1) || { echo "timing: $(1) names what the SDC matches nothing or ends in an error"; exit 1; }
@grep -q '^port_slack: .* ports at ' $(1) || { echo "timing: $(1) has no port table"; exit 1; }
endef

# $(call handoff_sdc_runs,LEVEL,MODE,CORNER): the project's SDC timed and
# its budgets resolved (MODE_CORNER.project.*), and the written SDC timed
# (MODE_CORNER.handoff.tsv)
define handoff_sdc_runs
$(HANDOFF_SDC)/$(1)/$(2)_$(3).project.tsv $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins: export PORT_SDC = constraints/$(1)/$(2).sdc
$(HANDOFF_SDC)/$(1)/$(2)_$(3).project.tsv $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins: export PORT_OUT = $(HANDOFF_SDC)/$(1)/$(2)_$(3).project
$(HANDOFF_SDC)/$(1)/$(2)_$(3).project.tsv $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins: export PORT_RESOLVE = 1
$(HANDOFF_SDC)/$(1)/$(2)_$(3).project.tsv $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins: export FLOW_CORNER = $(call handoff_upper,$(3))
$(HANDOFF_SDC)/$(1)/$(2)_$(3).project.tsv $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins &: \
  $$$$(HANDOFF_SDC_DEPS_$(1)) flow/handoff/port_slack.tcl
	@mkdir -p $$(@D)
	$$(call handoff_timer,$(HANDOFF_SDC)/$(1)/$(2)_$(3).project.log)

$(HANDOFF_SDC)/$(1)/$(2)_$(3).handoff.tsv: export PORT_SDC = $(HANDOFF_SDC)/$(1)/sdc/$(2)_$(3).sdc
$(HANDOFF_SDC)/$(1)/$(2)_$(3).handoff.tsv: export PORT_OUT = $(HANDOFF_SDC)/$(1)/$(2)_$(3).handoff
$(HANDOFF_SDC)/$(1)/$(2)_$(3).handoff.tsv: export FLOW_CORNER = $(call handoff_upper,$(3))
$(HANDOFF_SDC)/$(1)/$(2)_$(3).handoff.tsv: $$$$(HANDOFF_SDC_DEPS_$(1)) flow/handoff/port_slack.tcl $(HANDOFF_SDC)/$(1)/sdc/$(2)_$(3).sdc
	$$(call handoff_timer,$(HANDOFF_SDC)/$(1)/$(2)_$(3).handoff.log)
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_runs,$(level),$(mode),$(corner))))))

# $(call handoff_sdc_write,LEVEL,MODE,CORNER): the hand-off SDC of a mode at
# one corner, from that corner's answers
define handoff_sdc_write
$(HANDOFF_SDC)/$(1)/sdc/$(2)_$(3).sdc: $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins \
  constraints/$(1)/$(2).sdc scripts/handoff_sdc.py $$$$(HANDOFF_SDC_DEPS_$(1))
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py write --sdc constraints/$(1)/$(2).sdc --mode $(2) --corner $(call handoff_upper,$(3)) \
	  --helper $(HANDOFF_SDC_HELPER) --layout $$(HANDOFF_SDC_BUILD_$(1))/6_final.def \
	  --pins $(HANDOFF_SDC)/$(1)/$(2)_$(3).project.pins --out $$@
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_write,$(level),$(mode),$(corner))))))

# Every level's SDCs and the slack tables that compare them
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC)/$(level)/sdc/$(mode)_$(corner).sdc)))
HANDOFF_SDC_TABLES = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(foreach kind,project handoff,$(HANDOFF_SDC)/$(level)/$(mode)_$(corner).$(kind).tsv))))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-planted
handoff-sdc: $(HANDOFF_SDC_FILES)

# The routed levels timed under the project's SDC and under the hand-off
# SDC, every mode at every corner: each port's setup and hold slack must be
# the same. Every comparison runs; the target fails if any of them failed.
handoff-sdc-check: $(HANDOFF_SDC_TABLES)
	@failed=""; \
	$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  python3 scripts/handoff_sdc.py compare --label $(level)/$(mode)/$(corner) \
	    --project $(HANDOFF_SDC)/$(level)/$(mode)_$(corner).project.tsv \
	    --handoff $(HANDOFF_SDC)/$(level)/$(mode)_$(corner).handoff.tsv || failed="$$failed $(level)/$(mode)/$(corner)";))) \
	if [ -n "$$failed" ]; then echo "handoff-sdc-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-sdc-check: every port of every mode and corner has the same slack"

# The check on a planted fault, which it must find: the return inputs'
# budget of the top's func SDC raised from 450 to 460 ps, timed at SS
HANDOFF_SDC_PLANTED := $(HANDOFF_SDC)/nemunas_wb/planted

$(HANDOFF_SDC_PLANTED)/func_ss.sdc: $(HANDOFF_SDC)/nemunas_wb/sdc/func_ss.sdc
	@mkdir -p $(@D)
	sed 's/\[port_budget 450 /[port_budget 460 /' $< >$@
	@! cmp -s $< $@ || { echo "handoff-sdc-check-planted: the fault was not planted"; exit 1; }

$(HANDOFF_SDC_PLANTED)/func_ss.handoff.tsv: export PORT_SDC = $(HANDOFF_SDC_PLANTED)/func_ss.sdc
$(HANDOFF_SDC_PLANTED)/func_ss.handoff.tsv: export PORT_OUT = $(HANDOFF_SDC_PLANTED)/func_ss.handoff
$(HANDOFF_SDC_PLANTED)/func_ss.handoff.tsv: export FLOW_CORNER = SS
# The top's session settings come with the folder
$(HANDOFF_SDC_PLANTED)/func_ss.handoff.tsv: $(HANDOFF_SDC_PLANTED)/func_ss.sdc $$(HANDOFF_SDC_DEPS_nemunas_wb) flow/handoff/port_slack.tcl
	$(call handoff_timer,$(HANDOFF_SDC_PLANTED)/func_ss.handoff.log)

handoff-sdc-check-planted: $(HANDOFF_SDC_PLANTED)/func_ss.handoff.tsv $(HANDOFF_SDC)/nemunas_wb/func_ss.project.tsv
	@python3 scripts/handoff_sdc.py compare --label planted --project $(HANDOFF_SDC)/nemunas_wb/func_ss.project.tsv \
	  --handoff $(HANDOFF_SDC_PLANTED)/func_ss.handoff.tsv; status=$$?; \
	if [ $$status -ne 1 ]; then echo "handoff-sdc-check-planted: not found (exit $$status)"; exit 1; fi; \
	echo "handoff-sdc-check-planted: the planted fault was found"
