set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set corner $::env(TGE_CORNER)
set mode $::env(TGE_MODE)

# input pin transitions, data and clock apart
source scripts/timing_session.tcl

set steps {100 150 160}
foreach kind {data clock} {
    set worst($kind) 0.0
    set worst_pin($kind) none
    set pins($kind) 0
    foreach step $steps {
        set over($kind,$step) 0
        set nets($kind,$step) {}
    }
}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins($kind)
    foreach step $steps {
        if {$slew > $step} {
            incr over($kind,$step)
            dict set nets($kind,$step) [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    if {$slew > $worst($kind)} {
        set worst($kind) $slew
        set worst_pin($kind) [get_full_name $pin]
    }
}
foreach kind {data clock} {
    set line [format "%s %s %s: %d input pins, worst %.1f ps at %s" $mode $corner $kind $pins($kind) $worst($kind) $worst_pin($kind)]
    foreach step $steps {
        append line [format ", over %d ps: %d pins on %d nets" $step $over($kind,$step) [dict size $nets($kind,$step)]]
    }
    puts $line
}
