source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/common/buffer_chains.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/reports.tcl

read_checkpoint route
read_top_libraries $layout_corners
source flow/common/eco.tcl
