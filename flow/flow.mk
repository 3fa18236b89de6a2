FLOW_THREADS ?= 4
export FLOW_THREADS

tge := build/tge
openroad := openroad -no_init -exit -threads $(FLOW_THREADS)
rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# DFFHQx4 is barred because it has no scan twin and Yosys would map every flop to it.
# the list goes on make's command line because the platform sets DONT_USE_CELLS itself.
synth_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs_results := $(CURDIR)/$(tge)/synth/orfs/results/asap7/tge/base

# clock gate views for every timing session
nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
gate_libraries := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(tge)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(tge)/liberty/%.lib: $(nldm)/%.lib flow/icg_liberty.py
	@mkdir -p $(@D)
	python3 flow/icg_liberty.py $< $@

# inputs of each stage
synth_inputs := $(rtl) flow/config.mk flow/flow.mk constraints/func.sdc
floorplan_inputs := $(tge)/synth/tge.v flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl flow/libraries.tcl flow/settings.tcl constraints/func.sdc $(gate_libraries)
global_place_inputs := $(tge)/floorplan/tge.odb flow/global_place.tcl flow/libraries.tcl flow/settings.tcl constraints/func.sdc $(gate_libraries)
place_inputs := $(tge)/place/global.odb flow/place.tcl flow/libraries.tcl flow/settings.tcl constraints/func.sdc $(gate_libraries)

# content stamps
# a stamp changes only with the hashes of its inputs, so stages rerun on content rather than dates.
$(tge)/stamps/%.sha: FORCE | $(gate_libraries)
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(tge)/stamps/floorplan.sha: $(tge)/synth/tge.v
$(tge)/stamps/global_place.sha: $(tge)/floorplan/tge.odb
$(tge)/stamps/place.sha: $(tge)/place/global.odb

# synthesis in OpenROAD-flow-scripts
$(tge)/synth/tge.v: $(tge)/stamps/synth.sha
	@mkdir -p $(@D)
	rm -rf $(tge)/synth/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(tge)/synth/orfs \
		NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(synth_dont_use)" $(orfs_results)/1_2_yosys.v > $(tge)/synth/synth.log 2>&1 \
		|| { tail -30 $(tge)/synth/synth.log; exit 1; }
	cp $(orfs_results)/1_2_yosys.v $@

# own OpenROAD stages
$(tge)/floorplan/tge.odb: $(tge)/stamps/floorplan.sha
	@mkdir -p $(@D)
	$(openroad) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(@D)/floorplan.log; exit 1; }

$(tge)/place/global.odb: $(tge)/stamps/global_place.sha
	@mkdir -p $(@D)
	$(openroad) -log $(@D)/global_place.log flow/global_place.tcl > /dev/null || { tail -30 $(@D)/global_place.log; exit 1; }

$(tge)/place/tge.odb: $(tge)/stamps/place.sha
	@mkdir -p $(@D)
	$(openroad) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -30 $(@D)/place.log; exit 1; }

synth: $(tge)/synth/tge.v
floorplan: $(tge)/floorplan/tge.odb
global_place: $(tge)/place/global.odb
place: $(tge)/place/tge.odb

# checks
# check-placed runs in CI, on the globally placed design
check-placed: global_place
	$(openroad) -log $(tge)/place/check_placed.log scripts/check_placed.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(tge)/place/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(tge)/place/check_placed.log

check-floorplan: place
	$(openroad) -log $(tge)/place/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(tge)/place/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(tge)/place/check_floorplan.log

layout-image: place
	LAYOUT_DB=$(CURDIR)/$(tge)/place/tge.odb LAYOUT_IMAGE=$(CURDIR)/$(tge)/place/tge.png QT_QPA_PLATFORM=offscreen $(openroad) scripts/layout_image.tcl > /dev/null

FORCE:

.PHONY: synth floorplan global_place place check-placed check-floorplan layout-image FORCE
