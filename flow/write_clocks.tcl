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

source scripts/clock_sinks.tcl
set mean [flop_mean]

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
