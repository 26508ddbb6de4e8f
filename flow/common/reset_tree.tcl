# Asynchronous reset trees, built by location in place of the buffers that placement's repair left.
# Settings come from the level, as globals.

namespace eval reset_tree {
    variable sources {}
    variable asked {}
}

proc reset_tree::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc reset_tree::is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_tree::is_reset_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

# The nets of a tree from its root through buffers, the buffers, and each sink pin with the number
# of buffers ahead of it.
proc reset_tree::walk {root} {
    set nets [list $root]
    set depths [dict create $root 0]
    set buffers {}
    set sinks {}
    set ports 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set depth [dict get $depths $net]
        incr ports [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [expr {[reset_tree::is_buffer $inst] ? [[$inst findITerm X] getNet] : "NULL"}]
            if {$output ne "NULL" && $output ni $nets} {
                lappend buffers $inst
                lappend nets $output
                dict set depths $output [expr {$depth + 1}]
            } else {
                lappend sinks [list $iterm $depth]
            }
        }
    }
    return [dict create nets $nets buffers $buffers sinks $sinks ports $ports]
}

proc reset_tree::reset_pin_count {root} {
    set count 0
    foreach sink [dict get [reset_tree::walk $root] sinks] {
        incr count [reset_tree::is_reset_pin [lindex $sink 0]]
    }
    return $count
}

# Roots: the net behind each release register that reaches asynchronous reset pins, either its
# Q or the output of the scan bypass, which synthesis maps to two or three gates behind Q, and the
# net that reaches each of the given pins through buffers.
proc reset_tree::roots {release_pattern pins} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $release_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set found 0
        set nets [list [[$inst findITerm Q] getNet]]
        for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
            set next {}
            for {set index 0} {$index < [llength $nets]} {incr index} {
                set net [lindex $nets $index]
                if {[reset_tree::reset_pin_count $net] > 0} {
                    if {$net ni $roots} {
                        lappend roots $net
                    }
                    dict set reset_tree::sources $net [$inst getName]
                    set found 1
                    continue
                }
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {![$load isInputSignal] || [[$gate getMaster] isSequential]} {
                        continue
                    }
                    # A buffer that placement put between two of the bypass gates passes the search
                    # on at the same depth.
                    foreach iterm [$gate getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            if {[reset_tree::is_buffer $gate]} {
                                lappend nets [$iterm getNet]
                            } else {
                                lappend next [$iterm getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
        if {!$found} {
            puts "reset tree: [$inst getName] reaches no asynchronous reset pin, so it has no tree"
        }
    }
    foreach pin $pins {
        set net [$pin getNet]
        while {[set source [reset_tree::driver $net]] ne "" && [reset_tree::is_buffer [$source getInst]]} {
            set net [[[$source getInst] findITerm A] getNet]
        }
        if {$net ni $roots} {
            lappend roots $net
        }
        if {![dict exists $reset_tree::sources $net]} {
            dict set reset_tree::sources $net [expr {$source eq "" ? "a port" : [[$source getInst] getName]}]
        }
    }
    if {![llength $roots]} {
        error "reset tree: no reset net found"
    }
    return $roots
}

proc reset_tree::location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

# Nodes {x y iterm} in groups of at most size, by halving along the longer side of their spread
# in proportion to the number of groups on each side. A group of four or more whose spread is
# over the buffer distance is halved as well, so that no buffer drives a long wire to all of its
# loads. The halves keep two nodes or more, so each level still halves the count at least.
proc reset_tree::clusters {nodes size} {
    set count [expr {([llength $nodes] + $size - 1) / $size}]
    set xs [lsort -integer [lmap node $nodes {lindex $node 0}]]
    set ys [lsort -integer [lmap node $nodes {lindex $node 1}]]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$count <= 1 && [llength $nodes] >= 4 && $spread > [ord::microns_to_dbu $::reset_tree_buffer_distance]} {
        set count 2
    }
    if {$count <= 1} {
        return [list $nodes]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set nodes [lsort -integer -index $axis $nodes]
    set split [expr {round(double([llength $nodes]) * ($count / 2) / $count)}]
    return [concat [reset_tree::clusters [lrange $nodes 0 [expr {$split - 1}]] $size] \
        [reset_tree::clusters [lrange $nodes $split end] $size]]
}

proc reset_tree::centre {nodes} {
    set x 0.0
    set y 0.0
    foreach node $nodes {
        set x [expr {$x + [lindex $node 0]}]
        set y [expr {$y + [lindex $node 1]}]
    }
    return [list [expr {round($x / [llength $nodes])}] [expr {round($y / [llength $nodes])}]]
}

# The output net takes a name of its own, since a net and a cell of one name stop Yosys reading the
# netlist that sign-off writes.
proc reset_tree::buffer {name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::reset_tree_buffers 0]]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $output
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set reset_tree::asked $inst [list $x $y]
    return $inst
}

