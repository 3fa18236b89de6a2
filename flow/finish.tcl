set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
read_db $build/eco/tge.odb

check_placement

file mkdir $build/final
write_db $build/final/tge.odb
write_def $build/final/tge.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final/tge.v

# parasitics last, because extraction drops the router's patches
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final/tge.spef
