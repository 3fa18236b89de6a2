set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set mode $::env(TGE_MODE)
set corner $::env(TGE_CORNER)
set check $build/views_check

source scripts/corner_liberty.tcl
read_db $build/final/tge.odb
read_spef $build/final/tge.spef
set ::clock_tree_built 1

# sign-off constraints, driving cells last
# read the wire edges without the driving cells first, because OpenSTA adds a driving cell's load-dependent delay to
# the wire edges from the port and every figure below is referred to the pin, where a die analysis takes over
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
set drives [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
set reference_constraints [regsub -all -line {^set_driving_cell .*$} $constraints {}]

set file [open $check/reference_$mode.sdc w]
puts $file $reference_constraints
close $file
read_sdc $check/reference_$mode.sdc

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

proc arrival {vertex rf side} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
    if {$path eq "NULL"} {
        return none
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc vertex_of {name} {
    return [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
}

# wire edges of an input port: {sink {rise {min max} fall {min max}} ...}
proc port_wires {vertex} {
    set edges [$vertex out_edge_iterator]
    set found {}
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            foreach arc [$edge timing_arcs] {
                dict set found [$edge to] [$arc to_edge_name] [$edge arc_delays $arc]
            }
        }
    }
    $edges finish
    return $found
}

set inputs [lsort [lmap port [all_inputs] {get_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_name $port}]]
sta::worst_slack_cmd max
foreach name $inputs {
    set bare($name) [port_wires [vertex_of $name]]
}

foreach command $drives {
    eval $command
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set table [open $check/reference_${mode}_$corner.txt w]

# inputs and clock pins, referred to the pin
# the driver's share of a wire edge is (driven - bare) / driven of the derated delay that the search adds along it
foreach name $inputs {
    set vertex [vertex_of $name]
    set wires [port_wires $vertex]
    foreach rf {rise fall} {
        set line "input $name $rf"
        foreach side {max min} index {1 0} {
            set at_port [arrival $vertex $rf $side]
            set drive 0.0
            set sink [lindex [dict keys $wires] 0]
            if {$sink ne "" && $at_port ne "none" && [arrival $sink $rf $side] ne "none"} {
                set total [lindex [dict get $wires $sink $rf] $index]
                set alone [lindex [dict get $bare($name) $sink $rf] $index]
                if {$total > 0} {
                    set drive [expr {([arrival $sink $rf $side] - $at_port) * ($total - $alone) / $total}]
                }
            }
            append line " [ps [expr {$at_port eq "none" ? "none" : $at_port + $drive}]]"
        }
        set slew 0.0
        foreach sink [dict keys $wires] {
            set slew [expr {max($slew, [$sink slew $rf max] * 1e12)}]
        }
        append line " [ps $slew]"
        append line " [ps [get_property [get_ports $name] slack_max_$rf]] [ps [get_property [get_ports $name] slack_min_$rf]]"
        puts $table $line
    }
}

# outputs at the specified load
foreach name $outputs {
    set vertex [vertex_of $name]
    foreach rf {rise fall} {
        puts $table "output $name $rf [ps [arrival $vertex $rf max]] [ps [arrival $vertex $rf min]] [ps [get_property [get_ports $name] slack_max_$rf]] [ps [get_property [get_ports $name] slack_min_$rf]]"
    }
}

# registers that the port delays count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin [string range $key [expr {[string length $clock] + 1}] end]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    puts $table "reference $clock $pin [ps [arrival $vertex rise max]] [ps [arrival $vertex rise min]]"
}

# registers that a bound on a port ends at
foreach line [regexp -all -inline -line {^set_max_delay .*-from \[get_ports .*$} $constraints] {
    regexp {\[get_ports \{?([^\}\]]*)\}?\]} $line - ports
    foreach name $ports {
        foreach endpoint [get_fanout -from [get_ports $name] -endpoints_only -flat] {
            foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
                if {[get_property $pin is_register_clock]} {
                    set vertex [lindex [$pin vertices] 0]
                    puts $table "capture $name [get_full_name $pin] [ps [arrival $vertex rise max]] [ps [arrival $vertex rise min]]"
                }
            }
        }
    }
}
close $table
