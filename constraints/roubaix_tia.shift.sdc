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
set tester_inputs [get_ports -filter "direction == input" {cap_clk* cap_data* spi_* scan_in[*]}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
