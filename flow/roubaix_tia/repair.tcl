# A net that bears an instance's name stops the sign-off's netlist reader, and its SPEF pins are
# read as the instance's. The clock tree's balance delays were made so, and their nets take a
# suffix.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_out
            puts "net $name renamed ${name}_out"
        }
    }
}

# Electrical violations in a report, as the core's and the pads'. A pad's own pin carries the
# board load, which no repair in the core can change, so only the core's count towards a round.
proc electrical_violations {file} {
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isPad]} {
            dict set pads [string map {\\ ""} [$inst getName]] 1
        }
    }
    set core 0
    set pad 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)/[^/\s]+\s.*\(VIOLATED\)} $line -> inst]} {
            if {[dict exists $pads $inst]} {
                incr pad
            } else {
                incr core
            }
        }
    }
    close $channel
    return [list $core $pad]
}

# Legal placement of the cells that a stage adds, every other cell staying where it is.
proc place_new_cells {pattern} {
    remove_fillers
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Route of a repaired database, saved as the stage's checkpoint and extracted. The routed guides
# no longer meet the ports, whose pad pins the route stage took away, so the incremental global
# route stops at once (GRT-0703), and the whole design is routed again.
proc route_again {stage} {
    set block [ord::get_db_block]

    # old wires
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # global route and fill
    global_route -congestion_report_file $::build_dir/reports/${stage}_congestion.rpt -verbose
    filler_placement $::route_fill_cells
    check_placement
    global_connect

    # detailed route and antennas
    route_with_antenna_repair $stage

    report_stage $stage
    save_checkpoint $stage

    # extracted wires of the result
    # Extraction drops the router's patches, so it follows the checkpoint.
    write_corner_parasitics $::build_dir/$stage $::finish_extraction_rules $::capacitance_scale
    foreach corner $::layout_corners {
        read_spef -corner $corner $::build_dir/${stage}_$corner.spef
    }
}
