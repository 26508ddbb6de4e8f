source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/common/buffer_chains.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/repair.tcl
source flow/roubaix_tia/reports.tcl

# The round runs twice, first on the routed database and then on its own result, where the nets
# that the first round made have wires of their own.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
read_checkpoint $eco_source
read_top_libraries $layout_corners
open_layout
set block [ord::get_db_block]

# net names
rename_instance_nets

# buffer chains
# The nets around a removed chain lose their wires, so that extraction leaves them to their pin
# loads rather than to half a route. The full route after the round gives them new wires.
set chained [buffer_chains $block]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
    set touched {}
    foreach name $chained {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    remove_buffers {*}$chained
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# extracted timing
# The repair runs on extracted wires alone. Placement estimates beneath them for the nets that the
# repair makes stop repair_design (EST-0104), so those nets carry only their pin loads, and the
# setup margin below stands in for their wires.
write_corner_parasitics $build_dir/${eco_stage}_start $finish_extraction_rules $capacitance_scale
foreach corner $layout_corners {
    read_spef -corner $corner $build_dir/${eco_stage}_start_$corner.spef
}
set setup_all [worst_slack -corner slow -max]
set hold_all [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# forwarded clocks
# With both corners in one session, res_clk and res_clk_fwd take a latency that mixes them and
# show misses that each corner alone does not have. Their paths are dropped for this session only,
# so that they neither start a round nor steer the repair. The round's one-corner reports judge them.
set forwarded [get_clocks {res_clk res_clk_fwd}]
set_false_path -from $forwarded
set_false_path -to $forwarded

# chip reset into the capture side
# The partition's timing model sets its capture clock's inner latency against the reset path
# behind cfg_rst_n (setup 0.26 ns to cap_clk, for 1.0 ns of gates and 0.22 ns of recovery), which
# a bound under -ignore_clock_latency does not allow. The round works to 6.0 ns there, so that the
# whole path keeps within the 7.0 ns that flat timing holds it to.
set chip_resets [get_pins u_group*/cfg_rst_n]
set_max_delay 6.0 -ignore_clock_latency -through $chip_resets -to [get_clocks cap_clk*]

# starting slack and limits
# Slew, capacitance and fanout are counted with the test inputs free, since case analysis hides
# their nets.
# The setup margin covers the wires of the nets that the round makes, which the session sees only
# as estimates. A trial round without a margin, and with pin loads alone on those nets, ended
# 0.25 ns short of its own figure once routed.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
set setup_start [worst_slack -corner slow -max]
set hold_start [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
unset_case_analysis $place_held_inputs
set report $build_dir/reports/${eco_stage}_start_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
lassign [electrical_violations $report] electrical_start pad_start
puts [format "before the round, every clock: setup %.3f ns, hold %.3f ns" $setup_all $hold_all]
puts [format "before the round, core_clk and cap_clk: setup %.3f ns, hold %.3f ns" $setup_start $hold_start]
puts "before the round: $electrical_start electrical violations in the core, $pad_start at pad pins"
if {$setup_start >= 0.0 && $hold_start >= 0.0 && $electrical_start == 0} {
    puts "nothing to repair"
    report_stage $eco_stage
    save_checkpoint $eco_stage
    exit
}

# wires of the nets that the round makes
# A net that the repair makes or changes loses its extracted wire, and the session then sees only
# its pin loads, so the repair sized its own fanout buffers for those alone (a buf_1 split drove
# eight loads over 685 um, 0.154 pF once routed, at 0.98 ns of slew). Each such net gets a wire
# load from its pin span, at the 0.21 fF per um that the extracted nets of the top's layout show
# (median over 25,000 nets, p90 0.27), so that later passes size for it.
set wire_capacitance_per_um 0.00021
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}
proc estimate_new_wires {block} {
    set estimated 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} {
            continue
        }
        sta::redirect_string_begin
        report_net -digits 6 [get_full_name $sta_net]
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([0-9.e-]+)} $text -> wire] || $wire > 0.0} {
            continue
        }
        set span [pin_span $net]
        if {$span > 0.0} {
            set_load [expr {$span * $::wire_capacitance_per_um}] $sta_net
            incr estimated
        }
    }
    puts "nets given an estimated wire: $estimated"
}

