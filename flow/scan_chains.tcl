set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
source flow/libraries.tcl
read_db $build/cts/tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# domain of a clock pin, traced back through gates and buffers to its clock mux
proc clock_domain {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *u_core_clock_mux* [$inst getName]]} {
            return core
        }
        if {[string match *u_ring_clock_mux* [$inst getName]]} {
            return ring
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# a synchronizer first stage is chained straight into its second stage, so that it feeds no other flop.
# the second stage is found through the reset gating, because synthesis renames it after its output net.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {![string match SDFH* $master] && [$iterm isInputSignal] && [$inst getFirstOutput] ne "NULL"} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    utl::error FLW 21 "no second stage follows [$first getName]"
}

# scan flops by domain
set flops {core {} ring {}}
set second_stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *first_stage* [$inst getName]]} {
        dict set second_stages [$inst getName] [second_stage $inst]
    }
}
set followers [dict values $second_stages]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $followers} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        utl::error FLW 20 "[$inst getName] is clocked from neither clock mux"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$inst findITerm CLK] getNet]]
}

proc with_second_stages {order} {
    set chain {}
    foreach inst $order {
        lappend chain $inst
        if {[dict exists $::second_stages [$inst getName]]} {
            lappend chain [dict get $::second_stages [$inst getName]]
        }
    }
    return $chain
}

# serpentine order by clock leaf
# a chain runs east along the upper half of its band and back west, so that both ends lie near the west scan pins.
# flops on one clock leaf stay together, because scan paths between leaves of different arrival need hold buffers.
proc serpentine {entries} {
    set leaves {}
    foreach entry $entries {
        dict lappend leaves [lindex $entry 3] $entry
    }
    set groups {}
    dict for {net members} $leaves {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        lappend groups [list $members $x $y]
    }
    set rows [lsort -real -index 2 $groups]
    set half [expr {[llength $rows] / 2}]
    set order {}
    foreach group [lsort -real -index 1 [lrange $rows $half end]] {
        lappend order {*}[lsort -real -index 1 [lindex $group 0]]
    }
    foreach group [lsort -real -decreasing -index 1 [lrange $rows 0 [expr {$half - 1}]]] {
        lappend order {*}[lsort -real -decreasing -index 1 [lindex $group 0]]
    }
    return [lmap entry $order {lindex $entry 0}]
}

# flops that reset
# with the resets held asserted and each synchronizer set to its settled state, a flop with a constant D is known to reset.
# every chain ends on such a flop, so that its scan output is known after reset.
foreach port {rst_core_n rst_ring_n scan_en scan_mode} {
    set_case_analysis 0 [get_ports $port]
}
proc settle {inst} {
    set value [sta::pin_sim_logic_value [get_pins [$inst getName]/D]]
    if {$value ni {0 1}} {
        utl::error FLW 24 "[$inst getName] does not settle under reset"
    }
    set_case_analysis [expr {1 - $value}] [get_pins [$inst getName]/QN]
}
foreach synchronizer {u_core_reset u_ring_reset} {
    set first [$block findInst "$synchronizer.first_stage\$_DFF_P_"]
    settle $first
    settle [dict get $second_stages [$first getName]]
}
set reset_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $second_stages [$inst getName]] && $inst ni $followers
        && [sta::pin_sim_logic_value [get_pins [$inst getName]/D]] in {0 1}} {
        dict set reset_flops [$inst getName] 1
    }
}
utl::info FLW 25 "[dict size $reset_flops] flops reset"

# nearest reset flop moved to the chain end
proc end_on_reset_flop {chain} {
    lassign [[lindex $chain end] getLocation] end_x end_y
    set best ""
    foreach inst $chain {
        if {![dict exists $::reset_flops [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 26 "no flop that resets in the chain ending on [[lindex $chain end] getName]"
    }
    set last [lindex $best 0]
    return [concat [lsearch -all -inline -not -exact $chain $last] [list $last]]
}

# one ring chain and seven core chains by row band
set chains [list [end_on_reset_flop [with_second_stages [serpentine [dict get $flops ring]]]]]
set core [lsort -real -index 2 [dict get $flops core]]
set bands 7
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $core] / $bands}]
    set last [expr {($band + 1) * [llength $core] / $bands - 1}]
    lappend chains [end_on_reset_flop [with_second_stages [serpentine [lrange $core $first $last]]]]
}

# buffer at each scan port
proc port_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    set name [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_out]
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        [$buffer findITerm Y] connect $net
    }
    return $buffer
}

proc output_net {inst} {
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    }
    return [$qn getNet]
}

# stitching
file mkdir $build/cts
set listing [open $build/cts/scan_chains.txt w]
set index 0
foreach chain $chains {
    set source [[[port_buffer scan_in\[$index\]] findITerm Y] getNet]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [output_net $inst]
        puts $listing "$index [$inst getName]"
    }
    set out [[port_buffer scan_out\[$index\]] findITerm A]
    $out disconnect
    $out connect $source
    utl::info FLW 23 "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
close $listing

# tie cells that drove the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

detailed_placement
check_placement
global_connect
write_db $build/cts/tge.odb
