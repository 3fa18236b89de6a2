set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set corner $::env(TGE_CORNER)
set mode $::env(TGE_MODE)

# take the limit from set_max_transition -clock_path in the mode's SDC and measure the propagated tree here,
# because OpenSTA applies that limit to ideal clocks only
set source [open constraints/$mode.sdc]
set limit ""
foreach line [split [read $source] "\n"] {
    if {[string match *set_max_transition* $line] && [string match *-clock_path* $line]} {
        regexp {\s([0-9.]+)(\s|$)} $line -> limit
    }
}
close $source
if {$limit eq ""} {
    puts "FAIL $mode $corner: constraints/$mode.sdc sets no set_max_transition -clock_path"
    exit 1
}

source scripts/timing_session.tcl

# slew at every clock network pin
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach net [[ord::get_db_block] getNets] {
    set load [$net get1stSignalInput 0]
    if {$load eq "NULL" || [llength [get_property [sta_pin $load] clocks]] == 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [sta_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "%s %s %s: clock pin slew %.1f ps at %s (limit %s), %d of %d pins over" \
    [expr {$over ? "FAIL" : "PASS"}] $mode $corner $worst $worst_pin $limit $over $pins]
exit [expr {$over > 0}]
