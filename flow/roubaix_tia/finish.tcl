source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/reports.tcl

read_checkpoint route
read_top_libraries $layout_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics $layout_corners $capacitance_scale

# supplies of every cell, fill and diodes included
global_connect
check_placement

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
report_top_paths final