# farthest that legalization took a buffer from the place that the tree asked for, in um
proc reset_tree::displacement {buffers} {
    set worst 0
    foreach inst $buffers {
        lassign [dict get $reset_tree::asked $inst] x y
        lassign [$inst getLocation] placed_x placed_y
        set worst [expr {max($worst, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    return [ord::dbu_to_microns $worst]
}

# number of points inside a macro or partition
proc reset_tree::points_in_blocks {points} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach point $points {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr count
            }
        }
    }
    return $count
}

# Rebuild one tree: its old buffers go, its sinks are clustered level by level with a buffer at the
# centre of each cluster, and a line of buffers a buffer distance apart runs from the root's
# driver to the centre of the top level. Returns the new buffers, leaves first.
proc reset_tree::build {root name} {
    set block [ord::get_db_block]
    set tree [reset_tree::walk $root]
    if {[dict get $tree ports]} {
        error "reset tree [$root getName] reaches a port, which the tree would cut off"
    }
    set source [reset_tree::driver $root]
    if {$source eq ""} {
        error "reset tree [$root getName] has no driver"
    }

    # old tree
    set nodes {}
    foreach sink [dict get $tree sinks] {
        set iterm [lindex $sink 0]
        lappend nodes [list {*}[reset_tree::location $iterm] $iterm]
        $iterm disconnect
    }
    foreach inst [dict get $tree buffers] {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    puts "reset tree [$root getName]: [llength [dict get $tree buffers]] buffers removed, [llength $nodes] sinks"

    # levels
    set buffers {}
    set level 0
    # With reset_tree_split_last set, the last level is split too while its nodes spread over the
    # buffer distance, so that the line's end never drives a long wire to all of them.
    while {[llength [set clusters [reset_tree::clusters $nodes $::reset_tree_cluster_size]]] > 1} {
        if {[llength $nodes] <= $::reset_tree_cluster_size
                && !([info exists ::reset_tree_split_last] && $::reset_tree_split_last)} {
            break
        }
        incr level
        set index 0
        set next {}
        foreach cluster $clusters {
            lassign [reset_tree::centre $cluster] x y
            set inst [reset_tree::buffer ${name}_${level}_$index $x $y]
            set output [[$inst findITerm X] getNet]
            foreach node $cluster {
                [lindex $node 2] connect $output
            }
            lappend buffers $inst
            lappend next [list $x $y [$inst findITerm A]]
            incr index
        }
        set nodes $next
    }

    # line from the driver
    # It turns once, either way round, and takes the way with fewer buffers over a macro or a
    # partition, which legalization would have to move away.
    lassign [reset_tree::centre $nodes] centre_x centre_y
    lassign [reset_tree::location $source] x0 y0
    set length [expr {abs($centre_x - $x0) + abs($centre_y - $y0)}]
    set step [ord::microns_to_dbu $::reset_tree_buffer_distance]
    set lines {}
    foreach first {x y} {
        set points {}
        for {set position 0} {$position < $length} {incr position $step} {
            if {$first eq "x"} {
                set along_x [expr {min($position, abs($centre_x - $x0))}]
                set along_y [expr {$position - $along_x}]
            } else {
                set along_y [expr {min($position, abs($centre_y - $y0))}]
                set along_x [expr {$position - $along_y}]
            }
            lappend points [list [expr {$x0 + ($centre_x >= $x0 ? $along_x : -$along_x)}] \
                [expr {$y0 + ($centre_y >= $y0 ? $along_y : -$along_y)}]]
        }
        lappend points [list $centre_x $centre_y]
        lappend lines [list [reset_tree::points_in_blocks $points] $points]
    }
    set points [lindex [lsort -integer -index 0 $lines] 0 1]
    set loads [lmap node $nodes {lindex $node 2}]
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $points $index] x y
        set inst [reset_tree::buffer ${name}_root_$index $x $y]
        set output [[$inst findITerm X] getNet]
        foreach iterm $loads {
            $iterm connect $output
        }
        lappend buffers $inst
        set loads [list [$inst findITerm A]]
    }
    [lindex $loads 0] connect $root
    return $buffers
}

