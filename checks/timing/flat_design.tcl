# One level read flat in sta, at one mode and corner, with its partitions' own netlists

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set partition $::env(PARTITION)
source $::env(TIMING_TARGETS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir/parasitics

# inputs
# The checks build nothing, so a netlist, SPEF or SDC that is not there stops them here.
proc input_file {path} {
    if {$path eq "" || ![file isfile $path]} {
        error "missing input '$path'"
    }
    return $path
}

set netlists [list [input_file $::env(TOP_NETLIST)]]
set level_sdc [input_file constraints/$level.$mode.sdc]
if {$partition ne ""} {
    set netlists [linsert $netlists 0 [input_file $::env(PARTITION_NETLIST)]]
    set partition_spef [input_file $::env(PARTITION_SPEF)]
    set partition_sdc [input_file constraints/$partition.$mode.sdc]
}

# An empty TOP_SPEF times a level that is not routed yet, without its own parasitics. Such a run
# reports its figures and fails.
set level_spef $::env(TOP_SPEF)
if {$level_spef ne ""} {
    input_file $level_spef
}

# views of one corner
# A session holds one corner, because a generated clock's latency mixes the corners when several
# are loaded. Standard cells are read from the flow platform's Liberty, as in the flow and sign-off.
set views [dict get {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C pads slow_1p08V_3p0V_125C wire_capacitance 1.12}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C pads fast_1p32V_3p6V_m40C wire_capacitance 0.88}
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views cells].lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $views pads].lib

# Physical cells without Liberty
# The kit's bond pad is a bare metal plate on its pad's outside pin, and the pad ring's corners and
# fillers have supply pins only. Each stands as a cell without arcs, so that the design still
# links with no black box.
set physical_cells {}
foreach netlist $netlists {
    set channel [open $netlist]
    lappend physical_cells {*}[regexp -all -inline {\msg13g2_(?:Corner|Filler\d+)\M} [read $channel]]
    close $channel
}
set physical_liberty $report_dir/physical_cells.lib
set channel [open $physical_liberty w]
puts $channel "library (physical_cells) {"
puts $channel "  delay_model : table_lookup;"
puts $channel "  time_unit : \"1ns\";"
puts $channel "  capacitive_load_unit (1, pf);"
puts $channel "  cell (bondpad_70x70) { dont_use : true; pin (pad) { direction : inout; capacitance : 0.0; } }"
foreach cell [lsort -unique $physical_cells] {
    puts $channel "  cell ($cell) { dont_use : true; }"
}
puts $channel "}"
close $channel
read_liberty $physical_liberty

set macros {}
foreach netlist $netlists {
    set channel [open $netlist]
    lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]
    close $channel
}
foreach macro [lsort -unique $macros] {
    read_liberty [input_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $views sram].lib]
}

# netlists
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -no_black_boxes $level

set partition_instances {}
if {$partition ne ""} {
    set partition_instances [get_cells -filter "ref_name == $partition" *]
    if {![llength $partition_instances]} {
        error "$level places no $partition"
    }
}
puts "$level at $mode $corner, partitions: [lmap instance $partition_instances { get_full_name $instance }]"

# parasitics
# The flow extracts nominal wires. Sign-off's slow corner carries 12% more wire capacitance and
# its fast corner 12% less, so each corner reads a copy with the capacitance unit scaled.
proc corner_spef {spef name} {
    set scale [dict get $::views wire_capacitance]
    set copy $::report_dir/parasitics/${name}_$::corner.spef
    set input [open $spef]
    set output [open $copy.[pid] w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $scale}] $unit"
            fcopy $input $output
            set scaled 1
            break
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
        file delete $copy.[pid]
        error "$spef has no *C_UNIT line"
    }
    file rename -force $copy.[pid] $copy
    return $copy
}

if {$level_spef ne ""} {
    read_spef [corner_spef $level_spef $level]
}
if {[llength $partition_instances]} {
    set partition_copy [corner_spef $partition_spef $partition]
    foreach instance $partition_instances {
        read_spef -path [get_full_name $instance] $partition_copy
    }
}

# A driver without parasitics is timed as if its wire were not there, so every driver with a load
# must be annotated, and in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]

proc has_load {pin} {
    set loaded 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
            set loaded 1
            break
        }
    }
    $iterator finish
    return $loaded
}

# A pad's outside pin meets its port on the bond pad, which lies on it, so that net has no wire
# to extract. Such a net, with only the port, the bond pad and the pad's outside pin on it, is
# counted apart.
proc on_bond_pad {pin} {
    set iterator [$pin connected_pin_iterator]
    set bare 1
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port] || [$other is_hierarchical]} {
            continue
        }
        set cell [get_property [get_cells -of_objects [get_pins [get_full_name $other]]] ref_name]
        set port [get_property [get_pins [get_full_name $other]] lib_pin_name]
        if {!([string match bondpad_* $cell] || ([string match sg13g2_IOPad* $cell] && $port eq "pad"))} {
            set bare 0
        }
    }
    $iterator finish
    return $bare
}

set unannotated {}
set partial {}
set bond_pad_nets 0
set section none
foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {[set pin [sta::find_pin $name]] ne "NULL" && [has_load $pin]} {
            if {[on_bond_pad $pin]} {
                incr bond_pad_nets
            } else {
                lappend unannotated $name
            }
        }
    }
}
set parasitics_complete [expr {$level_spef ne "" && ![llength $unannotated] && ![llength $partial]}]
puts "parasitics: [llength $unannotated] loaded drivers without, [llength $partial] partly annotated, $bond_pad_nets port nets on their bond pads without wire"
foreach name [lrange [concat $unannotated $partial] 0 9] {
    puts "  $name"
}

