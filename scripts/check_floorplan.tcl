# Holds a placed database and the flow's settings to a level's floorplan and scan targets.
source flow/$::env(LEVEL)/settings.tcl
source flow/common/kit.tcl
source flow/common/scan_chain.tcl
source $::env(CHECK_TARGETS)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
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

set core [$block getCoreArea]
set die [$block getDieArea]

# utilization, of the database that global placement starts from where one is given
if {[info exists target_utilization]} {
    set start_block $block
    if {[info exists ::env(CHECK_START_DB)] && $::env(CHECK_START_DB) ne ""} {
        set start_db [odb::dbDatabase_create]
        odb::read_db $start_db $::env(CHECK_START_DB)
        set start_block [[$start_db getChip] getBlock]
    }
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

# macros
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

        # side that the signal pins face, from their mean place against the macro's centre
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
        if {abs($mean_y) >= abs($mean_x)} {
            set facing [expr {$mean_y < 0 ? "south" : "north"}]
        } else {
            set facing [expr {$mean_x < 0 ? "west" : "east"}]
        }
        expect {$facing eq [dict get $wanted pins]} "$name faces its pins $facing, target [dict get $wanted pins]"
        set halo_x [ord::microns_to_dbu [lindex [dict get $wanted halo] 0]]
        set halo_y [ord::microns_to_dbu [lindex [dict get $wanted halo] 1]]
        lappend keepouts $name [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}

# keep-outs: no row and no standard cell inside a macro's halo
proc inside {box keepout} {
    lassign $keepout x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach {name keepout} $keepouts {
    set rows 0
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $keepout]} {
            incr rows
        }
    }
    expect {$rows == 0} "$rows rows reach into the keep-out of $name"
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [inside [$inst getBBox] $keepout]} {
            lappend cells [$inst getName]
        }
    }
    expect {![llength $cells]} "[llength $cells] cells inside the keep-out of $name, such as [lindex $cells 0]"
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

# scan chains
# Placement repair may buffer a link of the chain, so each link is followed through buffers.
proc through_buffers {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $found} {
                    lappend found $output
                }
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

if {![info exists target_scan_chains]} {
    set target_scan_chains {}
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[scan_chain::is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] [scan_chain::clock_source [$inst findITerm CLK]]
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
    set port ""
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
                set port ""
            }
        }
        if {$next eq "" || [dict exists $stitched [$next getName]]} {
            break
        }
        dict set stitched [$next getName] 1
        if {[dict exists $scan_flops [$next getName]]} {
            set source [lindex [dict get $scan_flops [$next getName]] 0]
            expect {$port eq "" || $port eq $source} "scan chain changes from the $port tree to the $source tree at [$next getName] with no lockup latch"
            lappend order $source
            set port $source
            set previous $next
            incr length
        }
        set net [[$next findITerm $next_pin] getNet]
    }
    set reached [expr {$net ne "NULL" && [reaches_port [through_buffers $net] $scan_out]}]
    expect {$reached} "scan chain from $scan_in does not reach $scan_out"
    puts "scan chain $scan_in to $scan_out: $length flops, $latches lockup latches"
    set trees {}
    foreach source $order {
        if {[lindex $trees end] ne $source} {
            lappend trees $source
        }
    }
    expect {$trees eq $target_scan_clock_order} "scan chain runs through the trees $trees, target $target_scan_clock_order"
    if {$previous ne ""} {
        expect {![scan_chain::is_first_stage $previous $scan_flops]} "scan chain ends on the synchronizer stage [$previous getName]"
    }
}
expect {![llength $target_scan_chains] || [dict size $stitched] - [llength [lsearch -all [dict keys $stitched] scan_lockup_*]] == [dict size $scan_flops]} \
    "[dict size $scan_flops] scan flops, of which [expr {[dict size $stitched] - [llength [lsearch -all [dict keys $stitched] scan_lockup_*]]}] are on a chain"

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

# A target that no part of this script reads is a target left unchecked.
set known {target_utilization target_utilization_tolerance target_settings target_settings_minimum
    target_macros target_pins target_pin_layers target_supply_pin_layer target_scan_chains
    target_scan_clock_order target_supply_top_layer target_routing_top_layer}
foreach name [info vars target_*] {
    expect {$name in $known} "target $name is not checked by this script"
}

puts [format "floorplan of %s: %d checks passed, %d failed" $level $passes [llength $failures]]
foreach failure $failures {
    puts "  FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
