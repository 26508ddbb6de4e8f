# Builds and runs the stop and restart simulation on the RTL or on the netlists.
#   tclsh checks/restart/run.tcl -level rtl|netlist -out DIR [-seed N] [-mutation CASE -expect fail]
package require json

set level ""
set out ""
set seed 1
set mutation ""
set expect pass
foreach {option value} $argv {
    switch -- $option {
        -level { set level $value }
        -out { set out $value }
        -seed { set seed $value }
        -mutation { set mutation $value }
        -expect { set expect $value }
        default {
            puts stderr "restart: unknown option $option"
            exit 1
        }
    }
}
if {$level ni {rtl netlist} || $out eq "" || $expect ni {pass fail}} {
    puts stderr "usage: tclsh checks/restart/run.tcl -level rtl|netlist -out DIR \[-seed N\] \[-mutation CASE -expect fail\]"
    exit 1
}

proc stop {message} {
    puts stderr "restart: $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
    return $path
}

# kit
if {![info exists ::env(PDK_ROOT)]} {
    stop "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram/verilog
set kit_models [list \
    [need $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v] \
    [need $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v] \
    [need $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v] \
    [need $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
    [need $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]]
set liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

file mkdir $out
set out [file normalize $out]

# standard cells from their Liberty functions, shared by every run
set cells build/checks/restart/models/sg13g2_stdcell.v
if {![file isfile $cells] || [file mtime $cells] < [file mtime $liberty]} {
    file mkdir [file dirname $cells]
    exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp" >@ stdout 2>@ stderr
    file rename -force $cells.tmp $cells
}

# design
set handle [open [need design.json]]
set design [json::json2dict [read $handle]]
close $handle

if {$level eq "rtl"} {
    set sources [dict get $design files]
    foreach source $sources {
        need $source
    }
    if {$mutation ne ""} {
        # run-time copy of the RTL with one change
        source [need $mutation]
        set copy $out/design
        file delete -force $copy
        file mkdir $copy/rtl
        set copied {}
        foreach source $sources {
            set target $copy/rtl/[file tail $source]
            file copy $source $target
            lappend copied $target
        }
        set target $copy/rtl/[file tail $change(file)]
        set handle [open $target]
        set text [read $handle]
        close $handle
        set count [regsub -all -- $change(pattern) $text $change(replacement) text]
        if {$count != 1} {
            stop "mutation [file tail $mutation] matches $count places in $change(file), 1 expected"
        }
        set handle [open $target w]
        puts -nonewline $handle $text
        close $handle
        set sources $copied
        puts "restart: [file tail $mutation] applied to $change(file)"
    }
} else {
    set top build/roubaix_tia/final.v
    set sources [list [need $top] [need build/tia_group/final.v]]
    puts "restart: netlists $sources"

    # Bond pads are bare metal and have no model in the kit, so they get an empty module whose
    # pin only listens, since Verilator refuses an inout on an input port.
    set handle [open $top]
    set text [read $handle]
    close $handle
    if {[string first bondpad_70x70 $text] >= 0} {
        file mkdir $out
        set handle [open $out/bond_pads.v w]
        puts $handle "module bondpad_70x70 (pad);"
        puts $handle "  input pad;"
        puts $handle "endmodule"
        close $handle
        lappend sources $out/bond_pads.v
    }
}

# build
set command [list verilator --binary --timing -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    --top-module restart_tb -j 2 --Mdir $out/obj -o restart_sim \
    $cells checks/restart/kit_cells.v {*}$kit_models {*}$sources checks/restart/restart_tb.sv]
set handle [open $out/build.cmd w]
puts $handle $command
close $handle
puts "restart: building the $level simulation"
if {[catch {exec {*}$command > $out/build.log 2>@1}]} {
    puts [exec tail -n 20 $out/build.log]
    stop "build failed, see $out/build.log"
}

# run, from a random start of every register and memory
set run [list $out/obj/restart_sim +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed]
if {$mutation ne ""} {
    # a mutant must be caught at the pins, not by the RTL's own assertions
    lappend run +verilator+noassert
}
set handle [open $out/run.cmd w]
puts $handle $run
close $handle
puts "restart: running seed $seed"
set start [clock seconds]
set crashed [catch {exec {*}$run > $out/run.log 2>@1}]
set seconds [expr {[clock seconds] - $start}]

set handle [open $out/run.log]
set log [read $handle]
close $handle
set summary ""
set verdict ""
foreach line [split $log \n] {
    if {[string match "RESTART stops=*" $line]} {
        set summary $line
    }
    if {[regexp {^RESTART (PASS|FAIL)} $line -> word]} {
        set verdict $word
    }
    if {[string match "RESTART *" $line] && ![string match "RESTART ERROR*" $line]} {
        puts $line
    }
}
puts "restart: $level run took $seconds s, log $out/run.log"

if {$summary eq "" || $verdict eq ""} {
    stop "the simulation ended without its summary (crash or time-out), see $out/run.log"
}
if {$expect eq "pass"} {
    if {$verdict ne "PASS" || $crashed} {
        stop "FAIL"
    }
} else {
    if {$verdict ne "FAIL"} {
        stop "the mutation [file tail $mutation] was not caught"
    }
    puts "restart: the mutation [file tail $mutation] was caught, as expected"
}
