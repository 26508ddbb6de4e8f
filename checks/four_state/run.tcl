# Four-state reset simulation of one level's final netlist in Icarus, run from rules.mk beside it

set script_dir [file dirname [file normalize [info script]]]
set scan_dir [file join [file dirname $script_dir] scan_shift]
source $scan_dir/netlist.tcl

proc fail {message} {
    puts "four-state: $message"
    puts "FOUR STATE FAIL"
    exit 1
}

set run [netlist::open_run $argv]
dict with run {}

# probes: control outputs are judged, data outputs only noted
set partition_control {ev_valid drained cfg_ack cfg_err st_overflow cap_toggle anchor_taken marker_gray scan_out}
set partition_data {ev_time ev_pin ev_pol ev_width wm_time cfg_rdata}
set probes {}
if {$level eq "tia_group"} {
    foreach port $partition_control {
        lappend probes [list $port 1 dut.$port]
    }
    foreach port $partition_data {
        lappend probes [list $port 0 dut.$port]
    }
} else {
    set pads [netlist::instances $modules roubaix_tia sg13g2_IOPad*Out*]
    if {[llength $pads] == 0} {
        fail "the top has no output pads"
    }
    foreach pad [lsort -dictionary -index 1 $pads] {
        set name [lindex $pad 1]
        lappend probes [list "$name.c2p" 1 "dut.[netlist::reference $name].c2p"]
    }
    set groups [netlist::instances $modules roubaix_tia tia_group]
    for {set g 0} {$g < 4} {incr g} {
        if {[list tia_group u_group$g] ni $groups} {
            fail "the top has no tia_group instance u_group$g"
        }
        foreach port $partition_control {
            lappend probes [list u_group$g.$port 1 dut.u_group$g.$port]
        }
        foreach port $partition_data {
            lappend probes [list u_group$g.$port 0 dut.u_group$g.$port]
        }
    }
}

set handle [open $out/probes.svh w]
puts $handle "initial begin"
set index 0
foreach probe $probes {
    lassign $probe name judged reference
    puts $handle "  probe_name\[$index\] = \"$name\";"
    puts $handle "  probe_judged\[$index\] = $judged;"
    incr index
}
puts $handle "  probes = $index;"
puts $handle "end\n"
puts $handle "always @(negedge core_clk) begin"
puts $handle "  if (checking) begin"
puts $handle "    samples++;"
set index 0
foreach probe $probes {
    set reference [lindex $probe 2]
    puts $handle "    if (^($reference) === 1'bx) unknown($index, \$sformatf(\"%0b\", $reference));"
    incr index
}
puts $handle "  end"
puts $handle "end"
close $handle

# models
if {[catch {exec [info nameofexecutable] $scan_dir/kit_models.tcl $out/sg13g2_stdcell.v >@ stdout} message]} {
    fail "cell models: $message"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list $out/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
if {[catch {lappend models {*}[netlist::sram_models $modules]} message]} {
    fail $message
}
if {$level eq "roubaix_tia"} {
    lappend models $kit/sg13g2_io/verilog/sg13g2_io.v
    lappend models {*}[netlist::bond_pad_models $modules $level $out/bond_pads.v]
}

# compile and run
set bench $script_dir/${level}_four_state_tb.sv
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -I $out -I $script_dir -s ${level}_four_state_tb -o $out/four_state.vvp $bench {*}$netlists {*}$models >& $out/compile.log}]} {
    puts [exec tail -n 20 $out/compile.log]
    fail "compilation failed, see $out/compile.log"
}
catch {exec vvp -n $out/four_state.vvp >& $out/simulation.log}
set handle [open $out/simulation.log]
set lines [split [string trim [read $handle]] \n]
close $handle

set report [open $out/report.txt w]
proc note {line} {
    puts $line
    puts $::report $line
}
note "four-state reset simulation of $level, netlists [join $netlists {, }]"
foreach line $lines {
    if {[regexp {: unknown in |outputs judged|nothing was judged} $line]} {
        note $line
    }
}
note "runtime [expr {[clock seconds] - $start}] s"
set verdict [lsearch -inline -regexp $lines {^FOUR STATE (PASS|FAIL)$}]
if {$verdict eq "FOUR STATE PASS"} {
    note $verdict
    close $report
    exit 0
}
if {$verdict eq ""} {
    puts [join [lrange $lines end-10 end] \n]
    note "the simulation ended without a verdict, see $out/simulation.log"
}
note "FOUR STATE FAIL"
close $report
exit 1
