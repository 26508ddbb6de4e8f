# Stage stamp, rewritten only when the content hash of the stage's inputs changes, so that make
# redoes a stage when an input's content changes and not when only its date does.

set stamp [lindex $argv 0]
set lines {}
set files {}
for {set index 1} {$index < [llength $argv]} {incr index} {
    set item [lindex $argv $index]
    if {$item eq "-text"} {
        incr index
        lappend lines "text [lindex $argv $index]"
    } else {
        lappend files $item
    }
}

foreach file $files {
    if {![file isfile $file]} {
        puts stderr "stamp: input $file is missing"
        exit 1
    }
}
if {[llength $files]} {
    foreach line [split [string trim [exec sha256sum -- {*}$files]] \n] {
        lappend lines $line
    }
}
set content [join $lines \n]\n

set old ""
if {[file exists $stamp]} {
    set channel [open $stamp]
    set old [read $channel]
    close $channel
}
if {$content ne $old} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp.partial w]
    puts -nonewline $channel $content
    close $channel
    file rename -force $stamp.partial $stamp
}