proc reset_tree::pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# worst slew at the pins of a net, over the corners, and its pin
proc reset_tree::worst_slew {net} {
    set worst {0.0 ""}
    foreach iterm [$net getITerms] {
        set pin [reset_tree::pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    return $worst
}

proc reset_tree::load_slew {net} {
    return [lindex [reset_tree::worst_slew $net] 0]
}

# Sizes in passes: every buffer whose pins see more than the slew target takes the next size up,
# and the wires are estimated again. A swap drops the estimate of the nets at the cell, so each
# pass decides on one full estimate before it swaps. The target is a tenth under the limit,
# because legalization after the swaps and the routed wires move the slews a little.
proc reset_tree::size {buffers} {
    set target [expr {0.9 * $::reset_tree_max_slew}]
    set resized 0
    for {set pass 0} {$pass < [llength $::reset_tree_buffers]} {incr pass} {
        estimate_parasitics -placement
        set swaps {}
        foreach inst $buffers {
            set index [lsearch -exact $::reset_tree_buffers [[$inst getMaster] getName]]
            if {$index + 1 < [llength $::reset_tree_buffers]
                    && [reset_tree::load_slew [[$inst findITerm X] getNet]] > $target} {
                lappend swaps $inst [lindex $::reset_tree_buffers [expr {$index + 1}]]
            }
        }
        if {![llength $swaps]} {
            break
        }
        foreach {inst master} $swaps {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        incr resized [expr {[llength $swaps] / 2}]
    }
    return $resized
}

# Then the buffers on every recovery path at slow that keeps less than the margin take the next
# size up, pass by pass, until every path keeps it or the paths' buffers are at the largest size.
proc reset_tree::size_for_recovery {roots buffers} {
    set ours {}
    foreach inst $buffers {
        dict set ours [$inst getName] $inst
    }
    set pins {}
    foreach root $roots {
        foreach sink [dict get [reset_tree::walk $root] sinks] {
            if {[reset_tree::is_reset_pin [lindex $sink 0]]} {
                lappend pins [reset_tree::pin [lindex $sink 0]]
            }
        }
    }
    set resized 0
    for {set pass 0} {$pass < 2 * [llength $::reset_tree_buffers]} {incr pass} {
        estimate_parasitics -placement
        set paths [find_timing_paths -corner slow -path_delay max -to $pins -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::reset_tree_recovery_margin]
        set swaps {}
        foreach path $paths {
            foreach pin [[$path path] pins] {
                foreach cell [get_cells -quiet -of_objects $pin] {
                    set name [get_full_name $cell]
                    if {![dict exists $ours $name] || [dict exists $swaps $name]} {
                        continue
                    }
                    set inst [dict get $ours $name]
                    set index [lsearch -exact $::reset_tree_buffers [[$inst getMaster] getName]]
                    if {$index + 1 < [llength $::reset_tree_buffers]} {
                        dict set swaps $name [lindex $::reset_tree_buffers [expr {$index + 1}]]
                    }
                }
            }
        }
        puts [format "reset tree recovery pass %d: %d paths under %.2f ns, %d buffers to resize" \
            $pass [llength $paths] $::reset_tree_recovery_margin [dict size $swaps]]
        if {![dict size $swaps]} {
            break
        }
        dict for {name master} $swaps {
            [dict get $ours $name] swapMaster [[ord::get_db] findMaster $master]
        }
        incr resized [dict size $swaps]
    }
    return $resized
}

proc reset_tree::hold {nets buffers} {
    foreach net $nets {
        $net setDoNotTouch 1
    }
    foreach inst $buffers {
        $inst setDoNotTouch 1
    }
}

proc reset_tree::net_capacitance {net corner} {
    sta::redirect_string_begin
    report_net -corner $corner -digits 4 [get_full_name [get_nets [$net getName]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> capacitance]} {
        error "no capacitance reported for [$net getName]"
    }
    return $capacitance
}


# worst slack of one kind of check at a set of pins, and its endpoint
proc reset_tree::worst_check {pins corner delay} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Report of every tree, and the list of its failed checks. Asynchronous reset pins take recovery
# and removal. A partition's reset pin takes the checks of its timing model, or the bound of the
# constraints, whose hold may be a false path. In a mode whose case analysis holds a tree's root
# at 1 there is no check at all, and that is what the report says.
proc reset_tree::report {roots file mode {parasitics "estimated placement parasitics"}} {
    set failures {}
    set channel [open $file w]
    puts $channel "reset trees, $mode mode, $parasitics"
    puts $channel [format "limits: fanout %d, slew %.3f ns" $::reset_tree_fanout $::reset_tree_max_slew]
    puts $channel ""
    foreach root $roots {
        set tree [reset_tree::walk $root]
        set name [$root getName]
        set source [reset_tree::driver $root]
        set nets [dict get $tree nets]
        set buffers [dict get $tree buffers]
        set reset_pins {}
        set block_pins {}
        set levels 0
        foreach sink [dict get $tree sinks] {
            lassign $sink iterm depth
            set levels [expr {max($levels, $depth)}]
            if {[reset_tree::is_reset_pin $iterm]} {
                lappend reset_pins [reset_tree::pin $iterm]
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                lappend block_pins [reset_tree::pin $iterm]
            }
        }
        set fanout 0
        set slew {0.0 ""}
        set capacitance 0.0
        set held 1
        # The root net's slew is the driver's, which follows the driver's other inputs as well (in
        # a sequencer the raw rst_n from its pad), so it is reported apart from the tree's.
        set driver_slew [expr {$source eq "" ? 0.0 : [get_property [reset_tree::pin $source] slew_max]}]
        foreach net $nets {
            set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
            set capacitance [expr {max($capacitance, [reset_tree::net_capacitance $net slow])}]
            set held [expr {$held && [$net isDoNotTouch]}]
            if {$net ne $root} {
                set net_slew [reset_tree::worst_slew $net]
                if {[lindex $net_slew 0] > [lindex $slew 0]} {
                    set slew $net_slew
                }
            }
        }
        set masters {}
        foreach inst $buffers {
            set held [expr {$held && [$inst isDoNotTouch]}]
            dict incr masters [[$inst getMaster] getName]
        }
        set driver_name [expr {$source eq "" ? "none" : "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"}]
        puts $channel "tree $name"
        puts $channel "  from             [dict get $reset_tree::sources $root]"
        puts $channel "  driver           $driver_name"
        puts $channel [format "  sinks            %d: %d asynchronous reset pins, %d partition pins" \
            [llength [dict get $tree sinks]] [llength $reset_pins] [llength $block_pins]]
        puts $channel [format "  buffers          %d %s" [llength $buffers] [join [lmap {master count} $masters {format "%s %d" $master $count}] ", "]]
        puts $channel [format "  levels           %d" $levels]
        puts $channel [format "  worst fanout     %d" $fanout]
        puts $channel [format "  driver slew      %.3f ns" $driver_slew]
        puts $channel [format "  worst slew       %.3f ns at %s" {*}$slew]
        puts $channel [format "  worst net load   %.1f fF at slow" [expr {$capacitance * 1000.0}]]
        puts $channel "  dont_touch       [expr {$held ? "every net and buffer" : "missing"}]"
        if {!$held} {
            lappend failures "$name: nets or buffers without dont_touch"
        }
        if {$fanout > $::reset_tree_fanout} {
            lappend failures "$name: fanout $fanout over $::reset_tree_fanout"
        }
        if {[lindex $slew 0] > $::reset_tree_max_slew} {
            lappend failures [format "%s: slew %.3f ns at %s, over %.3f ns" $name {*}$slew $::reset_tree_max_slew]
        }

        # timing checks
        set value [expr {$source eq "" ? "X" : [sta::pin_sim_logic_value [reset_tree::pin $source]]}]
        if {$value eq "1"} {
            puts $channel "  checks           none, the root is held at 1 in this mode"
        } elseif {$value eq "0"} {
            puts $channel "  checks           none, the root is held at 0 in this mode"
            lappend failures "$name: held in reset in $mode mode"
        } elseif {![llength $reset_pins] && ![llength $block_pins]} {
            lappend failures "$name: no reset pin and no partition pin"
        } else {
            set unchecked 0
            foreach pin [concat $reset_pins $block_pins] {
                if {[get_property $pin slack_max] eq "INF"} {
                    incr unchecked
                }
            }
            if {$unchecked} {
                puts $channel "  unchecked        $unchecked pins without a check"
                lappend failures "$name: $unchecked pins without a check"
            }
            foreach {check pins delay required} [list recovery $reset_pins max 1 removal $reset_pins min 1 \
                    "partition max" $block_pins max 1 "partition min" $block_pins min 0] {
                if {![llength $pins]} {
                    continue
                }
                foreach corner $::layout_corners {
                    set worst [reset_tree::worst_check $pins $corner $delay]
                    if {$worst eq ""} {
                        puts $channel [format "  %-13s %-4s none in this mode's constraints" $check $corner]
                        if {$required} {
                            lappend failures "$name: no $check check at $corner"
                        }
                        continue
                    }
                    lassign $worst slack endpoint
                    puts $channel [format "  %-13s %-4s %7.3f ns at %s" $check $corner $slack $endpoint]
                    if {$slack < 0.0} {
                        lappend failures [format "%s: %s %.3f ns at %s, %s" $name $check $slack $corner $endpoint]
                    }
                }
            }
        }
        puts $channel ""
    }
    # other reset nets
    # A reset net that no tree covers, such as a synchronizer's own input, is listed with its sinks.
    # One with more sinks than the fanout limit fails the check, since it needs a tree of its own.
    set covered {}
    foreach root $roots {
        dict set covered $root 1
    }
    set others {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![reset_tree::is_reset_pin $iterm] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            while {[set source [reset_tree::driver $net]] ne "" && [reset_tree::is_buffer [$source getInst]]} {
                set net [[[$source getInst] findITerm A] getNet]
            }
            if {[dict exists $covered $net]
                    || ($source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]])} {
                continue
            }
            dict incr others $net
        }
    }
    puts $channel "other reset nets"
    dict for {net count} $others {
        puts $channel [format "  %-40s %d reset pins" [$net getName] $count]
        if {$count > $::reset_tree_fanout} {
            lappend failures "[$net getName]: $count reset pins and no tree"
        }
    }
    puts $channel ""

    if {[llength $failures]} {
        puts $channel "check: FAIL"
        foreach failure $failures {
            puts $channel "  $failure"
        }
    } else {
        puts $channel "check: pass"
    }
    close $channel
    puts [exec cat $file]
    return $failures
}

