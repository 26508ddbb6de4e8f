# A copy of a hand-off folder with three faults: the partition's Liberty at the fast corner is left
# out, the chip's shift constraints stop in the middle of a command, and the partition's functional
# constraints are the repository's own, which still source the sign-off command's helpers.
lassign $argv good bad

file delete -force $bad
file mkdir $bad
foreach file [glob -directory $good *] {
    file link -symbolic [file join $bad [file tail $file]] [file normalize $file]
}

file delete [file join $bad tia_group_fast_1p32V_m40C.lib]

set name roubaix_tia.shift.sdc
set channel [open [file join $good $name]]
set text [read $channel]
close $channel
set clock [string first create_clock $text]
set cut [expr {$clock + [string first "\[get_ports" [string range $text $clock end]] + 12}]
file delete [file join $bad $name]
set channel [open [file join $bad $name] w]
puts -nonewline $channel [string range $text 0 $cut]
close $channel

file delete [file join $bad tia_group.func.sdc]
file copy constraints/tia_group.func.sdc [file join $bad tia_group.func.sdc]
