source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

# One corner a session: with several loaded, every view would get the slow corner's
# clock-to-output.
set corner $::env(CORNER)
read_checkpoint final
read_top_libraries $corner
set_parasitics
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $build_dir/final_$corner.spef

# Timing of this corner alone: with several corners in one session the generated clocks' latencies
# mix them, which the layout stages' reports show as misses on res_clk and res_clk_fwd.
set channel [open $build_dir/reports/handoff_timing_$corner.txt w]
puts $channel [format "%-5s setup wns %7.3f ns  tns %8.3f ns  hold wns %7.3f ns  tns %8.3f ns" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/reports/handoff_timing_$corner.txt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/reports/handoff_timing_$corner.txt

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}

# The forwarded clock is dropped from the timing model, since on its own port it gives res_clk arcs
# from res_clk itself, which readers ignore (STA-1212). Without it res_clk gets its arc from the
# falling edge of core_clk. Outputs launched on res_clk, a clock generated on an inner pin, still
# get no arc.
delete_generated_clock [get_clocks res_clk_fwd]
set name ${level}_[kit_corner_name $corner]
write_timing_model -library_name $name -cell_name $level $handoff_dir/$name.lib
