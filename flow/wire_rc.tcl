# wire parasitics at both corners
# the platform script is replayed for each corner, because it sets its values without a corner and leaves both at zero.
# clock wires are estimated on M5, where the tree is routed, instead of at the platform's 51 ohm/um.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_script [read $rc_file]
close $rc_file
foreach corner {SS FF} {
    eval [string map [list set_layer_rc "set_layer_rc -corner $corner" set_wire_rc "set_wire_rc -corner $corner"] $rc_script]
    set_wire_rc -corner $corner -clock -layer M5
}
