# Butterwort-TR: simulation, synthesis, layout and sign-off
#   make ci        what CI runs on every landing
#   make unit      unit testbenches
#   make bench     top-level testbench runs
#   make cases     regenerate tests/cases from the reference model
#   make model     protocol models (outside CI)
#   make place     synthesis through detailed placement
#   make signoff   every result from a clean checkout, then the sign-off run (outside CI)

SHELL := /bin/bash
.DEFAULT_GOAL := ci
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tests/unit/front.mk
include tests/unit/loop.mk
include tests/unit/ring.mk
include tests/unit/fifo_ring.mk
include model/model.mk
include scripts/checks.mk

.PHONY: ci unit cases model-test lint signoff-ci

unit: unit-front unit-loop unit-ring unit-fiforing

cases:
	$(PYTHON) tests/gen/make_cases.py

model-test:
	$(PYTHON) tests/gen/test_model.py

signoff-ci:
	signoff run signoff/butterwort_tr.toml --only lock,design,bench --out build/signoff-ci

ci:
	bash scripts/ci.sh
