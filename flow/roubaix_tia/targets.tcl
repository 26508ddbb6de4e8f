# Floorplan targets of the top, as the plan designs it

# partitions and banks by instance: master, orientation, the gap in um from the core's or the
# band's edges that they stand at, and the side or corner that their signal pins face
# The partitions stand two usable rows beyond their keep-out from the north and south edges, for the
# capture clock muxes and the partitions' input diodes, and a column from the west edge, for the
# core_clk trunk. The banks stand one keep-out inside the band, with a column east of them for the
# result port and the SPI slave.
set target_instances {
    u_group0 {master tia_group orientation R0 core {west 24.00 north 18.90} pins {south east}}
    u_group1 {master tia_group orientation MY core {east 0.0 north 18.90} pins {south west}}
    u_group2 {master tia_group orientation MX core {west 24.00 south 18.90} pins {north east}}
    u_group3 {master tia_group orientation R180 core {east 0.0 south 18.90} pins {north west}}
    u_record_writer.record_bank*0*.u_sram.u_macro {master RM_IHPSG13_1P_256x64_c2_bm_bist orientation R0
        band {east 60.0 north 8.0} pins south}
    u_record_writer.record_bank*1*.u_sram.u_macro {master RM_IHPSG13_1P_256x64_c2_bm_bist orientation MX
        band {east 60.0 south 8.0} pins north}
}
# Each gap may be up to a row over its target, since a macro's place is snapped to the row grid.
set target_place_tolerance 3.78

# keep-out around every macro, across and up, in um
set target_halo {8.0 8.0}

# one channel between the two partitions of each row, in um
set target_channel_max 40.0
set target_channel_count 2

# utilization of the band at global placement: the top's own cells over the band between the rows
# of partitions, less the banks and their keep-outs
set target_band_utilization 0.52
set target_band_utilization_tolerance 0.05

# signal pads: the first pattern that matches a port gives the side of its pad and its span along
# the side, as fractions of the side from its west or south end
set target_pads {
    {cap_clk0 cap_data0*} {edge north from 0.0 to 0.5}
    {cap_clk1 cap_data1*} {edge north from 0.5 to 1.0}
    {cap_clk2 cap_data2*} {edge south from 0.0 to 0.5}
    {cap_clk3 cap_data3*} {edge south from 0.5 to 1.0}
    {res_clk res_data* res_valid spi_*} {edge east from 0.0 to 1.0}
    {core_clk rst_n} {edge west from 0.0 to 0.2}
    {test_mode scan_en scan_in* scan_out*} {edge west from 0.0 to 1.0}
}
# supply pads of each side, at least
set target_supply_pads {vdd 1 vss 1 iovdd 1 iovss 1}
# core supply pads, each joined to its net's core ring by a strap
set target_supply_pad_joints {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}

# scan
# Chain 4 runs through the top's own flops, all on the core_clk port in shift, with a lockup latch
# where it passes onto the branch behind a clock mux. It ends on a flop with a reset whose data
# come from none of a pad, a partition or a tie, any of which can feed a synchronizer. Chains 0 to
# 3 run from their pads through one partition each, through buffers at most.
set target_scan_chains {{scan_in[4] scan_out[4]}}
set target_scan_clock_order {core_clk}
set target_scan_end {reset 1 refused {pad block tie}}
set target_partition_chains {
    {scan_in[0] u_group0/scan_in u_group0/scan_out scan_out[0]}
    {scan_in[1] u_group1/scan_in u_group1/scan_out scan_out[1]}
    {scan_in[2] u_group2/scan_in u_group2/scan_out scan_out[2]}
    {scan_in[3] u_group3/scan_in u_group3/scan_out scan_out[3]}
}

# routing layers of signals and of the grid
set target_routing_signal_layers Metal2-Metal5
set target_supply_top_layer TopMetal2
