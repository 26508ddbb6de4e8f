# Flops and logic mapped to the kit's cells. The delay script maps for the clock period (map -B
# with buffering and sizing), since the default script gives much slower logic on this kit.
proc abc_script {file} {
    # The script goes inline, because ABC fills in the delay target {D} only there.
    set channel [open $file]
    set script +[string map {" " ,} [join [split [string trim [read $channel]] \n] \;]]
    close $channel
    return $script
}

proc map_to_cells {cell_liberty} {
    set dont_use_args {}
    foreach cell $::kit_dont_use {
        lappend dont_use_args -dont_use $cell
    }
    dfflibmap -liberty $cell_liberty {*}$dont_use_args
    opt

    setundef -zero
    set constraints [open $::build_dir/abc.constr w]
    puts $constraints "set_driving_cell $::synth_abc_driver"
    puts $constraints "set_load $::synth_abc_load_ff"
    close $constraints

    set abc_args [list -liberty $cell_liberty {*}$dont_use_args -constr $::build_dir/abc.constr -D $::synth_abc_period_ps]
    if {![info exists ::synth_abc_delay_registers]} {
        abc -script [abc_script flow/common/abc_delay.script] {*}$abc_args
        return
    }

    # delay cones
    # A level that names its critical registers maps only their input cones with the delay script,
    # back through the generic gates to the nearest flop, macro or port, and the rest of its logic
    # with its own script at the same delay target.
    set registers {}
    foreach pattern $::synth_abc_delay_registers {
        lappend registers n:$pattern
        if {[llength $registers] > 1} {
            lappend registers %u
        }
    }
    set gates {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
    select -set delay_registers {*}$registers t:sg13g2_* %i
    select -set delay_cones @delay_registers %ci1:+\[D\] %ci*:+[join $gates ,] t:\$_*_ %i
    tee -o $::build_dir/reports/synth_delay_cones.txt select -count @delay_registers
    tee -a $::build_dir/reports/synth_delay_cones.txt select -count @delay_cones
    abc -script [abc_script flow/common/abc_delay.script] {*}$abc_args @delay_cones

    # rest of the logic
    abc -script [abc_script $::synth_abc_area_script] {*}$abc_args
}
