# The top's floorplan targets with one wrong value, the scan chain from scan_in[0] taken through
# u_group1, which check_floorplan.tcl must refuse.
source flow/roubaix_tia/targets.tcl
lset target_partition_chains 0 {scan_in[0] u_group1/scan_in u_group1/scan_out scan_out[0]}
