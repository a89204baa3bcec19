# ----------------------------------------------------------------------------
# rules.mk    own clock check of the routed top
# ----------------------------------------------------------------------------
# One timing session a corner. Every corner runs, and the target fails if
# any of them misses or cannot run.

CLOCKS_STAGE   ?= 6_final
CLOCKS_MODE    ?= func
CLOCKS_CORNERS ?= SS TT FF
CLOCKS_DB      ?= build/nemunas_wb/$(CLOCKS_STAGE).odb
CLOCKS_SPEF    ?= build/nemunas_wb/$(CLOCKS_STAGE).spef
CLOCKS_BUILD   ?= $(CHECKS_BUILD)/clocks-top/$(CLOCKS_STAGE)/$(CLOCKS_MODE)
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

.PHONY: clocks-top $(addprefix clocks-top-,$(CLOCKS_CORNERS))

clocks-top:
	$(call check_inputs,$(CLOCKS_DB) $(CLOCKS_SPEF) $(TOP_SLICE_FILES) $(MACRO_VIEWS))
	@mkdir -p $(CLOCKS_BUILD)
	@failed=""; \
	for corner in $(CLOCKS_CORNERS); do \
	  $(MAKE) --no-print-directory clocks-top-$$corner || failed="$$failed $$corner"; \
	done; \
	cat $(foreach corner,$(CLOCKS_CORNERS),$(CLOCKS_BUILD)/$(corner).rpt) >$(CLOCKS_BUILD)/report.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "clocks-top: failed at$$failed ($(CLOCKS_BUILD))"; exit 1; fi; \
	echo "clocks-top: every corner passed ($(CLOCKS_BUILD)/report.txt)"

clocks-top-%: export CLOCKS_BLOCK = nemunas_wb
clocks-top-%: export CLOCKS_MODE := $(CLOCKS_MODE)
clocks-top-%: export CLOCKS_SDC = constraints/nemunas_wb/$(CLOCKS_MODE).sdc
clocks-top-%: export CLOCKS_CORNER = $*
clocks-top-%: export CLOCKS_DB := $(CLOCKS_DB)
clocks-top-%: export CLOCKS_SPEF := $(CLOCKS_SPEF)
clocks-top-%: export CLOCKS_REPORT = $(CLOCKS_BUILD)/$*.rpt
clocks-top-%: export CLOCKS_SLEW_CORNER := $(CLOCKS_SLEW_CORNER)
clocks-top-%: export CLOCKS_SLEW_LIMIT := $(CLOCKS_SLEW_LIMIT)
clocks-top-%: export CLOCKS_SKEW_SHARE := $(CLOCKS_SKEW_SHARE)
clocks-top-%: export CLOCKS_SKEW_FLOOR := $(CLOCKS_SKEW_FLOOR)
clocks-top-%: export CLOCKS_PLANT := $(CLOCKS_PLANT)
clocks-top-%: export CLOCKS_BLOCK_LEFS := $(TOP_SLICE_LEF)
clocks-top-%: export CLOCKS_BLOCK_LIBS_SS := $(call top_slice_lib,SS)
clocks-top-%: export CLOCKS_BLOCK_LIBS_TT := $(call top_slice_lib,TT)
clocks-top-%: export CLOCKS_BLOCK_LIBS_FF := $(call top_slice_lib,FF)

$(addprefix clocks-top-,$(CLOCKS_CORNERS)): clocks-top-%:
	@mkdir -p $(CLOCKS_BUILD)
	@rm -f $(CLOCKS_REPORT)
	$(call pnr,flow/timing/clocks.tcl,$(CLOCKS_BUILD)/$*.log,1,$(CLOCKS_CPUS))
	@grep '^clocks:' $(CLOCKS_BUILD)/$*.log
