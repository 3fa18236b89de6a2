# made-up cases for scripts/clock_limits.tcl
# run by tclsh: clock_cases.tcl ARRIVALS CORNER FOLDER. copies the arrivals with one wclk pin moved 106 ps from
# the flop mean, once advanced and once delayed, and passes only if the offset check fails on both copies.

lassign $argv arrivals_file corner folder
file mkdir $folder
set file [open $arrivals_file]
set lines [split [string trimright [read $file] \n] \n]
close $file

set registers {}
set moved ""
foreach line $lines {
    if {[regexp {^(flop|port) (\S+) } $line -> kind time]} {
        lappend registers $time
    } elseif {$moved eq "" && [regexp {^write \S+ (\S+)$} $line -> pin]} {
        set moved $pin
    }
}
if {![llength $registers] || $moved eq ""} {
    puts "FAIL $corner clock cases: no flops or no wclk pin in $arrivals_file"
    exit 1
}
set register_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]

set misses 0
foreach {case offset} {advanced -106 delayed +106} {
    set copy $folder/clock_arrivals_${corner}_$case.txt
    set out [open $copy w]
    set writes {}
    foreach line $lines {
        if {[regexp {^write \S+ (\S+)$} $line -> pin] && $pin eq $moved} {
            set line [format "write %.3f %s" [expr {$register_mean + $offset}] $pin]
        }
        if {[regexp {^write (\S+) } $line -> time]} {
            lappend writes $time
        }
        puts $out $line
    }
    close $out
    set group [expr {[tcl::mathop::+ {*}$writes] / double([llength $writes]) - $register_mean}]
    set status [catch {exec tclsh scripts/clock_limits.tcl $copy $corner} report]
    set expected 0
    foreach line [split $report \n] {
        if {[string match "FAIL $corner scheduled offset of each write clock, either way: *" $line]
            && [string first " worst $moved at " $line] >= 0} {
            set expected 1
        }
    }
    if {$status && $expected} {
        puts [format "PASS %s clock cases: %s by %+d ps from the flop mean fails the offset check (group mean %+.1f ps)" \
            $corner $moved $offset $group]
    } else {
        puts "FAIL $corner clock cases: $moved $case to $offset ps from the flop mean was not failed by the offset check"
        puts $report
        incr misses
    }
}
exit [expr {$misses > 0}]
