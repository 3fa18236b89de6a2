# write clocks near the offset limit
# one SS session on the routed database and its extracted wires, as make clock-tree reads the final one:
# lists the clock gate of each register file whose wclk arrives more than 95 ps before the flop mean,
# 5 ps inside the 100 ps limit on scheduled offsets, with the offset, one line a gate.
set corner SS
source scripts/corner_liberty.tcl
read_db $::env(TGE_DATABASE)
read_spef $::env(TGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# arrival midway between early and late, as in scripts/clock_tree.tcl
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set times {}
foreach pin [all_registers -clock_pins -clock clk_core] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend times [arrival $pin]
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set file [open $::env(TGE_WRITE_CLOCKS) w]
foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set net [[$macro findITerm wclk] getNet]
    set offset [expr {[arrival [get_pins [$macro getName]/wclk]] - $mean}]
    if {$offset < -95} {
        puts $file [list [[[$net getFirstOutput] getInst] getName] [format %.1f $offset]]
    }
}
close $file
