# Flops and logic mapped to the kit's cells. The delay script maps for the clock period (map -B
# with buffering and sizing), since the default script gives much slower logic on this kit.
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

    # The script goes inline, because ABC fills in the delay target {D} only there.
    set channel [open flow/common/abc_delay.script]
    set abc_script +[string map {" " ,} [join [split [string trim [read $channel]] \n] \;]]
    close $channel
    abc -script $abc_script -liberty $cell_liberty {*}$dont_use_args \
        -constr $::build_dir/abc.constr -D $::synth_abc_period_ps
}
