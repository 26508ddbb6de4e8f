source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/reports.tcl
source flow/common/sram_diodes.tcl

read_checkpoint cts
read_top_libraries $layout_corners
open_layout

# partition diodes
# The partition's abstract carries no antenna figures, so every wire that ends on a partition
# input gets a diode beside the pin, and every gate that a partition output drives gets one beside
# it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $route_antenna_diode]
set diodes 0
# A reset tree's net is dont_touch, and the database refuses a connection to such a net
# (ODB-0373), so the mark is lifted while the diode joins.
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master partition_diode_$::diodes]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}
foreach group [$block getInsts] {
    if {[[$group getMaster] getName] ne $group_master} {
        continue
    }
    foreach iterm [$group getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
                    lassign [$inst getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "partition diodes: $diodes"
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
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_repair_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "after repair"

# antennas and fill
finish_global_route

estimate_parasitics -global_routing
save_checkpoint global_route
report_stage global_route
report_top_paths global_route
