# IHP SG13G2 views, read in place from the installed kit and flow platform

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
# The cells' Liberty comes from the flow platform, beside their LEF. The kit's own copy is a later
# revision whose delays run up to 0.15 ns longer on a path, and sign-off times with the platform's.
set kit_cell_lib_dir $kit_platform/lib
set kit_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# corners: cell library and SRAM library suffixes
# The SRAMs are characterized at -55 C for the fast corner, against -40 C for the cells.
set kit_corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    typ  {cells typ_1p20V_25C   sram typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc kit_corner_name {corner} {
    return [dict get $::kit_corners $corner cells]
}

proc kit_cell_liberty {corner} {
    return $::kit_cell_lib_dir/sg13g2_stdcell_[dict get $::kit_corners $corner cells].lib
}

proc kit_macro_liberty {corner macros} {
    set files {}
    foreach macro $macros {
        lappend files $::kit_sram_dir/lib/${macro}_[dict get $::kit_corners $corner sram].lib
    }
    return $files
}

proc kit_macro_lefs {macros} {
    set files {}
    foreach macro $macros {
        lappend files $::kit_sram_dir/lef/$macro.lef
    }
    return $files
}

# never mapped or inserted by the tools
# Pads would be taken as buffers, sighold is a bus keeper, and the plain clock gates are kept for
# instantiation by the clock_gate wrapper.
set kit_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_site CoreSite
