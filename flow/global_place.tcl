set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]

source flow/libraries.tcl
read_db $build/floorplan/tge.odb
source flow/settings.tcl
read_sdc constraints/func.sdc

# scan_en is left free so that its tree, which reaches every flop, is buffered and timed at the core clock.
# the resizer skips a net under case analysis.
unset_case_analysis [get_ports scan_en]

# port buffers
# scan_mode is buffered by hand, because buffer_ports skips a port under case analysis.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_mode] -buffer_name scan_mode_input

global_placement -timing_driven -density 0.62

# supplies of the new buffers
global_connect

file mkdir $build/place
write_db $build/place/global.odb
