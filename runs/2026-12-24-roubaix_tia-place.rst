roubaix_tia, first placement with the pad ring
==============================================

The top was synthesized with the partitions as black boxes, floorplanned
with the pad ring and the four partitions in R0, MY, MX and R180, given its
TopMetal2 grid, and placed with ``make roubaix_tia-place``. The partition's
routed views did not exist yet, so the top used an abstract made from the
partition's placement at the time (1486.6 x 1001.7 um). The die came out at
3734 x 3416 um, against the plan's 3.6 x 2.5 mm, because both levels are
larger than their estimates.

Without timing-driven placement the worst slack was -1.19 ns. Timing-driven
placement asserts in OpenSTA on its second timing pass, on one thread or
four, so it reweights nets only once. A density of 0.70 with pin swapping
then gave the figures below. A placement region that pulled ``merge4`` and
the sequencers to the die centre made global placement stall at 0.85
overflow and was removed, so they sit left of centre.

Report lines (``build/roubaix_tia/reports/place.txt`` and ``place_paths.txt``)::

    setup wns core_clk -0.100 ns
    setup tns core_clk -0.171 ns
    -0.100  30  u_window_array  edge_time[8] -> distance_zero[6][0]
    -0.059  35  u_merge4        fill[8] -> head_row[0].head_pair[2].ordered

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
core_clk WNS, slow corner              -1.19 ns        -0.100 ns
res_clk_fwd WNS                        n/a             +0.142 ns
channel width, both rows               n/a             30.0 um
=====================================  ==============  ==============

Failed or unchecked: scan chain 4 is not stitched (the stitcher takes ports,
and the top's chain runs through pads), the floorplan check does not yet
read the top's targets, clocks are ideal, hold and IR drop are not measured,
and the band arrangement of the plan is met only for the result path.
