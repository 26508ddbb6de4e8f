# Holds a placed database and the flow's settings to a level's floorplan and scan targets.
source flow/$::env(LEVEL)/settings.tcl
source flow/common/kit.tcl
source flow/common/scan_chain.tcl
source $::env(CHECK_TARGETS)

# A database from before a stage, such as the top's before its chains are stitched, is checked
# with that stage's targets named in CHECK_LEAVE_OUT. They are reported, and never counted as passed.
if {[info exists ::env(CHECK_LEAVE_OUT)]} {
    foreach name $::env(CHECK_LEAVE_OUT) {
        if {![info exists $name]} {
            error "CHECK_LEAVE_OUT names $name, which the targets do not set"
        }
        unset $name
        puts "left out: $name"
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A bad case may change the database before it is checked.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set failures {}
set passes 0

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        lappend ::failures $message
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# start database
set start_block $block
if {[info exists ::env(CHECK_START_DB)] && $::env(CHECK_START_DB) ne ""} {
    if {![file exists $::env(CHECK_START_DB)]} {
        error "no start database $::env(CHECK_START_DB)"
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(CHECK_START_DB)
    set start_block [[$start_db getChip] getBlock]
}

# utilization, of the database that global placement starts from where one is given
if {[info exists target_utilization]} {
    set start_core [$start_block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / ([um [$start_core dx]] * [um [$start_core dy]])}]
    expect {abs($utilization - $target_utilization) <= $target_utilization_tolerance} \
        [format "utilization %.3f, target %.3f within %.3f" $utilization $target_utilization $target_utilization_tolerance]
    puts [format "utilization %.1f %%" [expr {100 * $utilization}]]
}

# flow settings
if {[info exists target_settings]} {
    dict for {name wanted} $target_settings {
        expect {[info exists ::$name] && [set ::$name] eq $wanted} \
            "setting $name is [expr {[info exists ::$name] ? [set ::$name] : {missing}}], target $wanted"
    }
}
if {[info exists target_settings_minimum]} {
    dict for {name wanted} $target_settings_minimum {
        expect {[info exists ::$name] && [set ::$name] >= $wanted} \
            "setting $name is [expr {[info exists ::$name] ? [set ::$name] : {missing}}], target at least $wanted"
    }
}

# side that a macro's signal pins face, from their mean place against its centre, and the corner
# of the macro that the mean lies towards
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                set sum_x [expr {$sum_x + $x - $centre_x}]
                set sum_y [expr {$sum_y + $y - $centre_y}]
                incr count
            }
        }
    }
    set mean_x [expr {$count ? $sum_x / $count : 0}]
    set mean_y [expr {$count ? $sum_y / $count : 0}]
    set north_south [expr {$mean_y < 0 ? "south" : "north"}]
    set east_west [expr {$mean_x < 0 ? "west" : "east"}]
    return [list [expr {abs($mean_y) >= abs($mean_x) ? $north_south : $east_west}] $north_south $east_west]
}

