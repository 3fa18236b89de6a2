set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set mode $::env(TGE_MODE)
set round $::env(TGE_ROUND)
set pass ${mode}_$round

# func then shift, two rounds each
# the second round reads the first round's repairs on freshly extracted wires.
set input [dict get {func_1 route/tge.odb func_2 eco/func_1.odb shift_1 eco/func.odb shift_2 eco/shift_1.odb} $pass]
set output [dict get {func_1 eco/func_1.odb func_2 eco/func.odb shift_1 eco/shift_1.odb shift_2 eco/tge.odb} $pass]
set input $build/$input
set output $build/$output

# parasitics of the routed layout
# extraction runs in its own session, because it rewrites every wire and drops the router's patches.
# the detailed router would then find violations at nearly every pin (over 900,000) and crash.
set spef $build/eco/routed_$pass.spef
exec openroad -no_init -exit -threads 1 -log $build/eco/extract_$pass.log << [join [list \
    "read_db $input" \
    "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules" \
    "write_spef $spef"] \n] >& /dev/null

# port references
# the SDC helper's picks are read in one session a corner, as sign-off loads them, because with SS and FF together
# it picks other reference registers and moves port paths by up to 5 ps at FF.
# ports are timed against the SS pick, and minimum delays are shifted by the FF early-arrival difference of the two picks.
foreach corner {SS FF} {
    set env(TGE_CORNER) $corner
    set env(TGE_DATABASE) $input
    set env(TGE_SPEF) $spef
    set env(TGE_REFERENCE_FILE) $build/eco/reference_${pass}_$corner.txt
    if {$corner eq "FF"} {
        set env(TGE_COMPARE) $build/eco/reference_${pass}_SS.txt
    }
    exec openroad -no_init -exit -threads 1 -log $build/eco/reference_${pass}_$corner.log flow/port_reference.tcl >& /dev/null
    set file [open $env(TGE_REFERENCE_FILE)]
    set picks($corner) [read $file]
    close $file
}
unset env(TGE_COMPARE)

# write clocks near the offset limit, listed in the first round only
# the list is read in a session of its own, at SS alone, because with SS and FF together the early arrival is FF's.
set write_clock_gates {}
if {$pass eq "func_1"} {
    set env(TGE_DATABASE) $input
    set env(TGE_SPEF) $spef
    set env(TGE_WRITE_CLOCKS) $build/eco/write_clocks.txt
    exec openroad -no_init -exit -threads 1 -log $build/eco/write_clocks.log flow/write_clocks.tcl >& /dev/null
    set file [open $env(TGE_WRITE_CLOCKS)]
    set write_clock_gates [split [string trim [read $file]] \n]
    close $file
}
dict for {clock pick} $picks(SS) {
    set reference($clock) [dict get $pick pin]
    set hold_shift($clock) [expr {[dict get $picks(FF) $clock early] - [dict get $picks(FF) $clock other_early]}]
    utl::info FLW 55 [format "%s: %s ports timed against %s, minimum delays shifted by %.2f ps for the FF pick %s" $pass $clock \
        $reference($clock) [expr {$hold_shift($clock) * 1e12}] [dict get $picks(FF) $clock pin]]
}

# port delays on the picks, hold shift added on inputs and subtracted on outputs
source /opt/signoff/sdc.tcl
foreach direction {input output} {
    rename ::sta::set_${direction}_delay_cmd ::eco_set_${direction}_delay
    proc ::sta::set_${direction}_delay_cmd {pin edge clock clock_edge reference source network side add delay} [string map [list DIRECTION $direction] {
        if {$reference eq "NULL"} {
            return [::eco_set_DIRECTION_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
        }
        set name [sta::get_name $clock]
        set reference [sta::get_port_pin_error pin $::reference($name)]
        foreach part [expr {$side eq "min_max" ? {max min} : [list $side]}] {
            set shifted $delay
            if {$part eq "min"} {
                set shifted [expr {"DIRECTION" eq "input" ? $delay + $::hold_shift($name) : $delay - $::hold_shift($name)}]
            }
            ::eco_set_DIRECTION_delay $pin $edge $clock $clock_edge $reference $source $network $part $add $shifted
        }
    }]
}

# routed database with extracted wires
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

# scan_en free for slew
# slew is read and repaired with the case analysis on scan_en lifted, because the resizer skips a net under it.
# paths from the scan_en port are cut while it is free, since sign-off times them in neither mode.
set scan_enable [expr {$mode eq "func" ? 0 : 1}]
set_false_path -from [get_ports scan_en]
proc scan_enable_free {free} {
    if {$free} {
        unset_case_analysis [get_ports scan_en]
    } else {
        set_case_analysis $::scan_enable [get_ports scan_en]
    }
}

# data pins within 10% of the slew limit
scan_enable_free 1
set limit [sta::max_slew_check_limit]
set slew_misses 0
set slow {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > 0.9 * $limit && [llength [get_property $pin clocks]] == 0} {
        set net [get_nets -of_objects $pin]
        dict set slow [get_full_name $net] $net
        if {$slew > $limit} {
            incr slew_misses
        }
    }
}
scan_enable_free 0

# misses on the routed layout
# hold is repaired to 3 ps, because after a repair a launch register's net keeps its old extracted wire to the loads
# that a new hold buffer took over, which reads its clock-to-output about 2 ps late.
set hold_margin 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0 && $hold >= $hold_margin && $slew_misses == 0 && ![llength $write_clock_gates]} {
    utl::info FLW 50 "$pass: no misses after routing, nothing to change"
    write_db $output
    exit
}
utl::info FLW 51 [format "%s: repairing setup %.1f ps, hold %.1f ps and %d slew misses on the routed layout" \
    $pass $setup $hold $slew_misses]

