# Bad input for the scan shift check: a copy of the partition netlist in which one capture register
# has its scan enable tied low, so it keeps loading cap_data while the chain shifts.
#   tclsh tests/cases/scan_shift/capture_select_low.tcl IN OUT

lassign $argv source target
set register {u_receiver.pin1_capture[3]}

set handle [open $source]
set text [read $handle]
close $handle

set statements [split $text ";"]
set index 0
set found ""
foreach statement $statements {
    if {[regexp {^\s*\S+\s+\\?(\S+)} $statement -> name] && [string first $register $name] == 0
            && [regexp {\.SCE\s*\(} $statement]} {
        lset statements $index [regsub {\.SCE\s*\([^()]*\)} $statement {.SCE(1'b0)}]
        set found $name
        break
    }
    incr index
}
if {$found eq ""} {
    puts stderr "capture_select_low: no scan flop $register in $source"
    exit 1
}
puts "capture_select_low: $found has its scan enable tied to 1'b0"

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $statements ";"]
close $handle
