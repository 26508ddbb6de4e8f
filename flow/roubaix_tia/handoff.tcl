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
# falling edge of core_clk.
delete_generated_clock [get_clocks res_clk_fwd]
set name ${level}_[kit_corner_name $corner]
set port_clock_model $build_dir/reports/handoff_${corner}_port_clocks.lib
write_timing_model -library_name $name -cell_name $level $port_clock_model

# res_clk outputs
# The model relates an output only to a clock that is defined on a port, so res_data, res_valid and
# scan_out[4], launched on res_clk at the mux output, get no arc from the sign-off clocks. For the
# model alone we give res_clk the core_clk port as a second pin. The arcs then start at the rising
# edge of core_clk and hold the divider, the mux and the res_clk tree, as sign-off times them.
# res_clk is stopped at the port, so that core_clk's own registers are not launched by it a second time.
delete_generated_clock [get_clocks res_clk]
create_generated_clock -name res_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 -add \
    [list [get_pins {u_clock_reset.u_res_clk_mux.u_cell/X}] [get_ports core_clk]]
set_propagated_clock [get_clocks res_clk]
set_sense -type clock -stop_propagation -clocks [get_clocks res_clk] [get_ports core_clk]
write_timing_model -library_name $name -cell_name $level $handoff_dir/$name.lib.partial

# A port with two clocks gets no clock tree path arcs, so the core_clk pin is taken from the model
# of the sign-off clocks.
proc clock_pin_range {text} {
    set pattern {\n    pin\("core_clk"\) \{\n.*?\n    \}\n}
    if {[regexp -all -- $pattern $text] != 1 || ![regexp -indices -- $pattern $text range]} {
        error "handoff: the timing model has no single core_clk pin"
    }
    return $range
}
set channel [open $port_clock_model]
set port_clock_text [read $channel]
close $channel
set channel [open $handoff_dir/$name.lib.partial]
set model_text [read $channel]
close $channel
set clock_pin [string range $port_clock_text {*}[clock_pin_range $port_clock_text]]
set model_text [string replace $model_text {*}[clock_pin_range $model_text] $clock_pin]
set channel [open $handoff_dir/$name.lib.partial w]
puts -nonewline $channel $model_text
close $channel
file rename -force $handoff_dir/$name.lib.partial $handoff_dir/$name.lib
