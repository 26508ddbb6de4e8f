# Pin list of the chip from the final layout, the pad Liberty and the hand-off constraints
source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

set output $::env(PIN_LIST)
set resolved_dir $::env(RESOLVED_SDC_DIR)
set modes {func shift}

read_checkpoint final
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# pad Liberty
# Each pad cell's bond pin is the pin or supply pin that Liberty marks is_pad. Only the attributes
# of the cell's pins are kept, with the library's voltages.
proc read_pad_liberty {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set voltages {}
    set cells {}
    set depth 0
    set cell ""
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)} $line -> name volts]} {
            dict set voltages $name $volts
        }
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{} $line -> cell]} {
            dict set cells $cell {}
        } elseif {$depth == 2 && $cell ne "" && [regexp {^\s*(pin|pg_pin)\s*\(\s*"?(\w+)"?\s*\)\s*\{} $line -> kind pin]} {
            dict set cells $cell $pin kind $kind
        } elseif {$depth == 3 && $pin ne "" && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set cells $cell $pin $key $value
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth < 3} {
            set pin ""
        }
        if {$depth < 2} {
            set cell ""
        }
    }
    return [dict create voltages $voltages cells $cells]
}

set pad_library [read_pad_liberty [pad_liberty typ]]

proc pad_kind {master} {
    set cells [dict get $::pad_library cells]
    if {![dict exists $cells $master]} {
        error "pin list: pad cell $master is not in [pad_liberty typ]"
    }
    dict for {pin attributes} [dict get $cells $master] {
        if {[dict exists $attributes is_pad] && [dict get $attributes is_pad] eq "true"} {
            set voltages [dict get $::pad_library voltages]
            if {[dict get $attributes kind] eq "pg_pin"} {
                set name [dict get $attributes voltage_name]
                set type [expr {[dict get $attributes pg_type] eq "primary_ground" ? "ground" : "supply"}]
                return "$name $type, [dict get $voltages $name] V"
            }
            set volts [dict get $voltages [dict get $attributes related_power_pin]]
            if {[dict get $attributes direction] eq "output"} {
                return "[dict get $attributes drive_current] mA output, $volts V"
            }
            return [format "%s V input, %.3f pF" $volts [dict get $attributes capacitance]]
        }
    }
    error "pin list: pad cell $master has no bond pin in [pad_liberty typ]"
}

# resolved constraints
# The timer writes each mode's constraints with every object by name, and a child interpreter reads
# that back, keeping what each port is given. A command that it does not know stops the list.
proc port_constraints {file} {
    set child [interp create]
    $child eval {
        set ports {}

        proc names {kind items} {
            set names {}
            foreach item $items {
                lappend names "$kind:$item"
            }
            return $names
        }
        proc get_ports {names} { return [names port $names] }
        proc get_pins {names} { return [names pin $names] }
        proc get_clocks {names} { return [names clock $names] }
        proc get_cells {names} { return [names cell $names] }
        proc get_nets {names} { return [names net $names] }

        proc objects {items} {
            return [concat {*}$items]
        }
        proc record {object kind item} {
            if {[regexp {^port:(.*)$} $object -> port]} {
                dict lappend ::ports $port $kind $item
            }
        }
        # options of a command: flags and the values of the options in 'valued', then the rest
        proc options {arguments valued} {
            set found {}
            set rest {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                if {$word in $valued} {
                    incr index
                    dict set found $word [lindex $arguments $index]
                } elseif {[string match -* $word] && ![string is double $word]} {
                    dict set found $word 1
                } else {
                    lappend rest $word
                }
            }
            return [list $found $rest]
        }
        proc side {found} {
            if {[dict exists $found -min] && ![dict exists $found -max]} {
                return min
            }
            if {[dict exists $found -max] && ![dict exists $found -min]} {
                return max
            }
            return both
        }
        proc port_delay {kind arguments} {
            lassign [options $arguments {-clock -reference_pin}] found rest
            lassign $rest value items
            set clock [string range [lindex [dict get $found -clock] 0] 6 end]
            set edge [expr {[dict exists $found -clock_fall] ? "fall" : "rise"}]
            foreach object [objects [list $items]] {
                record $object $kind [list $clock $edge [side $found] $value]
            }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }

        proc path_exception {kind arguments} {
            lassign [options $arguments {-from -to -through}] found rest
            set value [lindex $rest 0]
            set check [expr {[dict exists $found -setup] ? "setup" : [dict exists $found -hold] ? "hold" : "both"}]
            foreach direction {-from -to -through} {
                if {[dict exists $found $direction]} {
                    foreach object [objects [dict get $found $direction]] {
                        record $object $kind [list $check $value]
                    }
                }
            }
        }
        proc set_max_delay {args} { path_exception max_delay $args }
        proc set_min_delay {args} { path_exception min_delay $args }
        proc set_false_path {args} { path_exception false_path $args }
        proc set_multicycle_path {args} { path_exception multicycle $args }

        proc create_clock {args} {
            lassign [options $args {-name -period -waveform}] found rest
            foreach object [objects $rest] {
                record $object clock [list [dict get $found -name] [dict get $found -period]]
            }
        }
        proc create_generated_clock {args} {
            lassign [options $args {-name -source -edges -divide_by -multiply_by -master_clock -edge_shift}] found rest
            set master [string range [lindex [dict get $found -source] 0] 5 end]
            set how [expr {[dict exists $found -edges] ? "edges [dict get $found -edges] of $master"
                           : [dict exists $found -divide_by] ? "$master / [dict get $found -divide_by]" : "from $master"}]
            foreach object [objects $rest] {
                record $object generated_clock [list [dict get $found -name] $how]
            }
        }
        proc set_case_analysis {value items} {
            foreach object [objects [list $items]] {
                record $object case $value
            }
        }
        proc set_load {args} {
            lassign [options $args {-pin_load -wire_load}] found rest
            foreach object [objects $rest] {
                if {[dict exists $found -pin_load]} {
                    record $object load [dict get $found -pin_load]
                }
            }
        }

        foreach command {current_design set_clock_uncertainty set_timing_derate set_propagated_clock set_clock_latency
                         set_driving_cell set_input_transition set_max_transition set_max_fanout set_max_capacitance
                         set_clock_transition set_disable_timing set_clock_groups set_units set_wire_load_mode
                         set_clock_sense set_sense set_ideal_network group_path set_max_area set_operating_conditions} {
            proc $command {args} {}
        }
        proc unknown {args} {
            error "pin list: constraint [lindex $args 0] is not read by the pin list"
        }
    }
    $child eval [list source $file]
    set ports [$child eval {set ports}]
    interp delete $child
    return $ports
}