proc halo_box {box halo} {
    set halo_x [ord::microns_to_dbu [lindex $halo 0]]
    set halo_y [ord::microns_to_dbu [lindex $halo 1]]
    return [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# macros by master
# Each keep-out is a name, a box and whether rows are refused in it as well as cells.
set keepouts {}
if {![info exists target_macros]} {
    set target_macros {}
}
dict for {master_name wanted} $target_macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    expect {[llength $found] == [dict get $wanted count]} \
        "[llength $found] instances of $master_name, target [dict get $wanted count]"
    foreach inst $found {
        set name [$inst getName]
        set box [$inst getBBox]
        expect {[$inst getOrient] eq [dict get $wanted orientation]} \
            "$name is [$inst getOrient], target [dict get $wanted orientation]"
        switch [dict get $wanted edge] {
            north {set gap [expr {[$core yMax] - [$box yMax]}]}
            south {set gap [expr {[$box yMin] - [$core yMin]}]}
            east {set gap [expr {[$core xMax] - [$box xMax]}]}
            west {set gap [expr {[$box xMin] - [$core xMin]}]}
        }
        expect {$gap >= 0 && $gap < [ord::microns_to_dbu 1.0]} \
            "$name stands [um $gap] um off the [dict get $wanted edge] edge of the core"
        set facing [lindex [pin_side $inst] 0]
        expect {$facing eq [dict get $wanted pins]} "$name faces its pins $facing, target [dict get $wanted pins]"
        lappend keepouts [list $name [halo_box $box [dict get $wanted halo]] 1]
    }
}

# macros by instance
proc instances_named {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The band runs between the rows of macros that stand at the core's north and south edges, across
# the span of those macros.
proc band_of {block targets} {
    set top ""
    set bottom ""
    set left ""
    set right ""
    dict for {pattern wanted} $targets {
        if {![dict exists $wanted core]} {
            continue
        }
        foreach inst [instances_named $block $pattern] {
            set box [$inst getBBox]
            if {[dict exists $wanted core north]} {
                set top [expr {$top eq "" ? [$box yMin] : min($top, [$box yMin])}]
            }
            if {[dict exists $wanted core south]} {
                set bottom [expr {$bottom eq "" ? [$box yMax] : max($bottom, [$box yMax])}]
            }
            set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
            set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
        }
    }
    if {$top eq "" || $bottom eq "" || $top <= $bottom} {
        return {}
    }
    return [list $left $bottom $right $top]
}

if {![info exists target_instances]} {
    set target_instances {}
}
set band [band_of $block $target_instances]
if {[llength $target_instances]} {
    expect {[llength $band]} "no band between the macros at the core's north and south edges"
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tolerance [ord::microns_to_dbu $target_place_tolerance]
}
set placed_instances {}
dict for {pattern wanted} $target_instances {
    set found [instances_named $block $pattern]
    expect {[llength $found] == 1} "[llength $found] macros match $pattern, target 1"
    if {[llength $found] != 1} {
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    lappend placed_instances $inst
    expect {[[$inst getMaster] getName] eq [dict get $wanted master]} \
        "$name is a [[$inst getMaster] getName], target [dict get $wanted master]"
    expect {[$inst getOrient] eq [dict get $wanted orientation]} \
        "$name is [$inst getOrient], target [dict get $wanted orientation]"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is [$inst getPlacementStatus], target fixed"
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        "$name at [box_um $box] leaves the core"
    expect {([$box yMin] - [$core yMin]) % $row_height == 0} "$name at [um [$box yMin]] um is off the row grid"

    # place against the core's or the band's edges
    foreach frame {core band} {
        if {![dict exists $wanted $frame]} {
            continue
        }
        if {$frame eq "band" && ![llength $band]} {
            expect 0 "$name has no band to stand in"
            continue
        }
        if {$frame eq "core"} {
            set edges [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
        } else {
            set edges $band
            lassign $band x0 y0 x1 y1
            expect {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} \
                "$name at [box_um $box] leaves the band"
        }
        lassign $edges x0 y0 x1 y1
        dict for {edge inset} [dict get $wanted $frame] {
            switch $edge {
                north {set gap [expr {$y1 - [$box yMax]}]}
                south {set gap [expr {[$box yMin] - $y0}]}
                east {set gap [expr {$x1 - [$box xMax]}]}
                west {set gap [expr {[$box xMin] - $x0}]}
            }
            set wanted_gap [ord::microns_to_dbu $inset]
            expect {$gap >= $wanted_gap && $gap <= $wanted_gap + $tolerance} \
                [format "%s stands %.2f um off the %s edge of the %s, target %.2f to %.2f um" $name [um $gap] $edge $frame \
                    $inset [expr {$inset + $target_place_tolerance}]]
        }
    }

    # A target of two sides is a corner.
    set facing [pin_side $inst]
    if {[llength [dict get $wanted pins]] == 2} {
        set facing [lrange $facing 1 2]
    } else {
        set facing [lindex $facing 0]
    }
    expect {$facing eq [dict get $wanted pins]} "$name faces its pins $facing, target [dict get $wanted pins]"
    lappend keepouts [list $name [halo_box $box $target_halo] 1]
}

# macros clear of each other's keep-outs
proc inside {box keepout} {
    lassign $keepout x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach inst $placed_instances {
    foreach other $placed_instances {
        if {$other ne $inst} {
            expect {![inside [$other getBBox] [halo_box [$inst getBBox] $target_halo]]} \
                "[$other getName] reaches into the keep-out of [$inst getName]"
        }
    }
}

# channels between the macros of a row, which take no cells
if {[info exists target_channel_max]} {
    set channels 0
    foreach left $placed_instances {
        foreach right $placed_instances {
            set left_box [$left getBBox]
            set right_box [$right getBBox]
            if {[$left_box xMax] > [$right_box xMin] || [$left_box yMin] != [$right_box yMin] || [$left_box yMax] != [$right_box yMax]} {
                continue
            }
            set between 0
            foreach other $placed_instances {
                set box [$other getBBox]
                if {[$box xMin] >= [$left_box xMax] && [$box xMax] <= [$right_box xMin] && [$box yMax] > [$left_box yMin] && [$box yMin] < [$left_box yMax]} {
                    set between 1
                }
            }
            if {$between} {
                continue
            }
            incr channels
            set width [um [expr {[$right_box xMin] - [$left_box xMax]}]]
            expect {$width <= $target_channel_max} \
                [format "channel between %s and %s %.2f um, target at most %.1f um" [$left getName] [$right getName] $width $target_channel_max]
            puts [format "channel %s %s: %.2f um" [$left getName] [$right getName] $width]
            lappend keepouts [list "the channel of [$left getName] and [$right getName]" \
                [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]] 0]
        }
    }
    expect {$channels == $target_channel_count} "$channels channels between macros in a row, target $target_channel_count"
}

# utilization of the band: the level's own cells over the band less the keep-outs of the macros in it
if {[info exists target_band_utilization]} {
    set start_band [band_of $start_block $target_instances]
    expect {[llength $start_band]} "no band in the start database"
    if {[llength $start_band]} {
        lassign $start_band x0 y0 x1 y1
        set free [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        set cell_area 0.0
        foreach inst [$start_block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE"} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            } elseif {[$master isBlock]} {
                lassign [halo_box [$inst getBBox] $target_halo] a0 b0 a1 b1
                set dx [expr {min($a1, $x1) - max($a0, $x0)}]
                set dy [expr {min($b1, $y1) - max($b0, $y0)}]
                if {$dx > 0 && $dy > 0} {
                    set free [expr {$free - [um $dx] * [um $dy]}]
                }
            }
        }
        set utilization [expr {$cell_area / $free}]
        expect {abs($utilization - $target_band_utilization) <= $target_band_utilization_tolerance} \
            [format "band utilization %.3f, target %.3f within %.3f" $utilization $target_band_utilization $target_band_utilization_tolerance]
        puts [format "band utilization %.1f %% (%.0f um2 of cells over %.0f um2)" [expr {100 * $utilization}] $cell_area $free]
    }
}

# keep-outs: no row and no standard cell inside a macro's halo, and no cell in a channel
foreach keepout $keepouts {
    lassign $keepout name box rows_refused
    if {$rows_refused} {
        set rows 0
        foreach row [$block getRows] {
            if {[inside [$row getBBox] $box]} {
                incr rows
            }
        }
        expect {$rows == 0} "$rows rows reach into the keep-out of $name"
    }
    set cells($name) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || ![$inst isPlaced]} {
        continue
    }
    set inst_box [$inst getBBox]
    foreach keepout $keepouts {
        if {[inside $inst_box [lindex $keepout 1]]} {
            lappend cells([lindex $keepout 0]) [$inst getName]
        }
    }
}
foreach keepout $keepouts {
    set name [lindex $keepout 0]
    expect {![llength $cells($name)]} "[llength $cells($name)] cells inside the keep-out of $name, such as [lindex $cells($name) 0]"
}

# pins
if {![info exists target_pins]} {
    set target_pins {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        if {[info exists target_supply_pin_layer]} {
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    expect {[[$box getTechLayer] getName] eq $target_supply_pin_layer} \
                        "supply pin $name on [[$box getTechLayer] getName], target $target_supply_pin_layer"
                }
            }
        }
        continue
    }
    if {![llength $target_pins]} {
        continue
    }
    expect {[llength $pins] == 1} "port $name has [llength $pins] pins"
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[info exists target_pin_layers]} {
        expect {$layer in $target_pin_layers} "port $name on $layer, target one of $target_pin_layers"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [expr {double($x - [$die xMin]) / [$die dx]}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [expr {double($x - [$die xMin]) / [$die dx]}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [expr {double($y - [$die yMin]) / [$die dy]}]
    } else {
        set edge west
        set along [expr {double($y - [$die yMin]) / [$die dy]}]
    }
    foreach {patterns wanted} $target_pins {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {$matched} {
            expect {$edge eq [dict get $wanted edge] && $along >= [dict get $wanted from] && $along <= [dict get $wanted to]} \
                [format "port %s on the %s edge at %.3f, target %s from %.2f to %.2f" $name $edge $along \
                    [dict get $wanted edge] [dict get $wanted from] [dict get $wanted to]]
            break
        }
    }
}

# pads
# A pad's side is the die edge nearest to it, and its place along the side is measured from the
# side's west or south end.
proc side_of {box} {
    set die [[ord::get_db_block] getDieArea]
    set distances [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc along_side {box side} {
    set die [[ord::get_db_block] getDieArea]
    if {$side in {north south}} {
        return [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
    }
    return [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy]}]
}

if {[info exists target_pads]} {
    foreach {patterns wanted} $target_pads {
        foreach pattern $patterns {
            expect {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]} \
                "no port matches the pad pattern $pattern"
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
                lappend pads [$iterm getInst]
            }
        }
        expect {[llength $pads] == 1} "port $name reaches [llength $pads] pads, target 1"
        if {[llength $pads] != 1} {
            continue
        }
        set pad [lindex $pads 0]
        expect {[$pad isPlaced]} "pad [$pad getName] of $name is not placed"
        set side [side_of [$pad getBBox]]
        set along [along_side [$pad getBBox] $side]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                expect {[side_of $box] eq $side} "port $name has a pin on the [side_of $box] side, its pad on the $side side"
            }
        }
        set matched 0
        foreach {patterns wanted} $target_pads {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
            if {$matched} {
                expect {$side eq [dict get $wanted edge] && $along >= [dict get $wanted from] && $along <= [dict get $wanted to]} \
                    [format "pad of %s on the %s side at %.3f, target %s from %.2f to %.2f" $name $side $along \
                        [dict get $wanted edge] [dict get $wanted from] [dict get $wanted to]]
                break
            }
        }
        expect {$matched} "port $name has no pad target"
    }
}

