set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set mode $::env(TGE_MODE)
set timing_views [info exists ::env(TGE_CORNER)]
set corner [expr {$timing_views ? $::env(TGE_CORNER) : "SS"}]
set check $build/views_check

# one corner per session, because with several the fast view takes the slow clock-to-output.
source scripts/corner_liberty.tcl
read_db $build/final/tge.odb
read_spef $build/final/tge.spef
set ::clock_tree_built 1

# abstract, netlist and constraints of the mode
if {!$timing_views} {
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $build/views/tge_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $build/views/tge.lef
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/views/tge.v
    }
    exit
}

# model constraints
# driving cells are left out, because the model would count the clock port's driving cell into every arc.
# ports are driven ideally for early paths and, for late paths,
# with the slowest transition that the driving cell gave in the reference session.
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
set model_sdc $check/model_${mode}_$corner.sdc
set model_constraints [regsub -all -line {^set_driving_cell .*$} $constraints {}]

set file [open $model_sdc w]
puts $file $model_constraints
close $file
read_sdc $model_sdc
write_sdc -no_timestamp $model_sdc

# port transitions of the reference session
set file [open $check/reference_${mode}_$corner.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "input"} {
        lassign $line - name rf - - slew
        set_input_transition -$rf -max $slew [get_ports $name]
        set_input_transition -$rf -min 0 [get_ports $name]
    }
}
close $file
sta::worst_slack_cmd max

# derated delays
# the derates go into the arc delays, early into minimum and late into maximum, because write_timing_model
# sets every set_timing_derate aside while it runs.
set net {1.0 1.0}
set cell {1.0 1.0}
set overrides {}
foreach line [regexp -all -inline -line {^set_timing_derate .*$} $constraints] {
    if {![regexp {^set_timing_derate -(early|late)((?: -(?:cell|net)_delay)*) ([0-9.]+)(?: \[get_lib_cells \*/(\S+)\])?$} $line - side kinds value master]} {
        error "constraints/$mode.sdc: no derated model for '$line'"
    }
    set index [expr {$side eq "late"}]
    if {$master ne ""} {
        dict set overrides $master $index $value
        continue
    }
    if {$kinds eq "" || [string match *cell_delay* $kinds]} {
        lset cell $index $value
    }
    if {$kinds eq "" || [string match *net_delay* $kinds]} {
        lset net $index $value
    }
}
set masters {}
dict for {master sides} $overrides {
    set factors $cell
    dict for {index value} $sides {
        lset factors $index $value
    }
    dict set masters $master $factors
}

set scene [sta::cmd_scene]
set delay_roles {combinational "Reg Clk to Q" "Reg Set/Clr" "Latch En to Q" "Latch D to Q" "tristate enable" "tristate disable"}
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
    set edges [[$vertices next] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "wire"} {
            set factors $net
        } elseif {$role in $delay_roles} {
            set master [[[[$edge from_pin] instance] cell] name]
            set factors [expr {[dict exists $masters $master] ? [dict get $masters $master] : $cell}]
        } else {
            continue
        }
        foreach arc [$edge timing_arcs] {
            lassign [$edge arc_delays $arc] minimum maximum
            sta::set_arc_delay $edge $arc $scene min [expr {$minimum * [lindex $factors 0]}]
            sta::set_arc_delay $edge $arc $scene max [expr {$maximum * [lindex $factors 1]}]
        }
    }
    $edges finish
}
$vertices finish
unset_timing_derate

write_timing_model -library_name tge_${mode}_$corner -cell_name tge $check/model_${mode}_$corner.lib

# clock-to-output at the specified load
# output tables are shifted to the timer's arrivals, latest for the late view and earliest for the early view,
# because the model keeps only the latest clock-to-output and misses the wire between driver and pin.
sta::remove_delay_slew_annotations
foreach command [regexp -all -inline -line {^set_timing_derate .*$} $constraints] {
    eval $command
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set file [open $model_sdc]
set loads {}
foreach {- load port} [regexp -all -inline {set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} [read $file]] {
    dict set loads $port $load
}
close $file
set anchors {}
foreach port [all_outputs] {
    set name [get_name $port]
    set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
            if {$path ne "NULL"} {
                dict set anchors $name $rf $side [sta::time_sta_ui [$path arrival]]
            }
        }
    }
}

proc table_value {axis values load} {
    if {[llength $axis] < 2} {
        return [lindex $values 0]
    }
    set low 0
    while {$low < [llength $axis] - 2 && $load > [lindex $axis [expr {$low + 1}]]} {
        incr low
    }
    lassign [lrange $axis $low end] x0 x1
    lassign [lrange $values $low end] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# late and early Liberty views
set source [open $check/model_${mode}_$corner.lib]
set lines [split [string trimright [read $source] \n] \n]
close $source
foreach view {late early} side {max min} {
    set file [open $build/views/tge_${mode}_${corner}_$view.lib w]
    set pin ""
    set type ""
    set table ""
    foreach line $lines {
        regsub {^library \(tge_\w+\)} $line "library (tge_${mode}_${corner}_$view)" line
        regexp {^\s*pin\("([^"]+)"\)} $line - pin
        regexp {^\s*capacitance : ([0-9.]+);} $line - capacitance
        regexp {^\s*timing_type : (\w+);} $line - type
        if {[regexp {^\s*cell_(rise|fall)\(} $line - table]} {
            set axis {}
        }
        regexp {^\s*index_1\("([^"]+)"\)} $line - axis
        if {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line - indent values]} {
            if {$type eq "rising_edge" && [dict exists $anchors $pin $table $side]} {
                set axis [split [string map {" " ""} $axis] ,]
                set values [split $values ,]
                set load [expr {$capacitance + [dict get $loads $pin]}]
                set shift [expr {[dict get $anchors $pin $table $side] - [table_value $axis $values $load]}]
                set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
            }
            set table ""
        }
        puts $file $line
    }
    close $file
}
