# Reporting of a read-back session: the driver reads every line that starts with 'check:'.

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_ok {text} {
    puts "check: read $text"
}

proc miss {text} {
    puts "check: miss $text"
}

proc note {text} {
    puts "check: note $text"
}

# Runs a read in the caller's scope and returns whether it ran. A file of the hand-off must read
# without a warning, while the kit's own warnings are noted only.
# Warnings whose text is in the allowed list are noted only.
proc checked_read {what command strict allowed} {
    utl::teeStringBegin
    set failed [catch {uplevel 2 $command} message]
    set text [utl::teeStringEnd]
    set warnings {}
    foreach warning [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $text] {
        if {[regsub {^\[WARNING [^\]]+\]\s*} $warning ""] in $allowed} {
            note "$what: $warning"
        } else {
            lappend warnings $warning
        }
    }
    if {$failed} {
        set errors [regexp -all -inline -line {^\[ERROR [^\]]+\].*$} $text]
        miss "$what: [expr {[llength $errors] ? [lindex $errors end] : [lindex [split $message \n] 0]}]"
        return 0
    }
    foreach warning $warnings {
        if {$strict} {
            miss "$what: $warning"
        } else {
            note "$what: $warning"
        }
    }
    if {!$strict || ![llength $warnings]} {
        read_ok $what
    }
    return 1
}

proc kit_read {what command} {
    return [checked_read $what $command 0 {}]
}

proc handoff_read {what command {allowed {}}} {
    return [checked_read $what $command 1 $allowed]
}

proc finish {step} {
    puts "check: done $step"
}
