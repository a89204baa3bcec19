# ----------------------------------------------------------------------------
# rules.mk    scan, MBIST, reset and threshold checks of the netlists
# ----------------------------------------------------------------------------
# These targets read what the flow has built and start no flow step, so a
# netlist or layout that is missing fails the check. Each stage can be
# chosen on the command line (CHECK_SLICE_STAGE=6_final), and each check
# keeps its results in a folder named after the stage.

CHECKS_BUILD := build/checks

CHECK_SLICE_STAGE ?= 5_place
CHECK_TOP_STAGE   ?= 4_place

CHECK_SLICE_NETLIST    ?= build/wb_slice/$(CHECK_SLICE_STAGE).v
CHECK_SLICE_DEF        ?= build/wb_slice/$(CHECK_SLICE_STAGE).def
CHECK_SLICE_STITCH_LOG ?= build/wb_slice/4_global.log
CHECK_TOP_NETLIST      ?= build/nemunas_wb/$(CHECK_TOP_STAGE).v
CHECK_TOP_DEF          ?= build/nemunas_wb/$(CHECK_TOP_STAGE).def
CHECK_TOP_STITCH_LOG   ?= build/nemunas_wb/4_place.log

# Sources of the top's RTL: the design JSON's list, else the RTL folders
CHECK_TOP_RTL ?= $(if $(wildcard designs/nemunas_wb.json),\
  $(shell python3 scripts/design_files.py designs/nemunas_wb.json),\
  $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv))

# The threshold limit is the slice's layout setting, for the top too
CHECK_VT_SETTINGS := flow/wb_slice/setup.tcl

CHECK_CELLS       := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECK_MACRO_MODEL := tb/models/fakeregfile_64x64.sv
CHECK_LIBS         = $(call kit_libs,TT)
CHECK_SIM_MODELS  := $(CHECK_CELLS) $(CHECK_MACRO_MODEL)
CHECK_INCLUDES    := +incdir+tests/common

# Plusargs added to every run, for example a macro fault that no run
# expects (CHECK_SIM_ARGS=+mbist_fault=u_sram_d2)
CHECK_SIM_ARGS ?=

.PHONY: scan-slice scan-top mbist-slice mbist-top reset-x vt-slice vt-top checks-slice

checks-slice: scan-slice mbist-slice reset-x vt-slice

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --models $(KIT_DIR)/verilog/stdcell --out $@

# $(call check_inputs,FILES) stops with the first file that is missing
check_inputs = @for file in $(1); do [ -f $$file ] || { echo "check: no $$file; build it first"; exit 1; }; done

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(call scan_check,NAME,TOP,NETLISTS,STITCH_LOG,OPTIONS[,JUDGE_OPTIONS])
# Every chain must be within 2% of one length (specification, section 12).

CHECK_SCAN_BALANCE := 0.02

define scan_check
$(call check_inputs,$(3) $(4))
@mkdir -p $(CHECKS_BUILD)/$(1)
python3 scripts/scan_chains.py trace --netlist $(3) --top $(2) --lib $(CHECK_LIBS) \
  --stitch-log $(4) --balance $(CHECK_SCAN_BALANCE) $(5) --out $(CHECKS_BUILD)/$(1)
$(call simulate_netlist,scan_shift_tb,$(CHECK_SIM_MODELS) $(3) tests/scan/scan_shift_tb.sv,$(CHECKS_BUILD)/$(1)/shift.log,$(CHECK_INCLUDES) +incdir+$(CHECKS_BUILD)/$(1) $(CHECK_SIM_ARGS))
set -o pipefail; python3 scripts/scan_chains.py judge --out $(CHECKS_BUILD)/$(1) \
  --log $(CHECKS_BUILD)/$(1)/shift.log $(6) | tee $(CHECKS_BUILD)/$(1)/report.txt
endef

scan-slice: $(CHECK_CELLS)
	$(call scan_check,scan-slice/$(CHECK_SLICE_STAGE),wb_slice,$(CHECK_SLICE_NETLIST),$(CHECK_SLICE_STITCH_LOG))

