set build [expr {[info exists ::env(TGE_BUILD)] ? $::env(TGE_BUILD) : "build/tge"}]
set stage [expr {[info exists ::env(TGE_STAGE)] ? $::env(TGE_STAGE) : "final"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
read_db $build/$stage/tge.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# TGE_SCAN_EN=0 holds scan_en low instead of the mode's value, to give the check a bad input
if {[info exists ::env(TGE_SCAN_EN)]} {
    set_case_analysis $::env(TGE_SCAN_EN) [get_ports scan_en]
}

# next-state functions of the scan flops, from the Liberty text
proc next_state {master} {
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    set file [open $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    set text [read $file]
    close $file
    set start [string first "cell ($master)" $text]
    if {$start < 0 || ![regexp -start $start {next_state\s*:\s*"([^"]+)"} $text -> function]} {
        error "no next_state for $master"
    }
    return $function
}

proc evaluate {function values} {
    set expression [string map {* && + ||} $function]
    dict for {pin value} $values {
        set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    return [expr $expression]
}

# the shift-mode hold exception on the synchronizer first stages stands only if each has SE held at 1 and its next state then ignores D
set misses 0
set count 0
set functions {}
foreach pin [get_pins *first_stage*/D] {
    incr count
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set enable [sta::pin_sim_logic_value [get_pins $name/SE]]
    if {$enable ne "1"} {
        puts "FAIL  $name: SE is $enable in shift, not 1"
        incr misses
        continue
    }
    if {![dict exists $functions $master]} {
        dict set functions $master [next_state $master]
    }
    set function [dict get $functions $master]
    set ignored 1
    foreach scan_input {0 1} {
        if {[evaluate $function [list SE 1 SI $scan_input D 0]] != [evaluate $function [list SE 1 SI $scan_input D 1]]} {
            set ignored 0
        }
    }
    if {!$ignored} {
        puts "FAIL  $name: $master next state \"$function\" depends on D with SE at 1"
        incr misses
    }
}
if {$count == 0} {
    puts "FAIL  no pin matches *first_stage*/D"
    incr misses
}
puts [format "%s  shift_false_path  %d first-stage D pins, SE held at 1 and D ignored on %d" \
    [expr {$misses ? "FAIL" : "PASS"}] $count [expr {$count - $misses}]]
exit [expr {$misses > 0}]
