source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/common/scan_chain.tcl

read_checkpoint place
read_top_libraries $place_corners
read_constraints $flow_sdc
set_parasitics
set block [ord::get_db_block]
set db [ord::get_db]

# pad pins by port
proc pad_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm p2c] ne "NULL" || [$inst findITerm c2p] ne "NULL"} {
            return $inst
        }
    }
    error "port $name reaches no pad"
}

proc core_net_of_port {name} {
    set pad [pad_of_port $name]
    set iterm [$pad findITerm p2c]
    if {$iterm eq "NULL"} {
        set iterm [$pad findITerm c2p]
    }
    return [$iterm getNet]
}

# nets reached from a net through buffers
proc buffered_nets {net} {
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

# clock branch and edge of a register
# In shift the clock muxes pass the scan clock on A1, so a register behind a mux is on the core_clk
# port but on a branch of its own, with its own skew to the rest of the tree.
proc clock_branch {iterm} {
    set inverted 0
    set branch core_clk
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set found [scan_chain::driver $net]
        if {[lindex $found 0] ne "inst"} {
            break
        }
        set inst [lindex $found 1]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [list $branch [expr {$inverted ? "fall" : "rise"}]]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2_* $master]} {
            if {$branch eq "core_clk"} {
                set branch [$inst getName]
            }
            set net [[$inst findITerm A1] getNet]
        } else {
            break
        }
    }
    error "register [[$iterm getInst] getName] has no clock from the core_clk pad"
}

# A chain may not end on a register whose data come from a pad, a partition or a tie, since such a
# register can be the first stage of a synchronizer.
proc safe_chain_end {inst} {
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
    set master [[lindex $found 1] getMaster]
    return [expr {![$master isBlock] && ![$master isPad] && ![string match sg13g2_tie* [$master getName]]}]
}

# chain 4 through the top's own registers
set domains {}
set groups {}
foreach inst [$block getInsts] {
    if {[scan_chain::is_scan_flop $inst]} {
        set source [clock_branch [$inst findITerm CLK]]
        dict set domains [$inst getName] $source
        dict lappend groups $source $inst
    }
}
set branches [list core_clk {*}[lsort [lsearch -all -inline -not -exact [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] core_clk]]]
set chain {}
foreach branch $branches {
    foreach edge {fall rise} {
        if {[dict exists $groups [list $branch $edge]]} {
            lappend chain {*}[scan_chain::by_location [dict get $groups [list $branch $edge]] [ord::microns_to_dbu $scan_band]]
        }
    }
}
if {![llength $chain]} {
    error "the top has no scan flops"
}

# Move a safe register to the end of the chain, from the last branch.
set last [expr {[llength $chain] - 1}]
set index $last
while {$index >= 0 && ![safe_chain_end [lindex $chain $index]]} {
    incr index -1
}
if {$index < 0 || [lindex [dict get $domains [[lindex $chain $index] getName]] 0] ne [lindex [dict get $domains [[lindex $chain end] getName]] 0]} {
    error "no register of the last branch may end the chain"
}
set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]

# scan enable
set enable_net [core_net_of_port $scan_enable_port]
foreach inst $chain {
    [$inst findITerm SCE] connect $enable_net
}

# links, with a lockup latch at each change of branch
# The latch is open while its launching register's clock is low, so the next branch takes the old
# bit at its own rising edge whatever the skew between the two.
set latch_master [$db findMaster $scan_lockup_latch]
set tie_master [$db findMaster [lindex $kit_tie_high 0]]
set previous_net [core_net_of_port $scan_top_in]
set previous_branch ""
set previous_inst ""
set latches 0
foreach inst $chain {
    set branch [lindex [dict get $domains [$inst getName]] 0]
    if {$previous_branch ne "" && $branch ne $previous_branch} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_top_$latches]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_top_tie_$latches]
        set tie_net [odb::dbNet_create $block scan_lockup_top_high_$latches]
        [$tie findITerm [lindex $kit_tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        lassign [$previous_inst getLocation] x y
        foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        set previous_net [scan_chain::net_of [$latch findITerm Q] scan_lockup_top_out_$latches]
        incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [scan_chain::net_of [$inst findITerm Q] [$inst getName]_scan]
    set previous_branch $branch
    set previous_inst $inst
}

# scan output pad from the last register, in place of the RTL's tie
set out_iterm [[pad_of_port $scan_top_out] findITerm c2p]
set old_net [$out_iterm getNet]
$out_iterm disconnect
if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
}
$out_iterm connect $previous_net
puts "scan chain 4: [llength $chain] flops, $latches lockup latches, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"

# chains through the partitions
# Each partition's chain runs from its scan_in pad to its scan_out pad, through buffers at most.
foreach {group index} {u_group0 0 u_group1 1 u_group2 2 u_group3 3} {
    set inst [$block findInst $group]
    set in_nets [buffered_nets [core_net_of_port scan_in\[$index\]]]
    if {[[$inst findITerm scan_in] getNet] ni $in_nets} {
        error "scan_in\[$index\] does not reach $group/scan_in"
    }
    set out_nets [buffered_nets [[$inst findITerm scan_out] getNet]]
    if {[core_net_of_port scan_out\[$index\]] ni $out_nets} {
        error "$group/scan_out does not reach scan_out\[$index\]"
    }
    puts "scan chain $index: scan_in\[$index\] -> $group/scan_in, $group/scan_out -> scan_out\[$index\]"
}

# legal places for the latches and their ties
detailed_placement
check_placement
global_connect

report_stage scan
save_checkpoint scan
