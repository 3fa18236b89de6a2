set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set stage [expr {[info exists ::env(TGE_STAGE)] ? $::env(TGE_STAGE) : "final"}]
read_db $build/$stage/tge.odb

# cells, macros and Vt mix
# fill, decap and tap cells are physical only and are left out of the cell count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set share [expr {100.0 * $slvt / $cells}]
puts [format "%d cells, %.1f um2 of cells, %.1f um2 of macros, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts [format "%s SLVT share of cells: %.2f%% (limit 32.00%%)" [expr {$share <= 32 ? "PASS" : "FAIL"}] $share]
puts [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
exit [expr {$share > 32}]
