source flow/tia_group/settings.tcl
source flow/common/openroad.tcl
source flow/common/reset_tree.tcl

# RESET_TREE_CHECK names a checkpoint whose trees are only checked, in RESET_TREE_MODE.
set check [expr {[info exists ::env(RESET_TREE_CHECK)] ? $::env(RESET_TREE_CHECK) : ""}]
set mode [expr {[info exists ::env(RESET_TREE_MODE)] ? $::env(RESET_TREE_MODE) : "func"}]

read_checkpoint [expr {$check eq "" ? "place" : $check}]
read_libraries $layout_corners $macros
read_constraints constraints/$level.$mode.sdc
set_parasitics $layout_corners $capacitance_scale
set_routing
set_dont_use $kit_dont_use
estimate_parasitics -placement

# trees behind the release registers
set roots [reset_tree::roots $reset_tree_release_pattern {}]
puts "reset trees: [lmap root $roots {$root getName}]"
reset_tree::run $roots $check $mode
