roubaix_tia, first detailed route and the GDS steps
===================================================

The global-route database of the first clock tree (see the clock tree
record) was routed in detail at 4 threads, while the partition's own route
took 8. The first attempt stopped at once::

    [ERROR DRT-0302] Unsupported multiple pins on bterm cap_clk0

Every port has a pin on its pad and another on its bond pad, and the router
takes one pin a port. The route stage now keeps the bond pad's pin, since
the pad reaches its own pin inside the cell. The router then converged::

    [INFO DRT-0199]   Number of violations = 19773.
    [INFO DRT-0199]   Number of violations = 4835.
    [INFO DRT-0199]   Number of violations = 4338.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 5 net violations.

Five nets still broke the antenna rule after routing, so one round of diode
repair and routing followed.

The GDS steps were tried on the global-route layout before the route ended.
Two faults came out. The kit's seal ring cell takes its width upright, so a
ring asked for at 3758 x 3291 um came out 3291 x 3758 um, and the kit's
metal fill, which fills only inside the ring, missed parts of the die. The
sizes are now given swapped. Density was then measured on the whole die:
the cells, SRAMs and pads give 33% Activ against the kit's minimum of 35%,
and 20% GatPoly against 15%. Our own fill therefore places Activ tiles of
4.6 x 4.8 um, 1.5 um clear of every cell, pad and partition outline, and
treats the grid's vias and the bond pads as metal only.

====================================  =============  =============
Figure                                Before         After
====================================  =============  =============
router violations, last iteration     19773 (1st)    0
antenna nets after routing            n/a            5, repaired
Activ density, whole die              33.05%         42.92%
GatPoly density, whole die            20.31%         20.31%
seal ring outline (um)                3291 x 3758    3758 x 3291
====================================  =============  =============

Unchecked: the database was routed on the first clock tree, whose banks
are clocked 1.2 ns early. Finish, GDS and sign-off had not run on it when
this was written. Density was measured by our own script over the die's
outline, not by the kit's deck, and its windowed rules were not measured.
