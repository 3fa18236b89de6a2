set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set mode $::env(TGE_MODE)

# The routed database is mended for func first and then for shift, each with its own constraints.
if {$mode eq "func"} {
    set input $build/route/tge.odb
    set output $build/eco/func.odb
} else {
    set input $build/eco/func.odb
    set output $build/eco/tge.odb
}

# parasitics of the routed layout
# Extraction runs in a session of its own, because it rewrites every wire of the database it reads and drops the router's patches.
# The detailed router would then find violations at nearly every pin (over 900,000) and crash.
set spef $build/eco/routed_$mode.spef
exec openroad -no_init -exit -threads 1 -log $build/eco/extract_$mode.log << [join [list \
    "read_db $input" \
    "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules" \
    "write_spef $spef"] \n] >& /dev/null

source flow/libraries.tcl
read_db $input
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# scan_en is held constant in both modes, so its slew is read, and later repaired, with the case analysis lifted.
set scan_enable [expr {$mode eq "func" ? 0 : 1}]
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis $scan_enable [get_ports scan_en]

# Hold in shift is read and repaired with scan_en free as well.
# The library makes the hold check of a scan flop's D pin conditional on SE low, and OpenSTA here drops it under the case analysis,
# while sign-off times it in shift too (run full-4: 73 rd_data endpoints at -2.8 ps in shift at FF that this session did not see).
# Those D endpoints below 10 ps in shift had at least 223 ps of func setup slack in full-4, so their hold buffers cost func nothing.
proc hold_view {} {
    if {$::mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
}
proc mode_view {} {
    set_case_analysis $::scan_enable [get_ports scan_en]
}

# A routed database without misses passes through unchanged.
# Hold is repaired to 5 ps in func and 10 ps in shift. Sign-off times each corner alone, where the port reference that its helper picks,
# the register nearest the mean arrival, is another than the one picked here with SS and FF loaded together;
# in full-4 port paths read 4.2 ps worse at FF in func and 4.8 ps worse in shift. The shift pass adds no func path delay that matters (above).
set hold_margin [expr {$mode eq "func" ? 5 : 10}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
hold_view
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
mode_view
if {$setup >= 0 && $hold >= $hold_margin && $slew_misses == 0} {
    utl::info FLW 50 "$mode: no misses after routing, nothing to change"
    write_db $output
    exit
}
utl::info FLW 51 [format "%s: repairing setup %.1f ps, hold %.1f ps and %d slew misses on the routed layout" \
    $mode $setup $hold $slew_misses]

# instances before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# slew on signal nets
# The resizer has no parasitics for a routed net and would judge it without its wires.
# Instead, every net with an input pin within 10% of the slew limit on the extracted wires is rebuilt as a two-level tree:
# its loads are cut by halves, along the longer side of their box, into groups of at most 24 pins, and each group gets a new buffer at its centre.
# All input pins outside the clock network are read, scan enable included (run full-4: a 119-pin net from a placement buffer read 205 ps
# on global-route parasitics and 345 ps routed). Moving only the slow pins to one buffer left the rest of such a net long: in trial
# eco-1 on the full-4 database the rerouted remainders of three scan-enable nets read up to 355 ps.
# Buffers and nets get prefixes of their own: with one name for both, a parasitics reader takes a node such as NAME:12 for a pin.
# scan_en is held constant in both modes, so its pins are read with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
set dbu [$block getDbUnitsPerMicron]
set threshold [expr {0.9 * [sta::max_slew_check_limit]}]
set slow {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    if {[get_property $pin slew_max] > $threshold && [llength [get_property $pin clocks]] == 0} {
        dict set slow [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
    }
}
proc pin_location {pin} {
    return [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}
# groups of at most 24 loads, each a list of {x y pin}
proc load_groups {loads} {
    if {[llength $loads] <= 24} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
set split 0
set buffers 0
set split_nets {}
dict for {name net} $slow {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        lappend loads [concat [pin_location $pin] [list $pin]]
    }
    lappend split_nets [sta::sta_to_db_net $net]
    foreach group [load_groups $loads] {
        set x [tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]
        set y [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]
        set centre [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
        insert_buffer -net $name -load_pins [lmap load $group {lindex $load 2}] -buffer_cell BUFx12f_ASAP7_75t_L -location $centre \
            -buffer_name slew_buffer_${mode}_ -net_name slew_net_${mode}_
        incr buffers
    }
    incr split
}
utl::info FLW 53 "$split nets rebuilt for slew with $buffers buffers"
set_case_analysis $scan_enable [get_ports scan_en]

# setup and hold at SS and FF together
repair_timing -setup -repair_tns 100
hold_view
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
mode_view

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The router keeps old wires, so every net on a new, resized or moved cell loses its wiring and is routed again.
# So do the nets of the cells beside it in its row, because the new neighbour can take a pin's last access point and the router then stops (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set box [$inst getBBox]
        lappend changed [list [expr {[$box xMin] - $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
    }
}
# A split net keeps its old wire up to the pins that it gave away, where that wire would now block the new net's pins,
# so it is routed again as well.
set touched {}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $changed {
        lassign $area x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 52 "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/eco/congestion_$mode.rpt

# filler and decap in every free site, of each Vt so that the implants stay continuous
# They go in before detailed routing, because decap cells placed beside routed wires can break spacing.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement
global_connect

# The router can stop on a pin that it finds without an access point (DRT-1231), on a net that was not touched.
# The wires of the nets on that cell and on the cells within 2 um of it are then removed, and the routing is run again.
# The router's messages go to a file of their own, where the pin can be read once it stops.
set log $build/eco/route_$mode.log
file delete $log
for {set attempt 1} {1} {incr attempt} {
    utl::redirectFileAppendBegin $log
    set failed [catch {detailed_route -output_drc $build/eco/drc_$mode.rpt -droute_end_iter 64 -verbose 1} message]
    utl::redirectFileEnd
    if {!$failed} {
        break
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || [llength $pins] == 0} {
        error $message
    }
    set pin [lindex $pins end]
    set stuck [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$stuck eq "NULL"} {
        error $message
    }
    set box [$stuck getBBox]
    set margin [expr {2 * $dbu}]
    set cleared 0
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin
            || [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    utl::warn FLW 54 "detailed routing stopped at $pin; $cleared nets near it lose their wires, attempt [expr {$attempt + 1}]"
}
check_antennas -report_file $build/eco/antenna_$mode.rpt

write_db $output