# cells before repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# repair
# The routed database's guides no longer meet the ports, whose pad pins the route stage took away,
# so the incremental global route stops at once (GRT-0703). We repair with no global route in the
# session, on the extracted wires of the nets the repair leaves alone, and route afresh after.
repair_design
estimate_new_wires $block
report_corner_slack "after repair_design"
set_case_analysis 0 [get_ports $place_held_inputs]
# Buffer removal is left out: its slew estimate crashed the partition's round (signal 11 in
# Resizer::stitchTrees under UnbufferMove).
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
estimate_new_wires $block
report_corner_slack "after setup repair, new wires estimated"
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
estimate_new_wires $block
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
estimate_new_wires $block
report_corner_slack "after repair_timing"

# Buffers that the timing repair adds can drive more than the fanout limit. The fanout buffers
# that this pass makes cost setup once their wires are estimated (a trial round went from
# +0.171 to -0.109 ns here), so setup is repaired once more after it.
unset_case_analysis $place_held_inputs
repair_design
estimate_new_wires $block
set_case_analysis 0 [get_ports $place_held_inputs]
report_corner_slack "after the second repair_design"
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
estimate_new_wires $block
report_corner_slack "after the last setup repair"
puts "rebuffer cells in chains after the round: [llength [buffer_chains $block]]"

# weak drivers on long wires
# The round knows the wires of the nets that it makes only from their pin span, so it can leave
# small gates driving long routed wires on critical paths (a nand4_1 into 150 fF took 2.2 ns). Every driver
# with a slow-corner slew over 1 ns and less setup slack than the margin, or with a slew over
# 2 ns, gets a buf_4 beside it, which takes over its loads. The second group stood within 20 ps
# of the slew limit before the route and over it after. So does every driver of less than four
# times the unit strength whose pins span more than 800 um, since a routed wire can run well over
# its span (a buf_1 that the round made drove 1.6 mm and 378 fF once routed, against 300). The reset trees' nets are dont_touch and insert_buffer refuses them, so they are
# left to their own stage.
set weak_drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} {
        continue
    }
    set small [regexp {_[12]$} $master]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
                || [[$iterm getNet] isDoNotTouch]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > 2.0 || ($slew > 1.0 && [get_property $pin slack_max] < $eco_setup_margin)
                || ($small && [pin_span [$iterm getNet]] > 800.0)} {
            lappend weak_drivers $iterm
        }
    }
}
set index 0
foreach iterm $weak_drivers {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
        -buffer_name ${eco_stage}_drive_$index -net_name ${eco_stage}_drive_${index}_out
    incr index
}
puts "weak drivers given a buffer: $index"

# shift-mode hold
# In shift mode the res_clk mux passes core_clk, and the result port's registers sit 0.45 ns
# later on the tree than the core_clk registers that drive them (res_phase to sending missed hold
# by 17 ps at the fast corner). Hold is repaired once more in that view: res_clk taken out,
# test_mode high, and the capture clocks, whose ports then clock nothing, set aside for hold. The
# functional constraints are read again after.
delete_generated_clock [get_clocks res_clk]
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_false_path -hold -from [get_clocks cap_clk*] -to [get_clocks core_clk]
report_corner_slack "shift view"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
report_corner_slack "shift view, after hold repair"
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
read_sdc $flow_sdc
set forwarded [get_clocks {res_clk res_clk_fwd}]
set_false_path -from $forwarded
set_false_path -to $forwarded
set_max_delay 6.0 -ignore_clock_latency -through $chip_resets -to [get_clocks cap_clk*]

# legal placement
# Cells that the repair left as they were stay where they are, so only new and resized cells move.
set held {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } elseif {!$kept} {
        incr changed
    }
}
puts "new or resized cells: $changed"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

route_again $eco_stage
report_corner_slack "extracted, after the round"
unset_case_analysis $place_held_inputs
set report $build_dir/reports/${eco_stage}_end_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
lassign [electrical_violations $report] electrical_end pad_end
puts "after the round: $electrical_end electrical violations in the core, $pad_end at pad pins"
