# Lizardite-SDU

SHELL := /bin/bash
PYTHON_EXE ?= python3
export TMPDIR := /tmp

.PHONY: all
all: bench

include mk/sim.mk
include mk/flow.mk
include mk/flow_top.mk
include mk/signoff.mk
include mk/model.mk
include mk/scan.mk
include mk/targets.mk

-include mk/eco.mk
-include mk/eco_verify.mk
-include mk/eco_bank.mk
-include mk/eco_top.mk
include mk/flow_900.mk
include mk/flow_top_900.mk
include mk/checks_900.mk
include mk/handoff.mk
