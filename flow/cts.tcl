set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
source flow/libraries.tcl
read_db $build/place/tge.odb
source flow/settings.tcl

source flow/wire_rc.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# scan enable tree
# the case analysis is lifted for this step, or the resizer leaves the 7,000 scan_en loads on the port buffer.
# the slew margin covers the routed wires, which would put SE pins over the limit.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# register file clock gates
# each macro clock gate is taken off the tree while it is built and hung on it afterwards at a chosen depth.
# ICGx8DC meets the clock transition limit at SS into the 25 fF macro clock pin, where an ICGx4 gives up to 88 ps.
set gates {write {} read {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {kind pin} {write wclk read rclk} {
        set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
        $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
        [$gate findITerm CLK] disconnect
        dict lappend gates $kind $gate
    }
}

# clock muxes at their clock pins
foreach {port mux} {clk_core u_core_clock_mux clk_ring u_ring_clock_mux} {
    set pin_box [[$block findBTerm $port] getBBox]
    foreach inst [$block getInsts] {
        if {[string match ${mux}* [$inst getName]]} {
            $inst setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
        }
    }
}

# other clock gates sized for their subtree roots
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    }
}
detailed_placement

# clock muxes and gates are held in place, because the tree builder clones any that drives a long net.
set held {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match *clock_mux* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# a strong buffer beside the core clock mux drives the wire to the tree root, which the mux AO22x2 drives with a 130 ps edge.
foreach inst [$block getInsts] {
    if {[string match *u_core_clock_mux* [$inst getName]] && [[$inst getMaster] getName] eq "AO22x2_ASAP7_75t_R"} {
        insert_buffer -net [[[$inst getFirstOutput] getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
            -location [lmap coordinate [$inst getLocation] {expr {double($coordinate) / [$block getDbUnitsPerMicron]}}] \
            -buffer_name core_clock_root
    }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

source flow/gate_taps.tcl
balance_ungated_tree 10 tree
estimate_parasitics -placement

proc macro_pin_arrival {gate} {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
}

# macro gates level with the registers
# the write gates are hung level first only to measure the macro input hold they lack.
set mean [register_mean]
foreach gate [concat [dict get $gates read] [dict get $gates write]] {
    hang_gate $gate $mean 0.0
}
estimate_parasitics -placement
set gate_delay 0.0
foreach gate [dict get $gates read] {
    set gate_delay [expr {$gate_delay + ([macro_pin_arrival $gate] - $mean) / [llength [dict get $gates read]]}]
}

set hold_slack 0.0
foreach gate [dict get $gates write] {
    set macro [[[[$gate findITerm GCLK] getNet] get1stSignalInput 0] getInst]
    foreach pin [get_pins [$macro getName]/w*_in*] {
        set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
    }
}

# scheduled write offset
# the write clocks are advanced by the missing macro input hold plus 10 ps, in 10 ps steps up to 90 ps.
set write_offset [expr {min(90, 10 * int(ceil((10 - $hold_slack) / 10)))}]
if {$hold_slack >= 0} {
    set write_offset 0
}
utl::info FLW 30 [format "register mean %.1f ps, gate delay %.1f ps, write hold slack %.1f ps, write offset %.0f ps" \
    $mean $gate_delay $hold_slack $write_offset]
foreach gate [dict get $gates read] {
    hang_gate $gate $mean $gate_delay
}
foreach gate [dict get $gates write] {
    hang_gate $gate [expr {$mean - $write_offset}] $gate_delay
}

# gated branches off the register mean
# branches are balanced on the placement estimate and again at global route, because a late gated branch
# breaks the insertion delay, skew and port register limits.
estimate_parasitics -placement
balance_gated_branches 25 [concat [dict get $gates read] [dict get $gates write]] tree

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -clocks clk_core
report_worst_slack -max
report_worst_slack -min

global_connect
write_db $build/cts/tree.odb
