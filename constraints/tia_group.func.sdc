# tia_group, functional mode
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.218 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# capture clock
create_clock -name cap_clk -period 20.0 [get_ports cap_clk]
set_clock_uncertainty -setup 0.600 [get_clocks cap_clk]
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
# Functional mode holds the test controls low: the clock gate follows core_clk_en and every flop
# takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The clock ports keep no driving cell in the abstract views, because write_timing_model would
# count it into every arc of the partition's Liberty model.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cap_data[*] core_clk_en cfg_rst_n grp_rst_n cap_rst_n ev_credit anchor_time[*] anchor_number[*] count_snapshot cfg_req cfg_we cfg_addr[*] cfg_wdata[*] test_mode scan_en scan_in}]
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk cap_clk}]
}
set_load 0.020 [all_outputs]

# capture port
# cap_data comes from the pads beside cap_clk's, so it is timed against the clock at the partition
# pin, with one window for both edges. At the pads the data change 1.0 to 4.5 ns after each clock
# edge. The top adds an input pad (slow corner rise 0.16 ns and fall 0.85 ns at 0.5 ns of board
# slew, fast corner 0.07 and 0.33 ns) and up to 300 um of wire (0.05 to 0.25 ns for the data, 0.05
# to 0.30 ns with a buffer for the clock), all with 5% derates. The latest change is a data fall
# after a clock rise, 4.5 + 0.89 + 0.25 - 0.15 - 0.05 = 5.45 ns, and the earliest a data rise after
# a clock fall, 1.0 + 0.15 + 0.05 - 0.89 - 0.30 = 0.0 ns.
set capture_data [get_ports {cap_data[*]}]
set_input_delay -clock cap_clk -max 5.45 $capture_data
set_input_delay -clock cap_clk -min 0.0 $capture_data
set_input_delay -clock cap_clk -clock_fall -max 5.45 -add_delay $capture_data
set_input_delay -clock cap_clk -clock_fall -min 0.0 -add_delay $capture_data

# core-side ports
# Each is registered on both sides. The outside path gets half the period for the top's
# clock-to-output (0.4 ns), 1 mm of buffered wire (0.7 ns) and the skew between the levels
# (0.8 ns), with derates. Holds count from the top's fastest clock-to-output (0.1 ns) and its
# flops' zero hold time, and the skew between the levels is left to the top's flat timing.
set core_inputs [get_ports {core_clk_en cfg_rst_n grp_rst_n ev_credit anchor_time[*] anchor_number[*] count_snapshot cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {ev_valid ev_time[*] ev_pin ev_pol ev_width[*] wm_time[*] anchor_taken drained st_overflow[*] cfg_ack cfg_err cfg_rdata[*] scan_out}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.6 $core_inputs
set_input_delay {*}$outside -min 0.1 $core_inputs
set_output_delay {*}$outside -max 3.6 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan input
# The chain enters on the capture side, so scan_in is timed against cap_clk with the core-side
# budget. Functional mode never selects it, but the kit's scan flops time their scan input
# whatever the enable holds.
set capture_side [at_mean_arrival cap_clk]
set_input_delay {*}$capture_side -max 3.6 [get_ports scan_in]
set_input_delay {*}$capture_side -min 0.1 [get_ports scan_in]

# synchronizers into core_clk
# Gray-coded FIFO write pointers, the Gray-coded published coarse count and the overflow toggles
# cross from cap_clk, each bit into its own two-flop synchronizer. The bound keeps the bits of one
# word within a core cycle of each other. Hold has no meaning between asynchronous clocks.
set core_synchronizers [get_pins {g_pin*.u_fifo.g_write_sync*.u_sync.first_stage$*/D u_receiver.g_count_sync*.u_sync.first_stage$*/D u_regs.g_overflow*.u_sync.first_stage$*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks cap_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks cap_clk] -to $core_synchronizers

# synchronizers into cap_clk
# The Gray-coded FIFO read pointers cross from the gated core clock for the write side's full flag.
set capture_synchronizers [get_pins {g_pin*.u_fifo.g_read_sync*.u_sync.first_stage$*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $capture_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $capture_synchronizers

# resets into cap_clk
# cfg_rst_n, and cap_rst_n with it, assert the capture side's reset synchronizers directly and
# leave them through two stages, so only a bound on the wire to their reset pins applies. cap_rst_n
# comes from a core_clk register in the top and is treated as asynchronous, so it has no input delay.
# cfg_rst_n also clears the activity toggle and the capture reset's last register directly. A
# release near a cap_clk edge only moves the toggle's first flip by one edge while the group is still
# disabled after the chip reset, and the register samples a request that is still asserted then.
set capture_reset_pins [get_pins {u_capture_chip_reset.*$*/RESET_B u_capture_reset.*$*/RESET_B u_receiver.cap_toggle$*/RESET_B u_receiver.capture_released$*/RESET_B}]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {cfg_rst_n cap_rst_n}] -to $capture_reset_pins
set_false_path -hold -from [get_ports {cfg_rst_n cap_rst_n}] -to $capture_reset_pins

# capture reset request into core_clk
# The core side counts how long the request has stood through a two-flop synchronizer of its own.
set request_synchronizer [get_pins {u_capture_request.first_stage$*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports cap_rst_n] -to $request_synchronizer
set_false_path -hold -from [get_ports cap_rst_n] -to $request_synchronizer

# activity toggle
# cap_toggle leaves straight from its cap_clk register and is synchronized on core_clk in the top.
# The partition's share of the crossing's bound is 3.0 ns, which leaves 4.0 ns for the top's wire.
set activity_toggle [get_cells {u_receiver.cap_toggle$*}]
set_max_delay 3.0 -ignore_clock_latency -from $activity_toggle -to [get_ports cap_toggle]
set_false_path -hold -from $activity_toggle -to [get_ports cap_toggle]

# marker count
# marker_gray leaves straight from its cap_clk registers, a Gray count that the top synchronizes
# bit by bit, with the same share of the bound as cap_toggle.
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_ports {marker_gray[*]}]
set_false_path -hold -from [get_clocks cap_clk] -to [get_ports {marker_gray[*]}]

# scan lockup
# The chain passes from the cap_clk tree to the core_clk tree through a lockup latch that the flow
# adds with the scan flops, after the floorplan has read these constraints. In functional mode that
# link is a path between asynchronous clocks like any other crossing, though it is never selected.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay 7.0 -ignore_clock_latency -from $lockup_latches -to [get_clocks core_clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks core_clk]
}
