source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/repair.tcl

read_checkpoint third_eco
read_top_libraries $layout_corners
open_layout
set block [ord::get_db_block]

# net names
rename_instance_nets

# extracted timing
write_corner_parasitics $build_dir/clock_skew_start $finish_extraction_rules $capacitance_scale
foreach corner $layout_corners {
    read_spef -corner $corner $build_dir/clock_skew_start_$corner.spef
}
set forwarded [get_clocks {res_clk res_clk_fwd}]
set_false_path -from $forwarded
set_false_path -to $forwarded
report_corner_slack "before the skew"

# late clock at failing registers
# The ECO rounds leave a few core_clk paths through a sequencer's 40-bit start adder short by
# up to 0.25 ns, and no sizing there gains (the adder's gates are unit size on loads of 10 fF, and
# the next size up is slower). A register whose D misses setup at the slow corner, while its Q
# and every other input pin keep ample margin, gets a buf_2 between its leaf and its clock pin,
# which takes its capture edge about 0.09 ns later at the slow corner and 0.04 ns at the fast.
# The hold margins cover that delay with 50 ps to spare. scan_en is left free for the hold
# check, so that the scan input's hold in shift mode counts too, and so does removal at the
# reset pin.
set skew_cell sg13g2_buf_2
set skew_q_margin 0.5
set skew_hold_margin {slow 0.2 fast 0.11}
# Routing the new buffers takes up to about 20 ps from the estimate, so registers within 30 ps of
# a miss are taken too.
set skew_setup_margin 0.03
# A register that still misses after a buffer gets another behind it in the next pass, up to
# four in all, if its Q and hold margins, taken again with the earlier buffers in place, allow it.
# Where only the scan input's hold is short, that input gets a delay cell first. The scan path
# is a single wire from the chain's previous flop, which its own clock launches, and it has the
# whole core_clk period to spare at slow, or 40 ns in shift mode.
set scan_delay_cell sg13g2_dlygate4sd1_1
set index 0
set scan_index 0

# hold margins at a register's inputs, and those short of the margins
proc short_hold_inputs {name} {
    set short {}
    set hold_slack {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set pin_name [get_property $input lib_pin_name]
        if {$pin_name eq "CLK"} {
            continue
        }
        foreach corner $::layout_corners {
            set hold_paths [find_timing_paths -path_delay min -corner $corner -to $input]
            if {[llength $hold_paths]} {
                set slack [get_property $hold_paths slack]
                lappend hold_slack [format "%s %s %.3f" $pin_name $corner $slack]
                if {$slack < [dict get $::skew_hold_margin $corner]} {
                    lappend short $pin_name
                }
            }
        }
    }
    return [list [lsort -unique $short] $hold_slack]
}

