source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

read_top_views
read_top_libraries $floorplan_corners
read_verilog $build_dir/synth.v
link_design $level
read_constraints $flow_sdc
set_parasitics

# synthesis buffers
repair_tie_fanout -separation 5.0 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 5.0 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
remove_buffers

# objects by query
set db [ord::get_db]
set block [ord::get_db_block]

proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command by_name $found]
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set groups [instances_of $group_master]
set banks [instances_of [lindex $macros 0]]
if {[llength $groups] != 4 || [llength $banks] != 2} {
    error "expected four $group_master partitions and two record banks, found [llength $groups] and [llength $banks]"
}
lassign [size_of $group_master] group_width group_height
lassign [size_of [lindex $macros 0]] bank_width bank_height
foreach library [$db getLibs] {
    if {[$library findSite $kit_site] ne "NULL"} {
        set site [$library findSite $kit_site]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# band size
# The band holds the top's own cells and both record banks. Flops are counted at the area of the
# scan flop that replaces them.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    set scan_master [$db findMaster [regsub {^sg13g2_d(fr)} [$master getName] {sg13g2_sd\1}]]
    if {$scan_master ne "NULL"} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set edge_strip [expr {$floorplan_edge_rows * $row_height}]
set west_strip [expr {$floorplan_west_sites * $site_width}]
set array_width [snap_up [expr {2 * $group_width + $floorplan_channel}] $site_width]
set core_width [expr {$array_width + $west_strip}]
set bank_area [expr {2 * ($bank_width + 2 * $floorplan_bank_halo) * ($bank_height + 2 * $floorplan_bank_halo)}]
set band_height [expr {($cell_area / $floorplan_band_utilization + $bank_area) / $array_width}]
set bank_stack [expr {2 * ($bank_height + 2 * $floorplan_bank_halo) + $floorplan_writer_gap}]
set band_height [snap_up [expr {max($band_height, $bank_stack)}] $row_height]
set core_height [snap_up [expr {2 * $group_height + $band_height + 2 * $edge_strip}] $row_height]
set band_height [expr {$core_height - 2 * $group_height - 2 * $edge_strip}]

# die with the pad ring
set ring_offset [expr {$floorplan_bondpad_size + $floorplan_sealring_offset}]
set core_offset [expr {$ring_offset + $floorplan_pad_depth + $floorplan_ring_space}]
set core_left [snap_up $core_offset $site_width]
set core_bottom [snap_up $core_offset $row_height]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [snap_up [expr {$core_right + $core_offset}] 1.0]
set die_height [snap_up [expr {$core_top + $core_offset}] 1.0]

puts [format "floorplan: cells %.0f um2 (scan flops counted), partitions %.1f x %.1f um, band %.1f um, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $group_width $group_height $band_height $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site $kit_site

# tracks
# Metal1 to Metal5 share the cells' grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions in a 2 x 2 array around the band
# Mirroring brings every partition's core-side corner to the die's middle and its capture edge to
# its own pads.
set lower_row [expr {$core_bottom + $edge_strip}]
set band_bottom [expr {$lower_row + $group_height}]
set band_top [expr {$band_bottom + $band_height}]
set left_column [expr {$core_left + $west_strip}]
set right_column [expr {$left_column + $group_width + $floorplan_channel}]
set group_places [dict create \
    u_group0 [list $left_column $band_top R0] \
    u_group1 [list $right_column $band_top MY] \
    u_group2 [list $left_column $lower_row MX] \
    u_group3 [list $right_column $lower_row R180]]
foreach group $groups {
    set name [$group getName]
    if {![dict exists $group_places $name]} {
        error "partition $name has no place in the array"
    }
    lassign [dict get $group_places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $group setPlacementStatus FIRM
}

# channels
# The channel between the two partitions of a row carries wires only, so no cell is placed there.
foreach {left right} {u_group0 u_group1 u_group2 u_group3} {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    create_blockage -region [list [ord::dbu_to_microns [$left_box xMax]] [ord::dbu_to_microns [$left_box yMin]] \
        [ord::dbu_to_microns [$right_box xMin]] [ord::dbu_to_microns [$left_box yMax]]]
}

# record banks at the band's east end, pins facing the writer between them
set bank_x [snap_down [expr {$core_right - $floorplan_port_column - $bank_width}] $site_width]
set upper_y [snap_down [expr {$band_top - $floorplan_bank_halo - $bank_height}] $row_height]
set lower_y [snap_up [expr {$band_bottom + $floorplan_bank_halo}] $row_height]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank_x $lower_y] -orientation MX -exact
foreach bank $banks {
    $bank setPlacementStatus FIRM
}

# rows
cut_rows -halo_width_x $floorplan_bank_halo -halo_width_y $floorplan_bank_halo

# capture clock muxes
# Each mux stands in the rows outside its partition, under the partition's cap_clk pin, so that the
# capture clock runs from its pad to the partition in a few tens of um.
foreach group $groups {
    set clock_net [[$group findITerm cap_clk] getNet]
    set mux ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        error "no clock mux drives [$group getName]/cap_clk"
    }
    set pin_x [expr {([[[$group findITerm cap_clk] getBBox] xMin] + [[[$group findITerm cap_clk] getBBox] xMax]) / 2}]
    set group_box [$group getBBox]
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} {
            continue
        }
        set gap [expr {max([$row_box yMin] - [$group_box yMax], [$group_box yMin] - [$row_box yMax])}]
        if {$gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
            set nearest [list $gap $row]
        }
    }
    if {$nearest eq ""} {
        error "no row outside [$group getName] for its capture clock mux"
    }
    set row [lindex $nearest 1]
    set site_dbu [[$row getSite] getWidth]
    set mux_x [expr {($pin_x - [[$mux getMaster] getWidth] / 2 - [[$row getBBox] xMin]) / $site_dbu * $site_dbu + [[$row getBBox] xMin]}]
    $mux setOrient [$row getOrient]
    $mux setLocation $mux_x [[$row getBBox] yMin]
    $mux setPlacementStatus FIRM
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $floorplan_pad_depth
make_fake_io_site -name IOLibCSite -width $floorplan_pad_depth -height $floorplan_pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# A signal pad is found from its port, a supply pad from its instance name.
proc pad_of {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                return [$iterm getInst]
            }
        }
        error "port $name reaches no pad"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isPad] && [regexp "^[string map {[ \\[ ] \\]} $name]\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "no pad $name"
}

