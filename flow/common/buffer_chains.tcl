# chains of one-input rebuffer cells

proc next_in_chain {inst rebuffers} {
    set net [[$inst findITerm X] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 2 || [llength [$net getBTerms]]} {
        return ""
    }
    foreach iterm $loads {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $rebuffers $name]} {
            return $name
        }
    }
    return ""
}
# Setup repair can string dozens of rebuffer cells on a side path, which then fails on their own
# delay (39 of them, 4.3 ns, ahead of u_merge.wm_time[32]). This names every rebuffer cell in a
# chain of three or more.
proc buffer_chains {block} {
    set rebuffers {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set rebuffers [$inst getName] $inst
        }
    }
    set chained {}
    dict for {name inst} $rebuffers {
        set chain [list $name]
        while {[set next [next_in_chain [dict get $rebuffers [lindex $chain end]] $rebuffers]] ne ""
                && $next ni $chain} {
            lappend chain $next
        }
        if {[llength $chain] >= 3} {
            foreach link $chain {
                dict set chained $link 1
            }
        }
    }
    return [dict keys $chained]
}