foreach pass {1 2 3 4} {
    # The endpoints are listed first, since a change of case analysis frees the paths found.
    set failing {}
    foreach path [find_timing_paths -path_group core_clk -path_delay max -corner slow -slack_max $skew_setup_margin -group_path_count 100] {
        lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set late {}
    foreach {endpoint setup_slack} $failing {
        set pin [get_pins $endpoint]
        set name [get_full_name [get_cells -of_objects $pin]]
        set clock_pin [get_pins -quiet $name/CLK]
        if {![llength $clock_pin]} {
            puts "skipped [get_full_name $pin]: no register"
            continue
        }
        set q_paths [find_timing_paths -path_delay max -corner slow -from $clock_pin]
        set q_slack [expr {[llength $q_paths] ? [get_property $q_paths slack] : 1e9}]
        unset_case_analysis [get_ports scan_en]
        lassign [short_hold_inputs $name] short hold_slack
        if {$q_slack >= $skew_q_margin && $short eq "SCD"} {
            set scan_input [get_pins $name/SCD]
            lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
            insert_buffer -buffer_cell $scan_delay_cell -net [get_nets -of_objects $scan_input] -load_pins $scan_input \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_skew_scan_$scan_index -net_name clock_skew_scan_${scan_index}_out
            incr scan_index
            puts [format "%s: scan input delayed, hold at its inputs before %s" $name [join $hold_slack ", "]]
            lassign [short_hold_inputs $name] short hold_slack
        }
        set_case_analysis 0 [get_ports scan_en]
        puts [format "%s: setup %.3f ns, from Q %.3f ns, hold at its inputs %s" $endpoint $setup_slack $q_slack [join $hold_slack ", "]]
        if {$q_slack < $skew_q_margin || [llength $short]} {
            puts "skipped $name: too little margin"
            continue
        }
        lappend late $name
    }
    foreach name [lsort -unique $late] {
        set clock_pin [get_pins $name/CLK]
        set leaf [get_nets -of_objects $clock_pin]
        lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell $skew_cell -net $leaf -load_pins $clock_pin -location $location \
            -buffer_name clock_skew_$index -net_name clock_skew_${index}_out
        incr index
    }
    puts "pass $pass: registers given a late clock: [llength [lsort -unique $late]]"
    foreach name [lsort -unique $late] {
        puts [format "%s: setup %.3f ns after the skew" $name \
            [get_property [find_timing_paths -path_delay max -corner slow -to [get_pins $name/D]] slack]]
    }
    if {![llength $late]} {
        break
    }
}
report_corner_slack "after the skew, new wires as pin loads"

# With no register to move, the routed database stands as it is, and its own file is kept, as
# in the stage of the pad buffers.
if {$index == 0} {
    file copy -force $build_dir/third_eco.odb $build_dir/clock_skew.odb.partial
    file rename -force $build_dir/clock_skew.odb.partial $build_dir/clock_skew.odb
    exit
}

place_new_cells clock_skew_*
route_again clock_skew
report_corner_slack "extracted, after the skew"

# antennas within the margin
# repair_antennas applies its ratio margin to partial ratios only, and the kit's limits on metal are
# cumulative, so the route's repair passes every net under 200. The kit's deck on the GDS measures
# gate area a little smaller and found two nets of the layout at bd4a4e3 at 200.2 and 202.3 on
# Metal4, which OpenROAD put at 199.5 and 199.9. We scale the limits down by the margin for more
# rounds of repair, as in the route, and put them back before the checkpoint is saved.
set antenna_rules {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        set rule [$layer getDefaultAntennaRule]
        lappend antenna_rules $rule [$rule getPAR] [$rule getCAR]
        $rule setPAR [expr {[$rule getPAR] * (1.0 - $route_antenna_margin / 100.0)}]
        $rule setCAR [expr {[$rule getCAR] * (1.0 - $route_antenna_margin / 100.0)}]
    }
}
set near_limit [check_antennas]
puts "nets within $route_antenna_margin% of an antenna limit: $near_limit"
set round 0
while {$near_limit > 0 && $round < $route_antenna_rounds} {
    remove_fillers
    repair_antennas_on_held_nets $route_antenna_diode -iterations 1
    detailed_placement
    filler_placement $route_fill_cells
    check_placement
    global_connect
    detailed_route -output_drc $build_dir/reports/clock_skew_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    incr round
    set near_limit [check_antennas]
    puts "nets within $route_antenna_margin% of an antenna limit after round $round: $near_limit"
}
foreach {rule par car} $antenna_rules {
    $rule setPAR $par
    $rule setCAR $car
}
if {$round > 0} {
    check_antennas -report_file $build_dir/reports/clock_skew_antennas.txt
    report_stage clock_skew
    save_checkpoint clock_skew
    write_corner_parasitics $build_dir/clock_skew $finish_extraction_rules $capacitance_scale
    foreach corner $layout_corners {
        read_spef -corner $corner $build_dir/clock_skew_$corner.spef
    }
    report_corner_slack "extracted, after the antenna repair"
}