# supply pads of each side, by kind, from the pad cell's name
if {[info exists target_supply_pads]} {
    set supply_pads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "PAD_POWER"} {
            dict lappend supply_pads [list [side_of [$inst getBBox]] [string tolower [regsub {^sg13g2_IOPad} [$master getName] {}]]] \
                [$inst getName]
        }
    }
    foreach side {north south east west} {
        set counts {}
        dict for {kind wanted} $target_supply_pads {
            set count [expr {[dict exists $supply_pads [list $side $kind]] ? [llength [dict get $supply_pads [list $side $kind]]] : 0}]
            expect {$count >= $wanted} "$count $kind pads on the $side side, target at least $wanted"
            lappend counts "$count $kind"
        }
        puts "supply pads $side: [join $counts {, }]"
    }
}

# core supply pads joined to the core ring
# A strap of the pad's net must lie over the pad and reach a ring shape of the same net.
proc overlaps {a b} {
    return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}
if {[info exists target_supply_pad_joints]} {
    dict for {master_name net_name} $target_supply_pad_joints {
        set net [$block findNet $net_name]
        set rings {}
        set straps {}
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} continue
                    if {[$sbox getWireShapeType] eq "RING"} {
                        lappend rings $sbox
                    } else {
                        lappend straps $sbox
                    }
                }
            }
        }
        set pads 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            incr pads
            set joined 0
            foreach strap $straps {
                if {![overlaps $strap [$inst getBBox]]} continue
                foreach ring $rings {
                    if {[overlaps $strap $ring]} {
                        incr joined
                        break
                    }
                }
            }
            expect {$joined > 0} "pad [$inst getName] has no strap of $net_name to the core ring"
            puts "pad [$inst getName]: $joined straps of $net_name to the core ring"
        }
        expect {$pads > 0} "no $master_name pad to join to $net_name"
    }
}

