# SRAM diodes
# An SRAM's own wire on an input pin can take up to 41% of the antenna limit, and neither
# check_antennas nor the repair sees it, so every input gets a diode beside the pin. Every gate that
# an SRAM output drives gets one beside it too, since the driver inside the macro protects a wire
# only from the layer at which it joins. A pin that a tie cell drives is left out, because the tie
# cell is placed beside it and its own diffusion joins the net on Metal1.
proc add_sram_diodes {masters} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $::route_antenna_diode]
    set diodes 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} {
                    set box [$iterm getBBox]
                    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend places [[$load getInst] getLocation]
                    }
                }
            }

            # A dont_touch net refuses a new connection (ODB-0373), so the mark is lifted meanwhile.
            foreach place $places {
                set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$diode findITerm A] connect $net
                $net setDoNotTouch $held
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    puts "SRAM diodes: $diodes"
}
