source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/reports.tcl

read_checkpoint reset_tree
read_top_libraries $layout_corners
read_constraints $flow_sdc
set_parasitics $layout_corners $capacitance_scale
set_routing
set_routing_layers -signal $routing_signal_layers -clock $cts_clock_layers
set_wire_rc -clock -layer $cts_clock_rc_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# test inputs
# scan_en reaches every scan flop and test_mode every clock mux, but the case analysis of the flow's
# constraints hides their nets from repair. It is lifted while the nets are buffered, and the
# constraints come back with the tree.
unset_case_analysis [get_ports $place_held_inputs]
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
detailed_placement

# Clock buffers of our own stand at the free spot of a row nearest to the place asked for.
set clock_spots {}

proc legal_spot {x y master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set distance_y [expr {abs($row_y + $height / 2 - $y)}]
        if {$best ne "" && $distance_y > [lindex $best 0]} {
            continue
        }
        set spot_x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set spot_x [expr {[$box xMin] + ($spot_x - [$box xMin]) / $site * $site}]
        foreach taken $::clock_spots {
            lassign $taken taken_x taken_y taken_width
            if {$taken_y == $row_y && $spot_x < $taken_x + $taken_width && $taken_x < $spot_x + $width} {
                set spot_x [expr {$taken_x + $taken_width}]
            }
        }
        if {$spot_x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs($spot_x + $width / 2 - $x) + $distance_y}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spot_x $row_y [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "no row holds [$master getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    lappend ::clock_spots [list [lindex $best 1] [lindex $best 2] $width]
    return [lrange $best 1 end]
}

# The output net takes a name of its own, since a net and a cell of one name stop Yosys reading the
# netlist that sign-off writes.
proc clock_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    lassign [legal_spot $x $y $master] spot_x spot_y orientation
    $inst setOrient $orientation
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    return $output
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# core_clk loads by kind
set pad_pin ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
        set pad_pin [[$iterm getInst] findITerm p2c]
    }
}
if {$pad_pin eq ""} {
    error "core_clk reaches no input pad"
}
set root_net [$pad_pin getNet]
set group_pins {}
set capture_muxes {}
set bank_pins {}
set tree_pins {}
foreach iterm [$root_net getITerms] {
    if {$iterm eq $pad_pin} {
        continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $group_master} {
        lappend group_pins $iterm
    } elseif {[$master getName] in $macros} {
        lappend bank_pins $iterm
    } elseif {[string match sg13g2_mux2_* [$master getName]]} {
        set drives_group 0
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $group_master} {
                set drives_group 1
            }
        }
        if {$drives_group} {
            lappend capture_muxes $iterm
        } else {
            lappend tree_pins $iterm
        }
    } else {
        lappend tree_pins $iterm
    }
}
if {[llength $group_pins] != 4 || [llength $capture_muxes] != 4 || [llength $bank_pins] != 2} {
    error "core_clk reaches [llength $group_pins] partitions, [llength $capture_muxes] capture muxes and [llength $bank_pins] banks, not 4, 4 and 2"
}
foreach iterm [concat $group_pins $capture_muxes $bank_pins $tree_pins] {
    $iterm disconnect
}

# array centre
foreach name {u_group0 u_group1 u_group2 u_group3} {
    set box_$name [[$block findInst $name] getBBox]
}
set centre_x [expr {([$box_u_group0 xMax] + [$box_u_group1 xMin]) / 2}]
set band_top [$box_u_group0 yMin]
set band_bottom [$box_u_group2 yMax]
set centre_y [expr {($band_top + $band_bottom) / 2}]
set core [$block getCoreArea]

# trunk
# It runs from the pad up the west rows to the middle of the band and along the band to the centre,
# with a buffer every trunk step. The first stands beside the pad.
lassign [centre_of $pad_pin] pad_x pad_y
set west_x [expr {[$core xMin] + [um 4.0]}]
set corners [list [list $west_x $pad_y] [list $west_x $centre_y] [list $centre_x $centre_y]]
set step [um $cts_trunk_step]
set net $root_net
set index 0
set position 0
set travelled 0
set points {}
for {set leg 0} {$leg < 2} {incr leg} {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr {$leg + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$position <= $travelled + $length} {
        set fraction [expr {double($position - $travelled) / $length}]
        lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        incr position $step
    }
    incr travelled $length
}
lappend points [list $centre_x $centre_y]
foreach point $points {
    lassign $point x y
    set net [clock_buffer core_clk_trunk_$index $cts_trunk_buffer $x $y $net]
    incr index
}
set centre_net $net
puts "core_clk trunk: $index buffers"

