set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]

source flow/libraries.tcl
read_db $build/place/global.odb
source flow/settings.tcl
read_sdc constraints/func.sdc

# scan_en is left free so that its tree, which reaches every flop, is buffered and timed at the core clock.
# the resizer skips a net under case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# electrical repair
# the slew margin leaves room for routed wires, which the placement estimate undercounts on long nets.
repair_design -slew_margin 20
detailed_placement
estimate_parasitics -placement

# setup repair at both corners
# hold waits for the clock tree, which moves the macro write clocks.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the new buffers
global_connect

write_db $build/place/tge.odb
