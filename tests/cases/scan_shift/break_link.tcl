# Bad input for the scan shift check: a copy of a netlist in which one scan flop, the thousandth in
# file order, takes its scan data from a constant, so one link of the chain is broken.
#   tclsh tests/cases/scan_shift/break_link.tcl IN OUT

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

set statements [split $text ";"]
set seen 0
set index 0
foreach statement $statements {
    if {[regexp {\.SCD\s*\(} $statement]} {
        incr seen
        if {$seen == 1000} {
            regexp {^\s*\S+\s+(\S+)} $statement -> name
            lset statements $index [regsub {\.SCD\s*\([^()]*\)} $statement {.SCD(1'b0)}]
            puts "break_link: $name takes its scan data from 1'b0"
            break
        }
    }
    incr index
}
if {$seen < 1000} {
    puts stderr "break_link: only $seen scan flops in $source"
    exit 1
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $statements ";"]
close $handle
