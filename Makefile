SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/tge.toml
SIGNOFF_CORES ?= 8

help:
	@echo "targets: bench mutants ci early model synth floorplan place cts route finish views signoff"

include flow/flow.mk
include flow/back.mk
include tests/tests.mk

# functional checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

early: place
	signoff run $(CONFIG) --early build/tge/place/tge.odb -j $(SIGNOFF_CORES) --out build/signoff/early

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

.PHONY: help bench mutants early model ci

# whole sign-off: every stage to GDS, the sign-off command, then the hand-off views and the project's own checks
# A miss in one of them does not stop the others. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
own_checks := views check-views clock-tree cell-mix hold-buffers clock-slew offsets shift-exception scan-sim reset-sim reset-sim-final return-sim return-sim-mutant
SIGNOFF_FLAGS ?=

signoff: finish
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(own_checks); do $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; done; \
	exit $$status

.PHONY: signoff