set constraints {}
foreach mode $modes {
    dict set constraints $mode [port_constraints $resolved_dir/roubaix_tia.$mode.sdc]
}

proc items {mode port kind} {
    set found {}
    if {[dict exists $::constraints $mode $port]} {
        foreach {item_kind item} [dict get $::constraints $mode $port] {
            if {$item_kind eq $kind} {
                lappend found $item
            }
        }
    }
    return $found
}

proc number {value} {
    set text [regsub {\.?0+$} [format %.3f $value] ""]
    if {[string first . $text] < 0} {
        append text .0
    }
    return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

# One port's budget in one mode, in words.
proc budget {mode port} {
    set parts {}
    foreach item [items $mode $port case] {
        lappend parts "held at $item"
    }
    foreach item [items $mode $port clock] {
        lassign $item name period
        lappend parts "clock $name, [number $period] ns"
    }
    foreach item [items $mode $port generated_clock] {
        lassign $item name how
        lappend parts "forwarded clock $name, $how"
    }
    set unchecked {}
    foreach item [items $mode $port false_path] {
        lappend unchecked [lindex $item 0]
    }
    if {"both" in $unchecked} {
        return [join [concat $parts [list "not timed"]] "; "]
    }

    # port delays by clock
    foreach kind {input output} {
        set clocks {}
        foreach item [items $mode $port $kind] {
            lassign $item clock edge side value
            dict lappend clocks $clock [list $edge $side $value]
        }
        dict for {clock entries} $clocks {
            set edges {}
            set low {}
            set high {}
            foreach entry $entries {
                lassign $entry edge side value
                lappend edges $edge
                if {$side in {min both}} {
                    lappend low $value
                }
                if {$side in {max both}} {
                    lappend high $value
                }
            }
            set edges [lsort -unique $edges]
            set edge_words [expr {[llength $edges] == 2 ? "both edges" : "the [lindex $edges 0]"}]
            set low [tcl::mathfunc::min {*}$low]
            set high [tcl::mathfunc::max {*}$high]
            if {$kind eq "input"} {
                set words "[number $low] to [number $high] ns after $edge_words of $clock"
            } else {
                set words "setup [number $high] ns, hold [number [expr {-$low}]] ns at $edge_words of $clock"
            }
            if {"setup" in $unchecked} {
                append words ", setup not checked"
            }
            if {"hold" in $unchecked} {
                append words ", hold not checked"
            }
            lappend parts $words
        }
    }

    foreach item [items $mode $port max_delay] {
        set words "path of at most [number [lindex $item 1]] ns"
        if {"hold" in $unchecked} {
            append words ", asynchronous"
        }
        lappend parts $words
    }
    foreach item [items $mode $port load] {
        lappend parts "into [number $item] pF"
    }
    if {![llength $parts]} {
        return "not constrained"
    }
    return [join $parts "; "]
}

proc domain {port} {
    set clocks {}
    foreach kind {input output} {
        foreach item [items func $port $kind] {
            lappend clocks [lindex $item 0]
        }
    }
    foreach item [concat [items func $port clock] [items func $port generated_clock]] {
        lappend clocks [lindex $item 0]
    }
    if {[llength $clocks]} {
        return [join [lsort -unique $clocks] ", "]
    }
    if {[llength [items func $port case]]} {
        return "static"
    }
    if {[llength [items func $port max_delay]]} {
        return "asynchronous"
    }
    return "none"
}

# pads
# Every pad cell has its bond pad beside it, named after it, whose pin is the chip's port.
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set name [$inst getName]
    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        error "pin list: pad $name has no bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "pin list: the bond pad of $name reaches no single port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set port [$bterm getName]

    set box [$inst getBBox]
    set distances [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]

    if {[$bterm getSigType] in {POWER GROUND}} {
        set direction [string tolower [$bterm getSigType]]
    } else {
        set direction [string tolower [$bterm getIoType]]
    }
    if {$direction in {power ground}} {
        set timing [dict create domain none func none shift none]
    } else {
        set timing [dict create domain [domain $port] func [budget func $port] shift [budget shift $port]]
    }
    set along [expr {$side in {north south} ? $x : $y}]
    lappend rows [dict merge [dict create port $port inst [plain $name] master $master side $side along $along \
        x [microns $x] y [microns $y] bond_x [microns $bond_x] bond_y [microns $bond_y] direction $direction \
        kind [pad_kind $master]] $timing]
}