scan-top: $(CHECK_CELLS)
	$(call scan_check,scan-top/$(CHECK_TOP_STAGE),nemunas_wb,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST),\
	  $(CHECK_TOP_STITCH_LOG),--top-level)

# ----------------------------------------------------------------------------
# Planted scan faults
# ----------------------------------------------------------------------------
# Each case of the table plants one fault in a copy of the netlist, and the
# shift run on that copy must fail in exactly the chains that it breaks.

SCAN_FAULT_CASES := tests/cases/scan_faults.csv
SCAN_FAULT_DIR   := scan-fault
scan_fault_names  = $(shell awk -F, '$$2 == "$(1)" {print $$1}' $(SCAN_FAULT_CASES))

.PHONY: scan-faults scan-faults-slice scan-faults-top

scan-faults: scan-faults-slice scan-faults-top
scan-faults-slice: $(addprefix scan-fault-slice-,$(call scan_fault_names,slice))
	@[ -n "$(call scan_fault_names,slice)" ] || { echo "scan faults: no slice case in $(SCAN_FAULT_CASES)"; exit 1; }

scan-faults-top: $(addprefix scan-fault-top-,$(call scan_fault_names,top))
	@[ -n "$(call scan_fault_names,top)" ] || { echo "scan faults: no top case in $(SCAN_FAULT_CASES)"; exit 1; }

scan-fault-slice-%: $(CHECK_CELLS) FORCE
	$(call check_inputs,$(CHECK_SLICE_NETLIST) $(CHECK_SLICE_STITCH_LOG))
	python3 scripts/scan_fault.py --cases $(SCAN_FAULT_CASES) --name $* --level slice \
	  --netlist $(CHECK_SLICE_NETLIST) --top wb_slice --lib $(CHECK_LIBS) \
	  --out $(CHECKS_BUILD)/$(SCAN_FAULT_DIR)/slice-$*/$(CHECK_SLICE_STAGE)
	$(call scan_check,$(SCAN_FAULT_DIR)/slice-$*/$(CHECK_SLICE_STAGE),wb_slice,\
	  $(CHECKS_BUILD)/$(SCAN_FAULT_DIR)/slice-$*/$(CHECK_SLICE_STAGE)/netlist.v,$(CHECK_SLICE_STITCH_LOG),,\
	  --expect-fail $(CHECKS_BUILD)/$(SCAN_FAULT_DIR)/slice-$*/$(CHECK_SLICE_STAGE)/expected)

scan-fault-top-%: $(CHECK_CELLS) FORCE
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_STITCH_LOG))
	python3 scripts/scan_fault.py --cases $(SCAN_FAULT_CASES) --name $* --level top \
	  --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) --top nemunas_wb --lib $(CHECK_LIBS) \
	  --out $(CHECKS_BUILD)/$(SCAN_FAULT_DIR)/top-$*/$(CHECK_TOP_STAGE)
	$(call scan_check,$(SCAN_FAULT_DIR)/top-$*/$(CHECK_TOP_STAGE),nemunas_wb,\
	  $(CHECKS_BUILD)/$(SCAN_FAULT_DIR)/top-$*/$(CHECK_TOP_STAGE)/netlist.v $(CHECK_SLICE_NETLIST),\
	  $(CHECK_TOP_STITCH_LOG),--top-level,--expect-fail $(CHECKS_BUILD)/$(SCAN_FAULT_DIR)/top-$*/$(CHECK_TOP_STAGE)/expected)

# ----------------------------------------------------------------------------
# Scan description
# ----------------------------------------------------------------------------
# The chain description for pattern generation is generated from the final
# netlists, unless stages are given, and committed under doc/.

SCAN_DESCRIPTION_CELLS   := doc/scan_chains.csv
SCAN_DESCRIPTION_SUMMARY := doc/scan_chains.txt

.PHONY: scan-description

