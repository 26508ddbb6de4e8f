# Read-back of a hand-off folder as chip integration reads it, with a report of what was read
source [file join [file dirname [info script]] sdc_text.tcl]

lassign $argv folder work
set expected $::env(HANDOFF_FILES)
set python $::env(HANDOFF_PYTHON)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set levels {tia_group roubaix_tia}
set modes {func shift}
set corners {slow typ fast}
set corner_names {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

file delete -force $work
file mkdir $work
set report {}
set counts {read 0 miss 0 note 0}

proc section {title} {
    lappend ::report "" $title [string repeat - [string length $title]]
}

proc entry {kind text} {
    lappend ::report [format "%-5s %s" $kind $text]
    dict incr ::counts $kind
}

proc read_ok {text} { entry read $text }
proc miss {text} { entry miss $text }
proc note {text} { entry note $text }

proc path {name} {
    return [file join $::folder $name]
}

proc present {name} {
    return [file isfile [path $name]]
}

proc text_of {name} {
    set channel [open [path $name]]
    set text [read $channel]
    close $channel
    return $text
}

# files
section "files"
foreach name $expected {
    if {[present $name]} {
        read_ok "$name, [file size [path $name]] bytes"
    } else {
        miss "missing file $name"
    }
}
foreach file [lsort [glob -nocomplain -directory $folder *]] {
    if {[file tail $file] ni $expected} {
        miss "unexpected file [file tail $file]"
    }
}

# manifest
section "manifest"
if {[present manifest.txt]} {
    set listed {}
    set keys {}
    set rows 0
    foreach line [split [text_of manifest.txt] \n] {
        if {[regexp {^([a-z ]+): (.*)$} $line -> key value]} {
            dict set keys $key $value
        } elseif {[regexp {^([^,]+),(\d+),([0-9a-f]{64})$} $line -> name bytes sha]} {
            incr rows
            dict set listed $name 1
            if {![present $name]} {
                miss "manifest lists $name, which is missing"
            } elseif {[file size [path $name]] != $bytes} {
                miss "$name does not match the manifest: [file size [path $name]] bytes against $bytes"
            } elseif {[lindex [exec sha256sum [path $name]] 0] ne $sha} {
                miss "$name does not match the manifest: its SHA-256 differs"
            }
        }
    }
    foreach key {commit tree built {build folder} tools} {
        if {[dict exists $keys $key]} {
            note "manifest $key: [dict get $keys $key]"
        } else {
            miss "manifest has no $key line"
        }
    }
    foreach name $expected {
        if {$name ne "manifest.txt" && ![dict exists $listed $name]} {
            miss "$name is not in the manifest"
        }
    }
    read_ok "manifest.txt: $rows files with size and SHA-256"
}

# Output pins of a Liberty text without a timing group.
proc untimed_outputs {text} {
    set untimed {}
    set depth 0
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth $depth
            set output 0
            set timed 0
        } elseif {$pin ne ""} {
            if {[regexp {^\s*direction\s*:\s*output} $line]} {
                set output 1
            }
            if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
                set timed 1
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            if {$output && !$timed} {
                lappend untimed $pin
            }
            set pin ""
        }
    }
    return $untimed
}

proc count_lines {pattern name} {
    catch {exec grep -c -- $pattern [path $name]} result
    return [lindex [split $result \n] 0]
}

# file contents
# Each file is read for the sections that a cut or mixed-up copy would lack.
section "contents"
foreach level $levels {
    set name $level.lef
    if {[present $name]} {
        set text [text_of $name]
        if {[regexp "\nMACRO $level\\s" $text] && [regexp "\nEND $level\\s" $text] && [regexp {\nEND LIBRARY\s*$} $text]} {
            read_ok "$name: macro $level and the library's end"
        } else {
            miss "$name: no complete macro $level or no END LIBRARY"
        }
    }
    foreach corner_name $corner_names {
        set name ${level}_$corner_name.lib
        if {![present $name]} {
            continue
        }
        set text [text_of $name]
        if {[regexp -all {\{} $text] != [regexp -all {\}} $text] || ![regexp "cell \\(\"?$level\"?\\)" $text]} {
            miss "$name: unbalanced groups or no cell $level"
            continue
        }
        set untimed [untimed_outputs $text]
        if {[llength $untimed]} {
            miss "$name: [llength $untimed] outputs have no timing arc: [join [lsort -dictionary $untimed] {, }]"
        } else {
            read_ok "$name: cell $level, every output with a timing arc"
        }
    }
    set name $level.v
    if {[present $name]} {
        set text [text_of $name]
        if {[regexp "(^|\n)module $level\[ (\]" $text] && [regexp {\nendmodule\s*$} $text]} {
            read_ok "$name: module $level to its end"
        } else {
            miss "$name: no complete module $level"
        }
    }
    foreach corner $corners {
        set name ${level}_$corner.spef
        if {![present $name]} {
            continue
        }
        set first [exec head -n 1 [path $name]]
        set nets [count_lines {^\*D_NET} $name]
        set ends [count_lines {^\*END} $name]
        if {[string match {\*SPEF*} $first] && $nets > 0 && $nets == $ends} {
            read_ok "$name: $nets nets, each to its end"
        } else {
            miss "$name: header '$first', $nets nets and $ends ends"
        }
    }
    foreach mode $modes {
        set name $level.$mode.sdc
        if {![present $name]} {
            continue
        }
        set lines [read_lines [path $name]]
        set sources [source_lines $lines]
        set missing [exceptions_without_reason $lines]
        foreach number $sources {
            miss "$name: line $number sources a file"
        }
        foreach item $missing {
            miss "$name: exception at $item has no written reason"
        }
        if {![llength $sources] && ![llength $missing]} {
            read_ok "$name: sources nothing, [llength [exceptions $lines]] exceptions each with its reason"
        }
    }
}
if {[present stop_restart.log]} {
    set text [text_of stop_restart.log]
    if {[regexp -line {^RESTART PASS$} $text] && [regexp -line {^RESTART stops=(\d+) lost=0 duplicated=0 misordered=0 worst_restart_cycles=(\d+)} $text -> stops worst]} {
        read_ok "stop_restart.log: $stops stops, none lost, duplicated or misordered, worst restart $worst cycles"
    } else {
        miss "stop_restart.log: no passing summary"
    }
}

