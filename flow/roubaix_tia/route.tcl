source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/reports.tcl

read_checkpoint global_route
read_top_libraries $layout_corners
open_layout

# port pins
# Each port has a pin on its pad and one on its bond pad, and the router takes only one pin a port.
# The bond pad's stays, since the pad reaches its own pin inside the cell. Supply ports, which the
# router leaves alone, keep a pin on each of their bond pads.
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] < 2 || [[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set largest ""
    set largest_area -1
    foreach pin $pins {
        set area 0
        foreach box [$pin getBoxes] {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
        if {$area > $largest_area} {
            set largest $pin
            set largest_area $area
        }
    }
    foreach pin $pins {
        if {$pin ne $largest} {
            odb::dbBPin_destroy $pin
        }
    }
}

# detailed route and antennas
route_with_antenna_repair

report_stage route
save_checkpoint route