# H to the partitions
# The four core_clk pins lie on the band's edges either side of the centre, so one buffer on each
# edge drives the two pins above or below it, at equal distance from the centre.
set north_net [clock_buffer core_clk_north $cts_branch_buffer $centre_x [expr {$band_top - [um 12.0]}] $centre_net]
set south_net [clock_buffer core_clk_south $cts_branch_buffer $centre_x [expr {$band_bottom + [um 12.0]}] $centre_net]
foreach iterm $group_pins {
    set box [[$iterm getInst] getBBox]
    $iterm connect [expr {[$box yMin] >= $band_top ? $north_net : $south_net}]
}

# top registers
# Their tree is built below a tap at the centre, which the balance below delays.
set tap_input_net $centre_net
set tap_net [clock_buffer core_clk_top_tap $cts_root_buffer [expr {$centre_x + [um 20.0]}] $centre_y $tap_input_net]
foreach iterm $tree_pins {
    $iterm connect $tap_net
}

# record banks
# The tree builder would give the two banks a tree of their own, 1.2 ns shorter than the
# registers'. They get a branch from the centre instead, with a buffer between them, which the
# balance below delays to the registers' mean.
set bank_x 0
set bank_y 0
foreach iterm $bank_pins {
    lassign [centre_of $iterm] x y
    set bank_x [expr {$bank_x + $x / [llength $bank_pins]}]
    set bank_y [expr {$bank_y + $y / [llength $bank_pins]}]
}
set bank_feed [clock_buffer core_clk_bank_feed $cts_branch_buffer [expr {$centre_x + [um 40.0]}] $centre_y $centre_net]
set bank_net [clock_buffer core_clk_bank $cts_branch_buffer $bank_x $bank_y $bank_feed]
foreach iterm $bank_pins {
    $iterm connect $bank_net
}

# scan clock to the capture clock muxes
# In shift the capture clocks come from core_clk through the muxes at the partitions' outer edges.
# A buffer at the centre feeds one at each end of the channel between the partitions, which
# drives the two muxes of its side.
set scan_net [clock_buffer core_clk_scan_branch $cts_branch_buffer [expr {$centre_x - [um 20.0]}] $centre_y $centre_net]
set scan_north [clock_buffer core_clk_scan_north $cts_branch_buffer $centre_x [expr {[$core yMax] - [um 4.0]}] $scan_net]
set scan_south [clock_buffer core_clk_scan_south $cts_branch_buffer $centre_x [expr {[$core yMin] + [um 4.0]}] $scan_net]
foreach iterm $capture_muxes {
    lassign [centre_of $iterm] x y
    $iterm connect [expr {$y > $centre_y ? $scan_north : $scan_south}]
}

# trees of the top's registers and of res_clk
# The trunk and the H are ours, so the tree builder gets only the nets below them. The res_clk mux
# and the inverter of the forwarded clock's register stay on the tap's net, since the builder takes
# only register and macro clock pins as sinks.
set result_clock_pin [lindex [get_property [get_clocks res_clk] sources] 0]
set result_clock_net [[$block findNet [get_full_name [get_nets -of_objects $result_clock_pin]]] getName]
detailed_placement
clock_tree_synthesis -clk_nets [list [$tap_net getName] $result_clock_net] \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_cluster_buffer \
    -distance_between_buffers $cts_buffer_distance -library $cts_library -dont_use_dummy_load -repair_clock_nets
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# balance against the partitions
# A partition's registers see its core_clk pin's arrival plus the view's internal latency, of
# which we take the middle. The top's registers are brought to the same mean by delay
# cells ahead of the tap, or the partitions by delay cells ahead of both H buffers.
set channel [open [lindex [group_liberty slow]] r]
set text [read $channel]
close $channel
if {![regexp {pin\("?core_clk"?\)\s*\{(.*?)\n    \}} $text -> core_clk_pin]} {
    error "the partition's slow view has no core_clk pin"
}
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $core_clk_pin -> internal_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $core_clk_pin -> internal_max]} {
    error "the partition's slow view gives no internal core_clk latency"
}
puts "partition core_clk latency inside: $internal_min to $internal_max ns"

