source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

read_checkpoint floorplan

# supply nets
# The pads' own supplies were joined at the floorplan.
connect_core_supplies

# TopMetal2 pitch
# The north and south sides of the ring reach the grid only through short TopMetal1 stubs in the
# edge rows, so only a TopMetal2 strap over those rows joins them. The pitch is stretched to fit
# the core's height a whole number of times, which puts VDD's first strap over the south edge rows
# and VSS's last one over the north edge rows, each a quarter pitch from the core edge. At the
# unstretched pitch only VDD had such a strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set top_strap_pitch [expr {round($core_height / round($core_height / $pdn_top_strap_pitch) / 0.02) * 0.02}]
puts [format "core grid: TopMetal2 straps at a %.2f um pitch" $top_strap_pitch]

# core grid
# A ring on TopMetal1 and TopMetal2, with VDD outside, takes the supply pads. TopMetal2 straps cross
# the whole die, over the partitions too, and TopMetal1 straps bring them down to the Metal1 rails
# of the band and the channels.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width \
    -spacings $pdn_ring_spacing -core_offsets $pdn_ring_core_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_band_strap_width -pitch $pdn_band_strap_pitch \
    -offset [expr {$pdn_band_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Each partition brings its supplies up to TopMetal1 straps, which the core grid's TopMetal2 straps
# cross, so its grid holds only the vias between them.
define_pdn_grid -name partitions -macro -cells $group_master -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan_group_halo]
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# record banks
# A bank's supplies stand upright on Metal4, crossed here by Metal5 stripes. The core grid's
# TopMetal1 straps then land on the stripes.
define_pdn_grid -name banks -macro -cells $macros -voltage_domains CORE \
    -halo [lrepeat 4 2.0] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $pdn_bank_strap_width -pitch $pdn_bank_strap_pitch \
    -offset [expr {$pdn_bank_strap_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# TopVia2 arrays
# A via's cuts are drawn about its centre, so the centre is put on the manufacturing grid. The
# middle of a pad rail or a stub can fall between grid points, and the cuts then fail the kit's
# grid rule (topvia2_drw_Offgrid). The shift of at most 4 nm comes off the 550 nm enclosure.
proc on_grid {value} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    return [expr {$value / $grid * $grid}]
}

proc top_via {block rule width height} {
    set name top_via_${width}_${height}
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set tech [ord::get_db_tech]
    set cut 900
    set pitch 1960
    set enclosure 550
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $rule
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutCols [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
    $params setNumCutRows [expr {($height - 2 * $enclosure - $cut) / $pitch + 1}]
    $via setViaParams $params
    return $via
}

set tech [ord::get_db_tech]
set rule [$tech findViaGenerateRule viagen67]
set um [$block getDefUnits]

# partition rows
set array_bottom [$core yMax]
set array_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
        set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
        set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
    }
}

proc net_shapes {net layer type} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer || [$sbox getWireShapeType] ne $type} continue
            lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $shapes
}

# inner edges of the ring's north and south sides
set inner_south [$core yMin]
set inner_north [$core yMax]
set south_found 0
set north_found 0
foreach net_name {VDD VSS} {
    foreach box [net_shapes [$block findNet $net_name] TopMetal2 RING] {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < $y1 - $y0} continue
        if {$y1 <= [$core yMin] && (!$south_found || $y1 > $inner_south)} {
            set inner_south $y1
            set south_found 1
        }
        if {$y0 >= [$core yMax] && (!$north_found || $y0 < $inner_north)} {
            set inner_north $y0
            set north_found 1
        }
    }
}
if {!$south_found || !$north_found} {
    error "no TopMetal2 ring on the north and south sides"
}

