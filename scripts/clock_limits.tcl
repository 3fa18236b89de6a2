# clock-tree targets on a file of clock sink arrivals written by scripts/clock_tree.tcl
# run by tclsh: clock_limits.tcl ARRIVALS CORNER. exits 1 on any miss and on any line that it cannot read.

lassign $argv arrivals_file corner
set period 888.8
set misses 0

proc miss {text} {
    puts "FAIL $::corner $text"
    incr ::misses
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks by kind
set kinds {flop port read write ring}
foreach kind $kinds {
    set sinks($kind) {}
}
if {[catch {open $arrivals_file} file]} {
    puts "FAIL $corner clock tree: $file"
    exit 1
}
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    if {![regexp {^(\S+) ([-+]?[0-9]+(?:\.[0-9]+)?) (\S+)$} $line -> kind time pin] || $kind ni $kinds} {
        miss "clock tree: line $number of $arrivals_file unread: $line"
        continue
    }
    lappend sinks($kind) [list $pin $time]
}
close $file

# eight register files, and flops of both clocks
foreach {kind least most} {flop 1 1000000 port 1 1000000 read 8 8 write 8 8 ring 1 1000000} {
    set count [llength $sinks($kind)]
    if {$count < $least || $count > $most} {
        miss "clock tree: $count $kind sinks in $arrivals_file"
    }
}
if {$misses} {
    exit 1
}

proc times {kind} {
    return [lmap sink $::sinks($kind) {lindex $sink 1}]
}

# the sink farthest from a reference time, as {pin difference}
proc farthest {kind reference} {
    set worst {}
    foreach sink $::sinks($kind) {
        lassign $sink pin time
        set difference [expr {$time - $reference}]
        if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
            set worst [list $pin $difference]
        }
    }
    return $worst
}

proc result {label value limit text} {
    set pass [expr {$value <= $limit}]
    puts [format "%s %s %s: %.1f ps (limit %.1f)%s" [expr {$pass ? "PASS" : "FAIL"}] $::corner $label $value $limit $text]
    if {!$pass} {
        incr ::misses
    }
}

set registers [concat [times flop] [times port]]
set register_mean [mean $registers]
set port_mean [mean [times port]]
set write_mean_offset [expr {[mean [times write]] - $register_mean}]
puts [format "%s: %d flops, mean %.1f ps, %d port flops, mean %.1f ps, write clocks %.1f ps from the flop mean on average" \
    $corner [llength $registers] $register_mean [llength $sinks(port)] $port_mean $write_mean_offset]

# insertion delay, at every clk_core sink
set latest {}
foreach kind {flop port read write} {
    foreach sink $sinks($kind) {
        if {$latest eq "" || [lindex $sink 1] > [lindex $latest 1]} {
            set latest $sink
        }
    }
}
result "clk_core insertion delay" [lindex $latest 1] 350 ", at [lindex $latest 0]"

# scheduled offsets
# the write clocks are the one scheduled group. each wclk pin is held within 100 ps of the flop mean either way.
lassign [farthest write $register_mean] pin offset
result "scheduled offset of each write clock, either way" [expr {abs($offset)}] 100 [format ", worst %s at %+.1f ps" $pin $offset]

# skew outside the scheduled offset
# each write clock counts with its distance from the group's offset, read clocks and flops as they are.
set adjusted [concat $registers [times read] [lmap time [times write] {expr {$time - $write_mean_offset}}]]
result "clk_core skew outside the scheduled offset" \
    [expr {[tcl::mathfunc::max {*}$adjusted] - [tcl::mathfunc::min {*}$adjusted]}] 80 ""
set ring [times ring]
result "clk_ring skew" [expr {[tcl::mathfunc::max {*}$ring] - [tcl::mathfunc::min {*}$ring]}] 80 ""

# port registers: no offset, within 5% of the clock period of the flop mean, and within 30 ps of their own mean
lassign [farthest port $port_mean] pin difference
result "port flops from their mean" [expr {abs($difference)}] 30 [format ", worst %s at %+.1f ps" $pin $difference]
lassign [farthest port $register_mean] pin difference
result "port flops from the mean of all flops" [expr {abs($difference)}] [expr {0.05 * $period}] \
    [format ", worst %s at %+.1f ps" $pin $difference]

exit [expr {$misses > 0}]
