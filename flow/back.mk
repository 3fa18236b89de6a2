platform := $(FLOW_HOME)/platforms/asap7
corners := SS TT FF
offset_table := runs/offsets.txt

# inputs of each stage
cts_inputs := $(tge)/place/tge.odb flow/cts.tcl flow/gate_taps.tcl flow/scan_chains.tcl flow/balance.tcl flow/wire_rc.tcl flow/routing_layers.tcl flow/libraries.tcl flow/settings.tcl constraints/func.sdc $(gate_libraries)
route_inputs := $(tge)/cts/tge.odb flow/route.tcl flow/wire_rc.tcl flow/routing_layers.tcl flow/libraries.tcl flow/settings.tcl constraints/func.sdc $(gate_libraries)
eco_inputs := $(tge)/route/tge.odb flow/eco.tcl flow/write_clocks.tcl scripts/clock_sinks.tcl flow/port_reference.tcl scripts/corner_liberty.tcl flow/libraries.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(gate_libraries)
finish_inputs := $(tge)/eco/tge.odb flow/finish.tcl
views_inputs := $(tge)/final/tge.odb $(tge)/final/tge.spef flow/views.tcl scripts/view_reference.tcl scripts/corner_liberty.tcl constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl $(gate_libraries)
offsets_inputs := $(tge)/final/tge.odb $(tge)/final/tge.spef scripts/offset_table.tcl scripts/clock_sinks.tcl scripts/timing_session.tcl scripts/corner_liberty.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(gate_libraries)

$(tge)/stamps/cts.sha: $(tge)/place/tge.odb
$(tge)/stamps/route.sha: $(tge)/cts/tge.odb
$(tge)/stamps/eco.sha: $(tge)/route/tge.odb
$(tge)/stamps/finish.sha: $(tge)/eco/tge.odb
$(tge)/stamps/views.sha: $(tge)/final/tge.odb
$(tge)/stamps/offsets.sha: $(tge)/final/tge.odb

# clock tree, scan stitching, routing and ECO
$(tge)/cts/tge.odb: $(tge)/stamps/cts.sha
	@mkdir -p $(@D)
	$(openroad) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -30 $(@D)/cts.log; exit 1; }
	$(openroad) -log $(@D)/scan.log flow/scan_chains.tcl > /dev/null || { tail -30 $(@D)/scan.log; exit 1; }
	$(openroad) -log $(@D)/balance.log flow/balance.tcl > /dev/null || { tail -30 $(@D)/balance.log; exit 1; }

$(tge)/route/tge.odb: $(tge)/stamps/route.sha
	@mkdir -p $(@D)
	$(openroad) -log $(@D)/route.log flow/route.tcl > /dev/null || { tail -30 $(@D)/route.log; exit 1; }

