source flow/$::env(LEVEL)/settings.tcl
source flow/common/openroad.tcl

# One corner a session: with several loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
read_checkpoint $::env(SOURCE)
read_libraries $corner $macros
set ::abstract_views 1
read_constraints $flow_sdc
set_parasitics
estimate_parasitics -placement

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
set name ${level}_[kit_corner_name $corner]
write_timing_model -library_name $name -cell_name $level $views_dir/$name.lib
