yosys -import
package require json
source flow/common/kit.tcl
source flow/common/synth_map.tcl
source flow/tia_group/settings.tcl

set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# cell and macro views
set cell_liberty [kit_cell_liberty $synth_corner]
read_liberty -lib -overwrite $cell_liberty
foreach file [kit_macro_liberty $synth_corner $macros] {
    read_liberty -lib -overwrite $file
}

# elaboration
set slang_args [list --threads $thread_count -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach directory [dict get $design inc] {
    lappend slang_args -I$directory
}
foreach macro $macros {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# flattening
# Nets are split before flattening, so that a register keeps its own name rather than that of the
# port it drives in a lower module. Each split is followed by a sort, since splitnets adds wires in
# an order that changed with the folder and read_slang's thread count, and ABC's result with it.
yosys proc
splitnets
sort
flatten
sort

# generic synthesis
# Multipliers are Booth-encoded and carry chains are Kogge-Stone, both for the core clock's period.
synth -booth -top $top -run coarse:fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# Flops are named after the register they hold, so that the scan chain, the constraints and the
# equivalence check find the RTL's names.
splitnets
sort
yosys rename -wire t:*DFF*
opt_clean -purge

# flops and logic
map_to_cells $cell_liberty
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
opt_clean -purge

# reports
tee -o $build_dir/reports/synth_check.txt check
set stat_args [list -liberty $cell_liberty]
foreach file [kit_macro_liberty $synth_corner $macros] {
    lappend stat_args -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
