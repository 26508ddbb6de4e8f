# Source files and include folders of a design description, for make.
package require json

set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel
puts [join [concat [dict get $design files] [dict get $design inc]]]
