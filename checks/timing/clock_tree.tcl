# Insertion and skew of every clock tree of a level timed flat, pad to register and SRAM clock pins
source checks/timing/flat_design.tcl

# arrivals
# An arrival is the mean of the early and the late one, so the derates cancel, less the time of
# the clock edge that started it.
proc arrivals {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
            set start [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            dict lappend times $clock [sta::time_sta_ui [expr {[$path arrival] - $start}]]
        }
        $paths finish
    }
    dict map {clock values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }
}

# sinks
# A sink is the clock pin of a register, latch or SRAM whose outputs carry no clock, which leaves
# out dividers. Its active edge is the one that its arcs start from.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"} && [sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        if {$role in {"Reg Clk to Q" "Latch En to Q" setup}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# The search that fills the arrivals runs with the first slack query.
worst_slack -max

set sinks {}
foreach pin [all_registers -clock_pins] {
    set edge [active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} continue
    dict for {clock arrival} [arrivals $pin $edge] {
        dict set sinks $clock [get_full_name $pin] $arrival
    }
}

# clocks against their targets
set report $report_dir/clock_tree.rpt
set channel [open $report w]
set failures {}
set extremes {}
set lines [list [format "%-12s %6s %8s %8s %8s %10s %8s  %s" clock sinks min max spread insertion skew verdict]]
foreach clock [lsort [dict keys $sinks]] {
    set names [dict keys [dict get $sinks $clock]]
    set times [dict values [dict get $sinks $clock]]
    set order [lsort -real -indices $times]
    set earliest [lindex $order 0]
    set latest [lindex $order end]
    set low [lindex $times $earliest]
    set high [lindex $times $latest]
    set spread [expr {$high - $low}]
    set target {}
    dict for {pattern limits} $target_clock_trees {
        if {[string match $pattern $clock]} {
            set target $limits
            break
        }
    }
    if {[llength $target]} {
        set misses {}
        if {$high > [dict get $target insertion]} {
            lappend misses insertion
        }
        if {$spread > [dict get $target skew]} {
            lappend misses skew
        }
        lappend failures {*}[lmap miss $misses { string cat $clock " " $miss }]
        set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]
        set limits [format "%10.2f %8.2f" [dict get $target insertion] [dict get $target skew]]
    } else {
        set verdict "no target"
        set limits [format "%10s %8s" - -]
    }
    lappend lines [format "%-12s %6d %8.3f %8.3f %8.3f %s  %s" $clock [llength $times] $low $high $spread $limits $verdict]
    lappend extremes [format "%-12s earliest %8.3f at %s" $clock $low [lindex $names $earliest]]
    lappend extremes [format "%-12s latest   %8.3f at %s" $clock $high [lindex $names $latest]]
}

# A clock with a target that reaches no sink was lost on the way, by a case value or a broken net.
dict for {pattern limits} $target_clock_trees {
    if {![llength [lsearch -all -inline -glob [dict keys $sinks] $pattern]]} {
        lappend failures "$pattern reaches no sink"
        lappend lines "$pattern reaches no sink: FAIL"
    }
}

# partitions, reported only
# Each partition clock pin is timed at the first cells that it drives inside the partition.
if {[llength $partition_instances]} {
    lappend lines "" [format "%-12s %-10s %-10s %8s %8s" partition port clock "to pin" inside]
}
foreach instance $partition_instances {
    set name [get_full_name $instance]
    dict for {port pins} [dict get $partition_constraints::clock_ports $name] {
        set at_pin {}
        foreach pin $pins {
            set iterator [$pin connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {[$other is_load] && ![$other is_hierarchical] && [string match $name/* [get_full_name $other]]} {
                    dict for {clock arrival} [arrivals $other rise] {
                        dict lappend at_pin $clock $arrival
                    }
                }
            }
            $iterator finish
        }
        dict for {clock values} $at_pin {
            set entry [tcl::mathfunc::max {*}$values]
            set inside {}
            dict for {sink arrival} [dict get $sinks $clock] {
                if {[string match $name/* $sink]} {
                    lappend inside $arrival
                }
            }
            set line [format "%-12s %-10s %-10s %8.3f %8.3f" $name $port $clock $entry \
                [expr {[tcl::mathfunc::max {*}$inside] - $entry}]]
            if {$port eq "core_clk"} {
                append line [format "  budget %.1f and %.1f" $budget_pad_to_partition $budget_inside_partition]
            }
            lappend lines $line
        }
    }
}

if {!$parasitics_complete} {
    lappend failures "parasitics"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
lappend lines "" "clock trees of $level at $corner: $verdict"
puts $channel [join [concat $lines [list ""] $extremes] \n]
close $channel
puts [join $lines \n]

exit [expr {[llength $failures] > 0}]
