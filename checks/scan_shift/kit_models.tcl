# Run-time copy of the kit's standard cell models for Icarus: tclsh kit_models.tcl OUT
#
# Icarus refuses the kit's specify blocks, and without them the delayed_* nets of the timing checks
# are undriven, so both go and each cell reads its own pins. Every register and latch output then
# gets 0.1 ns, because with zero-delay cells a flop behind a deeper clock tree takes the bit that
# its neighbour has just launched, and a chain loses bits.

set out [lindex $argv 0]
if {$out eq "" || ![info exists ::env(PDK_ROOT)]} {
    puts stderr "usage: tclsh kit_models.tcl OUT, with PDK_ROOT set"
    exit 1
}
set source $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
if {![file isfile $source]} {
    puts stderr "kit_models: $source is missing"
    exit 1
}
set handle [open $source]
set text [read $handle]
close $handle

# specify blocks and delayed pins
set lines {}
set in_specify 0
foreach line [split $text \n] {
    if {[regexp {^\s*specify\s*$} $line]} {
        set in_specify 1
    } elseif {[regexp {^\s*endspecify\s*$} $line]} {
        set in_specify 0
    } elseif {!$in_specify && ![regexp {^\s*wire delayed_} $line]} {
        lappend lines [regsub -all {\mdelayed_(\w+)} $line {\1}]
    }
}

# output delay of every register and latch
set modules 0
set delayed 0
set result {}
set cell {}
foreach line $lines {
    lappend cell $line
    if {[regexp {^\s*endmodule} $line]} {
        set body [join $cell \n]
        if {[regexp {\mihp_(dff|latch)\w*\s*\(\s*int_fwire_IQ\M} $body]} {
            set count [regsub -all {\m(buf|not)\s*\(\s*(\w+)\s*,\s*int_fwire_IQ\s*\)} $body {\1 #0.1 (\2, int_fwire_IQ)} body]
            if {$count == 0} {
                puts stderr "kit_models: no output gate found in [lindex [regexp -inline {module\s+(\w+)} $body] 1]"
                exit 1
            }
            incr modules
            incr delayed $count
        }
        lappend result $body
        set cell {}
    }
}
lappend result {*}$cell
set result [join $result \n]\n

if {[string first specify $result] >= 0 || [string first delayed_ $result] >= 0 || $modules == 0} {
    puts stderr "kit_models: the kit's model file has changed form, $modules sequential cells found"
    exit 1
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $result
close $handle
puts "kit_models: $modules sequential cells with output delay ($delayed gates), written to $out"
