# design
set level tia_group
set build_dir build/$level
set design_json designs/$level.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_json $::env(DESIGN_JSON)
}
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set flow_sdc constraints/$level.func.sdc

# Threads follow make's THREADS, which OpenROAD gets as -threads and Yosys in its environment.
set thread_count 4
if {[info commands thread_count] ne ""} {
    set thread_count [thread_count]
} elseif {[info exists ::env(YOSYS_MAX_THREADS)]} {
    set thread_count $::env(YOSYS_MAX_THREADS)
}

# synthesis
set synth_corner slow
set synth_abc_period_ps 7272
set synth_abc_driver sg13g2_buf_4
set synth_abc_load_ff 6.0
# The delay script duplicates logic for speed, which in the normalizers' product trees costs about
# 30,000 um2 and put the outline over its goal. It maps only the input cones of the merge, restart
# anchor and width check registers, whose paths lead setup without it, and the rest is mapped
# without the delay bias at the same target.
set synth_abc_delay_registers {u_merge.* u_restart_anchor.* g_pin*.u_width.*}
set synth_abc_area_script flow/tia_group/abc_area.script

# floorplan
set floorplan_utilization 0.54
set floorplan_core_margin 8.0
set floorplan_fifo_gap 64.32
set floorplan_ring_gap 20.0
set floorplan_halo_x 10.0
set floorplan_halo_y 20.0
set floorplan_min_height 400.0
set floorplan_capture_span 40.0
set floorplan_clock_span 12.0
set floorplan_pin_layers {Metal2 Metal4}
# Signals route on Metal2 to Metal5 over the cells' own Metal1, and the grid ends on TopMetal1.
set routing_signal_layers Metal2-Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# scan
set scan_lockup_latch sg13g2_dllrq_1
# Capture-side flops come first, so one lockup latch sits where the chain leaves the cap_clk tree.
set scan_clock_order {cap_clk core_clk}
set scan_band 40.0

# power grid
set pdn_rail_width 0.44
set pdn_strap_layer TopMetal1
set pdn_strap_width 2.2
set pdn_strap_pitch 75.6
set pdn_strap_offset 13.6
set pdn_macro_strap_width 2.4
set pdn_macro_strap_pitch 19.2
set pdn_macro_strap_offset 4.0

# placement
set place_port_buffer sg13g2_buf_4
set place_held_inputs {test_mode scan_en}
set place_density 0.62
set place_timing_driven 1
set place_corners {slow}
set place_slew_margin 20
set place_cap_margin 20
set place_repair_timing 1
set place_setup_margin 0.1

# reset trees
# The trees start at the reset synchronizers' release registers. The buffers are sized until every
# slew in a tree is within the limit at slow.
set reset_tree_release_pattern {*.release_stage$*}
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Liberty's fanout limit is 8. A cluster takes one sink fewer, which leaves room for the antenna
# diode that routing may add to its net, since dont_touch keeps later repairs from splitting it.
set reset_tree_fanout 8
set reset_tree_cluster_size 7
set reset_tree_max_slew 0.4
set reset_tree_buffer_distance 400
# The stage times with ideal clocks, so recovery is sized with a margin for the skew that the
# clock tree will add.
set reset_tree_recovery_margin 0.2

# clock tree
# The stages from the clock tree on repair at the slow and fast corners. The kit's extraction rules
# are nominal and its other rule sets spread by 12% either way, so from here on estimates and
# extraction scale the capacitance by that much at each corner.
set layout_corners {slow fast}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Clock nets route on Metal3 to Metal5, and the tree is built for Metal4's resistance.
set cts_clock_layers Metal3-Metal5
set cts_clock_rc_layer Metal4
set cts_root_buffer sg13g2_buf_16
set cts_library sg13g2_stdcell_slow_1p08V_125C
# Liberty's fanout limit of 8 holds on clock nets too, so leaves take eight sinks at most.
set cts_cluster_size 8
set cts_cluster_diameter 150
# Each level of the tree costs a buffer's 0.1 ns, while 400 um of Metal4 adds under 0.03 ns, so
# buffers stand 400 um apart. That takes two levels out of the gated tree, which with the clock
# gate sets the partition's insertion.
set cts_buffer_distance 400
set cts_cluster_buffer sg13g2_buf_8
# Sign-off's slow corner carries 12% more wire capacitance than the flow's extraction, and the
# detailed router took 0.1 ns of hold, so the repairs keep margins.
set cts_setup_margin 0.2
set cts_hold_margin 0.1

# global route
set route_setup_margin 0.25
set route_hold_margin 0.1
set route_antenna_diode sg13g2_antennanp
set route_antenna_iterations 5
set route_antenna_margin 10
# Plain fill only: the kit's decap cells break M1.b beside some neighbours.
set route_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set route_end_iteration 64
set route_antenna_rounds 3

# finish
set finish_extraction_rules rcx_patterns.rules
