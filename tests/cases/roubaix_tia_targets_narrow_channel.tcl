# The top's floorplan targets with one wrong value, a channel limit narrower than the 30 um channels
# that the floorplan leaves, which check_floorplan.tcl must refuse.
source flow/roubaix_tia/targets.tcl
set target_channel_max 20.0
