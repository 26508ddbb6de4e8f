source flow/tia_group/settings.tcl
source flow/common/openroad.tcl

read_checkpoint scan

# supply nets
connect_core_supplies

# core grid
# Metal1 rails under the rows, joined straight to TopMetal1 straps, which are the partition's supply
# pins for the top's TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width -pitch $pdn_strap_pitch \
    -offset $pdn_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pdn_strap_layer]

# SRAM grids
# The SRAMs bring their supplies up on upright Metal4 pins, which Metal5 stripes cross. The
# TopMetal1 straps of the core grid then land on those stripes.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_strap_width -pitch $pdn_macro_strap_pitch \
    -offset $pdn_macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 Metal5]
add_pdn_connect -grid sram -layers [list Metal5 $pdn_strap_layer]

pdngen

report_stage pdn
save_checkpoint pdn
