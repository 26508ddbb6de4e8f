# Chip reset from a start state without reset edges, on the RTL in Verilator, run from rules.mk beside it
#   tclsh checks/four_state/reset_start.tcl -out DIR [-mutation CASE -expect fail]
package require json

set out ""
set mutation ""
set expect pass
foreach {option value} $argv {
    switch -- $option {
        -out { set out $value }
        -mutation { set mutation $value }
        -expect { set expect $value }
        default {
            puts stderr "reset start: unknown option $option"
            exit 1
        }
    }
}
if {$out eq "" || $expect ni {pass fail}} {
    puts stderr "usage: tclsh checks/four_state/reset_start.tcl -out DIR \[-mutation CASE -expect fail\]"
    exit 1
}

proc fail {message} {
    puts "reset start: $message"
    puts "RESET START FAIL"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

# kit
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram/verilog
set kit_models [list \
    [need $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v] \
    [need $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v] \
    [need $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v] \
    [need $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
    [need $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v] \
    [need checks/restart/kit_cells.v]]
set liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

file delete -force $out
file mkdir $out
set out [file normalize $out]

# standard cells from their Liberty functions
set cells $out/sg13g2_stdcell.v
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells" >& $out/cells.log}]} {
    fail "cell models failed, see $out/cells.log"
}

# design, or a copy of it with one change
set handle [open [need design.json]]
set design [json::json2dict [read $handle]]
close $handle
set sources [dict get $design files]
foreach source $sources {
    need $source
}

if {$mutation ne ""} {
    source [need $mutation]
    file mkdir $out/design
    set copied {}
    foreach source $sources {
        set target $out/design/[file tail $source]
        file copy $source $target
        lappend copied $target
    }
    set target $out/design/[file tail $change(file)]
    set handle [open $target]
    set text [read $handle]
    close $handle
    set count [regsub -all -- $change(pattern) $text $change(replacement) text]
    if {$count != 1} {
        fail "mutation [file tail $mutation] matches $count places in $change(file), 1 expected"
    }
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
    set sources $copied
    puts "reset start: [file tail $mutation] applied to $change(file)"
}

# build
set bench checks/four_state/roubaix_tia_reset_start_tb.sv
set command [list verilator --binary --timing -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique \
    --top-module roubaix_tia_reset_start_tb -j 2 --Mdir $out/obj -o reset_start \
    $cells {*}$kit_models {*}$sources [need $bench]]
set handle [open $out/build.cmd w]
puts $handle $command
close $handle
puts "reset start: building"
if {[catch {exec {*}$command > $out/build.log 2>@1}]} {
    puts [exec tail -n 20 $out/build.log]
    fail "build failed, see $out/build.log"
}

# run from zero start values
# Random start values would let the reset and result clock nets settle at time zero, which Verilator
# takes for edges, so every register starts at 0 and the bench sets the few that it needs.
set run [list $out/obj/reset_start +verilator+rand+reset+0]
if {$mutation ne ""} {
    lappend run +verilator+noassert
}
set crashed [catch {exec {*}$run > $out/run.log 2>@1}]
set handle [open $out/run.log]
set lines [split [string trim [read $handle]] \n]
close $handle

set report [open $out/report.txt w]
proc note {line} {
    puts $line
    puts $::report $line
}
note "reset start from a state without reset edges[expr {$mutation eq {} ? {} : ", mutation [file tail $mutation]"}]"
foreach line $lines {
    if {[string match "RESET START*" $line]} {
        note $line
    }
}
set verdict [lsearch -inline -regexp $lines {^RESET START (PASS|FAIL)$}]
if {$verdict eq ""} {
    puts [join [lrange $lines end-10 end] \n]
    note "the simulation ended without a verdict, see $out/run.log"
    set verdict "RESET START FAIL"
}
if {$crashed && $verdict eq "RESET START PASS"} {
    note "the simulation exited with an error, see $out/run.log"
    set verdict "RESET START FAIL"
}
close $report

if {$expect eq "pass"} {
    exit [expr {$verdict eq "RESET START PASS" ? 0 : 1}]
}
if {$verdict ne "RESET START FAIL"} {
    puts "reset start: the mutation [file tail $mutation] was not caught"
    exit 1
}
puts "reset start: the mutation [file tail $mutation] was caught, as expected"
