# tia_group, scan shift mode
source /opt/signoff/sdc.tcl

# scan clock
# The top drives one 40 ns scan clock from the core_clk pad into both clock ports, through its own
# clock muxes, so both trees are timed together here.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
create_clock -name cap_clk -period 40.0 [get_ports cap_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.050 [get_clocks cap_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode opens the clock gate and takes every reset synchronizer out of the path, and scan_en
# selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# resets
# In shift the top feeds every reset from rst_n, which is held high, so no flop is cleared while
# the chain shifts.
set_case_analysis 1 [get_ports {cfg_rst_n grp_rst_n cap_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cap_data[*] core_clk_en ev_credit anchor_time[*] anchor_number[*] count_snapshot cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk cap_clk}]
set_load 0.020 [all_outputs]

# capture port
# The same budget as in functional mode, against the scan clock on cap_clk.
set capture_data [get_ports {cap_data[*]}]
set_input_delay -clock cap_clk -max 5.45 $capture_data
set_input_delay -clock cap_clk -min 0.0 $capture_data
set_input_delay -clock cap_clk -clock_fall -max 5.45 -add_delay $capture_data
set_input_delay -clock cap_clk -clock_fall -min 0.0 -add_delay $capture_data

# core-side ports
set core_inputs [get_ports {core_clk_en ev_credit anchor_time[*] anchor_number[*] count_snapshot cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {ev_valid ev_time[*] ev_pin ev_pol ev_width[*] wm_time[*] anchor_taken drained st_overflow[*] cfg_ack cfg_err cfg_rdata[*] scan_out}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.6 $core_inputs
set_input_delay {*}$outside -min 0.1 $core_inputs
set_output_delay {*}$outside -max 3.6 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan input
set capture_side [at_mean_arrival cap_clk]
set_input_delay {*}$capture_side -max 3.6 [get_ports scan_in]
set_input_delay {*}$capture_side -min 0.1 [get_ports scan_in]

# synchronizers
# The functional crossings stay bounded as in functional mode. The scan clock reaches both trees,
# but these paths are never selected while the chain shifts, so their hold is not repaired.
set core_synchronizers [get_pins {g_pin*.u_fifo.g_write_sync*.u_sync.first_stage$*/D u_receiver.g_count_sync*.u_sync.first_stage$*/D u_regs.g_overflow*.u_sync.first_stage$*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks cap_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks cap_clk] -to $core_synchronizers
set capture_synchronizers [get_pins {g_pin*.u_fifo.g_read_sync*.u_sync.first_stage$*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $capture_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $capture_synchronizers

# activity toggle
# cap_toggle keeps its functional bound, since the top synchronizes it in every mode.
set activity_toggle [get_cells {u_receiver.cap_toggle$*}]
set_max_delay 3.0 -ignore_clock_latency -from $activity_toggle -to [get_ports cap_toggle]
set_false_path -hold -from $activity_toggle -to [get_ports cap_toggle]
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_ports {marker_gray[*]}]
set_false_path -hold -from [get_clocks cap_clk] -to [get_ports {marker_gray[*]}]
