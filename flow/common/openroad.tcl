source flow/common/kit.tcl
source flow/common/buffer_chains.tcl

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

# RC of the estimates. The platform's figures serve as they are. Given corners and a capacitance
# scale for each, their capacitance is scaled by corner and every cut takes the tech LEF's
# resistance, as in the extraction.
proc set_parasitics {{corners {}} {scales {}}} {
    source $::kit_platform/setRC.tcl
    set channel [open $::kit_platform/setRC.tcl]
    set commands [regexp -all -inline -line {^set_(?:layer|wire)_rc .*$} [read $channel]]
    close $channel
    foreach corner $corners {
        set scale [dict get $scales $corner]
        foreach command $commands {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $command -> layer ohms farads]} {
                set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $command -> kind ohms farads]} {
                set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
            }
        }
        dict for {layer ohms} [tech_cut_resistances] {
            if {$layer ne "Cont"} {
                set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
            }
        }
    }
}

# the cut layers' resistances in the tech LEF, in ohms
proc tech_cut_resistances {} {
    set cuts {}
    set channel [open $::kit_tech_lef]
    set layer ""
    foreach line [split [read $channel] \n] {
        regexp {^LAYER (\S+)} $line -> layer
        if {[regexp {^END } $line]} {
            set layer ""
        }
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT" && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    close $channel
    return $cuts
}

proc set_routing {} {
    set_routing_layers -signal $::routing_signal_layers -clock $::routing_signal_layers
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Extracted parasitics, written as BASE.spef at the nominal corner and as BASE_CORNER.spef for each
# corner of the scale list, whose capacitance is scaled. The platform's RC setup lowers every cut to
# a tenth of its resistance and the database keeps that, so extraction takes the tech LEF's own
# figures again first.
proc write_corner_parasitics {base rules scales} {
    dict for {layer ohms} [tech_cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::kit_platform/$rules
    write_spef $base.spef

    set channel [open $base.spef]
    set spef [read $channel]
    close $channel
    dict for {corner scale} $scales {
        set channel [open ${base}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $channel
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

# Clock arrival at every register and macro clock pin, midway between early and late as the
# sign-off takes it, with the spread and the latest and earliest pins of each clock and corner.
proc report_clock_insertion {stage} {
    set file $::build_dir/reports/${stage}_clock_insertion.txt
    set channel [open $file w]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        set arrivals {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend arrivals $corner [list [expr {$time * 1e9}] [sta::get_full_name $pin]]
            }
        }
        dict for {corner items} $arrivals {
            set items [lsort -real -index 0 $items]
            set total 0.0
            foreach item $items {
                set total [expr {$total + [lindex $item 0]}]
            }
            lassign [lindex $items 0] earliest earliest_pin
            lassign [lindex $items end] latest latest_pin
            puts $channel [format "%-8s %-6s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $clock $corner \
                [llength $items] $earliest [expr {$total / [llength $items]}] $latest [expr {$latest - $earliest}]]
            puts $channel "    latest   $latest_pin"
            puts $channel "    earliest $earliest_pin"
        }
    }
    close $channel
    puts [exec cat $file]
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

# layout stages
# Settings read below come from the level's settings, as globals.
proc open_layout {} {
    set ::clock_tree_built 1
    read_sdc $::flow_sdc
    set_parasitics $::layout_corners $::capacitance_scale
    set_routing
    set_routing_layers -signal $::routing_signal_layers -clock $::cts_clock_layers
    set_dont_use $::kit_dont_use
}

proc report_corner_slack {label} {
    foreach corner $::layout_corners {
        puts "$label, $corner: setup [worst_slack -max -corner $corner] ns, hold [worst_slack -min -corner $corner] ns"
    }
}

# Antenna repair joins its diodes to the nets in the database, which refuses a dont_touch net
# (ODB-0373). The reset trees' nets are dont_touch, so they are released for the repair and held
# again after it. A diode is the only change that the repair makes to them.
proc repair_antennas_on_held_nets {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas {*}$args
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# antenna diodes and fill after global routing
proc finish_global_route {} {
    repair_antennas_on_held_nets $::route_antenna_diode -iterations $::route_antenna_iterations -ratio_margin $::route_antenna_margin
    check_placement
    check_antennas -report_file $::build_dir/reports/global_route_antennas.txt

    filler_placement $::route_fill_cells
    check_placement
    global_connect
}

# Detailed route, then rounds of antenna repair. A diode needs a free site, so the fill is taken
# out around each round. On routed wires the repair makes one pass a round.
proc route_with_antenna_repair {{stage route}} {
    set route_args [list -output_drc $::build_dir/reports/${stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1]
    detailed_route {*}$route_args

    set round 0
    while {[check_antennas] > 0 && $round < $::route_antenna_rounds} {
        remove_fillers
        repair_antennas_on_held_nets $::route_antenna_diode -iterations 1 -ratio_margin $::route_antenna_margin
        detailed_placement
        filler_placement $::route_fill_cells
        check_placement
        global_connect
        detailed_route {*}$route_args
        incr round
    }
    check_antennas -report_file $::build_dir/reports/${stage}_antennas.txt
}

# Final database, DEF and netlist. They are written before extraction, which drops the router's
# patches.
proc write_final_design {} {
    save_checkpoint final
    write_def $::build_dir/final.def
    set fill_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            lappend fill_cells [[$inst getMaster] getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $fill_cells] $::build_dir/final.v
}

# extracted timing at every corner
proc report_final_timing {} {
    write_corner_parasitics $::build_dir/final $::finish_extraction_rules $::capacitance_scale
    foreach corner $::layout_corners {
        read_spef -corner $corner $::build_dir/final_$corner.spef
    }

    set channel [open $::build_dir/reports/final_timing.txt w]
    foreach corner $::layout_corners {
        puts $channel [format "%-5s setup wns %7.3f ns  tns %8.3f ns  hold wns %7.3f ns  tns %8.3f ns" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    close $channel
    puts [exec cat $::build_dir/reports/final_timing.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/reports/final_electrical.txt
}

# timing repair once the clock tree stands
proc repair_after_clock_tree {} {
    report_corner_slack "before repair"
    repair_design
    repair_timing -setup -setup_margin $::cts_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $::cts_hold_margin -setup_margin $::cts_setup_margin

    # Chains of rebuffer cells left by the repairs are taken out, and their paths repaired again.
    set chained [buffer_chains [ord::get_db_block]]
    puts "rebuffer cells in chains: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin $::cts_setup_margin -skip_pin_swap -skip_buffering
        repair_timing -hold -hold_margin $::cts_hold_margin -setup_margin $::cts_setup_margin
    }
    detailed_placement
    check_placement
    estimate_parasitics -placement
    global_connect
    report_corner_slack "after repair"
}

# Supply nets. The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join the core supply.
proc connect_core_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}
