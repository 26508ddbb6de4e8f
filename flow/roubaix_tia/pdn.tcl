source flow/roubaix_tia/settings.tcl
source flow/common/openroad.tcl
source flow/roubaix_tia/views.tcl

read_checkpoint floorplan

# supply nets
# The pads' own supplies were joined at the floorplan.
connect_core_supplies

# core grid
# A ring on TopMetal1 and TopMetal2 takes the supply pads. TopMetal2 straps cross the whole die,
# over the partitions too, and TopMetal1 straps bring them down to the Metal1 rails of the band
# and the channels.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width \
    -spacings $pdn_ring_spacing -core_offsets $pdn_ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_band_strap_width -pitch $pdn_band_strap_pitch \
    -offset [expr {$pdn_band_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_top_strap_width -pitch $pdn_top_strap_pitch \
    -offset [expr {$pdn_top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Each partition brings its supplies up to TopMetal1 straps, which the core grid's TopMetal2 straps
# cross, so its grid holds only the vias between them.
define_pdn_grid -name partitions -macro -cells $group_master -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan_group_halo]
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# record banks
# A bank's supplies stand upright on Metal4, crossed here by Metal5 stripes. The core grid's
# TopMetal1 straps then land on the stripes.
define_pdn_grid -name banks -macro -cells $macros -voltage_domains CORE \
    -halo [lrepeat 4 2.0] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $pdn_bank_strap_width -pitch $pdn_bank_strap_pitch \
    -offset [expr {$pdn_bank_strap_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

report_stage pdn
save_checkpoint pdn
