source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

read_checkpoint pdn
read_top_libraries $place_corners
read_constraints $flow_sdc
set_parasitics
set_routing
set_dont_use $kit_dont_use

# global placement
# The ports sit on their pads, so no port buffers are added.
set placement_args [list -density $place_density]
if {$place_timing_driven} {
    lappend placement_args -timing_driven -timing_driven_net_reweight_overflow $place_reweight_overflow
}
global_placement {*}$placement_args
save_checkpoint global_place

# repair
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

# buffer chains
# Setup repair strung 47 rebuffer cells, 7.5 ns, on one path into a sequencer's proposal, whose own
# logic takes 3.5 ns. Chains are taken out and the paths repaired once more without new buffers,
# since a second repair with buffering strung 267 of them again.
set chained [buffer_chains [ord::get_db_block]]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -skip_buffering
    puts "rebuffer cells in chains after repair: [llength [buffer_chains [ord::get_db_block]]]"
}

# legal placement
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# worst paths: start, end, logic depth and the modules that they pass
proc report_worst_paths {clock count file} {
    set channel [open $file w]
    puts $channel [format "%-8s %-6s %-16s %-16s %-40s %s" slack depth from to through path]
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count $count -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set cells {}
        set modules {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
                set cell [get_full_name [get_cells -of_objects $pin]]
                lappend cells $cell
                # Repair buffers carry no module name.
                if {[regexp {[./]} $cell] && [module_of $cell] ni $modules} {
                    lappend modules [module_of $cell]
                }
            }
        }
        puts $channel [format "%-8.3f %-6d %-16s %-16s %-40s %s -> %s" [get_property $path slack] \
            [llength [lsort -unique $cells]] [module_of $start] [module_of $end] [join $modules ,] $start $end]
    }
    close $channel
}
report_worst_paths core_clk 40 $build_dir/reports/place_paths.txt
report_checks -path_group core_clk -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $build_dir/reports/place_worst_path.txt

report_stage place
save_checkpoint place
