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

# net names
# A net that bears an instance's name stops the sign-off's netlist reader, and its SPEF pins are
# read as the instance's. The balance delays of the clock tree were made so, and their nets take a
# suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_out
        puts "net $name renamed ${name}_out"
    }
}

# final design and extracted timing
write_final_design
report_final_timing
report_stage final
report_top_paths final
