# Pads and partitions on top of the kit's views

proc pad_liberty {corner} {
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $::pad_corners $corner].lib
}

proc group_liberty {corner} {
    return $::group_views/${::group_master}_[kit_corner_name $corner].lib
}

proc top_liberty {corner} {
    return [list [kit_cell_liberty $corner] [pad_liberty $corner] {*}[kit_macro_liberty $corner $::macros] [group_liberty $corner]]
}

proc read_top_views {} {
    read_views $::macros
    foreach file $::pad_lefs {
        read_lef $file
    }
    read_lef $::group_views/$::group_master.lef
}

proc read_top_libraries {corners} {
    read_libraries $corners $::macros
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$corner_args [pad_liberty $corner]
        read_liberty {*}$corner_args [group_liberty $corner]
    }
}

# module of an instance: the first level of its name, without an array index
proc module_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^([^./]+)[./]} $name -> first]} {
        return [regsub {\[\d+\]$} $first {}]
    }
    return $name
}
