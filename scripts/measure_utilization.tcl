# Starting utilization of a level, (standard cells + macros) / core area, of the database that
# global placement starts from, and, where one is given, of the placer's result with its buffers.
source flow/$::env(LEVEL)/settings.tcl

proc utilization_of {block} {
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    if {$core_area <= 0} {
        puts "utilization of $::level: no core in the database"
        exit 1
    }
    puts [format "  standard cells  %6d  %10.0f um2" $count $cells]
    puts [format "  macros                  %10.0f um2" $macros]
    puts [format "  core  %.2f x %.2f um  %10.0f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
    return [expr {100.0 * ($cells + $macros) / $core_area}]
}

read_db $::env(CHECK_DB)
puts "utilization of $level as global placement starts ($::env(CHECK_DB))"
set starting [utilization_of [ord::get_db_block]]
puts [format "  utilization  %.1f %%, target %.1f %%" $starting [expr {100.0 * $floorplan_utilization}]]

if {[info exists ::env(CHECK_PLACED_DB)] && $::env(CHECK_PLACED_DB) ne ""} {
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $::env(CHECK_PLACED_DB)
    puts "utilization of $level after global placement, with the placer's buffers ($::env(CHECK_PLACED_DB))"
    puts [format "  utilization  %.1f %%" [utilization_of [[$placed getChip] getBlock]]]
}