# Every signal port must have its pad.
set padded {}
foreach row $rows {
    dict set padded [dict get $row port] 1
}
foreach bterm [$block getBTerms] {
    if {![dict exists $padded [$bterm getName]]} {
        error "pin list: port [$bterm getName] has no pad"
    }
}

# order along each side: left to right on the north and south, bottom to top on the east and west
set sides {north east south west}
set ordered {}
foreach side $sides {
    set on_side {}
    foreach row $rows {
        if {[dict get $row side] eq $side} {
            lappend on_side $row
        }
    }
    set on_side [lsort -command {apply {{a b} {expr {[dict get $a along] - [dict get $b along]}}}} $on_side]
    set order 0
    foreach row $on_side {
        dict set row order [incr order]
        lappend ordered $row
    }
}

# table
proc literal {text} {
    return "``$text``"
}
set header {Port {Pad instance} Cell Side Order {Pad x (um)} {Pad y (um)} {Bond x (um)} {Bond y (um)} Direction \
    {Drive or input} {Clock domain} {Functional budget} {Shift budget}}
set table [list $header]
foreach row $ordered {
    lappend table [list [literal [dict get $row port]] [literal [dict get $row inst]] [literal [dict get $row master]] \
        [dict get $row side] [dict get $row order] [dict get $row x] [dict get $row y] [dict get $row bond_x] \
        [dict get $row bond_y] [dict get $row direction] [dict get $row kind] [dict get $row domain] \
        [dict get $row func] [dict get $row shift]]
}
set widths {}
foreach column [lindex $table 0] {
    lappend widths 0
}
foreach line $table {
    set index 0
    foreach cell $line {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
    set texts {}
    foreach cell $cells width $widths {
        lappend texts [format "%-${width}s" $cell]
    }
    return [string trimright [join $texts "  "]]
}

set counts {}
foreach row $ordered {
    dict incr counts [dict get $row direction]
}
set die_width [format %.0f [ord::dbu_to_microns [$die dx]]]
set die_height [format %.0f [ord::dbu_to_microns [$die dy]]]

set lines {}
lappend lines ".. Generated by flow/handoff/pin_list.tcl from the final layout and the hand-off constraints. Do not edit."
lappend lines ""
lappend lines "roubaix_tia pin list"
lappend lines "===================="
lappend lines ""
lappend lines "The chip has [llength $ordered] pads on a $die_width um by $die_height um die:\
[join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]."
lappend lines "Coordinates are the centres of the pad cell and of its bond pad, in um from the lower-left corner\
of the die. Pads are numbered left to right on the north and south sides and bottom to top on the east\
and west sides. Drive and input figures are those of the pad Liberty at the typical corner."
lappend lines "Budgets are those of the hand-off constraints in the functional and the scan shift mode. An input\
is given the time after the clock edge at which its data changes, and an output the setup and hold\
that the receiver needs, in ns at the pins."
lappend lines ""
lappend lines $rule
lappend lines [table_line [lindex $table 0] $widths]
lappend lines $rule
foreach line [lrange $table 1 end] {
    lappend lines [table_line $line $widths]
}
lappend lines $rule

set channel [open $output.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.partial $output
puts "pin list: [llength $ordered] pads written to $output"
