source flow/common/kit.tcl

set_thread_count $thread_count
file mkdir $build_dir/reports

# views
proc read_views {macros} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach file [kit_macro_lefs $macros] {
        read_lef $file
    }
}

# Liberty: one corner is read plain, several as named corners
proc read_libraries {corners macros} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [list [kit_cell_liberty $corner] {*}[kit_macro_liberty $corner $macros]] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [list [kit_cell_liberty $corners] {*}[kit_macro_liberty $corners $macros]] {
            read_liberty $file
        }
    }
}

# Warnings while the SDC is read mean an object or path that matches nothing; they are kept for
# the constraint check.
proc read_constraints {sdc} {
    set ::clock_tree_built 0
    utl::teeStringBegin
    read_sdc $sdc
    set ::constraint_warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
}

proc set_parasitics {} {
    source $::kit_platform/setRC.tcl
}

proc set_routing {} {
    set_routing_layers -signal $::routing_signal_layers -clock $::routing_signal_layers
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# checkpoints
proc read_checkpoint {stage} {
    read_db $::build_dir/$stage.odb
}

proc save_checkpoint {stage} {
    write_db $::build_dir/$stage.odb.partial
    file rename -force $::build_dir/$stage.odb.partial $::build_dir/$stage.odb
}

# figures
proc design_areas {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    return [dict create cells $cells macros $macros count $count core $core_area]
}

proc report_stage {stage} {
    set areas [design_areas]
    set channel [open $::build_dir/reports/$stage.txt w]
    puts $channel [format "stage            %s" $stage]
    puts $channel [format "cells            %d" [dict get $areas count]]
    puts $channel [format "cell area        %.0f um2" [dict get $areas cells]]
    puts $channel [format "macro area       %.0f um2" [dict get $areas macros]]
    if {[dict get $areas core] > 0} {
        puts $channel [format "core area        %.0f um2" [dict get $areas core]]
        puts $channel [format "utilization      %.1f %%" \
            [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / [dict get $areas core]}]]
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set path [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
        if {[llength $path]} {
            puts $channel [format "setup wns %-6s %.3f ns" $name [get_property $path slack]]
        }
        puts $channel [format "setup tns %-6s %.3f ns" $name [total_negative_slack_for $name]]
    }
    close $channel
    puts [exec cat $::build_dir/reports/$stage.txt]
}

# total negative setup slack of the paths captured by one clock
proc total_negative_slack_for {clock} {
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

# Worst setup paths with their logic depth: gates other than buffers and inverters, and all cells.
proc report_paths {stage {count 20}} {
    set file $::build_dir/reports/${stage}_paths.txt
    set channel [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -slack_max 0]
        puts $channel [format "%s: %d failing endpoints, tns %.3f ns" $name [llength $ends] [total_negative_slack_for $name]]
    }
    puts $channel ""
    puts $channel [format "%8s  %5s  %5s  %-50s  %s" slack depth cells startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set depth 0
        set cells 0
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            incr cells
            if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr depth
            }
        }
        puts $channel [format "%8.3f  %5d  %5d  %-50s  %s" [get_property $path_end slack] $depth $cells \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $channel
    report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $file
}
