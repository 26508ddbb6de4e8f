source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/common/reset_tree.tcl

# RESET_TREE_CHECK names a checkpoint whose trees are only checked, in RESET_TREE_MODE.
set check [expr {[info exists ::env(RESET_TREE_CHECK)] ? $::env(RESET_TREE_CHECK) : ""}]
set mode [expr {[info exists ::env(RESET_TREE_MODE)] ? $::env(RESET_TREE_MODE) : "func"}]

read_checkpoint [expr {$check eq "" ? "scan" : $check}]
read_top_libraries $layout_corners
read_constraints constraints/$level.$mode.sdc
set_parasitics $layout_corners $capacitance_scale
set_routing
set_dont_use $kit_dont_use
estimate_parasitics -placement

# trees behind the release register and to the partitions' reset pins
set group_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
        foreach pin $reset_tree_group_pins {
            lappend group_pins [$inst findITerm $pin]
        }
    }
}
set roots [reset_tree::roots $reset_tree_release_pattern $group_pins]
puts "reset trees: [lmap root $roots {$root getName}]"
reset_tree::run $roots $check $mode
