# design
set level roubaix_tia
set build_dir build/$level
set design_json design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_json $::env(DESIGN_JSON)
}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set flow_sdc constraints/$level.func.sdc
set thread_count 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set thread_count $::env(THREADS)
}

# partition views
set group_master tia_group
set group_views build/tia_group/views
if {[info exists ::env(GROUP_VIEWS)] && $::env(GROUP_VIEWS) ne ""} {
    set group_views $::env(GROUP_VIEWS)
}

# pad views
# The kit's pad LEF is read from the PDK, whose fillers obstruct only their own width.
set pad_lefs [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
set pad_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}

# synthesis
set synth_corner slow
set synth_abc_period_ps 7272
set synth_abc_driver sg13g2_buf_4
set synth_abc_load_ff 6.0

# floorplan
set floorplan_corners {slow}
set floorplan_bondpad_size 70.0
set floorplan_sealring_offset 70.0
set floorplan_pad_depth 180.0
set floorplan_pad_width 80.0
set floorplan_pad_pitch 90.0
set floorplan_ring_space 45.0
set floorplan_channel 30.0
# Rows between the partitions and the core's north, south and west edges take the capture clock
# muxes and the diodes beside the partitions' outer pins, and the core_clk trunk up the west side.
# The rows within a bank halo of a partition are cut, which leaves two of the five.
set floorplan_edge_rows 5
set floorplan_west_sites 50
set floorplan_band_utilization 0.52
set floorplan_writer_gap 40.0
set floorplan_port_column 60.0
set floorplan_group_halo 4.0
set floorplan_bank_halo 8.0
set routing_signal_layers Metal2-Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Pads of each side, in order (left to right, bottom to top), in clusters around an anchor: a
# partition (its capture clock pin), the band's middle, or a fraction of the side. A pad is named by
# its port, or for a supply pad by its instance. The core supply pads of the east and west sides sit
# level with the band, whose logic draws the most current far from the north and south pads.
set floorplan_pads_north {
    u_group0 {u_pad_top_iovss cap_data0[7] cap_data0[6] cap_data0[5] cap_data0[4] cap_clk0 cap_data0[3] cap_data0[2] cap_data0[1] cap_data0[0] u_pad_top_iovdd}
    0.5 {u_pad_top_vdd u_pad_top_vss}
    u_group1 {cap_data1[0] cap_data1[1] cap_data1[2] cap_data1[3] cap_clk1 cap_data1[4] cap_data1[5] cap_data1[6] cap_data1[7]}
}
set floorplan_pads_south {
    u_group2 {u_pad_bottom_iovdd cap_data2[7] cap_data2[6] cap_data2[5] cap_data2[4] cap_clk2 cap_data2[3] cap_data2[2] cap_data2[1] cap_data2[0] u_pad_bottom_iovss}
    0.5 {u_pad_bottom_vss u_pad_bottom_vdd}
    u_group3 {cap_data3[0] cap_data3[1] cap_data3[2] cap_data3[3] cap_clk3 cap_data3[4] cap_data3[5] cap_data3[6] cap_data3[7]}
}
set floorplan_pads_east {
    band {spi_miso spi_mosi spi_cs_n spi_sclk u_pad_right_iovss u_pad_right_vss u_pad_right_vdd res_valid res_data[0] res_data[1] res_data[2] res_data[3] res_clk res_data[4] res_data[5] res_data[6] res_data[7] u_pad_right_iovdd}
}
set floorplan_pads_west {
    0.05 {core_clk rst_n}
    band {u_pad_left_iovdd scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] u_pad_left_vdd u_pad_left_vss test_mode scan_en scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] u_pad_left_iovss}
}
set floorplan_io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# scan
# Chain 4 runs through the top's own registers, by place in bands of the given height, with the
# falling-edge registers first and a lockup latch where it passes onto a clock mux's branch.
set scan_chain_count 1
set scan_top_in {scan_in[4]}
set scan_top_out {scan_out[4]}
set scan_enable_port scan_en
set scan_band 40.0
set scan_lockup_latch sg13g2_dllrq_1

# power grid
set pdn_ring_width 15.0
set pdn_ring_spacing 5.0
set pdn_ring_core_offset 4.0
set pdn_rail_width 0.44
set pdn_band_strap_width 2.2
set pdn_band_strap_pitch 50.4
set pdn_top_strap_width 16.0
set pdn_top_strap_pitch 75.6
set pdn_bank_strap_width 2.4
set pdn_bank_strap_pitch 19.2
set pdn_finger_width 10.0
set pdn_finger_pitch 150.0

# placement
# Placement repairs setup alone, at the slow corner; the fast corner joins for hold after the tree.
set place_corners {slow}
set place_density 0.70
set place_timing_driven 1
# Nets are reweighted once, at 79% overflow. A second pass at 63% stopped twice on an assertion
# in the timer (sta::Search::findRequireds, called from the rebuffering of the second pass), on
# netlists that differed only by synthesis runs, so it is left out.
set place_reweight_overflow {79}
set place_slew_margin 20
set place_cap_margin 20
set place_setup_margin 0.05
set place_held_inputs {test_mode scan_en}

