set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]

# regenerated table against the committed one
# run by tclsh with the two tables as arguments. figures are compared as numbers read back from the printed text,
# so two values that print alike at 0.1 ps agree, and -0.0 equals +0.0.
if {![info exists ::env(TGE_CORNER)]} {
    lassign $argv regenerated committed
    set fields {"group offset" "worst pin offset" "path served" "slack with the offset" "slack without it"}
    set number {[-+]?[0-9]+(?:\.[0-9]+)?}
    set misses 0
    foreach side {regenerated committed} {
        set file [open [set $side]]
        set lines [split [string trimright [read $file] \n] \n]
        close $file
        set text($side) {}
        set rows($side) {}
        foreach line $lines {
            if {![regexp {^\|(.*)\|$} $line -> inside] || [string match {|---*} $line] || [string match {| sink group |*} $line]} {
                lappend text($side) $line
                continue
            }
            set cells [lmap cell [split $inside |] {string trim $cell}]
            set key "[lindex $cells 0] at [lindex $cells 1]"
            if {[llength $cells] != 7 || [dict exists $rows($side) $key]} {
                puts "FAIL offsets: unreadable or repeated row in the $side table: $line"
                incr misses
                continue
            }
            dict set rows($side) $key [lrange $cells 2 end]
        }
    }

    if {$text(regenerated) ne $text(committed)} {
        foreach regenerated_line $text(regenerated) committed_line $text(committed) {
            if {$regenerated_line ne $committed_line} {
                puts "FAIL offsets: header differs, committed \"$committed_line\", regenerated \"$regenerated_line\""
                incr misses
                break
            }
        }
    }
    if {[dict size $rows(committed)] == 0} {
        puts "FAIL offsets: the committed table has no rows"
        incr misses
    }
    dict for {key committed_cells} $rows(committed) {
        if {![dict exists $rows(regenerated) $key]} {
            puts "FAIL offsets: $key is in the committed table only"
            incr misses
            continue
        }
        foreach field $fields committed_cell $committed_cells regenerated_cell [dict get $rows(regenerated) $key] {
            set old [regexp -all -inline $number $committed_cell]
            set new [regexp -all -inline $number $regenerated_cell]
            set same [expr {[regsub -all $number $committed_cell #] eq [regsub -all $number $regenerated_cell #]}]
            foreach old_value $old new_value $new {
                if {$old_value eq "" || $new_value eq "" || abs($old_value - $new_value) > 0.05 + 1e-9} {
                    set same 0
                }
            }
            if {!$same} {
                puts "FAIL offsets: $key, $field: committed \"$committed_cell\", regenerated \"$regenerated_cell\""
                incr misses
            }
        }
    }
    dict for {key cells} $rows(regenerated) {
        if {![dict exists $rows(committed) $key]} {
            puts "FAIL offsets: $key is in the regenerated table only"
            incr misses
        }
    }
    if {$misses == 0} {
        puts "PASS offsets: [dict size $rows(committed)] rows of $committed match the final database ($regenerated)"
    }
    exit [expr {$misses > 0}]
}

set corner $::env(TGE_CORNER)
set mode func
source scripts/timing_session.tcl

source scripts/clock_sinks.tcl
set flop_mean [flop_mean]

# each register file's offset and the slack at its write inputs
# the slack without the offset is derived from the slack with it, macro by macro, because moving the capture edge
# by the offset moves hold slack by the same amount and setup slack by the opposite.
set offsets {}
set worst {}
set hold {}
set setup {}
set hold_without {}
set setup_without {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    set name [get_full_name $macro]
    set offset [expr {[arrival [get_pins $name/wclk]] - $flop_mean}]
    lappend offsets $offset
    if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $name/wclk $offset]
    }
    set pins [get_pins $name/w*_in*]
    set macro_hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    set macro_setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    lappend hold $macro_hold
    lappend setup $macro_setup
    lappend hold_without [expr {$macro_hold + $offset}]
    lappend setup_without [expr {$macro_setup - $offset}]
}
set group_offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]

set row [open $build/final/offset_$corner.txt w]
puts $row [format "| register-file write clocks (%d wclk) | %s | %+.1f | %+.1f at %s | write stage to wdata_in, wmask_in, waddr_in, wen_in | hold %+.1f, setup %+.1f | hold %+.1f, setup %+.1f |" \
    [llength $offsets] $corner $group_offset [lindex $worst 1] [lindex $worst 0] \
    [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold_without] [tcl::mathfunc::min {*}$setup_without]]
close $row
