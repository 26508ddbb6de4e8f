source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

read_checkpoint reset_tree
read_libraries $layout_corners $macros
read_constraints $flow_sdc
set_parasitics $layout_corners $capacitance_scale
set_routing
set_routing_layers -signal $routing_signal_layers -clock $cts_clock_layers
set_wire_rc -clock -layer $cts_clock_rc_layer
set_dont_use $kit_dont_use

# test inputs
# scan_en reaches every scan flop, but the case analysis of the flow's constraints hides its net
# from repair, which left a slew of 99 ns at the flops. It is lifted while the nets are buffered,
# and the constraints come back with the tree.
unset_case_analysis $place_held_inputs
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_test_inputs_electrical.txt

# scan ports
# The chain is stitched after buffer_ports, so scan_in and scan_out get their buffers beside the
# pins here, each on a new net of its own between the port and the buffer.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $place_port_buffer]
foreach {port direction} {scan_in INPUT scan_out OUTPUT} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set port_net [odb::dbNet_create $block ${port}_pin]
    set buffer [odb::dbInst_create $block $port_master ${port}_buffer]
    $bterm connect $port_net
    if {$direction eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# clock trees
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_cluster_buffer \
    -distance_between_buffers $cts_buffer_distance -library $cts_library -dont_use_dummy_load -repair_clock_nets
detailed_placement

# clock roots
# Each clock port gets a buffer right beside its pin, so that the port drives no long wire. It
# goes in after the tree, since the tree builder stops at a buffer ahead of it.
foreach port {core_clk cap_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $cts_root_buffer -net [[$bterm getNet] getName] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name clock_root_$port -net_name ${port}_root
}
detailed_placement

# propagated clocks
# The SDC is read again once the tree stands, so that the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# timing repair
repair_after_clock_tree
report_stage cts
report_clock_insertion cts
report_paths cts
save_checkpoint cts
