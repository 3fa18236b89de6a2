# clock sinks, shared by make clock-tree, the offset table and the ECO's list of write clocks

# arrival midway between early and late
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# clock pins of a clock's scan flops, which are all its registers but the register files
proc scan_flop_clocks {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# mean arrival of the clk_core scan flops, from which every scheduled offset is counted
proc flop_mean {} {
    set times [lmap pin [scan_flop_clocks clk_core] {arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