# level constraints
# A module's pin is no start or end point in a flat netlist, so an exception that starts or ends
# at a partition's pin is read as passing through it.
namespace eval level_constraints {
    proc boundary {objects} {
        set pins 0
        foreach object $objects {
            if {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
                incr pins
            }
        }
        if {$pins && $pins != [llength $objects]} {
            error "an exception mixes partition pins with other objects"
        }
        return $pins
    }

    proc exception {command args} {
        set options {}
        set first {}
        set middle {}
        set last {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-from -through -to}} {
                set objects [lindex $args [incr i]]
                if {$word eq "-through"} {
                    lappend middle -through $objects
                } elseif {![boundary $objects]} {
                    lappend options $word $objects
                } elseif {$word eq "-from"} {
                    set first [list -through $objects]
                } else {
                    set last [list -through $objects]
                }
            } else {
                lappend options $word
            }
        }
        ::$command {*}$options {*}$first {*}$middle {*}$last
    }

    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
        interp alias {} [namespace current]::$command {} [namespace current]::exception $command
    }
}

set ::clock_tree_built 1
namespace eval level_constraints [list ::source $level_sdc]

# partition constraints
# Each partition's own SDC is read once for every instance, with its names under the instance.
# What it sets on its ports (clocks, port delays, drivers, loads and mode values) is left out,
# since the top's netlist and SDC now drive them, and its clocks stand for the top's clocks that
# reach those ports. An exception that names a partition port is the partition's share of a
# crossing whose whole path the top's SDC bounds, so it is left out too.
namespace eval partition_constraints {
    variable instance
    variable clock_ports {}
    variable port_clocks {}
    variable signoff_helper /opt/signoff/sdc.tcl

    proc ignored {args} {}

    foreach command {set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
                     set_timing_derate set_case_analysis set_driving_cell set_drive set_load
                     set_input_delay set_output_delay set_input_transition set_max_transition
                     set_max_capacitance set_max_fanout} {
        interp alias {} [namespace current]::$command {} [namespace current]::ignored
    }

    proc source {file} {
        variable signoff_helper
        if {$file ne $signoff_helper} {
            error "partition SDC sources $file"
        }
    }

    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }

    proc mean_clock_arrival {args} {
        return 0.0
    }

    proc under_instance {command args} {
        variable instance
        if {"-of_objects" in $args} {
            return [::$command {*}$args]
        }
        set words {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -hsc}} {
                lappend words $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend words $word
            } else {
                lappend words [lmap pattern $word { string cat $instance / $pattern }]
            }
        }
        return [::$command {*}$words]
    }

    foreach command {get_pins get_cells get_nets} {
        interp alias {} [namespace current]::$command {} [namespace current]::under_instance $command
    }

    proc get_ports {args} {
        return [under_instance get_pins {*}$args]
    }

    proc all_inputs {args} {
        variable instance
        return [::get_pins -filter "direction == input" $instance/*]
    }

    proc all_outputs {args} {
        variable instance
        return [::get_pins -filter "direction == output" $instance/*]
    }

    proc create_clock {args} {
        variable instance
        variable clock_ports
        set at [lsearch -exact $args -name]
        if {$at < 0} {
            error "partition clock without -name"
        }
        dict set clock_ports $instance [lindex $args $at+1] [lindex $args end]
    }

    proc get_clocks {args} {
        variable instance
        variable clock_ports
        variable port_clocks
        set clocks {}
        foreach pattern [lindex $args end] {
            dict for {name pins} [dict get $clock_ports $instance] {
                if {![string match $pattern $name]} continue
                foreach pin $pins {
                    lappend clocks {*}[dict get $port_clocks [get_full_name $pin]]
                }
            }
        }
        if {![llength $clocks]} {
            error "no clock of $::level reaches [lindex $args end] of $instance"
        }
        return [lsort -unique $clocks]
    }

    proc exception {command args} {
        variable instance
        foreach word $args {
            foreach object $word {
                if {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
                    puts "$instance: left out $command at [get_full_name $object]"
                    return
                }
            }
        }
        ::$command {*}$args
    }

    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
        interp alias {} [namespace current]::$command {} [namespace current]::exception $command
    }
}

# The top's clocks at every partition input are looked up before the first partition exception,
# because the timer searches the clocks again after each one, which takes 15 s on the chip.
foreach instance $partition_instances {
    foreach pin [get_pins -filter "direction == input" [get_full_name $instance]/*] {
        set clocks {}
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_driver]} {
                lappend clocks {*}[get_property $other clocks]
            }
        }
        $iterator finish
        dict set partition_constraints::port_clocks [get_full_name $pin] $clocks
    }
}

foreach instance $partition_instances {
    set partition_constraints::instance [get_full_name $instance]
    namespace eval partition_constraints [list ::source $partition_sdc]
}

# analysis
# Clocks are propagated, with recovery, removal and clock gating checked, and the derates are set
# again so that the variation holds whatever the SDC gives.
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_timing_derate -early [expr {1.0 - $target_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $target_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $target_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $target_derate}] -net_delay