# scan chains
# Placement repair may buffer a link of the chain, and at the chip level a link passes through a
# pad, so each link is followed through both.
proc through_buffers {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            set output ""
            if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
            } elseif {$pin eq "pad" && [string match sg13g2_IOPad* $master] && [$inst findITerm p2c] ne "NULL"} {
                set output [[$inst findITerm p2c] getNet]
            } elseif {$pin eq "c2p" && [string match sg13g2_IOPad* $master]} {
                set output [[$inst findITerm pad] getNet]
            }
            if {$output ne "" && $output ne "NULL" && $output ni $found} {
                lappend found $output
            }
        }
    }
    return $found
}

proc reaches_port {nets name} {
    foreach net $nets {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
    }
    return 0
}

# Clock port, edge and branch of a clock net, walked back through buffers, inverters, clock gates,
# pads and the given input of each clock mux. The branch is the clock mux nearest the sinks. Each
# net is walked once, since a clock net before the tree has thousands of sinks.
set clock_roots {}
proc clock_root {net select} {
    set key [list $select [$net getId]]
    if {[dict exists $::clock_roots $key]} {
        return [dict get $::clock_roots $key]
    }
    set root {}
    set found [scan_chain::driver $net]
    if {[lindex $found 0] eq "port"} {
        set root [list [lindex $found 1] rise {}]
    } elseif {[lindex $found 0] eq "inst"} {
        set inst [lindex $found 1]
        set upstream NULL
        set inverted 0
        set branch {}
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* {
                set upstream [[$inst findITerm A] getNet]
                set inverted 1
            }
            sg13g2_buf_* {
                set upstream [[$inst findITerm A] getNet]
            }
            sg13g2_*lgcp_* {
                set upstream [[$inst findITerm CLK] getNet]
            }
            sg13g2_mux2_* {
                set upstream [[$inst findITerm $select] getNet]
                set branch [$inst getName]
            }
            sg13g2_IOPad* {
                set pad_net [[$inst findITerm pad] getNet]
                if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]]} {
                    set root [list [[lindex [$pad_net getBTerms] 0] getName] rise {}]
                }
            }
        }
        if {$upstream ne "NULL"} {
            set above [clock_root $upstream $select]
            if {[llength $above]} {
                lassign $above port edge above_branch
                if {$inverted} {
                    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
                }
                set root [list $port $edge [expr {$branch ne "" ? $branch : $above_branch}]]
            }
        }
    }
    dict set ::clock_roots $key $root
    return $root
}

