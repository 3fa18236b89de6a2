set mode $::env(TGE_MODE)
set corner $::env(TGE_CORNER)

# one corner, as sign-off loads it
source scripts/corner_liberty.tcl
read_db $::env(TGE_DATABASE)
read_spef $::env(TGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# early arrival of the rising clock at a register's clock pin
proc early_arrival {clock label} {
    set vertex [lindex [[sta::get_port_pin_error pin $label] vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise min] {
        lassign $key name - edge
        if {$name eq $clock && $edge eq "rise"} {
            return $time
        }
    }
    error "no rising $clock arrival at $label"
}

# reference pick and early arrival per clock, and at the other corner's pick with TGE_COMPARE
set compare {}
if {[info exists ::env(TGE_COMPARE)]} {
    set file [open $::env(TGE_COMPARE)]
    set compare [read $file]
    close $file
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set picks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set label [string range $key [expr {[string length $clock] + 1}] end]
    set pick [list pin $label early [early_arrival $clock $label]]
    if {[dict exists $compare $clock]} {
        lappend pick other_early [early_arrival $clock [dict get $compare $clock pin]]
    }
    dict set picks $clock $pick
}
if {[dict size $picks] == 0} {
    error "the SDC picked no reference register at $corner"
}
set file [open $::env(TGE_REFERENCE_FILE) w]
puts $file $picks
close $file
