# Timing and electrical repair on the routed wires, for either level. The level's script has read
# the routed database and its libraries; settings come from the level.

open_layout

# extracted timing
# The round starts from the routed wires, extracted and scaled by corner as the finish stage does.
write_corner_parasitics $build_dir/eco_start $finish_extraction_rules $capacitance_scale
foreach corner $layout_corners {
    read_spef -corner $corner $build_dir/eco_start_$corner.spef
}

# starting slack and limits
# A round runs only for a miss, and it repairs against extracted wires with small margins. Slew,
# capacitance and fanout are counted with the test inputs free as well, since case analysis hides their nets.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set setup_start [worst_slack -corner slow -max]
set hold_start [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
unset_case_analysis $place_held_inputs
set report $build_dir/reports/eco_start_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
set channel [open $report]
set electrical_start [regexp -all {\(VIOLATED\)} [read $channel]]
close $channel
puts [format "before the round: setup %.3f ns, hold %.3f ns, %d electrical violations" $setup_start $hold_start \
    $electrical_start]
if {$setup_start >= 0.0 && $hold_start >= 0.0 && $electrical_start == 0} {
    puts "nothing to repair"
    report_stage eco
    save_checkpoint eco
    exit
}

# cells before repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# incremental global route
remove_fillers
global_route -start_incremental

# buffer chains
# Setup repair can leave long chains of rebuffer cells on a side path, which are taken out before
# the round repairs the path again.
set chained [buffer_chains $block]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# repair
repair_design
set_case_analysis 0 [get_ports $place_held_inputs]
# Buffer removal is left out: its slew estimate crashed the partition's round (signal 11 in
# Resizer::stitchTrees under UnbufferMove).
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
puts "rebuffer cells in chains after the round: [llength [buffer_chains $block]]"

# legal placement
# Cells that the repair left as they were stay where they are, so only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# old wires
# The router takes every net that has guides, and on top of the kept wires it found some 200,000
# violations. Wires that reach the SRAM pins and ports off its grid can't be read back at all
# (DRT-1010). So every signal and clock wire goes, and the nets are routed again on the new guides.
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# detailed route
set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args

# antennas
set round 0
while {[check_antennas] > 0 && $round < $route_antenna_rounds} {
    repair_antennas $route_antenna_diode -iterations 1 -ratio_margin $route_antenna_margin
    detailed_placement
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $build_dir/reports/eco_antennas.txt

# fill
filler_placement $route_fill_cells
check_placement
global_connect

report_stage eco
save_checkpoint eco
