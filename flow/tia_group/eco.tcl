source flow/tia_group/settings.tcl
source flow/common/openroad.tcl
source flow/common/buffer_chains.tcl

read_checkpoint route
read_libraries $layout_corners $macros
source flow/common/eco.tcl
