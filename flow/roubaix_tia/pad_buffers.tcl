source flow/roubaix_tia/settings.tcl
source flow/roubaix_tia/layout.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl
source flow/roubaix_tia/repair.tcl

read_checkpoint clock_skew
read_top_libraries $layout_corners
open_layout
set block [ord::get_db_block]

# net names
rename_instance_nets

# extracted timing
write_corner_parasitics $build_dir/pad_buffers_start $finish_extraction_rules $capacitance_scale
foreach corner $layout_corners {
    read_spef -corner $corner $build_dir/pad_buffers_start_$corner.spef
}
unset_case_analysis $place_held_inputs
report_corner_slack "before the buffers"

# pad inputs on long wires
# A pad's core-side output is held to 1.2 ns of slew, and repair_design in the ECO rounds cannot
# split a routed wire, since it weighs no wire of its own (the spi_mosi pad drove 1.5 mm to its
# synchronizer at 1.30 ns). Every pad output over 1.0 ns gets a buf_8 at its pin, which takes
# over the wire.
set slow_pads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "p2c"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > 1.0} {
            puts [format "%s/%s: %.3f ns" [$inst getName] [[$iterm getMTerm] getName] $slew]
            lappend slow_pads $iterm
        }
    }
}
set index 0
foreach iterm $slow_pads {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location $location \
        -buffer_name pad_buffer_$index -net_name pad_buffer_${index}_out
    incr index
}
puts "pad outputs given a buffer: $index"

# With no buffer the routed database stands as it is, since a new route would only move its wires.
# The extraction above took the router's patches out of this session's copy, whose saved checkpoint
# broke Metal2 to Metal4 minimum area 19,300 times at sign-off, so the round's own file is kept.
if {$index == 0} {
    file copy -force $build_dir/clock_skew.odb $build_dir/pad_buffers.odb.partial
    file rename -force $build_dir/pad_buffers.odb.partial $build_dir/pad_buffers.odb
    exit
}

place_new_cells pad_buffer_*
route_again pad_buffers
report_corner_slack "extracted, after the buffers"
set report $build_dir/reports/pad_buffers_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
lassign [electrical_violations $report] electrical_end pad_end
puts "after the buffers: $electrical_end electrical violations in the core, $pad_end at pad pins"
