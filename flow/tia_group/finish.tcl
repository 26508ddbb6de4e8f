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

# final design and extracted timing
write_final_design
report_final_timing
report_stage final
report_paths final
report_clock_insertion final

# test inputs
# The case analysis hides the scan enable's fanout from the electrical report, so it is written
# again with the test inputs free.
unset_case_analysis $place_held_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_test_inputs_electrical.txt