# The stage at either level, once the level's script has read the placed design with its
# constraints and found the roots. With a checkpoint named in check it only writes the report of
# its trees and fails on a miss.
proc reset_tree::run {roots check mode} {
    if {$check ne ""} {
        set name [expr {$check eq "reset_tree" ? "reset_tree_$mode" : "reset_tree_${check}_$mode"}]
        set failures [reset_tree::report $roots $::build_dir/reports/$name.txt $mode]
        if {[llength $failures]} {
            error "reset tree check failed: [join $failures {; }]"
        }
        return
    }

    # new trees
    set buffers {}
    set index 0
    foreach root $roots {
        lappend buffers {*}[reset_tree::build $root reset_tree_$index]
        incr index
    }
    detailed_placement
    puts [format "reset tree buffers moved by legalization: at most %.1f um" [reset_tree::displacement $buffers]]

    # sizes for the slew limit and for recovery at slow
    puts "reset tree buffers resized for slew: [reset_tree::size $buffers]"
    puts "reset tree buffers resized for recovery: [reset_tree::size_for_recovery $roots $buffers]"

    # A buffer sized up for recovery loads its parent's net more, so the slew pass runs again.
    puts "reset tree buffers resized for slew after recovery: [reset_tree::size $buffers]"
    detailed_placement
    check_placement
    global_connect

    # The trees' nets and buffers are kept from every later repair.
    foreach root $roots {
        set tree [reset_tree::walk $root]
        reset_tree::hold [dict get $tree nets] [dict get $tree buffers]
    }
    estimate_parasitics -placement
    report_stage reset_tree
    save_checkpoint reset_tree
}
