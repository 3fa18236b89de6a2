set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set corner $::env(TGE_CORNER)
set mode $::env(TGE_MODE)

source scripts/timing_session.tcl

# standard-cell area and hold buffers
# hold buffers of the route stage and the ECO are named hold<N> by repair_timing, and the ECO's slew buffers are not counted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers [list [$inst getName] $area]
    }
}

# hold buffers needed in this mode and corner
# a buffer is needed when the worst hold slack at its output, rising or falling, is less than its own early delay. this is
# an estimate, because removing a buffer also changes the load and slew of its neighbours, and two buffers in series can
# each be spared alone but not together.
set hold_area 0.0
set needed 0
set needed_area 0.0
set unchecked 0
set unreadable 0
foreach entry $hold_buffers {
    lassign $entry name area
    set hold_area [expr {$hold_area + $area}]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    if {[llength $input] != 1 || [llength $output] != 1} {
        puts "FAIL $mode $corner: $name has no A and Y pins"
        incr unreadable
        continue
    }
    set checked 0
    set short 0
    foreach edge {rise fall} {
        set slack [get_property $output slack_min_$edge]
        if {![string is double -strict $slack]} {
            puts "FAIL $mode $corner: hold slack of $name/Y is \"$slack\""
            incr unreadable
            continue
        }
        if {abs($slack) > 1e9} {
            continue
        }
        set delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
        if {abs($delay) > 1e9} {
            puts "FAIL $mode $corner: no early delay through $name for a $edge edge"
            incr unreadable
            continue
        }
        set checked 1
        if {$slack < $delay} {
            set short 1
        }
    }
    if {!$checked} {
        incr unchecked
    } elseif {$short} {
        incr needed
        set needed_area [expr {$needed_area + $area}]
    }
}

set share [expr {100 * $hold_area / $cell_area}]
set needed_share [expr {100 * $needed_area / $cell_area}]
set result [expr {$share < 8 && $unreadable == 0 ? "PASS" : "FAIL"}]
set row [open $build/final/hold_buffers_${mode}_$corner.txt w]
puts $row [format "%-6s  %-5s  %12d  %10.1f  %6.2f%%  %6d  %17.1f  %11.2f%%  %s" \
    $corner $mode [llength $hold_buffers] $hold_area $share $needed $needed_area $needed_share $result]
close $row
puts [format "%s %s %s: hold buffers %.2f%% of %.1f um2 of standard cells, %.2f%% needed, %d without a hold check (limit under 8%%)" \
    $result $mode $corner $share $cell_area $needed_share $unchecked]
exit [expr {$result ne "PASS"}]
