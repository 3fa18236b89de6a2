set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set misses 0

proc judge {name passed detail} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::misses
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/floorplan/tge.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
judge utilization [expr {abs($utilization - 54) <= 2}] [format "%.1f%% of the core at floorplan, 52 to 56 allowed" $utilization]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($ratio - 2) < 0.001}] [format "%.2f x %.2f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

read_db $build/place/tge.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# pin sides, layers and order
set north {}
set west {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set name [$bterm getName]
    if {[regexp {^(desc|req|rd|tile)_} $name]} {
        if {[$box yMax] != [$die yMax] || $layer ne "M5"} {
            lappend misplaced $name
        }
        lappend north [list [$box xMin] $name]
    } else {
        if {[$box xMin] != [$die xMin] || $layer ne "M4"} {
            lappend misplaced $name
        }
        lappend west $name
    }
}
set order {desc_valid desc_ready desc_data req_valid req_ready req_data rd_valid rd_tag rd_data
           tile_valid tile_ready tile_data tile_last tile_user}
set previous {-1 -1}
set disorder {}
foreach entry [lsort -integer -index 0 $north] {
    regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} [lindex $entry 1] -> base bit
    set rank [list [lsearch $order $base] [expr {$bit eq "" ? 0 : $bit}]]
    if {[lindex $rank 0] < [lindex $previous 0] ||
        ([lindex $rank 0] == [lindex $previous 0] && [lindex $rank 1] <= [lindex $previous 1])} {
        lappend disorder [lindex $entry 1]
    }
    set previous $rank
}
judge pin_sides [expr {![info exists misplaced]}] "[llength $north] north on M5, [llength $west] west on M4[expr {[info exists misplaced] ? ", off side or layer: [lrange $misplaced 0 4]" : ""}]"
judge pin_order [expr {![llength $disorder]}] "desc_*, req_*, rd_*, tile_* west to east[expr {[llength $disorder] ? ", out of order: [lrange $disorder 0 4]" : ""}]"

# macro row, R180 west of MX
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set orientations [lmap inst $macros {$inst getOrient}]
set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set abutted 1
foreach {west_macro east_macro} [lrange $macros 1 end-1] {
    if {[[$west_macro getBBox] xMax] != [[$east_macro getBBox] xMin]} {
        set abutted 0
    }
}
judge macro_orientation [expr {$orientations eq {R180 MX R180 MX R180 MX R180 MX}}] "west to east: $orientations"
judge macro_row [expr {[llength $macros] == 8 && [llength $rows] == 1 && $abutted}] "[llength $macros] macros, [llength $rows] row, pairs back to back: $abutted"

# macro keep-outs
set halo [expr {round(1.08 * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
            [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
judge macro_keep_out [expr {![llength $intruders]}] "[llength $intruders] cells within 1.08 um of a macro [lrange $intruders 0 2]"

# routing layers
set top_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
set top_layer [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        lappend high [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach {layer} [lmap shape [$wire getShapes] {[$shape getTechLayer] getRoutingLevel}] {
            if {$layer > 7} {
                lappend high [$net getName]
            }
        }
    }
}
set supply_pins [lsort -unique [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}]]
judge routing_layers [expr {$top_layer eq "M7" && [$block getMinRoutingLayer] <= 2 && ![llength $high] && $supply_pins eq "M9"}] \
    "signals M[$block getMinRoutingLayer] to $top_layer, [llength $high] signal nets above M7, supply pins on $supply_pins"

# scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan
    } elseif {[regexp {^(DFF|SDFL)} $name]} {
        lappend plain [$inst getName]
    }
}
judge scan_flops [expr {$scan > 0 && ![llength $plain]}] "$scan SDFH flops, [llength $plain] other flops [lrange $plain 0 2]"

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all passed"