proc pin_centre {inst pin_name horizontal} {
    set box [[$inst findITerm $pin_name] getBBox]
    if {$horizontal} {
        return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set row_start [expr {$ring_offset + $floorplan_pad_depth}]
set placed_pads {}
foreach {side row horizontal} {north IO_NORTH 1 south IO_SOUTH 1 east IO_EAST 0 west IO_WEST 0} {
    set row_end [expr {($horizontal ? $die_width : $die_height) - $row_start}]
    set centres {}
    foreach {anchor names} [set floorplan_pads_$side] {
        if {[string is double -strict $anchor]} {
            set middle [expr {$row_start + $anchor * ($row_end - $row_start)}]
        } elseif {$anchor eq "band"} {
            set middle [expr {($band_bottom + $band_top) / 2}]
        } else {
            set middle [pin_centre [$block findInst $anchor] cap_clk $horizontal]
        }
        set first [expr {$middle - ([llength $names] - 1) * $floorplan_pad_pitch / 2}]
        foreach name $names {
            lappend centres [list [expr {round($first)}] $name]
            set first [expr {$first + $floorplan_pad_pitch}]
        }
    }
    set centres [lsort -real -index 0 $centres]
    set last [expr {$row_start - $floorplan_pad_width / 2 - 1}]
    foreach entry $centres {
        lassign $entry centre name
        if {$centre - $floorplan_pad_width / 2 < $row_start || $centre + $floorplan_pad_width / 2 > $row_end} {
            error "pad $name at $centre um lies outside the $side row"
        }
        if {$centre - $last < $floorplan_pad_width + 1} {
            error "pad $name at $centre um leaves no room for a filler on the $side side"
        }
        set last $centre
        set pad_name [[pad_of $name] getName]
        place_pad -row $row -location [expr {$centre - $floorplan_pad_width / 2}] $pad_name
        lappend placed_pads $pad_name
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [$inst getName] ni $placed_pads} {
        error "pad [$inst getName] has no place in the ring"
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$floorplan_io_fillers
}
connect_by_abutment
set pad_cells {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] {
    lappend pad_cells [get_full_name $cell]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$floorplan_bondpad_size}]] $pad_cells
remove_io_rows

# ports on their bond pads
place_io_terminals */pad

# supply ports on every bond pad
# place_io_terminals gives a port a single pin, so a supply with several pads would be fed at one
# of them only. Each further bond pad on a supply net gets a pin of the net's port.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
        error "supply net [$net getName] has no port"
    }
    set box [[$inst findITerm pad] getBBox]
    set covered 0
    foreach bterm $bterms {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]} {
                    set covered 1
                }
            }
        }
    }
    if {$covered} continue
    set pin [odb::dbBPin_create [lindex $bterms 0]]
    odb::dbBox_create $pin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# scan flops
# The flops take their scan twins ahead of the power grid, since scan_replace stops on this kit once
# the grid is built. Until the top's chain is stitched, their scan inputs are tied.
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace

set_routing
report_stage floorplan
save_checkpoint floorplan
