# Reads flat gate-level netlists as OpenROAD and Yosys write them: one module per level, one cell a
# statement.

namespace eval netlist {}

# dict: module name -> list of {type name pins}, where pins is a dict of pin -> connection text
proc netlist::read {files} {
    set modules {}
    foreach file $files {
        if {![file isfile $file]} {
            error "netlist $file is missing"
        }
        set handle [open $file]
        set text [::read $handle]
        close $handle
        regsub -all {/\*.*?\*/} $text " " text
        regsub -all -line {//.*$} $text "" text

        set module ""
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
                set module ""
                set statement [string trim $rest]
            }
            if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
                set module $name
                dict set modules $module {}
                continue
            }
            if {$module eq "" || [regexp {^(input|output|inout|wire|reg|assign|supply0|supply1|tri|parameter|localparam)\M} $statement]} {
                continue
            }
            if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> type name body]} {
                continue
            }
            set pins {}
            foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                dict set pins $pin [string trim $connection]
            }
            dict lappend modules $module [list $type [string trimleft $name \\] $pins]
        }
    }
    return $modules
}

# scan flops have a scan data pin; lockup latches are the kit's latch cells
proc netlist::is_scan_flop {cell} {
    return [dict exists [lindex $cell 2] SCD]
}

proc netlist::is_latch {cell} {
    return [string match sg13g2_dl\[hl\]* [lindex $cell 0]]
}

proc netlist::count {modules module test} {
    set count 0
    foreach cell [dict get $modules $module] {
        if {[$test $cell]} {
            incr count
        }
    }
    return $count
}

# instances of one cell type pattern, as {type name} pairs
proc netlist::instances {modules module pattern} {
    set found {}
    foreach cell [dict get $modules $module] {
        if {[string match $pattern [lindex $cell 0]]} {
            lappend found [lrange $cell 0 1]
        }
    }
    return $found
}

# kit SRAM macros used anywhere, with the model files that they need
proc netlist::sram_models {modules} {
    set types {}
    dict for {module cells} $modules {
        foreach cell $cells {
            set type [lindex $cell 0]
            if {[string match RM_IHPSG13_* $type] && $type ni $types} {
                lappend types $type
            }
        }
    }
    set directory $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    set files {}
    foreach type [lsort $types] {
        lappend files $directory/$type.v
        if {[string match RM_IHPSG13_1P_* $type]} {
            set core $directory/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        } else {
            set core $directory/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        }
        if {$core ni $files} {
            lappend files $core
        }
    }
    foreach file $files {
        if {![file isfile $file]} {
            error "SRAM model $file is missing"
        }
    }
    return $files
}

# Bond pads are bare metal and have no model in the kit, so each type gets an empty module with
# the pins that the netlist connects, written to file. Verilator needs input pins, since it refuses
# an inout on a net that the bench drives. Returns the files to compile.
proc netlist::bond_pad_models {modules level file {direction inout}} {
    set bond_pins {}
    foreach cell [dict get $modules $level] {
        lassign $cell type name pins
        if {[string match bondpad_* $type]} {
            dict lappend bond_pins $type {*}[dict keys $pins]
        }
    }
    if {[dict size $bond_pins] == 0} {
        return {}
    }
    set handle [open $file w]
    dict for {type pins} $bond_pins {
        set pins [lsort -unique $pins]
        puts $handle "module $type ([join $pins {, }]);"
        puts $handle "  $direction [join $pins {, }];"
        puts $handle "endmodule"
    }
    close $handle
    return [list $file]
}

# the Verilog name of a netlist instance in a hierarchical reference
proc netlist::reference {name} {
    if {[regexp {^[A-Za-z_][\w$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Options, tools and netlists of a run, with the run folder made anew. The caller's fail proc
# reports any fault.
proc netlist::open_run {arguments {tools {iverilog vvp}}} {
    set options [dict create -level "" -netlist "" -partition "" -out ""]
    foreach {key value} $arguments {
        if {![dict exists $options $key]} {
            fail "unknown option $key"
        }
        dict set options $key $value
    }
    set level [dict get $options -level]
    set out [dict get $options -out]
    if {$level ni {tia_group roubaix_tia} || $out eq ""} {
        fail "give -level tia_group or roubaix_tia, -netlist and -out"
    }

    # tools and inputs
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} {
            fail "$tool is not installed"
        }
    }
    if {![info exists ::env(PDK_ROOT)]} {
        fail "PDK_ROOT is not set"
    }
    set netlists [list [dict get $options -netlist]]
    if {$level eq "roubaix_tia"} {
        lappend netlists [dict get $options -partition]
    }
    foreach file $netlists {
        if {$file eq "" || ![file isfile $file]} {
            fail "netlist '$file' is missing"
        }
    }
    file delete -force $out
    file mkdir $out
    set start [clock seconds]
    if {[catch {set modules [netlist::read $netlists]} message]} {
        fail $message
    }
    foreach module [list $level tia_group] {
        if {![dict exists $modules $module]} {
            fail "no module $module in [join $netlists {, }]"
        }
    }
    return [dict create level $level out $out netlists $netlists modules $modules start $start options $options]
}