proc tree_name {tree} {
    lassign $tree port branch
    return [expr {$branch eq "" ? "the $port tree" : "the $port branch behind $branch"}]
}

# A chain may not end on a synchronizer's first stage: a flop whose data come from a flop of
# another clock port, or from a kind of driver that the targets refuse.
proc first_stage {inst domains refused} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set found [scan_chain::driver $net]
    while {[lindex $found 0] eq "inst" && [string match sg13g2_buf_* [[[lindex $found 1] getMaster] getName]]} {
        set found [scan_chain::driver [[[lindex $found 1] findITerm A] getNet]]
    }
    if {[lindex $found 0] ne "inst"} {
        return 0
    }
    set driver [lindex $found 1]
    set master [$driver getMaster]
    if {("pad" in $refused && [$master isPad]) || ("block" in $refused && [$master isBlock])
            || ("tie" in $refused && [string match sg13g2_tie* [$master getName]])} {
        return 1
    }
    if {![dict exists $domains [$driver getName]]} {
        return 0
    }
    set driver_port [lindex [dict get $domains [$driver getName]] 0]
    set port [lindex [dict get $domains [$inst getName]] 0]
    return [expr {$driver_port ne "" && $port ne "" && $driver_port ne $port}]
}

if {![info exists target_scan_chains]} {
    set target_scan_chains {}
}
# Flops sort into trees by the clock that reaches them in shift, through each clock mux's scan
# input A1, and into domains by their functional clock, through A0.
set scan_trees {}
set scan_domains {}
foreach inst [$block getInsts] {
    if {[scan_chain::is_scan_flop $inst]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            dict set scan_trees [$inst getName] {}
            dict set scan_domains [$inst getName] {}
            continue
        }
        dict set scan_trees [$inst getName] [clock_root $clock_net A1]
        dict set scan_domains [$inst getName] [clock_root $clock_net A0]
    }
}
set stitched {}
foreach chain $target_scan_chains {
    lassign $chain scan_in scan_out
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        expect 0 "scan ports $scan_in and $scan_out missing"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set latches 0
    set tree ""
    set previous ""
    set order {}
    while {$net ne "NULL"} {
        set nets [through_buffers $net]
        if {[reaches_port $nets $scan_out]} {
            break
        }
        set next ""
        foreach iterm [concat {*}[lmap buffered $nets {$buffered getITerms}]] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD" && [scan_chain::is_scan_flop $inst]} {
                set next $inst
                set next_pin Q
            } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                set next $inst
                set next_pin Q
                incr latches
                set tree ""
            }
        }
        if {$next eq "" || [dict exists $stitched [$next getName]]} {
            break
        }
        dict set stitched [$next getName] 1
        if {[dict exists $scan_trees [$next getName]]} {
            lassign [dict get $scan_trees [$next getName]] port edge branch
            set next_tree [list $port $branch]
            expect {$port ne ""} "scan flop [$next getName] has no clock from a port in shift"
            expect {$tree eq "" || $tree eq $next_tree} \
                "scan chain changes from [tree_name $tree] to [tree_name $next_tree] at [$next getName] with no lockup latch"
            lappend order $port
            set tree $next_tree
            set previous $next
            incr length
        }
        set net [[$next findITerm $next_pin] getNet]
    }
    set reached [expr {$net ne "NULL" && [reaches_port [through_buffers $net] $scan_out]}]
    expect {$reached} "scan chain from $scan_in does not reach $scan_out"
    puts "scan chain $scan_in to $scan_out: $length flops, $latches lockup latches"
    set trees {}
    foreach port $order {
        if {[lindex $trees end] ne $port} {
            lappend trees $port
        }
    }
    expect {$trees eq $target_scan_clock_order} "scan chain runs through the trees $trees, target $target_scan_clock_order"
    if {$previous ne ""} {
        set refused {}
        if {[info exists target_scan_end]} {
            set refused [dict get $target_scan_end refused]
            if {[dict get $target_scan_end reset]} {
                expect {[scan_chain::has_reset $previous]} "scan chain ends on [$previous getName], which has no reset"
            }
        }
        expect {![first_stage $previous $scan_domains $refused]} "scan chain ends on the synchronizer stage [$previous getName]"
        puts "scan chain $scan_in to $scan_out ends on [$previous getName]"
    }
}
expect {![llength $target_scan_chains] || [dict size $stitched] - [llength [lsearch -all [dict keys $stitched] scan_lockup_*]] == [dict size $scan_trees]} \
    "[dict size $scan_trees] scan flops, of which [expr {[dict size $stitched] - [llength [lsearch -all [dict keys $stitched] scan_lockup_*]]}] are on a chain"

