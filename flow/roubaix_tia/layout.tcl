# reset trees
# The chip reset's tree starts at the synchronizer's release register, and each group's grp_rst_n
# and cap_rst_n run from its sequencer to the partition's pin. The buffers are sized until every
# slew in a tree is within the limit at slow.
set reset_tree_release_pattern {*.release_stage$*}
set reset_tree_group_pins {cfg_rst_n grp_rst_n cap_rst_n}
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Liberty's fanout limit is 8. A cluster takes one sink fewer, which leaves room for the antenna
# diode that routing may add to its net, since dont_touch keeps later repairs from splitting it.
set reset_tree_fanout 8
set reset_tree_cluster_size 7
set reset_tree_max_slew 0.4
set reset_tree_buffer_distance 400
# The chip reset's last level spans the band, 1,500 um, so it is split like the others.
set reset_tree_split_last 1
# The stage times with ideal clocks, so recovery is sized with a margin for the skew that the
# clock tree will add.
set reset_tree_recovery_margin 0.2

# clock tree
# The stages from the clock tree on repair at the slow and fast corners. The kit's extraction rules
# are nominal and its other rule sets spread by 12% either way, so from here on estimates and
# extraction scale the capacitance by that much at each corner, as the partition's do.
set layout_corners {slow fast}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_clock_layers Metal3-Metal5
set cts_clock_rc_layer Metal4
set cts_root_buffer sg13g2_buf_16
set cts_library sg13g2_stdcell_slow_1p08V_125C
# Liberty's fanout limit of 8 holds on clock nets too, so leaves take eight sinks at most.
set cts_cluster_size 8
set cts_cluster_diameter 150
set cts_buffer_distance 200
set cts_cluster_buffer sg13g2_buf_8
# core_clk trunk: a buffer every trunk step from the pad, up the west rows to the band's middle and
# along it to the centre of the partition array
set cts_trunk_buffer sg13g2_buf_16
set cts_trunk_step 300.0
set cts_branch_buffer sg13g2_buf_8
# The partitions' registers and SRAMs lie between the lowest and highest internal latency of the
# view behind their core_clk pin. The top's tree is delayed until its mean arrival lies within the
# tolerance of theirs.
set cts_delay_cell sg13g2_dlygate4sd3_1
set cts_balance_tolerance 0.10
set cts_balance_steps 12
# Sign-off's slow corner carries more wire capacitance than the flow's estimate, so the repairs keep
# margins.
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