scan-description: CHECK_TOP_STAGE = 6_final
scan-description: CHECK_SLICE_STAGE = 6_final
scan-description:
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_DEF))
	python3 scripts/scan_description.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) --top nemunas_wb \
	  --lib $(CHECK_LIBS) --def $(CHECK_TOP_DEF) --cells $(SCAN_DESCRIPTION_CELLS) --summary $(SCAN_DESCRIPTION_SUMMARY)

# ----------------------------------------------------------------------------
# MBIST status bits
# ----------------------------------------------------------------------------
# The table from status bit to macro, traced in the final netlists unless
# stages are given, and committed under doc/. It fails where the netlists
# disagree with the bits that the MBIST check expects.

MBIST_DESCRIPTION := doc/mbist_bits.csv

.PHONY: mbist-description

mbist-description: CHECK_TOP_STAGE = 6_final
mbist-description: CHECK_SLICE_STAGE = 6_final
mbist-description:
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))
	python3 scripts/mbist_bits.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) --lib $(CHECK_LIBS) \
	  --out $(MBIST_DESCRIPTION)

# ----------------------------------------------------------------------------
# MBIST
# ----------------------------------------------------------------------------
# One clean run and one run a planted fault. A run's name gives the fault
# that it plants and expects, with dots where the plusarg has commas, and a
# top run may name a reset case ahead of it (core_run-u_slice_1.u_sram_d1).
# The top's faults take every slice and eight macro positions, and its reset
# cases hit each domain during a run and after it.

CHECK_MACROS      := $(foreach index,0 1 2 3 4 5 6 7,u_sram_d$(index)) u_sram_tag
MBIST_SLICE_RUNS  := clean $(CHECK_MACROS)
MBIST_TOP_FAULTS  := u_slice_0.u_sram_d0 u_slice_1.u_sram_d7 u_slice_2.u_sram_d2 u_slice_3.u_sram_d5 \
                     u_slice_4.u_sram_d4 u_slice_5.u_sram_d3 u_slice_6.u_sram_tag u_slice_7.u_sram_d6
MBIST_TOP_RESETS  := core_run-u_slice_1.u_sram_d1 core_between-u_slice_4.u_sram_tag \
                     core_after-u_slice_7.u_sram_d1 tap_run-u_slice_2.u_sram_d4 tap_after-u_slice_5.u_sram_d0
MBIST_TOP_RUNS    := clean $(MBIST_TOP_FAULTS) $(MBIST_TOP_RESETS)
MBIST_SLICE_DIR   := $(CHECKS_BUILD)/mbist-slice/$(CHECK_SLICE_STAGE)
MBIST_TOP_DIR     := $(CHECKS_BUILD)/mbist-top/$(CHECK_TOP_STAGE)
MBIST_SLICE_LOGS  := $(foreach run,$(MBIST_SLICE_RUNS),$(MBIST_SLICE_DIR)/$(run).log)
MBIST_TOP_LOGS    := $(foreach run,$(MBIST_TOP_RUNS),$(MBIST_TOP_DIR)/$(run).log)

MBIST_SLICE_FILES  = $(CHECK_SIM_MODELS) $(CHECK_SLICE_NETLIST) tests/mbist/mbist_slice_tb.sv
MBIST_TOP_FILES    = $(CHECK_SIM_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) tests/mbist/mbist_top_tb.sv

mbist_case  = $(if $(findstring -,$(1)),+mbist_reset=$(firstword $(subst -, ,$(1))))
mbist_macro = $(lastword $(subst -, ,$(1)))
mbist_fault = $(if $(filter clean,$(call mbist_macro,$(1))),,+mbist_fault=$(subst .,$(comma),$(call mbist_macro,$(1)))) \
  $(call mbist_case,$(1))

mbist-slice: $(MBIST_SLICE_LOGS)
	set -o pipefail; python3 scripts/mbist_check.py --level slice $^ | tee $(MBIST_SLICE_DIR)/report.txt

$(MBIST_SLICE_DIR)/%.log: $(CHECK_CELLS) FORCE
	$(call check_inputs,$(CHECK_SLICE_NETLIST))
	@mkdir -p $(@D)
	$(call simulate_netlist,mbist_slice_tb,$(MBIST_SLICE_FILES),$@,$(CHECK_INCLUDES) $(CHECK_SIM_ARGS) $(call mbist_fault,$*))

