set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
source flow/libraries.tcl
read_db $build/cts/tge.odb
source flow/settings.tcl

source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# repair after the tree and the scan chains, at SS and FF together
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/routing_layers.tcl

# global route
pin_access
global_route -guide_file $build/route/route.guide -congestion_iterations 100 \
    -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global route parasitics at SS and FF
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/route/global.odb

# setup check before detailed routing (overflow already stops global_route)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < -50.0} {
    utl::error FLW 40 [format "setup misses by %.1f ps after global route, too far for detailed routing" [expr {-$setup}]]
}

# filler and decap of each Vt, for continuous implants
# fill goes in before detailed routing, because decap placed beside routed wires can break spacing.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement
global_connect

# detailed route
detailed_route -output_drc $build/route/drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

write_db $build/route/tge.odb
