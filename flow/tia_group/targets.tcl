# starting utilization, (standard cells + macros) / core area of the netlist that global placement
# starts from
set target_utilization 0.54
set target_utilization_tolerance 0.015

# flow settings held to these values, and to at least these
set target_settings {
    floorplan_utilization 0.54
    routing_signal_layers Metal2-Metal5
    floorplan_pin_layers {Metal2 Metal4}
    pdn_strap_layer TopMetal1
}
set target_settings_minimum {
    floorplan_halo_x 10.0
    floorplan_halo_y 20.0
}

# macros by master: how many, orientation, the core edge they stand on, the side their pins face
# and the keep-out across and up in um
set target_macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist {count 2 orientation R0 edge north pins south halo {10.0 20.0}}
    RM_IHPSG13_1P_256x48_c2_bm_bist {count 2 orientation MX edge south pins north halo {10.0 20.0}}
}

# signal pins: the first pattern that matches a port gives its edge and its span along the edge,
# as fractions of the edge from its west end
set target_pins {
    {cap_clk cap_data*} {edge north from 0.45 to 0.55}
    {core_clk} {edge south from 0.97 to 1.0}
    {*} {edge south from 0.80 to 1.0}
}
set target_pin_layers {Metal2 Metal4}
set target_supply_pin_layer TopMetal1

# scan: one chain through every scan flop, a lockup latch at each change of clock tree
set target_scan_chains {{scan_in scan_out}}
set target_scan_clock_order {cap_clk core_clk}
set target_scan_end {reset 1 refused {}}

# routing layers of signals and of the grid
set target_routing_top_layer Metal5
set target_supply_top_layer TopMetal1
