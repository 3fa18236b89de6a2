SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/tge.toml
SIGNOFF_CORES ?= 8

help:
	@echo "targets: bench mutants ci early model synth floorplan place cts route finish views signoff release drc-review drc-windows"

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

# further DRC window draws
drc_seeds = $(shell seq 1 45)
drc-review:
	bash scripts/drc_review.sh $(drc_seeds)

# platform deck on windows no draw reached
drc_windows = 0,0 7,4 7,5 8,6 11,4 11,6 14,0 14,4 15,0 16,0 16,1 17,1 17,2 17,3 17,6 17,7 17,8
drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py --gds build/tge/final/tge.gds --out build/signoff/drc_windows \
		--reference $(addprefix build/signoff/drc_seed_,$(drc_seeds)) -- $(drc_windows)

.PHONY: drc-review drc-windows

# full sign-off
# write the views and their manifest before the sign-off command, because SIGNOFF_FLAGS=--record writes
# runs/signoff.csv and the manifest must see the checkout as committed. a miss in one check does not stop the others.
own_checks := check-views clock-tree cell-mix hold-buffers clock-slew offsets shift-exception scan-sim reset-sim reset-sim-final return-sim return-sim-mutant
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
