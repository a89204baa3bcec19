# ----------------------------------------------------------------------------
# rules.mk    extraction of the routed levels, and timing searches of the top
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