# edge straps
# A TopMetal2 strap over the edge rows overlaps the ring's stubs by only a few um there, too little
# for a via on some of them. It is widened to 24 um towards the core edge, 5 um clear of the ring
# (TM2.bR), and every stub of its net gets a via under the added part, 1 um clear of pdngen's own.
# Each net must join at least half of its stubs on one side this way, or its pads on the north and
# south sides reach the grid only through the Metal1 rails.
set edge_width [expr {24 * $um}]
set ring_gap [expr {5 * $um}]
set via_gap [expr {1 * $um}]
set via_least [expr {2 * $um}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [net_shapes $net TopMetal2 STRIPE]
    set stubs [net_shapes $net TopMetal1 STRIPE]
    set swire [odb::dbSWire_create $net ROUTED]
    set widened 0
    foreach side {south north} {
        set strap {}
        foreach box $straps {
            if {$side eq "south" && [lindex $box 1] < $array_bottom && (![llength $strap] || [lindex $box 1] < [lindex $strap 1])} {
                set strap $box
            }
            if {$side eq "north" && [lindex $box 3] > $array_top && (![llength $strap] || [lindex $box 3] > [lindex $strap 3])} {
                set strap $box
            }
        }
        if {![llength $strap]} continue
        lassign $strap x0 y0 x1 y1
        if {$side eq "south"} {
            set added [list [expr {max($y1 - $edge_width, $inner_south + $ring_gap)}] $y0]
            set via_span [list [lindex $added 0] [expr {$y0 - $via_gap}]]
        } else {
            set added [list $y1 [expr {min($y0 + $edge_width, $inner_north - $ring_gap)}]]
            set via_span [list [expr {$y1 + $via_gap}] [lindex $added 1]]
        }
        if {[lindex $added 1] <= [lindex $added 0]} continue
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x0 [lindex $added 0] $x1 [lindex $added 1] STRIPE
        set vias 0
        set edge_stubs 0
        foreach stub $stubs {
            lassign $stub sx0 sy0 sx1 sy1
            if {$sx0 < $x0 || $sx1 > $x1} continue
            if {$side eq "south" ? $sy0 >= $array_bottom || $sy1 <= $inner_south : $sy1 <= $array_top || $sy0 >= $inner_north} continue
            incr edge_stubs
            set low [expr {max($sy0, [lindex $via_span 0])}]
            set high [expr {min($sy1, [lindex $via_span 1])}]
            if {$high - $low < $via_least} continue
            odb::dbSBox_create $swire [top_via $block $rule [expr {$sx1 - $sx0}] [expr {$high - $low}]] \
                [on_grid [expr {($sx0 + $sx1) / 2}]] [on_grid [expr {($low + $high) / 2}]] STRIPE
            incr vias
        }
        puts [format "edge strap of %s on the %s side widened to %.2f um, vias to %d of its %d stubs in the edge rows" \
            $net_name $side [ord::dbu_to_microns [expr {$y1 - $y0 + [lindex $added 1] - [lindex $added 0]}]] $vias $edge_stubs]
        if {2 * $vias >= $edge_stubs} {
            incr widened
        }
    }
    if {!$widened} {
        error "no TopMetal2 strap of $net_name lies far enough over the edge rows to join the ring's stubs"
    }
}