# instances before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# slew on signal nets
# every net with a slow pin is rebuilt by hand as a two-level tree, because the resizer has no parasitics for a routed net.
# its loads are halved along the longer side of their box into groups of at most 24, each with a buffer at its centre.
# all loads move, not only the slow ones, because the remainder of a split net stays long.
# buffers and nets get different prefixes, because with one name a parasitics reader takes a node such as NAME:12 for a pin.
set dbu [$block getDbUnitsPerMicron]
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
set buffers 0
set split_nets {}
scan_enable_free 1
dict for {name net} $slow {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        lappend loads [concat [pin_location $pin] [list $pin]]
    }
    lappend split_nets [sta::sta_to_db_net $net]
    set groups [load_groups $loads]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    foreach group $groups {
        set x [tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]
        set y [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]
        set centre [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
        # a single group gets its buffer beside the driver, so that the buffer drives the long wire.
        # at the loads' centre the driver would keep the wire and its slew.
        if {[llength $groups] == 1 && [llength $drivers] == 1} {
            set centre [lmap coordinate [pin_location [lindex $drivers 0]] {expr {double($coordinate) / $dbu}}]
        }
        insert_buffer -net $name -load_pins [lmap load $group {lindex $load 2}] -buffer_cell BUFx12f_ASAP7_75t_L -location $centre \
            -buffer_name slew_buffer_${pass}_ -net_name slew_net_${pass}_
        incr buffers
    }
}
utl::info FLW 53 "[llength $split_nets] nets rebuilt for slew with $buffers buffers"
scan_enable_free 0

# setup and hold at SS and FF together
# setup is repaired to 2 ps, because this session reads a changed net on its old extracted wire or on none.
# pin swaps are skipped, because they rewire a cell without changing it and its nets would keep their old wires.
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -skip_pin_swap
utl::info FLW 57 [format "%s: setup %.1f ps and hold %.1f ps as this session reads them after the repair" $pass \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# write clock delays
# each listed gate gets a buffer ahead of its clock pin, which delays its wclk by about 14 ps at SS.
# the buffers go in after the repair, which would read the tap net without its extracted wire. the second round reads both.
foreach entry $write_clock_gates {
    lassign $entry name offset
    set gate [$block findInst $name]
    set location [lmap coordinate [$gate getLocation] {expr {double($coordinate) / $dbu}}]
    insert_buffer -net [[[$gate findITerm CLK] getNet] getName] -load_pins [get_pins $name/CLK] -buffer_cell BUFx4f_ASAP7_75t_SL \
        -location $location -buffer_name write_clock_delay_ -net_name write_clock_delay_net_
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    utl::info FLW 58 "$pass: $name drives a wclk $offset ps from the flop mean at SS, delayed by a buffer"
}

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

# nets to reroute
# every net on a new, resized or moved cell is unrouted, because the router keeps old wires.
# so are the signal nets of its row neighbours, whose kept wires can block its pins.
# neighbours keep their clock wires, because a rerouted clock net moves every register arrival on it unseen by this session.
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set box [$inst getBBox]
        lappend changed [list [expr {[$box xMin] - $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
        dict set changed_names $name 1
    }
}
# split nets are rerouted too, because their old wire still reaches the pins they gave away.
set touched {}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $changed {
        lassign $area x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            set neighbour [expr {![dict exists $changed_names [$inst getName]]}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && !($neighbour && [$net getSigType] eq "CLOCK")} {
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
global_route -end_incremental -congestion_report_file $build/eco/congestion_$pass.rpt

# filler and decap of each Vt, for continuous implants
# fill goes in before detailed routing, because decap placed beside routed wires can break spacing.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement
global_connect

# kept wire ends on pins
# a net is rerouted when a kept wire ends on a GCell line inside one of its own pins, beyond the last access point.
# a worker with its edge on that line finds the pin from the wire end but no access point in its box, and stops (DRT-1231).
set grid [$block getGCellGrid]
set lines_x [dict create]
set lines_y [dict create]
foreach x [$grid getGridX] {
    dict set lines_x $x 1
}
foreach y [$grid getGridY] {
    dict set lines_y $y 1
}
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set pin_ends {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set ends {}
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
                continue
            }
            set via [[$path_shape cget -shape] getTechVia]
            if {$via ne "NULL"} {
                lappend ends [list $x $y [$via getBottomLayer]] [list $x $y [$via getTopLayer]]
            } else {
                lappend ends [list $x $y [$path_shape cget -layer]]
            }
        }
    }
    set shapes [concat {*}[lmap iterm [$net getITerms] {$iterm getGeometries}]]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$box getTechLayer] $box]
            }
        }
    }
    foreach shape $shapes {
        lassign $shape layer rect
        foreach end $ends {
            lassign $end x y end_layer
            if {$end_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                dict set pin_ends [$net getName] $net
            }
        }
    }
}
foreach net [dict values $pin_ends] {
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 56 "[dict size $pin_ends] nets with a wire end on their own pin at a GCell line rerouted"

# detailed route
# a stop is not retried in this session, because the router resumes from its own state and keeps its violations
# even with the wires near the stuck pin removed.
detailed_route -output_drc $build/eco/drc_$pass.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/eco/antenna_$pass.rpt

write_db $output
