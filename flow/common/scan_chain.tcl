# Scan chains stitched by placement, with a lockup latch wherever a chain passes from one clock
# port's tree to another's. execute_dft_plan adds no lockup latches and takes a falling-edge flop
# with an inverted clock for a rising one, so the chain is built here in odb.

namespace eval scan_chain {}

# driver of a net: {inst pin} or {port name}, or {} when undriven
proc scan_chain::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# clock port and active edge of a register pin, found by walking back through buffers, inverters
# and clock gates
proc scan_chain::clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set found [driver $net]
        if {[lindex $found 0] eq "port"} {
            return [list [lindex $found 1] [expr {$inverted ? "fall" : "rise"}]]
        }
        if {$found eq ""} {
            break
        }
        set inst [lindex $found 1]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set net [[$inst findITerm A0] getNet]
        } else {
            break
        }
    }
    return {}
}

proc scan_chain::is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Flops in a serpentine by rows of a band's height, so that each link of the chain is short.
proc scan_chain::by_location {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# A synchronizer's first stage takes its D from a register of another clock port; no chain may end
# on one, since its output would then feed the scan output too.
proc scan_chain::is_first_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set found [driver $net]
    while {[lindex $found 0] eq "inst" && [string match sg13g2_buf_* [[[lindex $found 1] getMaster] getName]]} {
        set found [driver [[[lindex $found 1] findITerm A] getNet]]
    }
    if {[lindex $found 0] ne "inst" || ![dict exists $domains [[lindex $found 1] getName]]} {
        return 0
    }
    return [expr {[lindex [dict get $domains [[lindex $found 1] getName]] 0] ne [lindex [dict get $domains [$inst getName]] 0]}]
}

# A flop without a reset has its RESET_B tied high. Such a flop may not end a chain either, since
# the scan output would then be unknown after reset in functional mode.
proc scan_chain::has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set found [driver [$iterm getNet]]
    if {[lindex $found 0] eq "inst" && [string match sg13g2_tie* [[[lindex $found 1] getMaster] getName]]} {
        return 0
    }
    return 1
}

proc scan_chain::may_end {inst domains} {
    return [expr {[has_reset $inst] && ![is_first_stage $inst $domains]}]
}

proc scan_chain::net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Lockup latches go in with the scan flops, one for each change of clock port along the chain, so
# that every later stage reads the constraints with them in place. Each opens while its launching
# tree's clock is low, so the next tree takes the old bit at its own rising edge whatever the skew
# between them.
proc scan_chain::add_lockups {port_order lockup_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch_master [$db findMaster $lockup_master]
    set tie_master [$db findMaster [lindex $::kit_tie_high 0]]
    for {set index 0} {$index < [llength $port_order] - 1} {incr index} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$index]
        set tie_net [odb::dbNet_create $block scan_lockup_high_$index]
        [$tie findITerm [lindex $::kit_tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$block findBTerm [lindex $port_order $index]] getNet]
    }
}

# Stitches one chain from scan_in to scan_out through every scan flop, clock ports in the order
# given, falling-edge flops of each port ahead of its rising-edge ones.
proc scan_chain::stitch {scan_in scan_out scan_enable port_order band} {
    set block [ord::get_db_block]

    set domains {}
    set groups {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq "" || [lindex $source 0] ni $port_order} {
            error "scan flop [$inst getName] has no clock from [join $port_order {, }]"
        }
        dict set domains [$inst getName] $source
        dict lappend groups $source $inst
    }

    set chain {}
    set links {}
    foreach port $port_order {
        foreach edge {fall rise} {
            if {[dict exists $groups [list $port $edge]]} {
                foreach inst [by_location [dict get $groups [list $port $edge]] $band] {
                    lappend chain $inst
                }
            }
        }
    }
    if {![llength $chain]} {
        error "no scan flops to stitch"
    }

    # the last flop needs a reset and may not be a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0 && ![may_end [lindex $chain $index] $domains]} {incr index -1} {}
    if {$index < 0} {
        error "no flop of the chain from $scan_in may end it"
    }
    if {$index < $last} {
        set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
    }

    # scan enable
    set enable_net [[$block findBTerm $scan_enable] getNet]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable_net
    }

    # links
    set previous_net [[$block findBTerm $scan_in] getNet]
    set previous_port ""
    set latches 0
    foreach inst $chain {
        set port [lindex [dict get $domains [$inst getName]] 0]
        if {$previous_port ne "" && $port ne $previous_port} {
            set latch [$block findInst scan_lockup_$latches]
            if {$latch eq "NULL"} {
                error "no lockup latch scan_lockup_$latches between the $previous_port and $port trees"
            }
            set launch [lindex $chain [expr {[lsearch -exact $chain $inst] - 1}]]
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            lassign [$launch getLocation] x y
            foreach cell [list $latch [$block findInst scan_lockup_tie_$latches]] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous_net [net_of [$latch findITerm Q] scan_lockup_out_$latches]
            incr latches
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [net_of [$inst findITerm Q] [$inst getName]_scan]
        set previous_port $port
    }

    # scan output from the last flop; the RTL's tie on the port is dropped
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        $out_term disconnect
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_term connect $previous_net

    return [list flops [llength $chain] lockup_latches $latches first [[lindex $chain 0] getName] last [[lindex $chain end] getName]]
}
