# A net that bears an instance's name stops the sign-off's netlist reader, and its SPEF pins are
# read as the instance's. The clock tree's balance delays were made so, and their nets take a
# suffix.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_out
            puts "net $name renamed ${name}_out"
        }
    }
}

# Electrical violations in a report, as the core's and the pads'. A pad's own pin carries the
# board load, which no repair in the core can change, so only the core's count towards a round.
proc electrical_violations {file} {
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isPad]} {
            dict set pads [string map {\\ ""} [$inst getName]] 1
        }
    }
    set core 0
    set pad 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)/[^/\s]+\s.*\(VIOLATED\)} $line -> inst]} {
            if {[dict exists $pads $inst]} {
                incr pad
            } else {
                incr core
            }
        }
    }
    close $channel
    return [list $core $pad]
}
