# Read-back of one level's netlist with its parasitics and one mode's constraints, at one corner
source flow/common/kit.tcl
source flow/handoff/check_session.tcl

set folder $::env(CHECK_DIR)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# The level's settings name its SRAMs and pads. The partition's views come from the hand-off.
source flow/$level/settings.tcl
set group_views $folder
if {$level eq "roubaix_tia"} {
    source flow/roubaix_tia/views.tcl
}

# views
kit_read "tech LEF" {read_lef $kit_tech_lef}
kit_read "cell LEF" {read_lef $kit_cell_lef}
foreach file [kit_macro_lefs $macros] {
    kit_read "SRAM LEF [file tail $file]" {read_lef $file}
}
if {$level eq "roubaix_tia"} {
    foreach file $pad_lefs {
        kit_read "pad LEF [file tail $file]" {read_lef $file}
    }
    handoff_read "LEF tia_group.lef" {read_lef $folder/tia_group.lef}
}
# One corner a session: with several, the generated clocks' latencies mix the corners.
foreach file [list [kit_cell_liberty $corner] {*}[kit_macro_liberty $corner $macros]] {
    kit_read "Liberty [file tail $file]" {read_liberty $file}
}
if {$level eq "roubaix_tia"} {
    kit_read "Liberty [file tail [pad_liberty $corner]]" {read_liberty [pad_liberty $corner]}
    handoff_read "Liberty [file tail [group_liberty $corner]]" {read_liberty [group_liberty $corner]}
}

# netlist
if {![handoff_read "netlist $level.v" {read_verilog $folder/$level.v}]} {
    finish "$level $mode $corner"
    exit
}
# Bond pads, pad fillers and corners are layout alone, so they have no Liberty.
set layout_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[string match COVER* $type] || $type eq "PAD_SPACER" || [string match ENDCAP* $type]} {
            lappend layout_only [$master getName]
        }
    }
}
set allowed [lmap master $layout_only {string cat "LEF master $master has no liberty cell."}]
set views [expr {$level eq "roubaix_tia" ? "the kit's cells, the SRAMs, the pads and the partition" : "the kit's cells and the SRAMs"}]
if {![handoff_read "link of $level against $views" {link_design $level} $allowed]} {
    finish "$level $mode $corner"
    exit
}
set block [ord::get_db_block]
set counts {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
}
set unmodelled {}
dict for {master count} $counts {
    if {[get_lib_cells -quiet */$master] ne ""} {
        continue
    }
    if {$master in $layout_only} {
        dict set physical $master $count
    } else {
        lappend unmodelled "$master ($count)"
    }
}
read_ok "$level.v: [llength [$block getInsts]] instances of [dict size $counts] cells, [llength [$block getBTerms]] ports"
if {[dict size $physical]} {
    note "$level.v: layout-only cells without Liberty: [join [lmap {master count} $physical {string cat "$master ($count)"}] {, }]"
}
if {[llength $unmodelled]} {
    miss "$level.v: cells without Liberty: [join $unmodelled {, }]"
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
puts "check: ports $level [lsort $ports]"

# parasitics
handoff_read "parasitics ${level}_$corner.spef" {read_spef $folder/${level}_$corner.spef}

# constraints
# Every file that the constraints source is recorded, since a hand-off file must source none.
set sourced {}
trace add execution source enter [list apply {{command operation} {
    upvar #0 sourced sourced
    lappend sourced [lindex $command end]
}}]
set sdc_read [handoff_read "constraints $level.$mode.sdc" {read_sdc $folder/$level.$mode.sdc}]
trace remove execution source enter [lindex [trace info execution source] 0 1]
foreach file $sourced {
    miss "$level.$mode.sdc sources $file"
}
if {$sdc_read} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    read_ok "$level.$mode.sdc: clocks [join $clocks {, }]"
    if {![llength $clocks]} {
        miss "$level.$mode.sdc defines no clock"
    }
    note [format "%s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $level $mode $corner \
        [worst_slack -max] [worst_slack -min]]
}

finish "$level $mode $corner"
