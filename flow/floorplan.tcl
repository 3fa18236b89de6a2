set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
source flow/libraries.tcl

read_verilog $build/synth/tge.v
link_design tge
source flow/settings.tcl
source flow/scan_replace.tcl
read_sdc constraints/func.sdc

# 2:1 outline at 54% utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set margin 1.08
set row 0.27
set width_estimate [expr {3 * $margin + sqrt($margin * $margin + 2 * $cell_area / 0.54)}]
set height [expr {round($width_estimate / 2 / $row) * $row}]
set width [expr {2 * $height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
utl::info FLW 2 [format "die %.2f x %.2f um for %.0f um2 of cells and macros" $width $height $cell_area]

# north pins in channel switch order, west to east
set north {}
foreach pattern {desc_valid desc_ready desc_data[*] req_valid req_ready req_data[*] rd_valid rd_tag[*] rd_data[*]
                 tile_valid tile_ready tile_data[*] tile_last tile_user[*]} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend north {*}[lsort -dictionary $names]
}
# locations are pin centres, half a pin length inside the edge.
set track 0.048
set first [expr {2 * $margin}]
set pitch [expr {($width - 2 * $first) / ([llength $north] - 1)}]
set index 0
foreach name $north {
    set x [expr {0.012 + $track * round(($first + $index * $pitch) / $track)}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.2}]] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
}

# west pins, north to south
set west {}
foreach pattern {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] clk_ring clk_core scan_clk rst_core_n rst_ring_n
                 scan_mode scan_en scan_in[*] scan_out[*]} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend west {*}[lsort -dictionary $names]
}
set step 20
set y [expr {0.012 + $track * round(($height + $step * $track * ([llength $west] - 1)) / 2 / $track)}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0.2 $y] -pin_size {0.4 0.024} -force_to_die_boundary
    set y [expr {$y - $step * $track}]
}

# macro row under the rd_* and tile_* pins, below the port register band
# each pair faces its pins into one channel (R180 west, MX east), and pairs stand back to back to avoid stranded cells.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        set macro_master [$inst getMaster]
    }
}
set macros [lsort -dictionary $macros]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set row_start [expr {[[[$block findBTerm rd_valid] getBBox] xMin] / double($dbu)}]
set row_end [expr {$width - $margin}]

# the row sits on every eighth core row, where the mirrored M4 pins also land on their tracks.
set band 12.96
set macro_y [expr {$margin + 8 * $row * floor(($height - 2 * $margin - $band - $macro_height) / $row / 8)}]

# pair edges are whole sites counted from the east end, so that the last MX macro ends on the core edge.
set site 0.054
set row_sites [expr {round(($row_end - $row_start) / $site)}]
set pair 0
foreach {west_macro east_macro} $macros {
    set west_x [expr {$row_end - $site * ($row_sites * (4 - $pair) / 4)}]
    set east_x [expr {$row_end - $site * ($row_sites * (3 - $pair) / 4) - $macro_width}]
    place_macro -macro_name $west_macro -location [list $west_x $macro_y] -orientation R180
    place_macro -macro_name $east_macro -location [list $east_x $macro_y] -orientation MX
    incr pair
}

# rows, keep-outs and taps
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# a tie cell beside each load
foreach pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 2 [get_lib_pins */$pin]
}

source flow/pdn.tcl

file mkdir $build/floorplan
write_db $build/floorplan/tge.odb
