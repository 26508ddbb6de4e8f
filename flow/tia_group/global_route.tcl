source flow/tia_group/settings.tcl
source flow/common/openroad.tcl
source flow/common/buffer_chains.tcl
source flow/common/sram_diodes.tcl

read_checkpoint cts
read_libraries $layout_corners $macros
open_layout

# input diodes
# The top's wires end on these pins, and its view of the partition carries no antenna figures, so
# each input gets a diode beside the cell that it drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $route_antenna_diode]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set load [lindex [$net getITerms] 0]
    set diode [odb::dbInst_create $block $diode_master input_diode_[string map {\[ _ \] {}} [$bterm getName]]]
    [$diode findITerm A] connect $net
    lassign [[$load getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
add_sram_diodes $macros
detailed_placement
check_placement
global_connect

# global route
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route"

# repair at global route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin

# buffer chains
# Chains are counted here and taken out by the ECO round. With global routes in the session,
# remove_buffers grew past 40 GB inside the incremental route and crashed after it (signal 11 in
# GlobalRouter::removeNet).
puts "rebuffer cells in chains: [llength [buffer_chains [ord::get_db_block]]]"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_repair_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "after repair"

# antennas and fill
finish_global_route

estimate_parasitics -global_routing
report_stage global_route
report_paths global_route
report_clock_insertion global_route
save_checkpoint global_route
