# ----------------------------------------------------------------------------
# rules.mk    hand-off views of each level
# ----------------------------------------------------------------------------
# Collects the final views that chip integration takes under build/handoff:
# GDS, LEF, Liberty by corner, netlist, parasitics and the constraints of
# every mode.

HANDOFF := build/handoff

# The levels' rules are read after this file, so prerequisites expand late
.SECONDEXPANSION:

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

handoff-slice: $$(SLICE_BUILD)/6_final.gds $$(SLICE_BUILD)/6_final.v $$(SLICE_BUILD)/6_final.spef $$(SLICE_VIEWS)
	rm -rf $(HANDOFF)/$(SLICE)
	mkdir -p $(HANDOFF)/$(SLICE)/sdc
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/$(SLICE)/$(SLICE).gds
	cp $(SLICE_BUILD)/6_final.v $(HANDOFF)/$(SLICE)/$(SLICE).v
	cp $(SLICE_BUILD)/6_final.spef $(HANDOFF)/$(SLICE)/$(SLICE).spef
	cp $(filter %.lef %.lib,$(SLICE_VIEWS)) $(HANDOFF)/$(SLICE)/
	cp $(SLICE_SDC_DIR)/*.sdc $(HANDOFF)/$(SLICE)/sdc/
	@echo "hand-off: $(HANDOFF)/$(SLICE)"

# The top's final stage is named by its own rules
handoff-top: $$(TOP_BUILD)/6_final.gds $$(TOP_BUILD)/6_final.v $$(TOP_BUILD)/6_final.spef
	rm -rf $(HANDOFF)/$(TOP)
	mkdir -p $(HANDOFF)/$(TOP)/sdc
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/$(TOP)/$(TOP).spef
	cp $(TOP_SDC_DIR)/*.sdc $(HANDOFF)/$(TOP)/sdc/
	@echo "hand-off: $(HANDOFF)/$(TOP)"
