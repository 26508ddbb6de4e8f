Antennas inside the SRAMs
=========================

A check of the partition's GDS from the run at e415cfe, with a strict copy
of the kit's antenna deck, found a net into a history SRAM's address pin
over the technology LEF's limit, ``g_pin[1].u_history.u_memory.u_macro/A_ADDR[5]``
(net10132) at about 260 on Metal4 against 200, while sign-off's antenna
check passed.

We reproduced it with the project's check (``checks/antenna_gds``, below).
The partition's stages are unchanged from e415cfe to 8bbe561, so we rebuilt
8bbe561's flow at 8 threads from the clock tree stage of the run at
409f2b6, which has the same inputs, and checked its GDS::

    Ant.b_Metal4: 2
      gate at (928.235, 86.010) to (928.365, 86.995), ratio 259.0
      gate at (928.235, 84.410) to (928.365, 84.970), ratio 259.0
    8 violations in 31 antenna rules
    ANTENNA GDS FAIL

Both gates lie inside the SRAM of ``g_pin[1].u_history``, between its
``A_ADDR[5]`` pin (net10132) and its tied ``A_BIST_ADDR[5]`` pin, and the
same two gates are counted again at Metal5, TopMetal1 and TopMetal2, since
the rules are cumulative.

Cause
-----

Sign-off's antenna check is ``check_antennas``, which knows of an SRAM only
what its LEF states, and the flow's ``repair_antennas`` works from the same
figures. The strict deck measures the GDS with the SRAM's own metal and
gates as drawn. The LEF of ``RM_IHPSG13_1P_256x48_c2_bm_bist`` gives
``A_ADDR[5]`` 13.9 um2 of Metal2 inside the macro on a gate of 0.20 um2, a
ratio of about 70 before any route is drawn, so the route's own share of
the limit is much smaller than the router's figures suggest. The flow's
repair works to a ratio margin of 10%, and no single margin fits every pin,
since the SRAM's share differs from pin to pin.

The kit's own ``antenna.drc`` passes most such nets, because it lets any
diffusion on a net raise the limit to that of a protected gate, even one
that only a higher metal joins. The strict copy counts a diffusion for a
layer only when that layer or a lower one joins it to the gate, which is
when it drains the charge of that layer's etch.

Fix
---

The global route stage of both levels now places a diode
(``sg13g2_antennanp``) beside every SRAM input whose net a tie cell does
not drive, and beside every gate that an SRAM output drives
(``flow/common/sram_diodes.tcl``). Tied pins are left out because their
tie cell is legalized beside them as the diode would be, and its own
diffusion joins the net on Metal1. The partition gets 378 diodes. Its
inputs already had a diode beside their one load, and every input other
than the two clocks has exactly one load at placement.

``checks/antenna_gds`` runs the strict deck on the final GDS of each level
(``make check-antenna-gds-partition`` and ``make check-antenna-gds``), and
``make signoff`` runs both. It writes the strict deck at run time from the
kit's, fails if any of the three edits finds nothing to change, and passes
only with no item in any antenna rule. ``make check-antenna-gds-bad`` makes
three small layouts (``tests/cases/antenna_gds/make_gates.py``): a gate on
a 10 x 10 um Metal4 plate with no diode, the same with a diode joined only
on Metal5, and the same with the diode joined on Metal1. The check fails
the first two at 388.8 on Metal4 and passes the third. The kit's own deck
finds nothing in the second.

Results
-------

``make signoff SIGNOFF_RECORD=1`` at 409f2b6 from an empty build, at 8
threads, built the partition with the diodes and signed it off. Its
antenna check on the GDS took 629 s at 4 threads::

    SRAM diodes: 378
    [INFO ANT-0002] Found 0 net violations.
    SIGNOFF PASS tia_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    0 violations in 31 antenna rules
    ANTENNA GDS PASS

==========================================  ===================  ===================
Partition                                   8bbe561 (e415cfe)    409f2b6
==========================================  ===================  ===================
SRAM diodes                                 0                    378
nets over 200 in the strict deck            1 (259.0, Metal4)    0
check_antennas after routing                0                    0
setup, slow, func                           +0.098 ns            +0.230 ns
hold, fast                                  +0.058 ns            +0.052 ns
cell area                                   486,147 um2          487,985 um2
==========================================  ===================  ===================

Not checked
-----------

The top's layout in this run, with the new partition and 254 diodes at its
record banks, got through global routing, detailed routing and the first
ECO round before the run was stopped. After that round it read -0.236 ns
of setup at slow and +0.043 ns of hold at fast on extracted wires, against
-0.140 ns after the first round at c2ee56c, so its closure is open. Its
sign-off and its strict check have not run on any layout::

    partition diodes: 1822
    SRAM diodes: 254
    extracted, after the round, slow: setup -0.2363371787389176 ns, hold 0.13204415712365186 ns
    extracted, after the round, fast: setup 2.0976156960671126 ns, hold 0.04300926403424638 ns
The layout at e415cfe, the last one that signed off at both levels, holds
the partition without the SRAM diodes.
