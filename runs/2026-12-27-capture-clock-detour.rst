Group 0's capture clock detour
==============================

Group 0's capture data had 0.857 ns of setup margin at the slow corner in
the flat timing of the ``make signoff`` run at def6947, where the other
three groups had about 2.5 ns and the plan about 5 ns. We read that run's
final layout and the flat timing and clock tree reports, and found the
cause in the top's floorplan script. No layout has been made with the fix,
and the layout that is signed off keeps the detour.

Cause
-----

In the clock tree report ``cap_clk0`` reaches its partition's pin 2.233 ns
after its pad, against 0.457 to 0.459 ns for the other three. The capture
clock mux of group 0 stands at (1128.5, 2116.8) um, in the band's first row
under partition 0, while the partition's ``cap_clk`` pin is at
(1131.3, 3159.4) um on its north edge, beside the pad. The clock therefore
runs about 1 mm down past the partition and back up. The mux of group 1
stands 12 um above its pin.

The floorplan puts each mux in the row nearest to the partition's box at
the pin's x, measuring the gap from the box on either side. At group 0 the
row above the box and the band's row below it are equally near, and the
first row found wins the tie. Rows are listed from the bottom, so group
2, whose pin is on its south edge, gets the right row by that order and
group 0 the wrong one. At groups 1 and 3 the rows on the far side are cut
near the pin, so the tie does not arise. We read the gaps from the
floorplan of the new top of the area mapping, which has the same tie (in um)::

    group 0 pin y 3027.42 box 2048.76 3027.78 above-gap 11.34 below-gap 11.34
    group 1 pin y 3027.42 box 2048.76 3027.78 above-gap 11.34 below-gap 139.86
    group 2 pin y 385.92 box 385.56 1364.58 above-gap 11.34 below-gap 11.34
    group 3 pin y 385.92 box 385.56 1364.58 above-gap 139.86 below-gap 11.34

The 1.78 ns of extra clock insertion moves the input hold bound by the
same amount, and hold repair at the top pays it with delay cells on every
``cap_data0`` path, which then cost setup. On the worst path of each group
in the flat timing at the slow corner:

==================  =======================  =============  ==============
Path                Clock at the register    Delay cells    Setup margin
==================  =======================  =============  ==============
``cap_data0[1]``    3.128 ns                 8              0.857 ns
``cap_data1[6]``    1.156 ns                 3              2.511 ns
``cap_data2[6]``    1.157 ns                 3              2.447 ns
``cap_data3[0]``    1.161 ns                 3              2.504 ns
==================  =======================  =============  ==============

Fix
---

The gap should be measured from the pin's centre rather than from the
partition's box, among rows outside the box, so that the mux lands on the
pin's side. That moves the top's floorplan and with it every later stage,
so it is not made on the layout that is being signed off, and group 0's
margin stays at about 0.8 ns there.

Delay cells inside the partition
--------------------------------

The three delay cells on the paths of groups 1 to 3 sit inside the
partition (``u_group1/hold13709``, ``hold13100`` and ``hold13101``). The
partition's hold repair puts them there against its own constraints, in
which the data may change as early as 0.0 ns after the clock at its pin.
They cost 2.115 ns at the slow corner, which is most of the gap between
about 2.5 ns and the plan's 5 ns. At the top the same path keeps 1.078 ns
of hold slack at the fast corner in mode ``func``, and group 0's path,
with its six more cells at the top, keeps 1.555 ns. Mode ``shift`` times
no path from ``cap_data``. We read these from a flat session of the def6947
layout at the fast corner (the flat timing check's own loading), with
``report_checks -path_delay min -from`` each pin::

    -0.113   10.840   library hold time
              1.078   slack (MET)

Not checked
-----------

No floorplan or layout with the fix has been made, so the margin that it
gives is not measured. We did not trace which stage of the top added group
0's six cells, nor whether the partition's budget of 0.0 ns could be
narrowed.