# sessions
# Every session reports on lines that start with 'check:', and ends with 'check: done'.
proc session {title log command} {
    section $title
    set failed [catch {exec {*}$command >& $log} message]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set done 0
    set found {}
    set errors {}
    foreach line $lines {
        if {[regexp {^check: (read|miss|note) (.*)$} $line -> kind text]} {
            entry $kind $text
        } elseif {[regexp {^check: done} $line]} {
            set done 1
        } elseif {[regexp {^check: (\w+) (\S+) (.*)$} $line -> kind key value]} {
            dict set found $kind $key $value
        } elseif {[regexp {^\[ERROR } $line]} {
            lappend errors $line
        }
    }
    # A session that stopped on its own error has not reported it.
    if {!$done} {
        foreach line $errors {
            miss "tool error: $line"
        }
        miss "the session did not finish, see [file tail $log]: [lindex [split [string trim $message] \n] end]"
    }
    return $found
}

set openroad [list openroad -no_init -no_splash -threads $threads -exit]
session "abstracts in OpenROAD" $work/views.log [list env CHECK_DIR=$folder CHECK_PINS=$work/pins.txt THREADS=$threads \
    {*}$openroad flow/handoff/check_views.tcl]
set lef_pins {}
if {[file exists $work/pins.txt]} {
    set channel [open $work/pins.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line]} {
            dict set lef_pins [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
}

foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            set found [session "$level, $mode mode, $corner corner: netlist, parasitics and constraints in OpenROAD" \
                $work/${level}_${mode}_$corner.log [list env CHECK_DIR=$folder CHECK_LEVEL=$level CHECK_MODE=$mode \
                CHECK_CORNER=$corner THREADS=$threads {*}$openroad flow/handoff/check_timing.tcl]]
            if {[dict exists $found ports $level] && [dict exists $lef_pins $level]} {
                if {[lsort [dict get $found ports $level]] ne [lsort [dict get $lef_pins $level]]} {
                    miss "$level.v: its ports differ from the signal pins of $level.lef"
                }
            }
        }
    }
}

# layout
set size {- -}
if {[present roubaix_tia.lef]} {
    regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [text_of roubaix_tia.lef] -> width height
    set size [list $width $height]
}
if {[present roubaix_tia.gds]} {
    session "layout in KLayout" $work/gds.log [list $python flow/handoff/check_gds.py [path roubaix_tia.gds] roubaix_tia {*}$size]
}

# pin list
section "pin list"
if {[present pin_list.rst]} {
    set text [text_of pin_list.rst]
    set rows [regexp -all -line {^``} $text]
    if {![string match ".. Generated by *" [lindex [split $text \n] 0]]} {
        miss "pin_list.rst: the first line does not say that it is generated"
    }
    set absent {}
    if {[dict exists $lef_pins roubaix_tia]} {
        foreach pin [dict get $lef_pins roubaix_tia] {
            if {[string first "``$pin``" $text] < 0} {
                lappend absent $pin
            }
        }
    } else {
        miss "pin_list.rst: not compared with the chip's pins, which were not read"
    }
    if {[llength $absent]} {
        miss "pin_list.rst: [llength $absent] pins of roubaix_tia.lef are not listed: [join $absent {, }]"
    }
    read_ok "pin_list.rst: $rows pads"
}

# report
set verdict [expr {[dict get $counts miss] ? "HANDOFF CHECK FAIL" : "HANDOFF CHECK PASS"}]
set summary "[dict get $counts read] read, [dict get $counts miss] missed, [dict get $counts note] notes"
set channel [open $work/report.txt w]
puts $channel "Read-back of the hand-off in $folder, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $channel [join $report \n]
puts $channel ""
puts $channel $summary
puts $channel $verdict
close $channel

foreach line $report {
    if {[string match "miss *" $line]} {
        puts $line
    }
}
puts "$summary, report in $work/report.txt"
puts $verdict
exit [expr {[dict get $counts miss] ? 1 : 0}]
