# Worst setup and hold paths of each layout corner, by start and end, and the worst path in full
proc report_top_paths {stage {count 20}} {
    set channel [open $::build_dir/reports/${stage}_paths.txt w]
    foreach corner $::layout_corners {
        foreach {delay check} {max setup min hold} {
            puts $channel "$corner $check"
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -sort_by_slack] {
                set clock [get_property $path endpoint_clock]
                puts $channel [format "  %8.3f  %-12s %s -> %s" [get_property $path slack] \
                    [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $channel
    report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::build_dir/reports/${stage}_paths.txt
    report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $::build_dir/reports/${stage}_paths.txt
}
