set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set corner $::env(TGE_CORNER)
set mode func
source scripts/timing_session.tcl

# clock sink arrivals of the final database, one line a sink, for scripts/clock_limits.tcl
# kinds: flop and port (scan flops of clk_core, port for the north-edge port registers), read and write
# (the register files' rclk and wclk) and ring (scan flops of clk_ring).

source scripts/clock_sinks.tcl

# port registers: the flops that the north-edge inputs reach and that drive the north-edge outputs
set north_inputs [get_ports {desc_valid desc_data* req_ready rd_* tile_ready}]
set north_outputs [get_ports {desc_ready req_valid req_data* tile_valid tile_data* tile_last tile_user*}]
set port_clock_pins {}
foreach pin [concat [get_fanout -from $north_inputs -endpoints_only -flat] \
                    [get_fanin -to $north_outputs -startpoints_only -flat]] {
    dict set port_clock_pins [get_full_name [get_cells -of_objects $pin]]/CLK 1
}

set file [open $build/final/clock_arrivals_$corner.txt w]
puts $file "# clock sink arrivals of the final database at $corner, written by scripts/clock_tree.tcl: kind, arrival (ps), pin"
foreach pin [scan_flop_clocks clk_core] {
    set name [get_full_name $pin]
    puts $file [format "%s %.3f %s" [expr {[dict exists $port_clock_pins $name] ? "port" : "flop"}] [arrival $pin] $name]
}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    set name [get_full_name $macro]
    puts $file [format "read %.3f %s/rclk" [arrival [get_pins $name/rclk]] $name]
    puts $file [format "write %.3f %s/wclk" [arrival [get_pins $name/wclk]] $name]
}
foreach pin [scan_flop_clocks clk_ring] {
    puts $file [format "ring %.3f %s" [arrival $pin] [get_full_name $pin]]
}
close $file
