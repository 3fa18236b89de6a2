set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/global.odb"}]
set misses 0

proc judge {name passed detail} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::misses
    }
}

source flow/libraries.tcl
read_db $database
set block [ord::get_db_block]

# constraints that match nothing
# wrap every SDC object query so that an empty answer is recorded with the line that asked
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command {}
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sta::COMMAND -quiet {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args ([dict get [info frame -1] file]:[dict get [info frame -1] line])"
        }
        return $found
    }]
}
foreach mode {func shift} {
    set before [llength $unmatched]
    read_sdc constraints/$mode.sdc
    judge sdc_$mode [expr {[llength $unmatched] == $before}] "[expr {[llength $unmatched] - $before}] queries match nothing [lrange $unmatched $before end]"

    # run check_setup in func only, because shift holds every clock gate's test enable at 1 and OpenSTA treats that as a stopped clock
    if {$mode eq "func"} {
        judge constrained [check_setup -verbose] "check_setup in func: unconstrained endpoints, unclocked registers, missing port delays, loops"
    }
}

# macros: placed, inside the core, on the grid, apart
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        $x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid] ||
        [$inst getOrient] ni {R180 MX}} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
judge macros [expr {[llength $macros] == 8 && ![llength $illegal]}] "[llength $macros] macros, illegal: [lrange $illegal 0 3]"

# supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
judge supply_pins [expr {![llength $open]}] "[llength $open] supply pins on no supply net [lrange $open 0 3]"
# check the grid without cells, which are not on rows yet after global placement
foreach net {VDD VSS} {
    judge grid_$net [expr {![catch {check_power_grid -net $net -floorplanning} result] && $result ne "0"}] "check_power_grid -net $net -floorplanning"
}

if {$misses} {
    puts "placed check: $misses misses"
    exit 1
}
puts "placed check: all passed"
