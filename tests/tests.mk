dv2 := build/dv2
stdcell := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
iverilog := iverilog -g2012
design_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macro_model := model/fakeregfile_128x64.sv

# cell models
# the L and SL models are the R files renamed, because the PDK ships cell Verilog for R only and the functions are the same
$(dv2)/cells.v:
	@mkdir -p $(@D)
	for vt in R L SL; do \
		for file in $(stdcell)/asap7sc7p5t_*.v; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	done > $@

build/tge/final/tge.v: build/tge/final/tge.odb ;

# four-state reset simulation
reset_seeds := 1 2 3 4
reset_netlist_seeds := 1
reset_bench := tests/reset/tge_reset_tb.sv

$(dv2)/reset/rtl.vvp: $(reset_bench) $(design_files) $(macro_model) $(dv2)/cells.v
	@mkdir -p $(@D)
	$(iverilog) -o $@ -s tge_reset_tb $(reset_bench) $(design_files) $(macro_model) -l $(dv2)/cells.v > $(@D)/rtl_compile.log 2>&1 \
		|| { cat $(@D)/rtl_compile.log; exit 1; }

$(dv2)/reset/synth.vvp: $(reset_bench) build/tge/synth/tge.v $(macro_model) $(dv2)/cells.v
	@mkdir -p $(@D)
	$(iverilog) -o $@ -s tge_reset_tb $(reset_bench) build/tge/synth/tge.v $(macro_model) -l $(dv2)/cells.v > $(@D)/synth_compile.log 2>&1 \
		|| { cat $(@D)/synth_compile.log; exit 1; }

$(dv2)/reset/final.vvp: $(reset_bench) build/tge/final/tge.v $(macro_model) $(dv2)/cells.v
	@mkdir -p $(@D)
	$(iverilog) -o $@ -s tge_reset_tb $(reset_bench) build/tge/final/tge.v $(macro_model) -l $(dv2)/cells.v > $(@D)/final_compile.log 2>&1 \
		|| { cat $(@D)/final_compile.log; exit 1; }

reset-sim-rtl reset-sim-synth reset-sim-final: reset-sim-%: $(dv2)/reset/%.vvp
	@status=0; \
	for seed in $(if $(filter rtl,$*),$(reset_seeds),$(reset_netlist_seeds)); do \
		vvp -n $< +seed=$$seed +label=$* > $(dv2)/reset/$*_$$seed.log 2>&1 || status=1; \
		grep -E '^(MISS|PASS|FAIL|.* seed )' $(dv2)/reset/$*_$$seed.log; \
	done; \
	exit $$status

reset-sim: reset-sim-rtl reset-sim-synth

.PHONY: reset-sim reset-sim-rtl reset-sim-synth reset-sim-final

# return port simulation
return_seeds := 1 2 3
return_bench := tests/return/tge_return_tb.sv
return_support := rtl/tge_pkg.sv rtl/tge_clock_gate.sv
return_mutant ?= s/rd_valid | reset/rd_valid | ~reset/

$(dv2)/return/rtl.vvp: $(return_bench) $(return_support) rtl/tge_return.sv $(dv2)/cells.v
	@mkdir -p $(@D)
	$(iverilog) -o $@ -s tge_return_tb $(return_bench) $(return_support) rtl/tge_return.sv -l $(dv2)/cells.v > $(@D)/rtl_compile.log 2>&1 \
		|| { cat $(@D)/rtl_compile.log; exit 1; }

return-sim: $(dv2)/return/rtl.vvp
	@status=0; \
	for seed in $(return_seeds); do \
		vvp -n $< +seed=$$seed +label=return > $(dv2)/return/rtl_$$seed.log 2>&1 || status=1; \
		grep -q '^PASS' $(dv2)/return/rtl_$$seed.log || status=1; \
		grep -E '^(MISS|PASS|FAIL|.* seed )' $(dv2)/return/rtl_$$seed.log; \
	done; \
	exit $$status

# the same testbench must fail on a copy with a bad clock gate enable
return-sim-mutant: $(return_bench) $(return_support) rtl/tge_return.sv $(dv2)/cells.v
	@mkdir -p $(dv2)/return/mutant
	sed '$(return_mutant)' rtl/tge_return.sv > $(dv2)/return/mutant/tge_return.sv
	@! cmp -s rtl/tge_return.sv $(dv2)/return/mutant/tge_return.sv || { echo "FAIL return mutant: '$(return_mutant)' changed nothing"; exit 1; }
	$(iverilog) -o $(dv2)/return/mutant.vvp -s tge_return_tb $(return_bench) $(return_support) $(dv2)/return/mutant/tge_return.sv -l $(dv2)/cells.v \
		> $(dv2)/return/mutant_compile.log 2>&1 || { cat $(dv2)/return/mutant_compile.log; exit 1; }
	@log=$(dv2)/return/mutant.log; \
	vvp -n $(dv2)/return/mutant.vvp +seed=1 +label=mutant > $$log 2>&1; status=$$?; \
	grep -E '^(MISS|FAIL|PASS|.* seed )' $$log | grep -v '^MISS at'; \
	misses=$$(sed -n 's/^mutant seed .* \([0-9][0-9]*\) misses$$/\1/p' $$log); \
	if [ $$status -ne 0 ] && grep -q '^FAIL mutant' $$log && [ "$${misses:-0}" -gt 0 ]; then \
		echo "PASS return mutant seen: $$misses misses"; \
	else \
		echo "FAIL return mutant not seen"; exit 1; \
	fi

.PHONY: return-sim return-sim-mutant

# scan shift simulation
scan_netlist ?= build/tge/final/tge.v
scan_listing ?= build/tge/cts/scan_chains.txt
scan_bench := tests/scan/tge_scan_tb.sv
liberty := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

build/tge/cts/scan_chains.txt: build/tge/cts/tge.odb ;

$(dv2)/scan/chains.args: $(scan_netlist) $(scan_listing) tests/scan/scan_chains.py
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py $(scan_netlist) --listing $(scan_listing) \
		--report $(@D)/chains.txt --arguments $@.new --order $(@D)/order.txt
	mv $@.new $@

$(dv2)/scan/cell_models.v: $(scan_netlist) tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py $(scan_netlist) $@ $(liberty) || { rm -f $@; exit 1; }

# compile the C++ without optimization to halve the build time, because the model runs in well under a second
$(dv2)/scan/obj/Vtge_scan_tb: $(scan_bench) $(scan_netlist) $(dv2)/scan/cell_models.v $(macro_model)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tge_scan_tb -Mdir $(@D) -j 4 -MAKEFLAGS OPT_FAST=-O0 \
		$(scan_bench) $(scan_netlist) $(dv2)/scan/cell_models.v $(macro_model) > $(dv2)/scan/build.log 2>&1 \
		|| { tail -30 $(dv2)/scan/build.log; exit 1; }

scan-sim: $(dv2)/scan/obj/Vtge_scan_tb $(dv2)/scan/chains.args
	$< +seed=1 $$(cat $(dv2)/scan/chains.args) > $(dv2)/scan/shift.log 2>&1 || { cat $(dv2)/scan/shift.log; exit 1; }
	@grep -E '^(chain|PASS|FAIL|MISS)' $(dv2)/scan/shift.log

.PHONY: scan-sim
