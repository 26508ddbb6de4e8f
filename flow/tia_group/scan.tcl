source flow/tia_group/settings.tcl
source flow/common/openroad.tcl
source flow/common/scan_chain.tcl

read_checkpoint floorplan
read_libraries $place_corners $macros
read_constraints $flow_sdc

# The flops are swapped for their scan twins here, ahead of the power grid, because scan_replace
# stops on this kit once the grid is built. The chain is stitched by placement.
scan_replace
scan_chain::add_lockups $scan_clock_order $scan_lockup_latch

report_stage scan
save_checkpoint scan
