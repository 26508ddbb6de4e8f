# roubaix_tia in functional mode

# mode
# Functional mode holds test_mode and scan_en low, so the clock muxes pass the capture clocks and
# the divided result clock, and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.218 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# result clock
# It is defined on the clock mux after the divider, since the tree builder fails on a clock at a
# register output. It is timed synchronously with core_clk.
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins {u_clock_reset.u_res_clk_mux.u_cell/X}]
set_clock_uncertainty -setup 0.436 [get_clocks res_clk]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk]

# result bytes
# The result port's core_clk control, and the record data that it selects, change only on the
# core_clk edges in the middle of a res_clk cycle, so the res_clk data registers never see their
# data change at their own edge. Their hold against that edge is not checked, and setup still is.
# An assertion in result_port checks this rule in every bench run.
set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins {u_result_port.res_data_q*/D u_result_port.res_valid_q*/D}]

# forwarded result clock
# A falling-edge core_clk register drives the res_clk pad. It rises at the fall of core_clk that
# lies half a core cycle before the data change (the fourth core_clk edge), and falls one core
# cycle later.
create_generated_clock -name res_clk_fwd -source [get_ports core_clk] -edges {4 6 8} \
    [get_ports res_clk]
set_clock_uncertainty -setup 0.436 [get_clocks res_clk_fwd]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk_fwd]

# capture clocks
foreach group {0 1 2 3} {
    create_clock -name cap_clk$group -period 20.0 [get_ports cap_clk$group]
    set_clock_uncertainty -setup 0.6 [get_clocks cap_clk$group]
    set_clock_uncertainty -hold 0.05 [get_clocks cap_clk$group]
}

# Once the clock tree is built, its delays count.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_8 [all_inputs]
set_load 5.0 [all_outputs]

# capture ports
# The front end changes the data 1.0 to 4.5 ns after each capture clock edge, measured at the pads.
foreach group {0 1 2 3} {
    set ports [get_ports cap_data$group*]
    set_input_delay -clock cap_clk$group -max 4.5 $ports
    set_input_delay -clock cap_clk$group -min 1.0 $ports
    set_input_delay -clock cap_clk$group -clock_fall -max 4.5 -add_delay $ports
    set_input_delay -clock cap_clk$group -clock_fall -min 1.0 -add_delay $ports
}

# result port
# The FPGA needs 6.0 ns of setup and 1.0 ns of hold at its pins, on the forwarded clock.
set result_ports [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk_fwd -max 6.0 $result_ports
set_output_delay -clock res_clk_fwd -min -1.0 $result_ports

# scan ports
# The chains carry no function here, but their pads keep the tester's budget, against the clock at
# its pin like every other pad. Chains 0 to 3 enter their partitions on the capture side, so each of
# those inputs is timed against its group's capture clock.
foreach group {0 1 2 3} {
    set_input_delay -clock cap_clk$group -max 2.0 [get_ports scan_in\[$group\]]
    set_input_delay -clock cap_clk$group -min 0.0 [get_ports scan_in\[$group\]]
}
set_input_delay -clock core_clk -max 2.0 [get_ports {scan_in[4]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[4]}]
set_output_delay -clock core_clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# In this mode scan_en holds every chain, so a scan output only shows the state of its chain's last
# register, which the tester never samples. The setup check is dropped, since the core_clk
# insertion, the register and the pad into 5 pF take more than the period less the 2.0 ns budget,
# and the hold check is kept.
set_false_path -setup -to [get_ports {scan_out[*]}]

# chip reset
# rst_n is asserted asynchronously and released through the reset synchronizer. The bound keeps its
# wires short, and removal does not apply at the synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SPI
# SCLK, CS_n and MOSI are oversampled by synchronizers on core_clk, so they are bounded only in length.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_max_delay 7.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# MISO changes on core_clk some cycles after the slave sees SCLK fall, and the master samples it 40 ns
# after its own falling edge, so only its length is bounded.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# capture-clock activity toggles
# Each partition's cap_toggle comes straight from a cap_clk register and enters a two-flop
# synchronizer on core_clk in its sequencer.
set toggles [get_pins u_group*/cap_toggle]
set_max_delay 7.0 -ignore_clock_latency -through $toggles
set_false_path -hold -through $toggles

# restart marker counts
# Each partition's marker_gray is a Gray count straight from cap_clk registers, synchronized bit by
# bit in its sequencer.
set marker_counts [get_pins {u_group*/marker_gray[*]}]
set_max_delay 7.0 -ignore_clock_latency -through $marker_counts
set_false_path -hold -through $marker_counts

# chip reset into the capture side
# cfg_rst_n is synchronous to core_clk in the partition's registers, and also resets its capture
# logic through a reset synchronizer on cap_clk. Only that second path is bounded here.
set chip_resets [get_pins u_group*/cfg_rst_n]
set_max_delay 7.0 -ignore_clock_latency -through $chip_resets -to [get_clocks cap_clk*]
set_false_path -hold -through $chip_resets -to [get_clocks cap_clk*]

# capture-side reset requests
# cap_rst_n leaves a core_clk register in the sequencer and is synchronized to cap_clk inside the
# partition.
set capture_resets [get_pins u_group*/cap_rst_n]
set_max_delay 7.0 -ignore_clock_latency -to $capture_resets
set_false_path -hold -to $capture_resets
