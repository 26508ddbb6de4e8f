# Manifest of the hand-off folder: every file with its size and SHA-256, the commit and the build.
lassign $argv folder tools
set stamps [lrange $argv 2 end]

proc git {args} {
    return [string trim [exec git {*}$args]]
}

set commit [git rev-parse HEAD]
set changes [split [git status --porcelain --untracked-files=normal] \n]
set changes [lsearch -all -inline -not -exact $changes ""]

set lines {}
lappend lines "# roubaix_tia hand-off manifest, written by flow/handoff/manifest.tcl"
lappend lines "commit: $commit"
if {[llength $changes]} {
    lappend lines "tree: changed ([llength $changes] files differ from the commit)"
    foreach change $changes {
        lappend lines "changed: $change"
    }
} else {
    lappend lines "tree: clean"
}
lappend lines "built: [clock format [clock seconds] -format {%Y-%m-%dT%H:%M:%SZ} -gmt 1] on [info hostname]"
lappend lines "build folder: [exec realpath build]"
lappend lines "tools: [string trim $tools]"

# The stage stamps hold the content hash of every input of the final databases.
foreach stamp $stamps {
    if {![file isfile $stamp]} {
        puts stderr "manifest: stage stamp $stamp is missing"
        exit 1
    }
    lappend lines "stage stamp: [lindex [exec sha256sum $stamp] 0] $stamp"
}

# files
lappend lines "" "file,bytes,sha256"
set files [lsort [glob -nocomplain -types f -directory $folder *]]
set manifest [file join $folder manifest.txt]
foreach file $files {
    if {[file tail $file] in {manifest.txt manifest.txt.partial}} {
        continue
    }
    lappend lines "[file tail $file],[file size $file],[lindex [exec sha256sum $file] 0]"
}

set channel [open $manifest.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $manifest.partial $manifest
