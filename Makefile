SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/tge.toml
SIGNOFF_CORES ?= 8

help:
	@echo "targets: bench mutants ci early model synth floorplan place cts route finish views signoff release drc-review drc-screen"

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

# DRC window draws outside make signoff
# seeds chosen from the draws of seeds 0 to 445 so that between them they draw all 162 windows
drc_seeds = 0 1 6 17 19 36 38 43 45 78 79 87 96 120 121 133 135 197 257 259 306 334 351 354 366 440
drc-review:
	bash scripts/drc_review.sh $(drc_seeds)

SCREEN ?= 1 100
drc-screen:
	$(or $(PYTHON_EXE),python3) scripts/drc_screen.py $(SCREEN) --jobs 4

.PHONY: drc-review drc-screen

# full sign-off
# write the views and their manifest before the sign-off command, because SIGNOFF_FLAGS=--record writes
# runs/signoff.csv and the manifest must see the checkout as committed. a miss in one check does not stop the others.
own_checks := check-views clock-tree clock-tree-cases cell-mix hold-buffers clock-slew offsets shift-exception scan-sim reset-sim reset-sim-final return-sim return-sim-mutant
SIGNOFF_FLAGS ?=

signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory views || { echo "own check views failed"; status=1; }; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(own_checks); do $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; done; \
	exit $$status

.PHONY: signoff

# release build
# record the figures with make signoff first and compare them in a second run, because the sign-off command
# takes --release and --record only in separate runs.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release || status=1; \
	exit $$status

.PHONY: release
