source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/reports.tcl

read_checkpoint global_route
read_top_libraries $layout_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics $layout_corners $capacitance_scale
set_routing
set_routing_layers -signal $routing_signal_layers -clock $cts_clock_layers
set_dont_use $kit_dont_use

# port pins
# Each port has a pin on its pad and one on its bond pad, and the router takes only one pin a port.
# The bond pad's stays, since the pad reaches its own pin inside the cell.
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] < 2} {
        continue
    }
    set largest ""
    set largest_area -1
    foreach pin $pins {
        set area 0
        foreach box [$pin getBoxes] {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
        if {$area > $largest_area} {
            set largest $pin
            set largest_area $area
        }
    }
    foreach pin $pins {
        if {$pin ne $largest} {
            odb::dbBPin_destroy $pin
        }
    }
}

# detailed route
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args

# antennas
# A diode needs a free site, so the fill is taken out around each round of repair. On routed
# wires the repair makes one pass a round.
set round 0
while {[check_antennas] > 0 && $round < $route_antenna_rounds} {
    remove_fillers
    repair_antennas $route_antenna_diode -iterations 1 -ratio_margin $route_antenna_margin
    detailed_placement
    filler_placement $route_fill_cells
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $build_dir/reports/route_antennas.txt

report_stage route
save_checkpoint route