# chains through the partitions, from a port to a partition's pin and back, through buffers and pads
if {[info exists target_partition_chains]} {
    foreach chain $target_partition_chains {
        lassign $chain scan_in group_in group_out scan_out
        set in_term [$block findBTerm $scan_in]
        set out_term [$block findBTerm $scan_out]
        set in_iterm [$block findITerm $group_in]
        set out_iterm [$block findITerm $group_out]
        if {"NULL" in [list $in_term $out_term $in_iterm $out_iterm]} {
            expect 0 "scan chain $scan_in, $group_in, $group_out, $scan_out has a port or pin missing"
            continue
        }
        expect {[$in_iterm getNet] ne "NULL" && [$in_iterm getNet] in [through_buffers [$in_term getNet]]} \
            "$scan_in does not reach $group_in"
        expect {[$out_iterm getNet] ne "NULL" && [reaches_port [through_buffers [$out_iterm getNet]] $scan_out]} \
            "$group_out does not reach $scan_out"
        puts "scan chain $scan_in to $group_in, $group_out to $scan_out"
    }
}

# routing layers
if {[info exists target_supply_top_layer]} {
    set supply_top [[[ord::get_db_tech] findLayer $target_supply_top_layer] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
                    expect 0 "supply wire of [$net getName] on [$layer getName], above $target_supply_top_layer"
                }
            }
        }
    }
}
if {[info exists target_routing_top_layer]} {
    set top_layer [[ord::get_db_tech] findLayer $target_routing_top_layer]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                expect {[[$box getTechLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} \
                    "port [$bterm getName] on [[$box getTechLayer] getName], above $target_routing_top_layer"
            }
        }
    }
}

