source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

# One corner a session: with several loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
read_checkpoint final
read_libraries $corner $macros
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $build_dir/final_$corner.spef

file mkdir $build_dir/views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
set name ${level}_[kit_corner_name $corner]
write_timing_model -library_name $name -cell_name $level $build_dir/views/$name.lib
