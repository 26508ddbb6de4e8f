# Run-time models of the kit's cells for Verilator: tclsh verilator_models.tcl OUT [MODEL ...]
#
# Verilator takes no UDPs, so the standard cells come from the functions in the kit's Liberty, which
# Yosys turns into plain Verilog. Yosys skips the two clock gates, whose state is a statetable, so
# their models are written here from that table. The pad models and any further kit models given
# are copied without their specify blocks.

set out [lindex $argv 0]
set others [lrange $argv 1 end]
if {$out eq "" || ![info exists ::env(PDK_ROOT)]} {
    puts stderr "usage: tclsh verilator_models.tcl OUT \[MODEL ...\], with PDK_ROOT set"
    exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set pads $kit/sg13g2_io/verilog/sg13g2_io.v
foreach file [list $liberty $pads {*}$others] {
    if {![file isfile $file]} {
        puts stderr "verilator_models: $file is missing"
        exit 1
    }
}
file mkdir $out

proc read_file {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# dict: module name -> text, for a file of whole modules
proc modules {text} {
    set found {}
    foreach piece [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        if {[regexp {\mmodule\s+(\w+)} $piece -> name]} {
            dict set found $name "[string range $piece [string first module $piece] end]endmodule"
        }
    }
    return $found
}

# Specify blocks hold only timing, which this simulation has none of. Verilator 5.046 warns about
# them under a name that 5.032 refuses as an option, so they go.
proc without_specify {text} {
    set lines {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^\s*specify\M} $line]} {
            set inside 1
        }
        if {!$inside} {
            lappend lines $line
        }
        if {[regexp {^\s*endspecify\M} $line]} {
            set inside 0
        }
    }
    return [join $lines \n]
}

proc write_file {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# standard cells
if {[catch {exec yosys -q -l $out/yosys.log -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/liberty_cells.v"} message]} {
    puts stderr "verilator_models: yosys failed: $message"
    exit 1
}
set cells [read_file $out/liberty_cells.v]
set skipped {}
foreach {line name} [regexp -all -inline -line {Ignoring cell (\w+)} [read_file $out/yosys.log]] {
    lappend skipped $name
}
set skipped [lsort -unique $skipped]

# Every flop and latch of the Liberty must come out with a process, or its output would float.
set registers {}
set current ""
foreach line [split [read_file $liberty] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set current $name
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line] && $current ni $registers} {
        lappend registers $current
    }
}
set models [modules $cells]
foreach cell $registers {
    if {![dict exists $models $cell] || ![string match "*always @*" [dict get $models $cell]]} {
        puts stderr "verilator_models: the model of $cell has no register"
        exit 1
    }
}

# clock gates
# GCLK is CLK and a latch that is open while CLK is low, as the statetable has it.
set gates {
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
}
set written [lsort [regexp -all -inline {\msg13g2_\w+gcp_\d+\M} $gates]]
if {$skipped ne $written} {
    puts stderr "verilator_models: Yosys skipped [join $skipped {, }], and models are written for [join $written {, }]"
    exit 1
}
write_file $out/sg13g2_stdcell.v $cells$gates

# pads
# The kit declares every pad pin inout, which Verilator refuses on a net that the bench drives. A
# pad that its cell drives becomes an output, any other an input.
set result {}
foreach module [dict values [modules [without_specify [read_file $pads]]]] {
    if {[regexp {\massign\s+pad\s*=} $module]} {
        set module [regsub {\minout\s+pad\s*;} $module "output pad;"]
    } else {
        set module [regsub {\minout\s+pad\s*;} $module "input pad;"]
    }
    lappend result $module
}
if {[llength $result] == 0} {
    puts stderr "verilator_models: no pad cells in $pads"
    exit 1
}
write_file $out/sg13g2_io.v "`timescale 1ns/10ps\n[join $result \n\n]\n"

# other models
foreach file $others {
    set text [without_specify [read_file $file]]
    if {[regexp {\mspecify\M} $text]} {
        puts stderr "verilator_models: a specify block in $file is left"
        exit 1
    }
    write_file $out/[file tail $file] $text
}

puts "verilator_models: [expr {[dict size $models] + [llength $written]}] standard cells ([llength $registers] with registers, [llength $written] clock gates written here), [llength $result] pad cells and [llength $others] other models, in $out"