# Signals route on a range of layers, so every signal pin of a macro needs a shape in that range.
if {[info exists target_routing_signal_layers]} {
    expect {[info exists ::routing_signal_layers] && $::routing_signal_layers eq $target_routing_signal_layers} \
        "setting routing_signal_layers is [expr {[info exists ::routing_signal_layers] ? $::routing_signal_layers : {missing}}], target $target_routing_signal_layers"
    lassign [split $target_routing_signal_layers -] lowest highest
    set lowest [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
    set highest [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
    set macro_masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macro_masters [[$inst getMaster] getName] [$inst getMaster]
        }
    }
    dict for {master_name master} $macro_masters {
        set unreachable {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set reachable 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
                        set reachable 1
                    }
                }
            }
            if {!$reachable} {
                lappend unreachable [$mterm getName]
            }
        }
        expect {![llength $unreachable]} \
            "[llength $unreachable] signal pins of $master_name have no shape on $target_routing_signal_layers, such as [lindex $unreachable 0]"
    }
}

# A target that no part of this script reads is a target left unchecked.
set known {target_utilization target_utilization_tolerance target_settings target_settings_minimum
    target_macros target_pins target_pin_layers target_supply_pin_layer target_scan_chains
    target_scan_clock_order target_supply_top_layer target_routing_top_layer
    target_instances target_place_tolerance target_halo target_channel_max target_channel_count
    target_band_utilization target_band_utilization_tolerance target_pads target_supply_pads
    target_supply_pad_joints target_scan_end target_partition_chains target_routing_signal_layers}
foreach name [info vars target_*] {
    expect {$name in $known} "target $name is not checked by this script"
}

puts [format "floorplan of %s: %d checks passed, %d failed" $level $passes [llength $failures]]
foreach failure $failures {
    puts "  FAIL $failure"
}
if {[info exists ::env(CHECK_LEAVE_OUT)]} {
    foreach name $::env(CHECK_LEAVE_OUT) {
        puts "  NOT CHECKED $name"
    }
}
exit [expr {[llength $failures] > 0}]