mbist-top: $(MBIST_TOP_LOGS)
	set -o pipefail; python3 scripts/mbist_check.py --level top $^ | tee $(MBIST_TOP_DIR)/report.txt

$(MBIST_TOP_DIR)/%.log: $(CHECK_CELLS) FORCE
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))
	@mkdir -p $(@D)
	$(call simulate_netlist,mbist_top_tb,$(MBIST_TOP_FILES),$@,$(CHECK_INCLUDES) $(CHECK_SIM_ARGS) $(call mbist_fault,$*))

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# Four-state RTL of the top; the run must end within a minute. The
# testbench reports 29 outputs of the top and 8 of each slice.

RESET_FILES = $(CHECK_TOP_RTL) tb/models/icg_cell.sv $(CHECK_MACRO_MODEL) tests/reset/reset_x_tb.sv

reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset-x
	$(call simulate_rtl,reset_x_tb,$(RESET_FILES),$(CHECKS_BUILD)/reset-x/reset.log,$(CHECK_INCLUDES) $(CHECK_SIM_ARGS),60)
	set -o pipefail; python3 scripts/reset_x_check.py --log $(CHECKS_BUILD)/reset-x/reset.log \
	  --min-outputs 93 | tee $(CHECKS_BUILD)/reset-x/report.txt

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

vt-slice:
	python3 scripts/vt_mix.py --def $(CHECK_SLICE_DEF) --settings $(CHECK_VT_SETTINGS)

vt-top:
	python3 scripts/vt_mix.py --def $(CHECK_TOP_DEF) --block wb_slice=$(CHECK_SLICE_DEF) \
	  --settings $(CHECK_VT_SETTINGS)

# ----------------------------------------------------------------------------
# Flat timing of the top
# ----------------------------------------------------------------------------
# Sign-off times the top against the slices' timing views. This run links
# each slice from its netlist, with its own parasitics on its instance path,
# and times every mode at SS and FF; any negative slack fails the mode.
# FLAT_PERIOD_SCALE=0.5 halves the core clock's period, to see it fail.

FLAT_BUILD         := $(CHECKS_BUILD)/flat-top
FLAT_MODES         := func mbist shift capture tap
FLAT_STAGE         ?= 6_final
FLAT_TOP_NETLIST   ?= build/nemunas_wb/$(FLAT_STAGE).v
FLAT_TOP_SPEF      ?= build/nemunas_wb/$(FLAT_STAGE).rcx.spef
FLAT_SLICE_NETLIST ?= build/wb_slice/6_final.v
FLAT_SLICE_SPEF    ?= build/wb_slice/6_final.rcx.spef
FLAT_CPUS          ?= 12-14

.PHONY: flat-top $(addprefix flat-top-,$(FLAT_MODES))

flat-top: $(addprefix flat-top-,$(FLAT_MODES))

flat-top-%: export FLAT_MODE = $*
flat-top-%: export FLAT_SDC = constraints/nemunas_wb/$*.sdc
flat-top-%: export FLAT_REPORT = $(FLAT_BUILD)/$*.rpt
flat-top-%: export FLAT_TOP = nemunas_wb
flat-top-%: export FLAT_SLICE = wb_slice
flat-top-%: export FLAT_TOP_NETLIST := $(FLAT_TOP_NETLIST)
flat-top-%: export FLAT_TOP_SPEF := $(FLAT_TOP_SPEF)
flat-top-%: export FLAT_SLICE_NETLIST := $(FLAT_SLICE_NETLIST)
flat-top-%: export FLAT_SLICE_SPEF := $(FLAT_SLICE_SPEF)

$(addprefix flat-top-,$(FLAT_MODES)): flat-top-%: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	$(call check_inputs,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF))
	@mkdir -p $(FLAT_BUILD)
	$(call pnr,flow/nemunas_wb/flat.tcl,$(FLAT_BUILD)/$*.log,3,$(FLAT_CPUS))
	@grep '^flat:' $(FLAT_BUILD)/$*.log

