# ----------------------------------------------------------------------------
# Makefile    flow targets of the Nemunas-WB blocks
# ----------------------------------------------------------------------------
# Every block's rules live in flow/BLOCK/rules.mk; the tool commands in
# tools/tools.mk. Outputs go under build/.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci FORCE
all:
FORCE:

include tools/tools.mk
include flow/lib/asap7.mk
include $(sort $(wildcard flow/*/rules.mk))

build/views build/logs:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on the slice and then on the top,
# one run at a time, the project's own checks of the routed netlists, and
# the hand-off folder of both levels with the checks of its views and SDCs
# (the timing models against the top's sign-off run just made). Every step
# runs; the target fails if any of them failed.

SIGNOFF_STEPS := signoff-slice signoff-top ir-top \
  scan-slice scan-top scan-faults mbist-slice mbist-top vt-slice vt-top reset-x flat-top \
  check-slice check-top handoff handoff-check handoff-sdc-check

# The hand-off steps time both levels in some sixty single-threaded
# sessions; they run after sign-off, so they take the whole machine
SIGNOFF_HANDOFF_ARGS ?= -j10 HANDOFF_CPUS=0-14

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  case $$step in handoff*) args="$(SIGNOFF_HANDOFF_ARGS)";; *) args="";; esac; \
	  $(MAKE) --no-print-directory $$step $$args CHECK_SLICE_STAGE=6_final CHECK_TOP_STAGE=6_final \
	    HANDOFF_SIGNOFF=build/signoff/$(TOP) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
