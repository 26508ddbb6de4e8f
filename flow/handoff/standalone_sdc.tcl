# Stand-alone copy of a constraint file: every file that it sources is written out in its place.
source [file join [file dirname [info script]] sdc_text.tcl]

lassign $argv sdc output

# origin of a sourced file, named by what it belongs to
proc origin {file} {
    set file [file normalize $file]
    set places {}
    set signoff [auto_execok signoff]
    if {$signoff ne ""} {
        set command [file normalize [lindex $signoff 0]]
        while {[file type $command] eq "link"} {
            set command [file normalize [file join [file dirname $command] [file readlink $command]]]
        }
        lappend places [file dirname [file dirname $command]] "the sign-off command's installation"
    }
    foreach {variable name} {PDK_ROOT "the PDK" FLOW_HOME "the flow platform"} {
        if {[info exists ::env($variable)]} {
            lappend places [file normalize $::env($variable)] $name
        }
    }
    lappend places [pwd] "this repository"
    foreach {folder name} $places {
        if {[string first $folder/ $file] == 0} {
            return $name
        }
    }
    return "outside the repository"
}

# The title is the first sentence of the file's first comment.
proc title {lines} {
    foreach line $lines {
        if {[regexp {^\s*#+\s*(.*\S)} $line -> text]} {
            regexp {^(.*?)\.(\s|$)} $text -> text
            return $text
        }
    }
    return "untitled helpers"
}

proc expand {file seen} {
    set lines [read_lines $file]
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    set result {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> name]} {
            if {[regexp {[$\[]} $name]} {
                error "$file:$number: source of a computed name ($name) can't be written out"
            }
            set target [file normalize $name]
            if {![file isfile $target]} {
                error "$file:$number: sourced file $name is missing"
            }
            if {$target in $seen} {
                error "$file:$number: $name sources itself"
            }
            set sourced [read_lines $target]
            lappend result "# inlined: [title $sourced], from [origin $target]"
            lappend result {*}[expand $target [concat $seen [list $target]]]
            continue
        }
        if {[llength [source_lines [list $line]]]} {
            error "$file:$number: a source inside another command can't be written out: [string trim $line]"
        }
        lappend result $line
    }
    return $result
}

set body [expand $sdc [list [file normalize $sdc]]]

# The first line keeps the file's title.
set lines [list [lindex $body 0] \
    "# Stand-alone copy for the hand-off, written by flow/handoff/standalone_sdc.tcl from $sdc." \
    "" \
    "# The hand-off holds the routed layout, so its clock trees count unless the session says otherwise." \
    "if {!\[info exists ::clock_tree_built\]} {" \
    "    set ::clock_tree_built 1" \
    "}" \
    ""]
lappend lines {*}[lrange $body 1 end]

# checks on the copy
if {[llength [source_lines $lines]]} {
    error "$output: still sources a file at line [lindex [source_lines $lines] 0]"
}
set before [llength [exceptions_without_reason [read_lines $sdc]]]
set after [llength [exceptions_without_reason $lines]]
if {$after > $before} {
    error "$output: [expr {$after - $before}] exceptions lost their written reason"
}

set text [join $lines \n]\n
set old ""
if {[file exists $output]} {
    set channel [open $output]
    set old [read $channel]
    close $channel
}
if {$text ne $old} {
    set channel [open $output.partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $output.partial $output
    puts "standalone_sdc: wrote $output"
}