$(tge)/eco/tge.odb: $(tge)/stamps/eco.sha
	@mkdir -p $(@D)
	for pass in func_1 func_2 shift_1 shift_2; do \
		TGE_MODE=$${pass%_*} TGE_ROUND=$${pass#*_} $(openroad) -log $(@D)/$$pass.log flow/eco.tcl > /dev/null || { tail -30 $(@D)/$$pass.log; exit 1; }; \
	done

# final database, parasitics and GDS
# GDS_ALLOW_EMPTY admits the register file, which has no layout.
$(tge)/final/tge.odb: $(tge)/stamps/finish.sha
	@mkdir -p $(@D)
	$(openroad) -log $(@D)/finish.log flow/finish.tcl > /dev/null || { tail -30 $(@D)/finish.log; exit 1; }

$(tge)/final/tge.gds: $(tge)/final/tge.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/KLayout/asap7.lyt --output $(@D)/tge.lyt \
		--reference-dir $(@D) --lef-files $(platform)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(platform)/lef/fakeregfile_128x64.lef
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=tge -rd in_def=$(@D)/tge.def \
		-rd in_files="$(foreach vt,L R SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/tge.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }

# hand-off views
# per mode and corner, a reference session times the final database with the sign-off constraints before a
# one-corner session writes the late and early Liberty views.
# logs, reference figures and model constraints stay in views_check for check-views.
view_libraries := $(foreach mode,func shift,$(foreach corner,$(corners),$(foreach side,late early,tge_$(mode)_$(corner)_$(side).lib)))

$(tge)/views/tge.lef: $(tge)/stamps/views.sha
	@rm -rf $(@D) $(tge)/views_check
	@mkdir -p $(@D) $(tge)/views_check
	@for mode in func shift; do \
		TGE_BUILD=$(tge) TGE_MODE=$$mode $(openroad) flow/views.tcl > $(tge)/views_check/$$mode.log 2>&1 \
			|| { tail -3 $(tge)/views_check/$$mode.log; rm -f $@; exit 1; }; \
		for corner in $(corners); do \
			TGE_BUILD=$(tge) TGE_MODE=$$mode TGE_CORNER=$$corner $(openroad) scripts/view_reference.tcl > $(tge)/views_check/reference_$${mode}_$$corner.log 2>&1 \
				&& TGE_BUILD=$(tge) TGE_MODE=$$mode TGE_CORNER=$$corner $(openroad) flow/views.tcl > $(tge)/views_check/model_$${mode}_$$corner.log 2>&1 \
				|| { tail -3 $(tge)/views_check/*_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
		done; \
	done
	cp $(tge)/final/tge.spef $(tge)/final/tge.gds $(@D)/
	@{ echo "hand-off views of tge from the final database, written by make views"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  echo "tree $$(if [ -z "$$(git status --porcelain)" ]; then echo clean; else echo modified; fi)"; \
	  echo "run $(or $(RUN_NAME),unnamed)"; \
	  echo "database $$(sha256sum < $(tge)/final/tge.odb | cut -d ' ' -f 1)"; \
	  for file in tge.gds tge.lef tge.v tge.spef tge_func.sdc tge_shift.sdc $(view_libraries); do \
		echo "$$file $$(stat -c %s $(@D)/$$file) $$(sha256sum < $(@D)/$$file | cut -d ' ' -f 1)"; \
	  done; } > $(@D)/MANIFEST.txt

cts: $(tge)/cts/tge.odb
route: $(tge)/route/tge.odb
eco: $(tge)/eco/tge.odb
finish: $(tge)/final/tge.gds
views: finish $(tge)/views/tge.lef

# the views against the netlist, the floorplan's pin lists, the layout and the timer
check-views: views
	@$(or $(PYTHON_EXE),python3) scripts/check_views.py --build $(tge) --corners "$(corners)"

.PHONY: check-views

# own checks on the final layout, one session a corner
# clock-tree targets: one session a corner writes the sink arrivals, which tclsh judges
clock_arrivals := $(foreach corner,$(corners),$(tge)/final/clock_arrivals_$(corner).txt)

$(tge)/final/tge.spef: $(tge)/final/tge.odb ;

$(tge)/final/clock_arrivals_%.txt: $(tge)/final/tge.odb $(tge)/final/tge.spef scripts/clock_tree.tcl scripts/clock_sinks.tcl scripts/timing_session.tcl scripts/corner_liberty.tcl constraints/func.sdc | $(gate_libraries)
	@rm -f $@
	@TGE_CORNER=$* $(openroad) -log $(tge)/final/clock_tree_$*.log scripts/clock_tree.tcl > /dev/null \
		|| { tail -5 $(tge)/final/clock_tree_$*.log; echo "FAIL $* clock tree: no arrivals"; rm -f $@; exit 1; }

clock-tree: finish $(clock_arrivals)
	@status=0; for corner in $(corners); do \
		tclsh scripts/clock_limits.tcl $(tge)/final/clock_arrivals_$$corner.txt $$corner || status=1; \
	done; exit $$status

# the offset check must fail on copies of the arrivals with one wclk pin moved past 100 ps, either way
clock-tree-cases: finish $(clock_arrivals)
	@status=0; for corner in $(corners); do \
		tclsh scripts/clock_cases.tcl $(tge)/final/clock_arrivals_$$corner.txt $$corner $(tge)/final/clock_cases || status=1; \
	done; exit $$status

cell-mix: finish
	@status=0; TGE_BUILD=$(tge) $(openroad) -log $(tge)/final/cell_mix.log scripts/cell_mix.tcl > /dev/null || status=1; \
	grep -E '^(PASS|FAIL|utilization)' $(tge)/final/cell_mix.log || status=1; exit $$status

# hold-buffer area by mode and corner, as a table in hold_buffers.rst
hold_buffer_rule := ======  =====  ============  ==========  =======  ======  =================  ============  ======

hold-buffers: finish
	@rm -f $(tge)/final/hold_buffers_*.txt; status=0; \
	for corner in SS FF; do for mode in func shift; do \
		TGE_BUILD=$(tge) TGE_MODE=$$mode TGE_CORNER=$$corner $(openroad) -log $(tge)/final/hold_buffers_$${mode}_$$corner.log scripts/hold_buffers.tcl > /dev/null || status=1; \
		grep -E '^(PASS|FAIL)' $(tge)/final/hold_buffers_$${mode}_$$corner.log || { echo "FAIL $$mode $$corner: no result"; status=1; }; \
	done; done; \
	{ echo "$(hold_buffer_rule)"; \
	  echo "corner  mode   hold buffers  area (um2)  share    needed  needed area (um2)  needed share  result"; \
	  echo "$(hold_buffer_rule)"; \
	  cat $(foreach corner,SS FF,$(foreach mode,func shift,$(tge)/final/hold_buffers_$(mode)_$(corner).txt)) || status=1; \
	  echo "$(hold_buffer_rule)"; } > $(tge)/final/hold_buffers.rst; \
	cat $(tge)/final/hold_buffers.rst; exit $$status

.PHONY: hold-buffers

clock-slew: finish
	@status=0; for mode in func shift; do for corner in $(corners); do \
		TGE_MODE=$$mode TGE_CORNER=$$corner $(openroad) -log $(tge)/final/clock_slew_$${mode}_$$corner.log scripts/clock_slew.tcl > /dev/null || status=1; \
		grep -E '^(PASS|FAIL)' $(tge)/final/clock_slew_$${mode}_$$corner.log; \
	done; done; exit $$status

# census of the input pin transitions of the final layout, data and clock apart, at each corner and mode
transitions: finish
	@for mode in func shift; do for corner in $(corners); do \
		TGE_MODE=$$mode TGE_CORNER=$$corner $(openroad) -log $(tge)/final/transitions_$${mode}_$$corner.log scripts/transitions.tcl > /dev/null || exit 1; \
		grep -E '^(func|shift) ' $(tge)/final/transitions_$${mode}_$$corner.log; \
	done; done

.PHONY: transitions

# offset table, which must match the committed one that only make offsets-update replaces
$(tge)/final/offsets.txt: $(tge)/stamps/offsets.sha
	@for corner in $(corners); do \
		rm -f $(@D)/offset_$$corner.txt; \
		TGE_BUILD=$(tge) TGE_CORNER=$$corner $(openroad) -log $(@D)/offset_$$corner.log scripts/offset_table.tcl > /dev/null \
			|| { tail -5 $(@D)/offset_$$corner.log; echo "FAIL offsets: no figures at $$corner"; exit 1; }; \
	done
	@{ echo "Scheduled clock offsets of the final database, written by 'make offsets-update' (scripts/offset_table.tcl) and checked against it by 'make offsets'. Do not edit."; \
	  echo; \
	  echo "| sink group | corner | offset, group mean (ps) | worst pin offset (ps) | path served | slack with the offset (ps) | slack without it (ps) |"; \
	  echo "|---|---|---|---|---|---|---|"; \
	  cat $(foreach corner,$(corners),$(@D)/offset_$(corner).txt); } > $@.new
	@mv $@.new $@

offsets: $(tge)/final/offsets.txt
	@tclsh scripts/offset_table.tcl $< $(offset_table)

offsets-update: $(tge)/final/offsets.txt
	cp $< $(offset_table)

.PHONY: offsets-update

.PHONY: cts route eco finish views clock-tree clock-tree-cases cell-mix clock-slew offsets

# floorplan picture of the final database: register files, cells by unit, pin bands
layout-picture: finish
	$(openroad) -python scripts/layout_picture.py $(tge)/final/tge.odb $(tge)/final/layout.png > $(tge)/final/layout.log 2>&1 || { tail -5 $(tge)/final/layout.log; exit 1; }
	@grep -F 'layout.png:' $(tge)/final/layout.log

.PHONY: layout-picture

# proof of the shift-mode hold exception: SE held at 1 on every first stage, whose next state then ignores D
shift-exception: finish
	$(openroad) -log $(tge)/final/shift_exception.log scripts/shift_exception.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(tge)/final/shift_exception.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(tge)/final/shift_exception.log

shift-exception-placed: place
	TGE_STAGE=place $(openroad) -log $(tge)/place/shift_exception.log scripts/shift_exception.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(tge)/place/shift_exception.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(tge)/place/shift_exception.log

.PHONY: shift-exception shift-exception-placed
