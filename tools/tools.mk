# ----------------------------------------------------------------------------
# tools.mk    commands of the synthesis, layout, simulation and equivalence tools
# ----------------------------------------------------------------------------
# Rules outside tools/ call these recipes with $(call NAME,...) and pass their
# settings as make variables; nothing else names a tool.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

PNR_HOOKS  := tools/laypnr_hooks.tcl

# Thread counts and CPU sets
SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= 0-3
PNR_THREADS   ?= 4
PNR_CPUS      ?= 4-7
EQUIV_THREADS ?= 4
EQUIV_CPUS    ?= 8-11

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LOG) with SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMS, SYNTH_LIBS,
# SYNTH_SDC, SYNTH_DONT_USE, SYNTH_BLACKBOXES, SYNTH_NETLIST and SYNTH_STAGES
# set for the target. SYNTH_PORT_BUFFERS=no says that layout adds no port
# buffers; SYNTH_PORT_CLOCK=registers that port delays count from the
# registers' clock, not from the clock port.

define synthesize
@echo "synthesis: $(SYNTH_TOP) -> $(SYNTH_NETLIST)"
@env SYNTH_TOP='$(SYNTH_TOP)' \
    SYNTH_FILES='$(SYNTH_FILES)' \
    SYNTH_PARAMS='$(SYNTH_PARAMS)' \
    SYNTH_LIBS='$(SYNTH_LIBS)' \
    SYNTH_SDC='$(SYNTH_SDC)' \
    SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
    SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
    SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
    SYNTH_PORT_BUFFERS='$(SYNTH_PORT_BUFFERS)' \
    SYNTH_PORT_CLOCK='$(SYNTH_PORT_CLOCK)' \
    SYNTH_NETLIST='$(SYNTH_NETLIST)' \
    SYNTH_STAGES='$(SYNTH_STAGES)' \
    SYNTH_THREADS='$(SYNTH_THREADS)' \
    taskset -c $(SYNTH_CPUS) $(SYNTH_TOOL) --run-record $(1:.log=.record.json) tools/synth.tcl >$(1) 2>&1 \
  || { tail -30 $(1); exit 1; }
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call pnr,SCRIPT,LOG[,THREADS,CPUS]) runs one flow script from the
# project's root. The script reads its settings from the exported FLOW_* and
# KIT_* variables.

define pnr
@echo "layout: $(1) -> $(2)"
@env PNR_HOOKS='$(PNR_HOOKS)' \
    taskset -c $(or $(4),$(PNR_CPUS)) $(PNR_TOOL) -exit -no_splash -threads $(or $(3),$(PNR_THREADS)) \
    $(1) >$(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call pnr_checked,SCRIPT,LOG[,THREADS,CPUS]) as pnr, and fails unless the
# checks that the script hands to the end_checks hook pass
define pnr_checked
@echo "layout: $(1) -> $(2), checked"
@env PNR_HOOKS='$(PNR_HOOKS)' \
    taskset -c $(or $(4),$(PNR_CPUS)) $(PNR_TOOL) --run-record $(2:.log=.record.json) -exit -no_splash \
    -threads $(or $(3),$(PNR_THREADS)) $(1) >$(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,TOP,FILES,LOG,SEED)

define simulate
$(SIM_TOOL) sim $(2) --top $(1) --seed $(or $(4),1) >$(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# Checks' runs: $(call simulate_rtl,TOP,FILES,LOG,ARGS[,SECONDS]) and
# $(call simulate_netlist,TOP,FILES,LOG,ARGS[,SECONDS]). ARGS holds plusargs
# and +incdir+ folders. A run that outlasts SECONDS fails. A gate netlist
# runs in four states from X, with the cells' specify blocks off.
SIM_THREADS ?= 2
SIM_CPUS    ?= 12-14
SIM_TIMEOUT ?= 600

define simulate_rtl
timeout $(or $(5),$(SIM_TIMEOUT)) taskset -c $(SIM_CPUS) $(SIM_TOOL) sim $(2) --top $(1) --seed 1 \
    --threads $(SIM_THREADS) $(4) >$(3) 2>&1 || { tail -20 $(3); echo "simulation failed or timed out: $(3)"; exit 1; }
endef

define simulate_netlist
timeout $(or $(5),$(SIM_TIMEOUT)) taskset -c $(SIM_CPUS) $(SIM_TOOL) sim $(2) --top $(1) --seed 1 -nospecify \
    --threads $(SIM_THREADS) $(4) >$(3) 2>&1 || { tail -20 $(3); echo "simulation failed or timed out: $(3)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,DIR,TOP,RTL_FILES,PARAMS,NETLIST,LIBS,STAGES,REMOVED,CONSTANTS)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder of DIR with its inputs in DIR/in. REMOVED are
# output ports that the netlist no longer compares (scan outputs), and
# CONSTANTS is a list of PORT=VALUE held during the proof.

define equivalence
@echo "equivalence: $(5) against the RTL of $(2) in $(1)"
@set -e; \
work=$$(realpath $(1)); rm -rf $$work/in; mkdir -p $$work/in; \
$(SYNTH_TOOL) ref --top $(2) $(foreach p,$(4),-G $(p)) $(foreach l,$(6),--lib $(l)) \
    $(foreach r,$(8),--remove-port $(r)) --findings $$work/in/ref.findings \
    -o $$work/in/ref.v $(3) >$$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
cp $(5) $$work/in/net.v; \
rm -rf $$work/in/stages; cp -r $(7) $$work/in/stages; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach l,$(6),'$(realpath $(l))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {$(subst =,:$(space),$(subst $(space),$(comma)$(space),$(strip $(9))))}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: 'equiv.json'"; \
  echo "log_file: 'equiv.log'"; \
} >$$work/job.yaml; \
status=0; cd $$work && taskset -c $(EQUIV_CPUS) $(EQUIV_TOOL) --config job.yaml >equiv.out 2>&1 || status=$$?; \
tail -5 $$work/equiv.out; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version | grep -v '^generated-by'; done
