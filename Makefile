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
