# Source files and include folders of a design description, for make.
# With -key FILE, the description less its bench is written to FILE when it has changed, so that
# synthesis is not redone for a change of the bench alone.
package require json

set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel

if {[lindex $argv 1] ne "-key"} {
    puts [join [concat [dict get $design files] [dict get $design inc]]]
    exit 0
}

set key_file [lindex $argv 2]
set content {}
foreach name [lsort [dict keys $design]] {
    if {$name ne "bench"} {
        append content "$name [dict get $design $name]\n"
    }
}
set old ""
if {[file exists $key_file]} {
    set channel [open $key_file]
    set old [read $channel]
    close $channel
}
if {$content ne $old} {
    file mkdir [file dirname $key_file]
    set channel [open $key_file w]
    puts -nonewline $channel $content
    close $channel
}
