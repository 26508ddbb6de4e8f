source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

read_checkpoint global_route
read_libraries $layout_corners $macros
open_layout

# detailed route and antennas
route_with_antenna_repair

report_stage route
save_checkpoint route
