# Bad input for the four-state check: a copy of the partition's netlist in which the register behind
# the cap_toggle port has its reset tied off. It toggles on every capture edge, so it never leaves X.
#   tclsh tests/cases/four_state/drop_reset.tcl IN OUT

source [file join [file dirname [info script]] .. .. .. checks scan_shift netlist.tcl]

lassign $argv source target
set cells [dict get [netlist::read [list $source]] tia_group]

# driver of the port, through the output buffers
set net cap_toggle
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    set driver ""
    foreach cell $cells {
        lassign $cell type name pins
        foreach pin {X Q} {
            if {[dict exists $pins $pin] && [dict get $pins $pin] eq $net} {
                set driver $cell
            }
        }
    }
    if {$driver eq ""} {
        break
    }
    lassign $driver type name pins
    if {[dict exists $pins RESET_B]} {
        set register $name
    } elseif {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
        set net [dict get $pins A]
    } else {
        break
    }
}
if {$register eq ""} {
    puts stderr "drop_reset: no register found behind cap_toggle"
    exit 1
}

set handle [open $source]
set statements [split [read $handle] ";"]
close $handle
set index 0
set edited 0
foreach statement $statements {
    if {[regexp {^\s*\S+\s+(\S+)} $statement -> name] && [string trimleft $name \\] eq $register} {
        lset statements $index [regsub {\.RESET_B\s*\([^()]*\)} $statement {.RESET_B(1'b1)}]
        set edited 1
        break
    }
    incr index
}
if {!$edited} {
    puts stderr "drop_reset: $register not found in the text"
    exit 1
}
puts "drop_reset: $register has no reset"

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $statements ";"]
close $handle
