# the caller sets build, corner and mode
source scripts/corner_liberty.tcl
set stage [expr {[info exists ::env(TGE_STAGE)] ? $::env(TGE_STAGE) : "final"}]
read_db $build/$stage/tge.odb
if {$stage eq "final"} {
    read_spef $build/final/tge.spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
