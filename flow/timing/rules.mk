# ----------------------------------------------------------------------------
# rules.mk    extraction of the routed levels, own clock check and timing
#             searches of the top
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Extraction by the kit's rules
# ----------------------------------------------------------------------------
# The layout stages time on the router's own extraction. On the routed top
# that gave a median 9% more capacitance a net than the open extractor with
# the kit's rules file and via resistances, and 25 to 35 ps more on the long
# buffered paths to two scan outputs (runs/2026-12-21-extraction.rst). Every
# view, hand-off file and timing check of a routed level therefore takes
# 6_final.rcx.spef, written here by the open extractor from the routed DEF
# with the kit's rules and the kit's via resistances.

EXTRACT_CPUS ?= 12-14

# $(call extract_rc,DEF,SPEF,MACRO_LEFS)
define extract_rc
@echo "extraction: $(1) -> $(2)"
@env EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) MACRO_LEFS='$(3)' \
  taskset -c $(EXTRACT_CPUS) openroad -exit -no_splash -threads 1 flow/timing/extract.tcl >$(2:.spef=.log) 2>&1 \
  || { tail -20 $(2:.spef=.log); exit 1; }
endef

build/wb_slice/%.rcx.spef: build/wb_slice/%.def flow/timing/extract.tcl
	$(call extract_rc,$<,$@,$(MACRO_LEF))

build/nemunas_wb/%.rcx.spef: build/nemunas_wb/%.def flow/timing/extract.tcl $$(TOP_SLICE_LEF)
	$(call extract_rc,$<,$@,$(MACRO_LEF) $(TOP_SLICE_LEF))

# ----------------------------------------------------------------------------
# Own clock check
# ----------------------------------------------------------------------------
# One timing session a mode and corner. Every session runs, and the target
# fails if any of them misses or cannot run.

CLOCKS_STAGE   ?= 6_final
CLOCKS_MODES   ?= func mbist shift capture tap
CLOCKS_CORNERS ?= SS TT FF
CLOCKS_DB      ?= build/nemunas_wb/$(CLOCKS_STAGE).odb
CLOCKS_SPEF    ?= build/nemunas_wb/$(CLOCKS_STAGE).rcx.spef
CLOCKS_BUILD   ?= $(CHECKS_BUILD)/clocks-top/$(CLOCKS_STAGE)
CLOCKS_CPUS    ?= 12-14

# Limits of the sign-off clocks check on ASAP7 (its help on timing): clock
# pins at most 60 ps of slew at the typical corner, and port registers
# within 5% of their clock's period of the mean arrival, or 30 ps where
# that is more
CLOCKS_SLEW_CORNER ?= TT
CLOCKS_SLEW_LIMIT  ?= 60
CLOCKS_SKEW_SHARE  ?= 0.05
CLOCKS_SKEW_FLOOR  ?= 30

# The clock (clk) whose first register, by name, has its clock pin moved
# onto the port's net in the check's own session, to see the check fail
CLOCKS_PLANT ?=

.PHONY: clocks-top clocks-top-one

clocks-top:
	$(call check_inputs,$(CLOCKS_DB) $(CLOCKS_SPEF) $(TOP_SLICE_FILES) $(MACRO_VIEWS))
	@mkdir -p $(CLOCKS_BUILD)
	@failed=""; \
	for mode in $(CLOCKS_MODES); do \
	  for corner in $(CLOCKS_CORNERS); do \
	    $(MAKE) --no-print-directory clocks-top-one CLOCKS_MODE=$$mode CLOCKS_CORNER=$$corner \
	      || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	for mode in $(CLOCKS_MODES); do \
	  for corner in $(CLOCKS_CORNERS); do \
	    cat $(CLOCKS_BUILD)/$$mode/$$corner.rpt 2>/dev/null || echo "$$mode $$corner: no report"; \
	  done; \
	done >$(CLOCKS_BUILD)/report.txt; \
	if [ -n "$$failed" ]; then echo "clocks-top: failed in$$failed ($(CLOCKS_BUILD)/report.txt)"; exit 1; fi; \
	echo "clocks-top: every mode and corner passed ($(CLOCKS_BUILD)/report.txt)"

