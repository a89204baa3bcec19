# ----------------------------------------------------------------------------
# rules.mk    patched copy of the RTL, model and bench, and its runs
# ----------------------------------------------------------------------------
# The RTL, model and testbench are frozen. A change of function is a patch
# under eco/, applied here to a copy in build/eco/src, whose design JSON
# names the patched files from the project's root.

ECO_BUILD  := build/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCH  := eco/function.patch
ECO_STAMP  := $(ECO_SRC)/.patched
ECO_DESIGN := $(ECO_SRC)/designs/nemunas_wb.json

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run is written with '|' between its plusargs and named after its test.
# Sign-off takes twelve runs at most, so its JSON gets the two new runs as
# one entry, where +then starts the second after the first.

ECO_NEW_RUNS    := +test=aging_off +test=idcode
ECO_SIGNOFF_RUN := +test=aging_off|+then=idcode
ECO_RUNS        := $(shell python3 scripts/eco_design.py runs designs/nemunas_wb.json) \
                   $(ECO_NEW_RUNS) $(ECO_SIGNOFF_RUN)

eco_words = $(subst |, ,$(1))
eco_name  = $(patsubst +test=%,%,$(filter +test=%,$(call eco_words,$(1))))$(patsubst +then=%,-then-%,$(filter +then=%,$(call eco_words,$(1))))

$(foreach run,$(ECO_RUNS),$(eval ECO_ARGS_$(call eco_name,$(run)) := $(call eco_words,$(run))))

ECO_NAMES     := $(foreach run,$(ECO_RUNS),$(call eco_name,$(run)))
ECO_NEW_NAMES := $(foreach run,$(ECO_NEW_RUNS),$(call eco_name,$(run)))

# The check that each new run must fail on the committed RTL
ECO_EXPECT_aging_off := arbiter
ECO_EXPECT_idcode    := tap

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Any hunk that needs an offset or fuzz stops the copy, as a failed one does.

ECO_INPUTS := $(ECO_PATCH) scripts/eco_design.py \
  $(wildcard rtl/*/*.sv model/*.sv tb/*.sv tb/models/*.sv designs/*.json)

.PHONY: eco-src eco-bench eco-unpatched eco-signoff

eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb designs $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -p1 --batch --forward -F0 --no-backup-if-mismatch \
	  <$(CURDIR)/$(ECO_PATCH) >$(CURDIR)/$(ECO_BUILD)/patch.log 2>&1 \
	  || { cat $(CURDIR)/$(ECO_BUILD)/patch.log; echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q -e '^Hunk' -e 'FAILED' $(ECO_BUILD)/patch.log || [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	  cat $(ECO_BUILD)/patch.log; echo "eco: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	cat $(ECO_BUILD)/patch.log
	python3 scripts/eco_design.py write --design designs/nemunas_wb.json --source $(ECO_SRC) \
	  --run "$(call eco_words,$(ECO_SIGNOFF_RUN))" --out $(ECO_DESIGN)
	touch $@

# ----------------------------------------------------------------------------
# Bench on the patched copy
# ----------------------------------------------------------------------------
# Every run goes ahead; eco-bench fails afterwards if any of them failed. A
# run passes when its last line is BENCH PASS, as in sign-off.

ECO_MODELS = $(ECO_SRC)/tb/models/fakeregfile_64x64.sv $(ECO_SRC)/tb/models/icg_cell.sv
ECO_FILES  = $(ECO_MODELS) $(shell python3 scripts/eco_design.py files --bench $(ECO_DESIGN))

eco-bench: $(foreach name,$(ECO_NAMES),$(ECO_BUILD)/bench/$(name).result)
	@cat $^ | tee $(ECO_BUILD)/bench/summary.txt
	@echo "eco-bench: $$(grep -c ': pass' $^ | awk -F: '{n += $$NF} END {print n}') of $(words $^) runs passed"
	@! grep -q ': FAIL' $^

$(ECO_BUILD)/bench/%.result: $(ECO_STAMP) FORCE
	@mkdir -p $(@D)
	@[ -n "$(ECO_ARGS_$*)" ] || { echo "eco: no run named $*"; exit 1; }
	@status=pass; \
	( $(call simulate_rtl,nemunas_wb_tb,$(ECO_FILES),$(@:.result=.log),$(ECO_ARGS_$*)) ) || status=FAIL; \
	[ "$$(tail -n 1 $(@:.result=.log))" = "BENCH PASS" ] || status=FAIL; \
	echo "$*: $$status ($$(grep -m 1 '^BENCH' $(@:.result=.log) || echo 'no verdict'))" >$@

# ----------------------------------------------------------------------------
# New runs on the committed RTL
# ----------------------------------------------------------------------------
# The patched model and bench against the RTL as committed. Each new run
# must end in BENCH FAIL with an error of its own check; a pass, a crash or
# a time-out fails the target.

ECO_UNPATCHED_FILES = tb/models/fakeregfile_64x64.sv tb/models/icg_cell.sv \
  $(shell python3 scripts/eco_design.py files --rtl designs/nemunas_wb.json --bench $(ECO_DESIGN))

eco-unpatched: $(foreach name,$(ECO_NEW_NAMES),$(ECO_BUILD)/unpatched/$(name).result)
	@cat $^ | tee $(ECO_BUILD)/unpatched/summary.txt
	@! grep -q ': NOT SEEN' $^

$(ECO_BUILD)/unpatched/%.result: $(ECO_STAMP) FORCE
	@mkdir -p $(@D)
	@[ -n "$(ECO_EXPECT_$*)" ] || { echo "eco: no expected check for $*"; exit 1; }
	@( $(call simulate_rtl,nemunas_wb_tb,$(ECO_UNPATCHED_FILES),$(@:.result=.log),$(ECO_ARGS_$*)) ) || true
	@log=$(@:.result=.log); \
	if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR [0-9]* \[$(ECO_EXPECT_$*)\]' $$log; then \
	  echo "$*: fails as expected ($$(grep -m 1 '^BENCH FAIL' $$log); first: $$(grep -m 1 '^ERROR' $$log))" >$@; \
	else \
	  echo "$*: NOT SEEN to fail in $(ECO_EXPECT_$*) ($$(grep -m 1 '^BENCH' $$log || echo 'no verdict'))" >$@; \
	fi

# ----------------------------------------------------------------------------
# Sign-off's design and bench checks of the patched copy
# ----------------------------------------------------------------------------
# The lock check compares the committed files, which the patch leaves alone.

$(ECO_BUILD)/nemunas_wb.toml: signoff/nemunas_wb.toml
	sed 's#^design = .*#design = "$(ECO_DESIGN)"#' $< >$@
	grep -q '^design = "$(ECO_DESIGN)"' $@

eco-signoff: $(ECO_STAMP) $(ECO_BUILD)/nemunas_wb.toml
	signoff run $(ECO_BUILD)/nemunas_wb.toml --only lock,design,bench -j 2 --out build/signoff/eco.function
