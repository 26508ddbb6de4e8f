source flow/tia_group/settings.tcl
source flow/common/openroad.tcl
source flow/common/scan_chain.tcl

read_checkpoint pdn
read_libraries $place_corners $macros
read_constraints $flow_sdc
set_parasitics
set_routing
set_dont_use $kit_dont_use

# port buffers
buffer_ports -buffer_cell $place_port_buffer

# global placement
# The timing-driven placer keeps the buffers of its own repair, placed with the rest; without them
# the later repair left paths of the merge 10 ns short.
set placement_args [list -density $place_density]
if {$place_timing_driven} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# scan chain
set chain [scan_chain::stitch scan_in scan_out scan_en $scan_clock_order [ord::microns_to_dbu $scan_band]]
puts "scan chain: $chain"

# test inputs
# buffer_ports leaves out inputs under case analysis, so these get their buffer beside the pin here.
foreach port $place_held_inputs {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $place_port_buffer -net [[$bterm getNet] getName] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name input_$port -net_name ${port}_buffered
}
global_connect
save_checkpoint global_place

# repair
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
# Setup is repaired here with some margin, because legalization and the clock tree take some back.
if {$place_repair_timing} {
    repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
}

# legal placement
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect

report_stage place
report_paths place
save_checkpoint place