clocks-top-one: export CLOCKS_BLOCK = nemunas_wb
clocks-top-one: export CLOCKS_MODE := $(CLOCKS_MODE)
clocks-top-one: export CLOCKS_SDC = constraints/nemunas_wb/$(CLOCKS_MODE).sdc
clocks-top-one: export CLOCKS_CORNER := $(CLOCKS_CORNER)
clocks-top-one: export CLOCKS_DB := $(CLOCKS_DB)
clocks-top-one: export CLOCKS_SPEF := $(CLOCKS_SPEF)
clocks-top-one: export CLOCKS_REPORT = $(CLOCKS_BUILD)/$(CLOCKS_MODE)/$(CLOCKS_CORNER).rpt
clocks-top-one: export CLOCKS_SLEW_CORNER := $(CLOCKS_SLEW_CORNER)
clocks-top-one: export CLOCKS_SLEW_LIMIT := $(CLOCKS_SLEW_LIMIT)
clocks-top-one: export CLOCKS_SKEW_SHARE := $(CLOCKS_SKEW_SHARE)
clocks-top-one: export CLOCKS_SKEW_FLOOR := $(CLOCKS_SKEW_FLOOR)
clocks-top-one: export CLOCKS_PLANT := $(CLOCKS_PLANT)
clocks-top-one: export CLOCKS_BLOCK_LEFS := $(TOP_SLICE_LEF)
clocks-top-one: export CLOCKS_BLOCK_LIBS_SS := $(call top_slice_lib,SS)
clocks-top-one: export CLOCKS_BLOCK_LIBS_TT := $(call top_slice_lib,TT)
clocks-top-one: export CLOCKS_BLOCK_LIBS_FF := $(call top_slice_lib,FF)

clocks-top-one:
	@mkdir -p $(CLOCKS_BUILD)/$(CLOCKS_MODE)
	@rm -f $(CLOCKS_REPORT)
	$(call pnr,flow/timing/clocks.tcl,$(CLOCKS_BUILD)/$(CLOCKS_MODE)/$(CLOCKS_CORNER).log,1,$(CLOCKS_CPUS))
	@grep '^clocks:' $(CLOCKS_BUILD)/$(CLOCKS_MODE)/$(CLOCKS_CORNER).log

# ----------------------------------------------------------------------------
# Price of port searches
# ----------------------------------------------------------------------------
# Times searches from and to a sample of the top's ports at SS, as sign-off's
# timing audit makes them, in the open timer on one thread. SEARCH_SDC may
# name a copy of a mode's constraints under build/.

SEARCH_SDC    ?= constraints/nemunas_wb/func.sdc
SEARCH_SAMPLE ?= 200
SEARCH_BUILD  ?= $(CHECKS_BUILD)/port-search
SEARCH_CPU    ?= 12

.PHONY: port-search-top

port-search-top: export SEARCH_SDC := $(SEARCH_SDC)
port-search-top: export SEARCH_SAMPLE := $(SEARCH_SAMPLE)
port-search-top: export SEARCH_DEF := build/nemunas_wb/6_final.def
port-search-top: export SEARCH_SPEF := build/nemunas_wb/6_final.rcx.spef
port-search-top: export SEARCH_BLOCK_LEF := $(TOP_SLICE_LEF)
port-search-top: export SEARCH_BLOCK_LIB_SS := $(call top_slice_lib,SS)

port-search-top:
	$(call check_inputs,$(SEARCH_DEF) $(SEARCH_SPEF) $(SEARCH_SDC) $(TOP_SLICE_FILES))
	@mkdir -p $(SEARCH_BUILD)
	taskset -c $(SEARCH_CPU) openroad -no_splash -no_init -threads 1 -exit flow/timing/port_search.tcl \
	  >$(SEARCH_BUILD)/$(notdir $(basename $(SEARCH_SDC))).log 2>&1 \
	  || { tail -20 $(SEARCH_BUILD)/$(notdir $(basename $(SEARCH_SDC))).log; exit 1; }
	@grep '^port_search:' $(SEARCH_BUILD)/$(notdir $(basename $(SEARCH_SDC))).log
