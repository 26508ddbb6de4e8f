VSS fingers across the south edge strap
=======================================

The top laid out at 1ef98e2 failed sign-off's IR check on VSS, 1.545%
(18.5 mV) against the top's share of 1.5%, with the worst nodes in the
south half of the die (17 to 18.5 mV) and 9 to 11 mV in the north. VDD read
0.95%, worst in the north.

The cause is in the grid's south edge. The VSS ring is the inner one, and
VDD's widened edge strap (TopMetal2, 24 um) runs the whole width of the die
between it and VSS's first strap, which lies 53 um further north over the
south partitions. The edge rows are only 18.9 um high on this floorplan, so
a second edge strap has no room. The south side of the VSS ring therefore
reached the TopMetal2 grid only where the ring turns north at its east and
west ends, and the south VSS pad's current ran along 1.5 mm of ring each
way first. VDD has the mirror case in the north, but its ring is the outer
one, so it cannot cross the VSS ring there. Its drop is well within the
share.

The pdn stage now draws TopMetal2 fingers, 10 um wide, from the inner ring
across cuts in the other net's edge strap to the inner net's first strap.
A finger sits over one of the inner net's stubs, at least 150 um from the
last, and only where the edge strap has no via within 5 um of the cut.
The cut ends keep 5 um to the finger (TM2.bR). The stage stops if a side
that needs fingers gets none. On this floorplan the south side gets 20 VSS
fingers, and the north side needs none::

   south side: 20 VSS fingers across the VDD edge strap

Measurement
-----------

We took the routed top at 1ef98e2 (from the empty-folder build), removed
every supply wire except the Metal5 fill, rebuilt the grid with the pdn
script under test, and ran sign-off's own IR check on the result
(``signoff run --only ir``, each in its own output folder). With the old
script this reproduces the sign-off figures exactly::

   fail drop/VSS: 1.5452 % (at most 1.5), 18.5 mV at core_clk_delay_1 (1886.95, 1417.28)
   pass drop/VSS: 0.78758 % (at most 1.5), 9.45 mV at max_length19706 (1894.32, 1773.21)
   pass drop/VDD: 0.95883 % (at most 1.5), 11.5 mV at u_group1 (2652.44, 2646)

=====================================  ===============  ===============
Grid on the top at 1ef98e2             VDD              VSS
=====================================  ===============  ===============
old script (as signed off)             0.955% (11.5)    1.545% (18.5)
fingers at least 100 um apart (21)     0.959% (11.5)    0.785% (9.42)
fingers at least 150 um apart (20)     0.959% (11.5)    0.788% (9.45)
=====================================  ===============  ===============

Figures in mV in parentheses. The VDD edge strap's vias to the partitions'
pins leave little more room at 100 um, so we kept 150 um. The worst VSS
node moved from the south half to the die centre, and VDD is again the
worse rail.

Not checked
-----------

No placement, route, DRC or LVS ran on this rebuilt grid. The next top
layout, with the fingers in its pdn stage, gives the figures that count,
and its TopMetal2 spacing check covers the cut ends.
