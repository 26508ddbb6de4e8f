source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

read_checkpoint global_route
read_libraries $layout_corners $macros
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics $layout_corners $capacitance_scale
set_routing
set_routing_layers -signal $routing_signal_layers -clock $cts_clock_layers
set_dont_use $kit_dont_use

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