# ----------------------------------------------------------------------------
# Static drop of the top
# ----------------------------------------------------------------------------
# Sign-off's solver takes each slice's current into one node of each of its
# supply pins, on the slice's centre line. This run solves the same grid
# with the same instance powers, feed points and resistances, which it takes
# from sign-off's drop check, and the layout tool's solver spreads a slice's
# current over all the nodes of its pins. IR_LIMIT=1.0 tightens the limit,
# to see the check fail.

IR_BUILD   := $(CHECKS_BUILD)/ir-top
IR_DB      ?= build/nemunas_wb/6_final.odb
IR_SIGNOFF ?= build/signoff/nemunas_wb/ir
IR_CPUS    ?= 12-13

.PHONY: ir-top ir-top-inputs ir-top-VDD ir-top-VSS

ir-top: ir-top-VDD ir-top-VSS
	python3 scripts/ir_top.py check --limits signoff/nemunas_wb.limits.toml --out $(IR_BUILD) \
	  $(if $(IR_LIMIT),--limit $(IR_LIMIT))

ir-top-inputs:
	$(call check_inputs,$(IR_DB) $(IR_SIGNOFF)/VDD.tcl)
	python3 scripts/ir_top.py inputs --config signoff/nemunas_wb.toml --signoff-ir $(IR_SIGNOFF) --out $(IR_BUILD)

ir-top-VDD ir-top-VSS: export IR_DB := $(IR_DB)
ir-top-VDD ir-top-VSS: export IR_INPUTS := $(IR_BUILD)
ir-top-VDD ir-top-VSS: export IR_OUT := $(IR_BUILD)
ir-top-VDD ir-top-VSS: ir-top-%: ir-top-inputs
	$(call pnr,flow/nemunas_wb/ir.tcl,$(IR_BUILD)/$*.log,2,$(IR_CPUS))

ir-top-%: export IR_NET = $*

# ----------------------------------------------------------------------------
# Timing audits of the top, a mode a run
# ----------------------------------------------------------------------------
# Sign-off's audit behind clocks, sdc, constrained and exceptions takes
# about 70 minutes a mode on the routed top with five side by side; the
# top's whole configuration, which make signoff runs, audits two modes at a
# time and took three to three and a half hours in all. These targets are
# quicker checks while working: each mode gets a copy of that
# configuration with the other modes left out, and the five runs go side
# by side (make -j5 audit-top).

# A copy with one mode fails, by construction, the items that judge across
# modes (limits of the other modes unmatched, shift's period against the
# target, scan_en held in every mode, exceptions that match only in other
# modes). Those are judged by the early run on the routed DEF, which reads
# every mode at once with ideal clocks (make early-final-top, about 25
# minutes). It stands here beside the audits, not beside early-top in the
# top's rules, whose file the top's stage keys hold.

AUDIT_BUILD  := build/audit
AUDIT_MODES  := func mbist shift capture tap
AUDIT_CHECKS := clocks,sdc,constrained,exceptions

.PHONY: audit-top $(addprefix audit-top-,$(AUDIT_MODES)) early-final-top

early-final-top:
	$(call check_inputs,build/nemunas_wb/6_final.def)
	signoff run signoff/nemunas_wb.toml --early build/nemunas_wb/6_final.def --out build/signoff/nemunas_wb.early_final

audit-top: $(addprefix audit-top-,$(AUDIT_MODES))

$(addprefix audit-top-,$(AUDIT_MODES)): audit-top-%:
	$(call check_inputs,build/nemunas_wb/1_synth.v build/nemunas_wb/6_final.def build/nemunas_wb/6_final.gds)
	python3 scripts/mode_config.py --config signoff/nemunas_wb.toml --mode $* --out $(AUDIT_BUILD)/nemunas_wb_$*.toml
	signoff run $(AUDIT_BUILD)/nemunas_wb_$*.toml --only $(AUDIT_CHECKS) -j 1 --out build/signoff/audit_$*
