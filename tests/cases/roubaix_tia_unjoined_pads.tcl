# The core supply pads as the ring's -connect_to_pads left them: no strap over a pad.
set pad_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        lappend pad_boxes [$inst getBBox]
    }
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "RING"} continue
            foreach box $pad_boxes {
                if {[$sbox xMin] <= [$box xMax] && [$box xMin] <= [$sbox xMax] && [$sbox yMin] <= [$box yMax] && [$box yMin] <= [$sbox yMax]} {
                    odb::dbSBox_destroy $sbox
                    break
                }
            }
        }
    }
}
