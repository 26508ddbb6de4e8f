source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/repair.tcl
source flow/roubaix_tia/reports.tcl

read_checkpoint pad_buffers
read_top_libraries $layout_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics $layout_corners $capacitance_scale

# supplies of every cell, fill and diodes included
global_connect
check_placement

# net names
rename_instance_nets

# final design and extracted timing
write_final_design
report_final_timing
report_stage final
report_top_paths final
