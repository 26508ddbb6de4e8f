# Setup and hold of a level timed flat, at one mode and corner
source checks/timing/flat_design.tcl

# slack
set setup_slack [worst_slack -max]
set setup_total [total_negative_slack -max]
set setup_misses [sta::endpoint_violation_count max]
set hold_slack [worst_slack -min]
set hold_total [total_negative_slack -min]
set hold_misses [sta::endpoint_violation_count min]

# paths
set report $report_dir/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pin} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap input_pin} -digits 3 >> $report

# Endpoints inside a partition are constrained at its own level, so one that is unconstrained here
# has lost its constraints on the way into the chip. The top's own are judged at its level.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set channel [open $report a]
puts $channel $setup_check
close $channel
# An endpoint whose every startpoint is a chip port, or the bond pad on it, is left to the chip's
# own port constraints (shift mode cuts the capture data, for one), which the sign-off judges.
set lost 0
set from_ports 0
foreach instance $partition_instances {
    foreach line [regexp -all -inline -line "^  [get_full_name $instance]/\\S+" $setup_check] {
        set pin [get_pins [string trim $line]]
        set internal 0
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {![$start is_top_level_port]
                    && ![string match bondpad_* [get_property [get_cells -of_objects $start] ref_name]]} {
                set internal 1
                if {$lost == 0} {
                    puts "first lost endpoint [get_full_name $pin], from [get_full_name $start]"
                }
                break
            }
        }
        if {$internal} {
            incr lost
        } else {
            incr from_ports
        }
    }
}
if {[llength $partition_instances]} {
    puts "unconstrained endpoints inside partitions: $lost, and $from_ports reached from chip ports alone"
}

# verdict
set failures {}
if {$setup_slack < $target_setup_slack} {
    lappend failures "setup"
}
if {$hold_slack < $target_hold_slack} {
    lappend failures "hold"
}
if {!$parasitics_complete} {
    lappend failures "parasitics"
}
if {$lost} {
    lappend failures "unconstrained"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
set summary [format "%-11s %-5s %-6s %8.3f %9.3f %6d  %8.3f %9.3f %6d  %s" $level $mode $corner \
    $setup_slack $setup_total $setup_misses $hold_slack $hold_total $hold_misses $verdict]
set channel [open $report_dir/flat_${mode}_$corner.summary w]
puts $channel $summary
close $channel
puts $summary

exit [expr {[llength $failures] > 0}]
