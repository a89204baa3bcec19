# ----------------------------------------------------------------------------
# rules.mk    targets that continuous integration runs
# ----------------------------------------------------------------------------
# The order is cheapest first. Each target writes its own sign-off folder,
# since a sign-off run empties the folder it writes.

CI_OUT := build/signoff

# The levels' rules are read after this file, so prerequisites expand late
.SECONDEXPANSION:

.PHONY: ci-function ci-slice-design ci-early-top

# Testbench, coverage, mutants and the design files of both levels
ci-function:
	signoff run signoff/nemunas_wb.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci.function
	signoff run signoff/wb_slice.toml --only lock,design --out $(CI_OUT)/ci.slice-design

# The top's constraints against its limits, on its synthesized netlist
ci-early-top: $$(TOP_BUILD)/1_synth.v
	signoff run signoff/nemunas_wb.toml --early $(TOP_BUILD)/1_synth.v --out $(CI_OUT)/ci.early-top
