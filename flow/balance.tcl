set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
source flow/libraries.tcl
read_db $build/cts/tge.odb
source flow/settings.tcl

# gated branches on global-route parasitics
# the tree is routed globally and balanced again, because the placement estimate misses long clock wires below a gate.
# this runs in its own session, because the estimator keeps edited clock nets invalid and the resizer stops on them (EST-0104).
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source flow/routing_layers.tcl
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing

source flow/gate_taps.tcl
global_route -start_incremental
balance_ungated_tree 10 "global route"
global_route -end_incremental
estimate_parasitics -global_routing
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_gates $inst
                break
            }
        }
    }
}
balance_gated_branches 25 $macro_gates "global route"
write_db $build/cts/tge.odb
