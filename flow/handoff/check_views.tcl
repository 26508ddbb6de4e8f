# Read-back of the hand-off's abstracts: both levels' LEF and Liberty on top of the kit's views
source flow/common/kit.tcl
source flow/handoff/check_session.tcl

set folder $::env(CHECK_DIR)
set corners {slow typ fast}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# kit views
kit_read "tech LEF" {read_lef $kit_tech_lef}
kit_read "cell LEF" {read_lef $kit_cell_lef}
foreach file [kit_macro_lefs $macros] {
    kit_read "SRAM LEF [file tail $file]" {read_lef $file}
}
foreach file [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $kit_platform/lef/bondpad_70x70.lef] {
    kit_read "pad LEF [file tail $file]" {read_lef $file}
}

# abstracts
foreach level {tia_group roubaix_tia} {
    set file $folder/$level.lef
    if {![handoff_read "LEF $level.lef" {read_lef $file}]} {
        continue
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        miss "$level.lef holds no macro $level"
        continue
    }
    set pins {}
    set all_pins {}
    foreach mterm [$master getMTerms] {
        lappend all_pins [$mterm getName]
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    set lef_pins($level) [lsort $pins]
    set lef_all_pins($level) [lsort $all_pins]
    read_ok [format "%s.lef: macro %s, %.3f by %.3f um, %d signal pins" $level $level \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $pins]]
}

# timing models
define_corners {*}$corners
foreach level {tia_group roubaix_tia} {
    foreach corner $corners {
        set name ${level}_[kit_corner_name $corner]
        set file $folder/$name.lib
        if {![handoff_read "Liberty $name.lib" {read_liberty -corner $corner $file}]} {
            continue
        }
        set cell [get_lib_cells -quiet $name/$level]
        if {$cell eq ""} {
            miss "$name.lib holds no cell $level in a library $name"
            continue
        }
        set pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            if {![$pin is_bus] && ![$pin is_bundle]} {
                lappend pins [get_name $pin]
            }
        }
        set arc_sets [$cell timing_arc_sets]
        read_ok "$name.lib: cell $level, [llength $pins] signal pins, [llength $arc_sets] timing arc sets"
        if {![llength $arc_sets]} {
            miss "$name.lib: cell $level has no timing arcs"
        }
        # The timing model keeps the supply pins as plain pins.
        if {[info exists lef_all_pins($level)] && [lsort $pins] ne $lef_all_pins($level)} {
            miss "$name.lib: its pins differ from those of $level.lef"
        }
    }
}

# pins for the netlist sessions
set channel [open $::env(CHECK_PINS) w]
foreach level {tia_group roubaix_tia} {
    if {[info exists lef_pins($level)]} {
        puts $channel "$level $lef_pins($level)"
    }
}
close $channel

finish views
