source flow/$::env(LEVEL)/settings.tcl
source flow/common/openroad.tcl

read_checkpoint $::env(SOURCE)
read_libraries $place_corners $macros
set failures {}

# constraints that match nothing
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $flow_sdc}]
read_constraints $sdc
foreach warning $::constraint_warnings {
    lappend failures "$sdc: $warning"
}

# unconstrained endpoints and clocks
# check_setup counts an endpoint as unconstrained when no clocked path reaches it, even when a
# set_max_delay from an unclocked port bounds it (the capture reset request into its synchronizer).
# Such an endpoint passes only if the timer reports a path delay check at it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set listing {}
foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set listing endpoints
    } elseif {[string match Warning:* $line]} {
        set listing {}
        lappend failures "check_setup: $line"
    } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin]} {
        set bounded 0
        foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay max] {
            if {[$path_end is_path_delay] && ![$path_end is_unconstrained]} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend failures "unconstrained endpoint $pin"
        }
    } elseif {[string trim $line] ne ""} {
        set listing {}
        lappend failures "check_setup: unparsed line: $line"
    }
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name $box
}
if {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "CI checks of $level with $sdc: [llength $failures] failed"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CI checks of $level with $sdc: constraints, endpoints, macros and supplies passed"
