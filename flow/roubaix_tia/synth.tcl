yosys -import
package require json
source flow/common/kit.tcl
source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/views.tcl

set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
file mkdir $build_dir/reports

# cell, pad, bank and partition views
# The partition's own SRAMs are read too, because its RTL is parsed with the rest.
set libraries [top_liberty $synth_corner]
set partition_macros [lsearch -all -inline -not -exact [dict get $design macros] $group_master]
foreach file [lsort -unique [concat $libraries [kit_macro_liberty $synth_corner $partition_macros]]] {
    read_liberty -lib -overwrite $file
}

# elaboration
# The partition stands as the black box of its Liberty view, so the file that defines it is left out.
set files {}
foreach file [dict get $design files] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*module\\s+$group_master\\M" $text]} {
        lappend files $file
    }
}
set slang_args [list --threads $thread_count -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach directory [dict get $design inc] {
    lappend slang_args -I$directory
}
foreach macro [dict get $design macros] {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# generic synthesis
# Each module is mapped on its own and flattened last, so that every cell keeps its module's name
# for placement and for the path reports. The top's modules meet at registers. Constants and
# unread ports are carried across the module boundaries (-hieropt) before mapping: the window array
# ties four of every six mask bits low, and without that the record queue kept 512 registers for them.
yosys proc
synth -top $top -hieropt -run coarse:fine
synth -top $top -hieropt -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# Flops are named after their registers, for the constraints, scan and equivalence. Each split is
# sorted, as in the partition's script, so that the netlist does not depend on the folder.
splitnets
sort
yosys rename -wire t:*DFF*
opt_clean -purge

# flops and logic
# The top maps with ABC's &nf at the clock period, which recovers area, where the partition's delay
# script duplicates logic for speed. The top's own logic was 54,941 cells that way, over the
# specification's 48,000, and is about 45,200 with &nf, at nearly the same placed slack.
set cell_liberty [kit_cell_liberty $synth_corner]
set dont_use_args {}
foreach cell $kit_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_abc_driver"
puts $constraints "set_load $synth_abc_load_ff"
close $constraints
set abc_script "+strash;&get,-n;&fraig,-x;&put;dc2;strash;&get,-n;&dch,-f;&nf,{D};&put"
abc -script $abc_script -liberty $cell_liberty {*}$dont_use_args \
    -constr $build_dir/abc.constr -D $synth_abc_period_ps
opt_clean -purge
yosys rename -enumerate -pattern _%_ t:sg13g2_*
flatten
sort
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
opt_clean -purge

# reports
tee -o $build_dir/reports/synth_check.txt check
set stat_args {}
foreach file $libraries {
    lappend stat_args -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# own cells: pads, banks and partitions aside, and buffers and ties counted apart
proc count {pattern} {
    return [lindex [tee -q -s result.string select -count {*}$pattern] 0]
}
set all [count t:*]
set pads [count t:sg13g2_IOPad*]
set blocks [count [list t:RM_IHPSG13_* t:$group_master]]
set buffers [count {t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count {t:sg13g2_*df* t:sg13g2_dl*}]
set channel [open $build_dir/reports/synth_cells.txt w]
foreach {name value} [list \
        cells [expr {$all - $pads - $blocks}] \
        logic_cells [expr {$all - $pads - $blocks - $buffers}] \
        flops $flops \
        buffers_and_ties $buffers \
        pads $pads \
        macros $blocks] {
    puts $channel [format "%-18s %d" $name $value]
}
close $channel
puts [exec cat $build_dir/reports/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
