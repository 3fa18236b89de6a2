set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

source flow/libraries.tcl
read_db $build/$stage/tge.odb
source flow/settings.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# slack by corner
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts [format "%s %s: worst %.1f ps, total %.1f ps" $corner $check \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
}

# cells and area
set block [ord::get_db_block]
set counts {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } else {
        set kind cell
        regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
        dict incr counts vt_$vt
    }
    dict incr counts $kind
    dict set counts area_$kind [expr {[dict exists $counts area_$kind] ? [dict get $counts area_$kind] + $area : $area}]
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
puts [format "cells %d (SLVT %.1f%%), taps %d, macros %d" [dict get $counts cell] [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts cell]}] [dict get $counts tap] [dict get $counts macro]]
puts [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2)" \
    [expr {100 * ([dict get $counts area_cell] + [dict get $counts area_tap] + [dict get $counts area_macro]) / $core_area}] \
    [dict get $counts area_cell] [dict get $counts area_tap] [dict get $counts area_macro] $core_area]

# worst paths by register group
# register name without the yosys suffix, every index as *
proc group_of {pin} {
    if {[$pin is_top_level_port]} {
        regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
        return "port $name"
    }
    set name [get_full_name [$pin instance]]
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

foreach {corner side count} {SS max 5000 FF min 5000} {
    set groups {}
    foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set key "[group_of [get_property $end startpoint]] -> [group_of [get_property $end endpoint]]"
        set slack [get_property $end slack]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] worst number
            dict set groups $key [list [expr {min($worst, $slack)}] [incr number]]
        } else {
            dict set groups $key [list $slack 1]
        }
    }
    set ranked [lsort -real -index 1 [lmap {key value} $groups {list $key {*}$value}]]
    puts "worst $side paths at $corner by group (slack ps, endpoints among the worst $count)"
    foreach entry [lrange $ranked 0 19] {
        puts [format "  %7.1f %5d  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
    }
}
