source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

read_checkpoint eco
read_libraries $layout_corners $macros
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics $layout_corners $capacitance_scale

# supplies of every cell, fill and diodes included
global_connect
check_placement

# port nets
# The scan port buffers leave each scan port on a new net and the port's name on the inner net,
# which the Verilog writer would then join to the port. Every port's net takes the port's name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $port} {
        continue
    }
    set inner [$block findNet $port]
    if {$inner ne "NULL"} {
        $inner rename ${port}_inner
    }
    $net rename $port
}

# The database and the DEF are written before extraction, which drops the router's patches.
save_checkpoint final
write_def $build_dir/final.def
set fill_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fill_cells [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $fill_cells] $build_dir/final.v

# extracted timing
write_corner_parasitics $build_dir/final $finish_extraction_rules $capacitance_scale
foreach corner $layout_corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

set channel [open $build_dir/reports/final_timing.txt w]
foreach corner $layout_corners {
    puts $channel [format "%-5s setup wns %7.3f ns  tns %8.3f ns  hold wns %7.3f ns  tns %8.3f ns" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $channel
puts [exec cat $build_dir/reports/final_timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
report_stage final
report_paths final
report_clock_insertion final

# test inputs
# The case analysis hides the scan enable's fanout from the electrical report, so it is written
# again with the test inputs free.
unset_case_analysis $place_held_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_test_inputs_electrical.txt
