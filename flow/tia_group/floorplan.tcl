source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

read_views $macros
read_libraries $place_corners $macros
read_verilog $build_dir/synth.v
link_design $level
read_constraints $flow_sdc
set_parasitics

# synthesis buffers
# ABC's buffers are taken out before sizing the core, so that placement repair buffers only the
# nets that need it. There is no clock tree yet for remove_buffers to strip.
repair_tie_fanout -separation 5.0 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 5.0 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
remove_buffers

# core size
# The core is sized for the cells as they will stand at global placement, so each flop is counted
# at the area of the scan flop that replaces it.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    set scan_master [$db findMaster [regsub {^sg13g2_d(fr)} [$master getName] {sg13g2_sd\1}]]
    if {$scan_master ne "NULL"} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

foreach library [$db getLibs] {
    if {[$library findSite $kit_site] ne "NULL"} {
        set site [$library findSite $kit_site]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set fifos [macros_of RM_IHPSG13_2P_256x32*]
set rings [macros_of RM_IHPSG13_1P_256x48*]
if {[llength $fifos] != 2 || [llength $rings] != 2} {
    error "expected two capture FIFO and two history SRAMs, found [llength $fifos] and [llength $rings]"
}
set fifo_width [ord::dbu_to_microns [[[lindex $fifos 0] getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[[lindex $fifos 0] getMaster] getHeight]]
set ring_width [ord::dbu_to_microns [[[lindex $rings 0] getMaster] getWidth]]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set core_width [snap_up [expr {2 * $fifo_width + $floorplan_fifo_gap}] $site_width]
set core_height [expr {($cell_area + $macro_area) / ($floorplan_utilization * $core_width)}]
set core_height [snap_up [expr {max($core_height, $floorplan_min_height)}] $row_height]
set margin_x [snap_up $floorplan_core_margin $site_width]
set margin_y [snap_up $floorplan_core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2 (scan flops counted), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $kit_site

# tracks
# Metal1 to Metal5 share the cells' grid of 0.48 um across and 0.42 um up, which the platform's
# tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# capture FIFOs along the north edge, pins facing south
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set fifo_y [expr {$core_top - $fifo_height}]
set fifo_east_x [expr {$core_left + floor(($core_width - $fifo_width) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $fifos 0] getName] -location [list $core_left $fifo_y] -orientation R0 -exact
place_macro -macro_name [[lindex $fifos 1] getName] -location [list $fifo_east_x $fifo_y] -orientation R0 -exact

# history SRAMs along the south edge from the west corner, mirrored so that their pins face north
set ring_x $core_left
foreach ring $rings {
    place_macro -macro_name [$ring getName] -location [list $ring_x $core_bottom] -orientation MX -exact
    set ring_end [expr {$ring_x + $ring_width}]
    set ring_x [snap_up [expr {$ring_end + $floorplan_ring_gap}] $site_width]
}
foreach inst [concat $fifos $rings] {
    $inst setPlacementStatus FIRM
}

# rows
cut_rows -halo_width_x $floorplan_halo_x -halo_width_y $floorplan_halo_y

# capture pins at the middle of the north edge, around cap_clk
set capture_pins {cap_data[7] cap_data[6] cap_data[5] cap_data[4] cap_clk cap_data[3] cap_data[2] cap_data[1] cap_data[0]}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -group -order -pin_names $capture_pins \
    -region top:[expr {$middle - $floorplan_capture_span / 2}]-[expr {$middle + $floorplan_capture_span / 2}]

# core-side pins at the east end of the south edge, core_clk outermost
set_io_pin_constraint -pin_names core_clk \
    -region bottom:[expr {$core_right - $floorplan_clock_span}]-$core_right
set core_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $capture_pins && $name ne "core_clk"} {
        lappend core_pins $name
    }
}
set core_pins [lsort -dictionary $core_pins]
# They start past the east history SRAM and its keep-out, where no macro lies over their routes.
set_io_pin_constraint -pin_names $core_pins \
    -region bottom:[expr {$ring_end + $floorplan_halo_x}]-[expr {$core_right - $floorplan_clock_span}]
place_pins -hor_layers Metal3 -ver_layers $floorplan_pin_layers -min_distance_in_tracks -min_distance 2

set_routing
report_stage floorplan
save_checkpoint floorplan
