# Scan shift simulation of one level's final netlist in Verilator, run from rules.mk beside it

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/netlist.tcl

proc fail {message} {
    puts "scan shift: $message"
    puts "SCAN SHIFT FAIL"
    exit 1
}

set run [netlist::open_run $argv {verilator yosys}]
dict with run {}

set partition_flops [netlist::count $modules tia_group netlist::is_scan_flop]
set partition_latches [netlist::count $modules tia_group netlist::is_latch]
set chains {}
if {$level eq "tia_group"} {
    lappend chains [list "scan_in to scan_out" $partition_flops $partition_latches]
} else {
    set groups [netlist::instances $modules roubaix_tia tia_group]
    for {set g 0} {$g < 4} {incr g} {
        if {[list tia_group u_group$g] ni $groups} {
            fail "the top has no tia_group instance u_group$g"
        }
        lappend chains [list "scan_in\[$g\] to scan_out\[$g\] through u_group$g" $partition_flops $partition_latches]
    }
    lappend chains [list "scan_in\[4\] to scan_out\[4\] through the top" \
        [netlist::count $modules roubaix_tia netlist::is_scan_flop] [netlist::count $modules roubaix_tia netlist::is_latch]]
}

set report [open $out/report.txt w]
proc note {line} {
    puts $line
    puts $::report $line
}
note "scan shift of $level, netlists [join $netlists {, }]"
set plusargs {}
set index 0
set empty 0
foreach chain $chains {
    lassign $chain path flops latches
    note [format "chain %d: %s, %d scan flops, %d lockup latches" $index $path $flops $latches]
    if {$flops == 0} {
        note "chain $index has no scan flops in the netlist"
        set empty 1
    }
    lappend plusargs +chain${index}_flops=$flops
    incr index
}

# models
if {[catch {set srams [netlist::sram_models $modules]} message]} {
    fail $message
}
if {[catch {exec [info nameofexecutable] $script_dir/verilator_models.tcl $out/models {*}$srams >@ stdout} message]} {
    fail "cell models: $message"
}
set models [list $out/models/sg13g2_stdcell.v]
foreach file $srams {
    lappend models $out/models/[file tail $file]
}
if {$level eq "roubaix_tia"} {
    lappend models $out/models/sg13g2_io.v
}
lappend models {*}[netlist::bond_pad_models $modules $level $out/bond_pads.v input]

# compile
# Warnings other than lint and style stop the build.
set bench [list $script_dir/${level}_scan_tb.sv $script_dir/scan_chain_check.sv $script_dir/shift_inputs.sv]
set compile_start [clock seconds]
if {[catch {exec verilator --binary --timing --timescale 1ns/10ps -DFUNCTIONAL \
        -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        -j 4 --threads 1 --top-module ${level}_scan_tb --Mdir $out/model -o scan \
        {*}$bench {*}$netlists {*}$models >& $out/compile.log}]} {
    puts [exec tail -n 20 $out/compile.log]
    fail "compilation failed, see $out/compile.log"
}
set compile_time [expr {[clock seconds] - $compile_start}]

# run
# Every register and memory starts from random bits, so no chain can pass on a lucky power-up state.
# The seed is fixed to make a failure repeatable.
set seed 1955
note "initial state: random, seed $seed"
set simulation_start [clock seconds]
catch {exec $out/model/scan {*}$plusargs +verilator+rand+reset+2 +verilator+seed+$seed >& $out/simulation.log}
set simulation_time [expr {[clock seconds] - $simulation_start}]
set handle [open $out/simulation.log]
set lines [split [string trim [read $handle]] \n]
close $handle
foreach line $lines {
    if {[regexp {^(chain \d+|  chain \d+|functional inputs:)} $line]} {
        note $line
    }
}
note "runtime [expr {[clock seconds] - $start}] s, of which compile $compile_time s and simulation $simulation_time s"
set verdict [lsearch -inline -regexp $lines {^SCAN SHIFT (PASS|FAIL)$}]
set inputs [lsearch -inline -regexp $lines {^functional inputs: .*: (pass|FAIL)$}]
if {$verdict ne "" && $inputs eq ""} {
    note "the bench gave no line on its functional inputs"
}
if {$verdict eq "SCAN SHIFT PASS" && [string match "*: pass" $inputs] && [lsearch -regexp $lines {: FAIL$}] < 0 && !$empty} {
    note $verdict
    close $report
    exit 0
}
if {$verdict eq ""} {
    puts [join [lrange $lines end-10 end] \n]
    note "the simulation ended without a verdict, see $out/simulation.log"
}
note "SCAN SHIFT FAIL"
close $report
exit 1
