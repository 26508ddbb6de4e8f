# Floorplan targets of the top, as the plan designs it

# utilization of the band and the channels at global placement: the top's own cells over the core
# left free by the partitions, the banks and their keep-outs
set target_utilization 0.55
set target_utilization_tolerance 0.05

# partitions and banks by instance: master, orientation, the corner or band end they stand at, and
# the side that their signal pins face
set target_instances {
    u_group0 {master tia_group orientation R0 place {west north} pins south}
    u_group1 {master tia_group orientation MY place {east north} pins south}
    u_group2 {master tia_group orientation MX place {west south} pins north}
    u_group3 {master tia_group orientation R180 place {east south} pins north}
    u_record_writer.record_bank*0*.u_sram.u_macro {master RM_IHPSG13_1P_256x64_c2_bm_bist orientation R0 place {band_east band_north} pins south}
    u_record_writer.record_bank*1*.u_sram.u_macro {master RM_IHPSG13_1P_256x64_c2_bm_bist orientation MX place {band_east band_south} pins north}
}

# Rows between each partition and the core edges that it stands at: two usable rows beyond the
# keep-out at the north and south edges, for the capture clock muxes and the partitions' input
# diodes, and a column at the west edge for the core_clk trunk, in um
set target_group_inset {north 18.90 south 18.90 west 24.00}

# channel between the two partitions of a row, in um
set target_channel_max 40.0

# keep-out around every macro, across and up, in um
set target_halo {8.0 8.0}

# signal pads by side, as port patterns, and the supply pads of each side
set target_pads {
    north {cap_clk0 cap_data0* cap_clk1 cap_data1*}
    south {cap_clk2 cap_data2* cap_clk3 cap_data3*}
    east {res_clk res_data* res_valid spi_*}
    west {core_clk rst_n test_mode scan_en scan_in* scan_out*}
}
set target_supply_pads {vdd 1 vss 1 iovdd 1 iovss 1}
# core_clk and rst_n stand in the lower fifth of the west side
set target_corner_pads {core_clk rst_n}
set target_corner_span 0.2

# scan: chain 4 runs through the top's own flops, all on the core_clk port in shift, with a lockup
# latch where it passes onto the branch behind the res_clk mux; chains 0 to 3 run from their pads
# through one partition each, through buffers at most
set target_scan_chains {{scan_in[4] scan_out[4]}}
set target_scan_clock_order {core_clk}
set target_partition_chains {
    {scan_in[0] u_group0 scan_out[0]}
    {scan_in[1] u_group1 scan_out[1]}
    {scan_in[2] u_group2 scan_out[2]}
    {scan_in[3] u_group3 scan_out[3]}
}

# routing layers of signals and of the grid
set target_routing_signal_layers Metal2-Metal5
set target_routing_top_layer Metal5
set target_supply_top_layer TopMetal2
