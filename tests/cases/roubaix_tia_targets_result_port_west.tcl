# The top's floorplan targets with one wrong value, the result port's pads on the west side, which
# check_floorplan.tcl must refuse.
source flow/roubaix_tia/targets.tcl
lset target_pads 9 {edge west from 0.0 to 1.0}
