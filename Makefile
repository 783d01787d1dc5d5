# Butterwort-TR: simulation, synthesis, layout and sign-off
#   make ci        what CI runs on every landing
#   make unit      unit testbenches
#   make bench     top-level testbench runs
#   make cases     regenerate tests/cases from the reference model
#   make model     protocol models (outside CI)
#   make place     synthesis through detailed placement
#   make views     hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode
#   make handoff   the views, read back, with the routed hold cells by class
#   make path-classes  worst paths by class, after a sign-off run
#   make signoff   every result from a clean checkout to GDS, the project's own checks and the
#                  sign-off runs at 115 and 140 MHz (outside CI; about an hour)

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
include eco/eco.mk

.PHONY: ci unit cases model-test signoff-ci signoff

unit: unit-front unit-loop unit-ring unit-fiforing

cases:
	$(PYTHON) tests/gen/make_cases.py

model-test:
	$(PYTHON) tests/gen/test_model.py

signoff-ci:
	signoff run signoff/butterwort_tr.toml --only lock,design,bench --out build/signoff-ci/butterwort_tr
	signoff run signoff/butterwort_tr_140.toml --only lock,design,bench --out build/signoff-ci/butterwort_tr_140

ci:
	bash scripts/ci.sh

# Sign-off of the whole block. The layout is rebuilt from synthesis when its inputs changed, and the
# project's own checks cover what sign-off does not measure. The one layout is then signed off at
# both speed grades, 115 MHz and 140 MHz, and each run's figures go to runs/signoff.csv.
SIGNOFF_CORES ?= 8

signoff: unit bench place gds final-image handoff
	$(MAKE) -k checks checks-fault views-fault gds-check-fault
	signoff run signoff/butterwort_tr.toml -j $(SIGNOFF_CORES) --out build/signoff/butterwort_tr --record $(SIGNOFF_FLAGS)
	signoff run signoff/butterwort_tr_140.toml -j $(SIGNOFF_CORES) --out build/signoff/butterwort_tr_140 --record $(SIGNOFF_FLAGS)
	$(MAKE) path-classes
