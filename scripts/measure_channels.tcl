# Channel widths between the partitions of roubaix_tia: the two partitions of each row stand at
# most 40 um apart. The gap between the rows is the top's band and is reported only.
set limit_um 40.0
set master tia_group

set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
    puts "FAIL: no database $db_file"
    exit 1
}
read_db $db_file
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
        lappend groups $inst
    }
}
set groups [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $groups]
if {[llength $groups] != 4} {
    puts "FAIL: expected four $master partitions, found [llength $groups]"
    exit 1
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set failures 0
set channels 0
foreach a $groups {
    foreach b $groups {
        if {[string compare [$a getName] [$b getName]] >= 0} {
            continue
        }
        lassign [box_of $a] ax0 ay0 ax1 ay1
        lassign [box_of $b] bx0 by0 bx1 by1
        set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set pair "[$a getName] [$b getName]"
        if {$x_gap < 0 && $y_gap < 0} {
            puts [format "FAIL: %s overlap" $pair]
            incr failures
        } elseif {$y_gap < 0} {
            incr channels
            set verdict [expr {$x_gap <= $limit_um ? "pass" : "FAIL"}]
            puts [format "%s: channel %s %.2f um (limit %.1f um)" $verdict $pair $x_gap $limit_um]
            if {$verdict ne "pass"} {
                incr failures
            }
        } elseif {$x_gap < 0} {
            puts [format "band %s %.2f um" $pair $y_gap]
        }
    }
}
if {$channels != 2} {
    puts "FAIL: expected one channel in each of two rows, found $channels"
    incr failures
}
if {$failures} {
    puts "FAIL: $failures channel checks failed"
    exit 1
}
puts "PASS: channels between the partitions"
