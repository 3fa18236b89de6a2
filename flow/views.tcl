set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set mode $::env(TGE_MODE)
set corner [expr {[info exists ::env(TGE_CORNER)] ? $::env(TGE_CORNER) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner is loaded per session, because with several the fast view takes the slow clock-to-output.
set library_corner [expr {$corner eq "" ? "SS" : $corner}]
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $build/final/tge.odb
read_spef $build/final/tge.spef
set ::clock_tree_built 1

# abstract, netlist and constraints of the mode
if {$corner eq ""} {
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $build/views/tge_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $build/views/tge.lef
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/views/tge.v
    }
    exit
}

# Liberty for one corner
# The model is written from the constraints without set_driving_cell and set_load. It would count the driving cell
# into every arc, and it adds the output load to its clock-to-output tables although its own search has already seen it.
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
set check $build/views_check
set model_sdc $check/model_${mode}_$corner.sdc
set model_constraints [regsub -all -line {^set_(?:driving_cell|load) .*$} $constraints {}]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift the registers behind
# the gates, the first stages of the chains among them, would have no arcs. The shift model leaves scan_en free and
# cuts its own paths instead, which also times the D pins at the scan_clk period.
if {$mode eq "shift"} {
    set held {^set_case_analysis 1 \[get_ports scan_en\]$}
    if {![regexp -line $held $model_constraints]} {
        error "constraints/shift.sdc no longer holds scan_en by case analysis"
    }
    set model_constraints [regsub -line $held $model_constraints {set_false_path -from [get_ports scan_en]}]
}
set file [open $model_sdc w]
puts $file $model_constraints
close $file
read_sdc $model_sdc
write_sdc -no_timestamp $model_sdc
write_timing_model -library_name tge_${mode}_$corner -cell_name tge $build/views/tge_${mode}_$corner.lib

# port slack for check-views
# First as the model sees the block, with the output load but without derates and driving cell, then with the
# derates and driving cell of sign-off. The reference registers are those that this session's constraints picked.
proc time_or_none {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

proc clock_arrival {pin side} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    return [time_or_none [sta::time_sta_ui [$path arrival]]]
}

set file [open $model_sdc]
set written [string map [list "\\\n" " "] [read $file]]
close $file
set references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\[]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict set references $clock $pin
}

# The model times a port under set_max_delay -ignore_clock_latency against the clock at its register, so the
# register's clock pin is written too.
set bounded {}
foreach line [regexp -all -inline -line {^set_max_delay .*$} $written] {
    foreach {- port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
        foreach endpoint [get_fanout -from [get_ports $port] -endpoints_only -flat] {
            foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
                if {[get_property $pin is_register_clock]} {
                    lappend bounded $port [get_full_name $pin]
                }
            }
        }
    }
}

unset_timing_derate
foreach command [regexp -all -inline -line {^set_load .*$} $constraints] {
    eval $command
}

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $build/final/tge.spef
set model_slack {}
foreach port [get_ports *] {
    dict set model_slack [get_name $port] [list [time_or_none [get_property $port slack_max]] [time_or_none [get_property $port slack_min]]]
}
set table [open $check/ports_${mode}_$corner.txt w]
dict for {clock pin} $references {
    puts $table "reference $clock $pin [clock_arrival $pin max] [clock_arrival $pin min]"
}
foreach {port pin} $bounded {
    puts $table "capture $port $pin [clock_arrival $pin max] [clock_arrival $pin min]"
}

foreach command [regexp -all -inline -line {^(?:set_timing_derate|set_driving_cell) .*$} $constraints] {
    eval $command
}
foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    puts $table "port $name $direction [dict get $model_slack $name] [time_or_none [get_property $port slack_max]] [time_or_none [get_property $port slack_min]]"
}
close $table
