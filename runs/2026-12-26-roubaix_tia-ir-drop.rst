Top IR drop on VSS
==================

The signed-off top read 0.83% of static drop on VDD and 1.44% on VSS, both
under the top's 1.5% share but far apart. The drop map put the worst VSS
nodes in the partitions, 14.1 mV in the north and 17.0 to 17.3 mV in the
south, against 10.0 and 6.1 mV on VDD. The pads were not the cause. Every
side has one VDD and one VSS pad side by side, and the pad ring rails stay
within 0.9 mV of the bond pads on both nets.

The difference came from the grid. The TopMetal2 straps run east to west, so
the ring's north and south sides reach them only through the short TopMetal1
band straps in the edge rows, and those stubs join the grid only where a
TopMetal2 strap of their own net lies over the edge rows. At the 75.6 um
pitch, VDD's first strap lay over the south edge rows and about 50 of its 60
stubs got a via. No VSS strap lay over either edge, since the last one ended
10 um short of the north stubs. The north and south VSS pads fed only the
Metal1 rails, which the current per side shows (south pads 13.0 mA on VSS
against 29.9 mA on VDD).

We stretched the TopMetal2 pitch to 75.82 um, so that exactly 35 pitches fill
the core height. VDD's first strap then lies a quarter pitch above the south
core edge and VSS's last a quarter pitch below the north edge. Each of these
edge straps is widened to 24 um towards the core edge, 5 um clear of the
ring, and every stub of its net gets a TopVia2 array under the added part (60
of 60 for VDD, 61 of 61 for VSS). The pdn stage now stops when a net joins
under half of its edge stubs, which it does at the old pitch (VSS 1 of 61).

Measurement
-----------

No layout was built with the new grid. We took the signed-off routed top
(the make signoff run at 2c8a795), removed every supply wire except the
Metal5 fill, rebuilt the grid with the pdn script under test, and ran the
sign-off check's own IR scripts on it. With the old script this reproduces
the sign-off figures exactly. The last line is the sign-off command's ``ir``
check (``signoff run --only ir``) on the rebuilt grid.

::

   PASS  ir           2 of 2 items passed, 352 s
   drop/VDD 0.82817 % (at most 1.5), 9.94 mV at u_group1 (2652.44, 2515.59)
   drop/VSS 0.78842 % (at most 1.5), 9.46 mV at core_clk_trunk_1 (371.28, 714.03)

======================================================  ==============  ==============
Grid                                                    VDD             VSS
======================================================  ==============  ==============
sign-off report, make signoff at 2c8a795                0.83% (9.98)    1.44% (17.32)
rebuilt, old script                                     0.83% (9.98)    1.44% (17.32)
rebuilt, old pitch, edge strap widened                  0.82% (9.82)    1.18% (14.15)
rebuilt, 75.82 um pitch alone                           0.85% (10.16)   0.80% (9.65)
rebuilt, new script (pitch and widened edge straps)     0.83% (9.94)    0.79% (9.46)
======================================================  ==============  ==============

Figures in mV in parentheses. VDD is now the worse rail, at the north
partitions, which have no edge strap of their own.

Not checked
-----------

No placement, routing, DRC, LVS or full sign-off ran on the new grid. The pdn
stage ran with the new script on the signed-off floorplan, with the same via
counts as the rebuilt grid, and the floorplan check passed on it. TopMetal2
spacing was measured on the supply wires alone (no violation); TopMetal1
spacing and the new vias' spacing to pdngen's own were not checked. The
pitch change also moves the pad straps (the east VSS pad now has three), and
how much of the gain comes from that was not separated. The next layout of
the top gives the figures that count.
