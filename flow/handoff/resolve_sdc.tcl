# One mode's constraints on the final layout, as the timer resolves them, for the pin list
source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

read_checkpoint final
read_top_libraries slow
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(RESOLVED_SDC)
