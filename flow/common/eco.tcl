# Timing and electrical repair on the routed wires, for either level. The level's script has read
# the routed database and its libraries; settings come from the level.

open_layout

# Drivers near a slew or capacitance limit on their extracted wires. repair_design sizes the
# buffers that it makes by wire load alone (EST-0027), so a small driver on a long routed wire can
# stay over a limit after the round. The margins are a quarter of the SRAM input limit (0.595 ns),
# a fifth of the cells' (2.507 ns), and a fifth of the SRAM output limit (64 fF).
# The reset trees' nets are dont_touch, which insert_buffer refuses, so they are left out.
proc near_limit_drivers {block} {
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set driver ""
        set near 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                if {[$master isBlock]} {
                    sta::redirect_string_begin
                    report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
                    set text [sta::redirect_string_end]
                    if {[regexp {Total capacitance: ([0-9.]+)} $text -> capacitance] && $capacitance > 0.050} {
                        set near 1
                    }
                    continue
                }
            }
            set limit [expr {[$master isBlock] ? 0.45 : 2.0}]
            if {[get_property $pin slew_max] > $limit} {
                set near 1
            }
        }
        if {$driver ne "" && $near} {
            lappend drivers $driver
        }
    }
    return $drivers
}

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
set block [ord::get_db_block]
set near_start [llength [near_limit_drivers $block]]
puts [format "before the round: setup %.3f ns, hold %.3f ns, %d electrical violations, %d drivers near a limit" \
    $setup_start $hold_start $electrical_start $near_start]
if {$setup_start >= 0.0 && $hold_start >= 0.0 && $electrical_start == 0 && $near_start == 0} {
    puts "nothing to repair"
    report_stage eco
    save_checkpoint eco
    exit
}

# cells before repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# buffer chains
# Setup repair can leave long chains of rebuffer cells on a side path, which are taken out before
# the round repairs the path again. They go before the incremental global route, since
# remove_buffers with global routes in the session crashes this OpenROAD.
set chained [buffer_chains $block]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# incremental global route
remove_fillers
global_route -start_incremental

# repair
repair_design
set_case_analysis 0 [get_ports $place_held_inputs]
# Buffer removal is left out: its slew estimate crashed the partition's round (signal 11 in
# Resizer::stitchTrees under UnbufferMove).
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
puts "rebuffer cells in chains after the round: [llength [buffer_chains $block]]"

# drivers near a limit
# Each gets a buf_4 beside its output pin, which takes over its loads and the long wire.
set index 0
foreach iterm [near_limit_drivers $block] {
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] -location $location \
        -buffer_name eco_drive_$index -net_name eco_drive_${index}_out
    incr index
}
puts "drivers near a limit given a buffer: $index"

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
    repair_antennas_on_held_nets $route_antenna_diode -iterations 1 -ratio_margin $route_antenna_margin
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
