# roubaix_tia in scan shift

# mode
# Shift holds test_mode and scan_en high, so the clock muxes put the scan clock on every capture
# clock and on res_clk, the clock gates open, and the reset bypass hands rst_n, held high, to
# every asynchronous reset.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# scan clock on the core_clk pad
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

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

# tester ports
# The tester drives and samples every other pin a quarter period from the scan clock at its pin.
set tester_inputs [get_ports -filter "direction == input" {cap_clk* cap_data* scan_in[*]}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# capture data
# Every register that cap_data reaches is a capture register on a partition's chain, and scan_en
# selects its scan input while the chain shifts, so no path from these pins is used in this mode.
# The partition's Liberty view cannot see that select, and the scan clock reaches the capture
# registers about 1 ns after the pads, so their hold would fail against the tester's budget.
set_false_path -from [get_ports {cap_data*}]

# SPI inputs
# SCLK, CS_n and MOSI carry nothing while the chain shifts. They keep the functional crossing rule,
# since they enter through the same synchronizers on the scan clock, and they get no tester budget.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_max_delay 7.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# forwarded result clock
# The res_clk pad shows the first register of chain 4, which shifts on the falling edge of the scan
# clock and so has half a period to reach the pad. The tester compares only scan_out while the chain
# shifts, so the setup check on res_clk is dropped and its hold check is kept.
set_false_path -setup -to [get_ports res_clk]
