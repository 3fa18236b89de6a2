# taps on the ungated tree
# only taps that reach the clock mux through buffers serve, because a gate hung below another gate would inherit its enable.
proc clock_source {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "[$net getName] $inverted"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return "[$inst getName] $inverted"
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# a tap at every clk_core tree buffer output
proc tree_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL" || [$inst getSourceType] ne "TIMING"} {
            continue
        }
        set output [$inst getFirstOutput]
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]
            || ![string match "*u_core_clock_mux* 0" [clock_source [$output getNet]]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] [get_property $pin arrival_max_rise] $x $y]
    }
    return $taps
}

proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk_core] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# hang a gate on the tap nearest the target
# distance counts at 0.5 ps/um, so that a distant tap loses to a nearby one of similar arrival.
# a tree buffer is hung by its input and never on its own subtree, which would close a loop.
proc hang_gate {gate target gate_delay {input CLK} {excluded {}} {per_um 0.5}} {
    lassign [$gate getLocation] gate_x gate_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach tap [tree_taps] {
        lassign $tap net arrival x y
        if {$net in $excluded} {
            continue
        }
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set cost [expr {abs($arrival + $gate_delay - $target) + $per_um * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost]
        }
    }
    set clock_pin [$gate findITerm $input]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    return [lindex $best 0]
}

# clock pins of the registers behind a gate, through buffers
proc gated_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set pins [concat $pins [gated_registers [[$inst getFirstOutput] getNet]]]
        } elseif {[string match SDF* $master]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

# gated branches off the register mean
# a gate whose registers arrive more than the limit from the register mean is hung again,
# because the tree builder balances gated branches only coarsely.
proc balance_gated_branches {limit skip stage} {
    set mean [register_mean]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || $inst in $skip
            || ![string match "*u_core_clock_mux* 0" [clock_source [[$inst findITerm CLK] getNet]]]} {
            continue
        }
        set registers [gated_registers [[$inst findITerm GCLK] getNet]]
        if {![llength $registers]} {
            continue
        }
        set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
        set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        if {abs($offset) > $limit} {
            set clock_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            hang_gate $inst [expr {$clock_arrival - $offset}] 0.0
            utl::info FLW 31 [format "%s: %s, %d registers %.1f ps from the register mean, hung again" $stage [$inst getName] [llength $registers] $offset]
        }
    }
}

# clock nets and register clock pins below a tree buffer, through buffers only
proc buffer_subtree {inst} {
    set net [[$inst getFirstOutput] getNet]
    set nets [list $net]
    set pins {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match BUF* $master]} {
            lassign [buffer_subtree $sink] below_nets below_pins below_others
            set nets [concat $nets $below_nets]
            set pins [concat $pins $below_pins]
            incr others $below_others
        } elseif {[string match SDF* $master]} {
            lappend pins [get_pins [$sink getName]/CLK]
        } else {
            incr others
        }
    }
    return [list $nets $pins $others]
}

# ungated register tree against the gated registers
# the highest buffer that drives only ungated registers is hung again when their mean lies more than the limit from
# the gated mean, because the tree builder delays the ungated root to the gate pins, not to the registers behind them.
# its distance counts at 0.1 ps/um, about a BUFx12 driving M5 at SS, because at the 0.5 ps/um of the gates
# it stayed on its own chain net.
proc balance_ungated_tree {limit stage} {
    set ungated {}
    set gated {}
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match "*u_core_clock_mux* 0" [clock_source [[$inst findITerm CLK] getNet]]]} {
            lappend ungated $pin
        } else {
            lappend gated $pin
        }
    }
    set means {}
    foreach pins [list $ungated $gated] {
        lappend means [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    }
    set offset [expr {[lindex $means 0] - [lindex $means 1]}]
    if {abs($offset) <= $limit} {
        utl::info FLW 32 [format "%s: %d ungated registers %.1f ps from the mean of the %d gated ones" $stage [llength $ungated] $offset [llength $gated]]
        return
    }
    # climb while the subtree holds only ungated registers
    set root ""
    set net [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $ungated 0]]] findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        lassign [buffer_subtree $inst] nets pins others
        if {$others > 0} {
            break
        }
        set root [list $inst $nets [llength $pins]]
        set net [[$inst findITerm A] getNet]
    }
    if {$root eq ""} {
        utl::error FLW 33 "$stage: no buffer drives ungated registers alone"
    }
    lassign $root inst nets count
    set input_arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set old_tap [[$inst findITerm A] getNet]
    set tap [hang_gate $inst [expr {$input_arrival - $offset}] 0.0 A $nets 0.1]
    utl::info FLW 32 [format "%s: %d ungated registers %.1f ps from the mean of the %d gated ones, %s with %d of them %s" \
        $stage [llength $ungated] $offset [llength $gated] [$inst getName] $count \
        [expr {$tap eq $old_tap ? "kept on [$tap getName]" : "hung again from [$old_tap getName] on [$tap getName]"}]]
}
