# Extracted timing of one corner in a session of its own, as sign-off reads the forwarded clocks.
# CORNER names the corner, STAGE the checkpoint, and PARASITICS the base of its extracted files.
source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/repair.tcl


set corner $::env(CORNER)
set stage $::env(STAGE)
set spef $::env(PARASITICS)_$corner.spef
foreach file [list $build_dir/$stage.odb $spef] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

read_checkpoint $stage
read_top_libraries [list $corner]

# net names, as the round gives them before extraction
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_out
    }
}

set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $spef

# slack by clock
set file $build_dir/reports/${stage}_${corner}_timing.txt
set channel [open $file w]
puts $channel [format "%-12s %9s %9s %9s %9s" clock "setup wns" "setup tns" "hold wns" "hold tns"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set figures {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
        lappend figures [expr {[llength $worst] ? [format %.3f [get_property $worst slack]] : "none"}] \
            [format %.3f $total]
    }
    puts $channel [format "%-12s %9s %9s %9s %9s" $name {*}$figures]
}
puts $channel [format "%-12s %9.3f %9.3f %9.3f %9.3f" all [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]

# electrical limits, with the test inputs free
unset_case_analysis $place_held_inputs
set electrical $build_dir/reports/${stage}_${corner}_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
lassign [electrical_violations $electrical] core pad
puts $channel "electrical violations: $core in the core, $pad at pad pins"
close $channel
puts [exec cat $file]
set_case_analysis 0 [get_ports $place_held_inputs]
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $build_dir/reports/${stage}_${corner}_paths.txt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $build_dir/reports/${stage}_${corner}_paths.txt
