# Text rules of a constraint file, shared by the stand-alone copy and the read-back check

set sdc_exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_disable_timing set_clock_groups}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc comment_line {line} {
    return [regexp {^\s*#} $line]
}

# Line numbers (from 1) of every 'source' in command position, outside comments.
proc source_lines {lines} {
    set found {}
    set number 0
    foreach line $lines {
        incr number
        if {![comment_line $line] && [regexp {(?:^|[;\[\{])\s*source\s} $line]} {
            lappend found $number
        }
    }
    return $found
}

# An exception has its reason in the comment above its group of commands, or on the line after it.
proc exceptions {lines} {
    set found {}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^\s*(\S+)} $line -> command] || $command ni $::sdc_exception_commands} {
            continue
        }
        set reason 0
        for {set above [expr {$index - 1}]} {$above >= 0} {incr above -1} {
            set text [lindex $lines $above]
            if {[string trim $text] eq ""} {
                break
            }
            if {[comment_line $text]} {
                set reason 1
                break
            }
        }
        if {[comment_line [lindex $lines [expr {$index + 1}]]]} {
            set reason 1
        }
        lappend found [list [expr {$index + 1}] $command $reason]
    }
    return $found
}

proc exceptions_without_reason {lines} {
    set missing {}
    foreach item [exceptions $lines] {
        lassign $item number command reason
        if {!$reason} {
            lappend missing "line $number ($command)"
        }
    }
    return $missing
}
