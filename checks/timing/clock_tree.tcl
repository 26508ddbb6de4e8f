# Insertion and skew of every clock tree of a level timed flat, pad to register and SRAM clock pins
source checks/timing/flat_design.tcl

# arrivals
# An arrival is the mean of the early and the late one, so the derates cancel, less the time of
# the clock edge that started it. Arrivals are kept apart by that source edge.
proc arrivals {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set start [[sta::find_clock $clock] time $source]
            dict lappend times [list $clock $source] [sta::time_sta_ui [expr {[$path arrival] - $start}]]
        }
        $paths finish
    }
    dict map {key values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }
}

# sinks
# A sink is the clock pin of a register, latch or SRAM whose outputs carry no clock, which leaves
# out dividers.
proc is_sink {vertex} {
    set sink 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"} && [sta::is_clock [$edge to_pin]]} {
            set sink 0
            break
        }
        if {$role in {"Reg Clk to Q" "Latch En to Q" setup}} {
            set sink 1
        }
    }
    $edges finish
    return $sink
}

# The search that fills the arrivals runs with the first slack query.
worst_slack -max

# Skew is the spread of one source edge over every sink, whichever edge the sink takes. The
# pads pass a falling edge later than a rising one, and that difference reaches every sink of a
# falling-edge register alike, so comparing the two would measure the pad and not the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![is_sink [lindex [$pin vertices] 0]]} continue
    foreach edge {rise fall} {
        dict for {key arrival} [arrivals $pin $edge] {
            dict set sinks $key [get_full_name $pin] $arrival
        }
    }
}

# clocks against their targets
set report $report_dir/clock_tree.rpt
set channel [open $report w]
set failures {}
set extremes {}
set lines [list [format "%-12s %-5s %6s %8s %8s %8s %10s %8s  %s" clock edge sinks min max spread insertion skew verdict]]
foreach key [lsort [dict keys $sinks]] {
    lassign $key clock source
    set names [dict keys [dict get $sinks $key]]
    set times [dict values [dict get $sinks $key]]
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
        lappend failures {*}[lmap miss $misses { string cat $clock " " $source " " $miss }]
        set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]
        set limits [format "%10.2f %8.2f" [dict get $target insertion] [dict get $target skew]]
    } else {
        set verdict "no target"
        set limits [format "%10s %8s" - -]
    }
    lappend lines [format "%-12s %-5s %6d %8.3f %8.3f %8.3f %s  %s" $clock $source [llength $times] $low $high $spread $limits $verdict]
    lappend extremes [format "%-12s %-5s earliest %8.3f at %s" $clock $source $low [lindex $names $earliest]]
    lappend extremes [format "%-12s %-5s latest   %8.3f at %s" $clock $source $high [lindex $names $latest]]
}

# A clock with a target that reaches no sink was lost on the way, by a case value or a broken net.
dict for {pattern limits} $target_clock_trees {
    if {![llength [lsearch -all -inline -glob [lmap key [dict keys $sinks] {lindex $key 0}] $pattern]]} {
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
                    dict for {key arrival} [arrivals $other rise] {
                        lassign $key clock source
                        if {$source eq "rise"} {
                            dict lappend at_pin $clock $arrival
                        }
                    }
                }
            }
            $iterator finish
        }
        dict for {clock values} $at_pin {
            set entry [tcl::mathfunc::max {*}$values]
            set inside {}
            dict for {sink arrival} [dict get $sinks [list $clock rise]] {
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
