# tia_group's floorplan targets with one wrong value, the capture FIFOs' orientation, which
# check_floorplan.tcl must refuse.
source flow/tia_group/targets.tcl
dict set target_macros RM_IHPSG13_2P_256x32_c2_bm_bist orientation MX
