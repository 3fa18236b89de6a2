set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set corner $::env(TGE_CORNER)
set mode func
source scripts/timing_session.tcl

# arrival midway between early and late
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks of clk_core
# the register files' write clocks form the one scheduled group, and their read clocks are held to the flops
set flops {}
set read_clocks {}
set write_clocks {}
foreach pin [all_registers -clock_pins -clock clk_core] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set flops [get_full_name $pin] [arrival $pin]
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    set name [get_full_name $macro]
    dict set read_clocks $name/rclk [arrival [get_pins $name/rclk]]
    dict set write_clocks $name/wclk [arrival [get_pins $name/wclk]]
}
set flop_mean [mean [dict values $flops]]
set write_offset [expr {[mean [dict values $write_clocks]] - $flop_mean}]

# insertion delay
set insertion 0.0
dict for {pin time} [dict merge $flops $read_clocks] {
    if {$time > $insertion} {
        set insertion $time
        set latest $pin
    }
}

# skew outside the scheduled offset
set adjusted [concat [dict values $flops] [dict values $read_clocks] \
    [lmap time [dict values $write_clocks] {expr {$time - $write_offset}}]]
set skew [expr {[tcl::mathfunc::max {*}$adjusted] - [tcl::mathfunc::min {*}$adjusted]}]

# port registers
set north_inputs [get_ports {desc_valid desc_data* req_ready rd_* tile_ready}]
set north_outputs [get_ports {desc_ready req_valid req_data* tile_valid tile_data* tile_last tile_user*}]
set port_flops {}
foreach pin [concat [get_fanout -from $north_inputs -endpoints_only -flat] \
                    [get_fanin -to $north_outputs -startpoints_only -flat]] {
    set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
    if {[dict exists $flops $clock_pin]} {
        dict set port_flops $clock_pin [dict get $flops $clock_pin]
    }
}
set port_mean [mean [dict values $port_flops]]
set port_window 0.0
set port_from_all 0.0
dict for {pin time} $port_flops {
    set port_window [expr {max($port_window, abs($time - $port_mean))}]
    set port_from_all [expr {max($port_from_all, abs($time - $flop_mean))}]
}

set misses 0
proc result {label value limit text} {
    set pass [expr {$value <= $limit}]
    puts [format "%s %s %s: %.1f ps (limit %.0f)%s" [expr {$pass ? "PASS" : "FAIL"}] $::corner $label $value $limit $text]
    if {!$pass} {
        incr ::misses
    }
}
puts [format "%s: %d flops, mean %.1f ps, %d port flops, mean %.1f ps, write clock offset %.1f ps" \
    $corner [dict size $flops] $flop_mean [dict size $port_flops] $port_mean $write_offset]
result "clk_core insertion delay" $insertion 350 ", at $latest"
result "clk_core skew outside the scheduled offset" $skew 80 ""
result "port flops from their mean" $port_window 30 ""
result "port flops from the mean of all flops" $port_from_all [expr {0.05 * 888.8}] ""
result "write clock advance" [expr {-$write_offset}] 100 ""
exit [expr {$misses > 0}]