# sinks of the tap's tree: register clock pins on the leaf nets below it
# The pins are taken from their nets, whose names the tree builder gives, so that no instance name
# has to be matched.
set tap_sinks {}
set nets [list $tap_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set leaf 1
        }
    }
    if {$leaf} {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend tap_sinks $pin
            }
        }
    }
}
set group_pins [get_pins {u_group0/core_clk u_group1/core_clk u_group2/core_clk u_group3/core_clk}]
set bank_sinks [get_pins -of_objects [get_nets [$bank_net getName]] -filter "direction == input"]
puts "tap sinks: [llength $tap_sinks]"

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Cells to delay a branch, from the slowest. Each is kept only while it brings the two means closer.
set delay_cells [list $cts_delay_cell sg13g2_dlygate4sd1_1 sg13g2_buf_2]
proc delay_ahead {name buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    set input [$inst findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::delay_cells 0]] $name]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    $input disconnect
    $input connect $delayed
    [$delay findITerm X] connect $delayed
    lassign [$inst getLocation] x y
    lassign [legal_spot $x [expr {$y - [um 8.0]}] [$delay getMaster]] spot_x spot_y orientation
    $delay setOrient $orientation
    $delay setLocation $spot_x $spot_y
    $delay setPlacementStatus FIRM
    return $delay
}

set tap_buffer core_clk_top_tap
set branch_buffers {core_clk_north core_clk_south}
set internal_middle [expr {($internal_min + $internal_max) / 2}]
set delays 0
for {set step 0} {$step <= $cts_balance_steps} {incr step} {
    estimate_parasitics -placement
    set top_mean [mean_arrival $tap_sinks]
    set group_mean [expr {[mean_arrival $group_pins] + $internal_middle}]
    set difference [expr {$group_mean - $top_mean}]
    puts [format "balance %d: top registers %.3f ns, partition registers %.3f ns" $step $top_mean $group_mean]
    if {abs($difference) <= $cts_balance_tolerance || $step == $cts_balance_steps} {
        break
    }
    set added {}
    if {$difference > 0} {
        lappend added [delay_ahead core_clk_delay_$delays $tap_buffer]
        set tap_buffer core_clk_delay_$delays
        incr delays
    } else {
        set next {}
        foreach buffer $branch_buffers {
            set delay [delay_ahead core_clk_delay_$delays $buffer]
            lappend added $delay
            lappend next core_clk_delay_$delays
            incr delays
        }
        set branch_buffers $next
    }
    detailed_placement

    # a smaller cell, or none, where the delay overshoots
    foreach master [lrange $delay_cells 1 end] {
        estimate_parasitics -placement
        set moved [expr {[mean_arrival $group_pins] + $internal_middle - [mean_arrival $tap_sinks]}]
        if {abs($moved) < abs($difference)} {
            break
        }
        foreach delay $added {
            $delay swapMaster [$db findMaster $master]
        }
    }
    estimate_parasitics -placement
    set moved [expr {[mean_arrival $group_pins] + $internal_middle - [mean_arrival $tap_sinks]}]
    if {abs($moved) >= abs($difference)} {
        puts "balance: the smallest delay overshoots, so the last one is taken out"
        foreach delay $added {
            set output [[$delay findITerm X] getNet]
            set input [[$delay findITerm A] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
        }
        break
    }
}
# banks to the registers' mean, by delay cells ahead of the buffer between them
set bank_buffer core_clk_bank
set bank_delays 0
for {set step 0} {$step <= $cts_balance_steps} {incr step} {
    estimate_parasitics -placement
    set difference [expr {[mean_arrival $tap_sinks] - [mean_arrival $bank_sinks]}]
    puts [format "bank balance %d: banks %.3f ns early" $step $difference]
    if {$difference <= $cts_balance_tolerance || $step == $cts_balance_steps} {
        break
    }
    set delay [delay_ahead core_clk_bank_delay_$bank_delays $bank_buffer]
    set bank_buffer core_clk_bank_delay_$bank_delays
    incr bank_delays
    detailed_placement
    estimate_parasitics -placement
    if {[mean_arrival $tap_sinks] - [mean_arrival $bank_sinks] < -$cts_balance_tolerance} {
        $delay swapMaster [$db findMaster [lindex $delay_cells end]]
    }
}

report_clock_latency -include_internal_latency > $build_dir/reports/cts_clock_latency.txt
save_checkpoint cts_tree

# timing repair
repair_after_clock_tree

set top_mean [mean_arrival $tap_sinks]
set group_mean [expr {[mean_arrival $group_pins] + $internal_middle}]
set channel [open $build_dir/reports/cts_balance.txt w]
puts $channel [format "top registers           %5d pins  mean %.3f ns" [llength $tap_sinks] $top_mean]
puts $channel [format "partition registers      %5d pins  mean %.3f ns (pin + %.3f to %.3f ns)" 4 $group_mean $internal_min $internal_max]
puts $channel [format "banks                    %5d pins  mean %.3f ns" [llength $bank_sinks] [mean_arrival $bank_sinks]]
puts $channel [format "delay cells              %5d ahead of the top's tree or the H, %d ahead of the banks" $delays $bank_delays]
close $channel
save_checkpoint cts
report_stage cts
report_top_paths cts