# fingers across the other net's edge strap
# On a side where one net's edge strap lies between the other net's ring, the inner one, and that
# net's first strap, the inner ring reaches the grid only at its east and west ends. The top's VSS
# drop was worst in the south half for that reason (18.5 mV against 9 to 11 mV in the north).
# TopMetal2 fingers run from the inner ring across cuts in the edge strap to the first strap, over
# the inner net's stubs and clear of the edge strap's vias, with 5 um to the cut ends (TM2.bR).
set finger_width [expr {round($pdn_finger_width * $um)}]
set finger_pitch [expr {round($pdn_finger_pitch * $um)}]
set cut_gap [expr {5 * $um}]
proc y_overlap {a b} {
    return [expr {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
foreach side {south north} {
    set rings {}
    foreach net_name {VDD VSS} {
        foreach box [net_shapes [$block findNet $net_name] TopMetal2 RING] {
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 < $y1 - $y0} continue
            if {($side eq "south" && $y1 <= [$core yMin]) || ($side eq "north" && $y0 >= [$core yMax])} {
                dict set rings $net_name $box
            }
        }
    }
    set inner_net [lindex [dict keys $rings] 0]
    foreach net_name [dict keys $rings] {
        set box [dict get $rings $net_name]
        set inner_box [dict get $rings $inner_net]
        if {($side eq "south" && [lindex $box 3] > [lindex $inner_box 3]) || ($side eq "north" && [lindex $box 1] < [lindex $inner_box 1])} {
            set inner_net $net_name
        }
    }
    set outer_net [expr {$inner_net eq "VDD" ? "VSS" : "VDD"}]
    lassign [dict get $rings $inner_net] ring_x0 ring_y0 ring_x1 ring_y1

    # the inner net's first strap, and the edge strap shapes between it and the ring
    set first {}
    foreach box [net_shapes [$block findNet $inner_net] TopMetal2 STRIPE] {
        if {$side eq "south" && [lindex $box 1] > $ring_y1 && (![llength $first] || [lindex $box 1] < [lindex $first 1])} {
            set first $box
        }
        if {$side eq "north" && [lindex $box 3] < $ring_y0 && (![llength $first] || [lindex $box 3] > [lindex $first 3])} {
            set first $box
        }
    }
    if {![llength $first]} continue
    set reach [expr {$side eq "south" ? [list $ring_y0 [lindex $first 3]] : [list [lindex $first 1] $ring_y1]}]
    set gap_box [expr {$side eq "south" ? [list 0 $ring_y1 0 [lindex $first 1]] : [list 0 [lindex $first 3] 0 $ring_y0]}]
    set outer [$block findNet $outer_net]
    set cut_shapes {}
    set outer_vias {}
    foreach swire [$outer getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {![y_overlap $box $gap_box]} continue
            if {[$sbox isVia]} {
                lappend outer_vias $box
            } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend cut_shapes $sbox
            }
        }
    }
    if {![llength $cut_shapes]} continue

    # finger places over the inner net's stubs
    set stubs {}
    foreach box [net_shapes [$block findNet $inner_net] TopMetal1 STRIPE] {
        lassign $box sx0 sy0 sx1 sy1
        if {[y_overlap $box $gap_box] && $sx1 - $sx0 < $sy1 - $sy0} {
            lappend stubs [expr {($sx0 + $sx1) / 2}]
        }
    }
    set fingers {}
    set last_finger {}
    foreach center [lsort -integer -unique $stubs] {
        set low [expr {$center - $finger_width / 2 - $cut_gap}]
        set high [expr {$center + $finger_width / 2 + $cut_gap}]
        if {[llength $last_finger] && $center - $last_finger < $finger_pitch} continue
        if {$low < $ring_x0 || $high > $ring_x1} continue
        set clear 1
        foreach via $outer_vias {
            if {[lindex $via 0] < $high && $low < [lindex $via 2]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        lappend fingers $center
        set last_finger $center
    }

    # cut the edge strap and draw the fingers
    foreach sbox $cut_shapes {
        set swire [$sbox getSWire]
        set layer [$sbox getTechLayer]
        set type [$sbox getWireShapeType]
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
        odb::dbSBox_destroy $sbox
        set cursor $x0
        foreach center $fingers {
            set low [expr {$center - $finger_width / 2 - $cut_gap}]
            set high [expr {$center + $finger_width / 2 + $cut_gap}]
            if {$high <= $cursor || $low >= $x1} continue
            if {$low > $cursor} {
                odb::dbSBox_create $swire $layer $cursor $y0 $low $y1 $type
            }
            set cursor $high
        }
        if {$cursor < $x1} {
            odb::dbSBox_create $swire $layer $cursor $y0 $x1 $y1 $type
        }
    }
    set swire [odb::dbSWire_create [$block findNet $inner_net] ROUTED]
    foreach center $fingers {
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {$center - $finger_width / 2}] [lindex $reach 0] \
            [expr {$center + $finger_width / 2}] [lindex $reach 1] STRIPE
    }
    puts "$side side: [llength $fingers] $inner_net fingers across the $outer_net edge strap"
    if {![llength $fingers]} {
        error "no room for a $inner_net finger across the $outer_net edge strap on the $side side"
    }
}

# pad rails to the core ring
# A supply pad carries the core supply on rails that run along the pad ring and stop short of the
# pad's core-side edge, so pdngen's -connect_to_pads finds nothing to join. Straps join the rail of
# each supply pad to its own ring: VDD on TopMetal2 from its TopMetal2 rail, VSS from its TopMetal1
# rail on TopMetal1 at the north and south, where it passes under the VDD ring, and on TopMetal2 at
# the east and west, where it passes over it. A strap leaves out the other net's straps.
set margin [expr {10 * $um}]
set clearance [expr {5 * $um}]
set shortest [expr {10 * $um}]
set strap_widest [expr {25 * $um}]
set strap_gap [expr {5 * $um}]
set narrowest [expr {5 * $um}]
set straps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net_name VDD
        set pin vdd
        set rail_layer TopMetal2
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net_name VSS
        set pin vss
        set rail_layer TopMetal1
    } else {
        continue
    }
    set net [$block findNet $net_name]

    # rail depth from the bond-side edge of the pad
    set rail {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $rail_layer && [$box yMin] > 0} {
                set rail [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $rail]} {
        error "pad [$inst getName] has no $pin rail on $rail_layer"
    }

    # side, and the pad's span along it
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set side south
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }
    set across [expr {$side in {north south}}]
    if {$across} {
        set span [list [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}]]
    } else {
        set span [list [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}]]
    }
    switch $side {
        south { set edge [$box yMin]; set sign 1 }
        north { set edge [$box yMax]; set sign -1 }
        west  { set edge [$box xMin]; set sign 1 }
        east  { set edge [$box xMax]; set sign -1 }
    }
    set rail_near [expr {$edge + $sign * [lindex $rail 0]}]
    set rail_far [expr {$edge + $sign * [lindex $rail 1]}]

    # the net's ring on this side
    set ring {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} continue
            set long [expr {$across ? [$sbox getDX] > [$sbox getDY] : [$sbox getDY] > [$sbox getDX]}]
            if {!$long} continue
            set near [expr {$across ? ($sign > 0 ? [$sbox yMin] : [$sbox yMax]) : ($sign > 0 ? [$sbox xMin] : [$sbox xMax])}]
            set far [expr {$across ? ($sign > 0 ? [$sbox yMax] : [$sbox yMin]) : ($sign > 0 ? [$sbox xMax] : [$sbox xMin])}]
            if {![llength $ring] || $sign * $near < $sign * [lindex $ring 0]} {
                set ring [list $near $far [[$sbox getTechLayer] getName]]
            }
        }
    }
    if {![llength $ring]} {
        error "no $net_name ring faces pad [$inst getName]"
    }
    lassign $ring ring_near ring_far ring_layer

    # strap layer and reach
    if {$net_name eq "VDD" || !$across} {
        set strap_layer TopMetal2
    } else {
        set strap_layer TopMetal1
    }
    if {$strap_layer eq $rail_layer} {
        set start [expr {($rail_near + $rail_far) / 2}]
    } else {
        set start [expr {$rail_near + $sign * 3000}]
    }
    set reach [list [expr {min($start, $ring_far)}] [expr {max($start, $ring_far)}]]

    # free stretches of the span
    # The net's own grid stripes block a new strap too, since a strap over one would put its via
    # array on top of the grid's own at the ring (TV2.a, TV2.b) and make the metal too wide. Such
    # a stripe is drawn on to the pad instead, at its own width, and needs no via at the ring. One
    # that only grazes the pad's span is left as it is, since its piece there would be a sliver.
    set blocked {}
    set extended {}
    foreach other [$block getNets] {
        if {[$other getSigType] ni {POWER GROUND}} continue
        foreach swire [$other getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer} continue
                if {$other eq $net && [$sbox getWireShapeType] ne "STRIPE"} continue
                if {$across} {
                    set low [$sbox xMin]; set high [$sbox xMax]; set in_low [$sbox yMin]; set in_high [$sbox yMax]
                } else {
                    set low [$sbox yMin]; set high [$sbox yMax]; set in_low [$sbox xMin]; set in_high [$sbox xMax]
                }
                if {$in_high + $clearance <= [lindex $reach 0] || $in_low - $clearance >= [lindex $reach 1]} continue
                lappend blocked [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
                set overlap_low [expr {max($low, [lindex $span 0])}]
                set overlap_high [expr {min($high, [lindex $span 1])}]
                if {$other eq $net && $overlap_high - $overlap_low >= $narrowest} {
                    lappend extended [list $overlap_low $overlap_high]
                }
            }
        }
    }
    set free {}
    set cursor [lindex $span 0]
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval low high
        if {$high <= $cursor} continue
        if {$low > $cursor} {
            lappend free [list $cursor [expr {min($low, [lindex $span 1])}]]
        }
        set cursor [expr {max($cursor, $high)}]
        if {$cursor >= [lindex $span 1]} break
    }
    if {$cursor < [lindex $span 1]} {
        lappend free [list $cursor [lindex $span 1]]
    }

    # straps and their vias
    # A stretch is cut into straps of at most 25 um with 5 um between them, since wider top metal
    # needs slits (Slt.c) and wide lines that run side by side keep 5 um apart.
    set strips {}
    foreach interval $free {
        lassign $interval low high
        if {$high - $low < $shortest} continue
        set count [expr {int(ceil(double($high - $low + $strap_gap) / ($strap_widest + $strap_gap)))}]
        set width [expr {(($high - $low - ($count - 1) * $strap_gap) / $count) / 10 * 10}]
        for {set i 0} {$i < $count} {incr i} {
            set strip_low [expr {$low + $i * ($width + $strap_gap)}]
            lappend strips [list $strip_low [expr {$strip_low + $width}]]
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set made 0
    foreach interval [concat $strips $extended] {
        lassign $interval low high
        set strap_box [expr {$across ? [list $low [lindex $reach 0] $high [lindex $reach 1]] : [list [lindex $reach 0] $low [lindex $reach 1] $high]}]
        odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap_box STRIPE
        set joints {}
        if {$strap_layer ne $ring_layer && $interval ni $extended} {
            lappend joints [list [expr {min($ring_near, $ring_far)}] [expr {max($ring_near, $ring_far)}]]
        }
        if {$strap_layer ne $rail_layer} {
            lappend joints [list [expr {min($start, $rail_far)}] [expr {max($start, $rail_far)}]]
        }
        foreach joint $joints {
            lassign $joint in_low in_high
            set width [expr {$across ? $high - $low : $in_high - $in_low}]
            set height [expr {$across ? $in_high - $in_low : $high - $low}]
            set via [top_via $block $rule $width $height]
            set x [on_grid [expr {$across ? ($low + $high) / 2 : ($in_low + $in_high) / 2}]]
            set y [on_grid [expr {$across ? ($in_low + $in_high) / 2 : ($low + $high) / 2}]]
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr made
    }
    if {!$made} {
        error "no room for a strap from pad [$inst getName] to its $net_name ring"
    }
    incr straps $made
    puts "pad [$inst getName]: $made straps to the $net_name ring on $side, $strap_layer"
}
if {!$straps} {
    error "no supply pad joined to the core ring"
}

report_stage pdn
save_checkpoint pdn
