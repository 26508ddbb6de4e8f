# Bad input for scripts/measure_channels.tcl: the right column of partitions moved 30 um east, which
# widens each row's channel past 40 um.
foreach name {u_group1 u_group3} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 30.0]}] $y
}
