tia_group, clock insertion and scan enable at global route
==========================================================

This run took the partition from synthesis to global route on the RTL of
commit 2458a80, to judge the clock tree and the scan-enable repair before the
next full pass. ``make THREADS=8 tia_group-global_route`` ran in a scratch
checkout of that commit with the stage scripts of this change.

The plan gives the partition 2.0 ns of ``core_clk`` insertion, SRAM clock
pins included. The routed snapshot had reached 2.07 ns at its latest
register. The tree had eight buffer levels under the clock gate, because the
tree builder put a ``buf_16`` every 200 um. At the slow corner each level
costs about 0.11 ns of cell delay, while 400 um of Metal4 adds under
0.03 ns. We now space the tree's buffers 400 um apart, which takes two levels
out of the gated tree. Both trees were built on the same placement, and the
insertion was measured at every register and SRAM clock pin (midway between
early and late, as sign-off takes it)::

    clock_tree_synthesis ... -distance_between_buffers 200
    g 1642 min 1.731 max 1.869 mean 1.757        gated registers
    u 594  min 1.805 max 1.874 mean 1.824        ungated registers
    clock buffers 426 delay buffers 18

    clock_tree_synthesis ... -distance_between_buffers 400
    g 1642 min 1.623 max 1.727 mean 1.661
    u 594  min 1.646 max 1.732 mean 1.683
    clock buffers 396 delay buffers 15

The scan enable reaches 2,415 scan flops. Case analysis had hidden its net
from repair, and sign-off read 88.5 ns of slew at the flops. The clock-tree
stage now lifts the case analysis while ``repair_design`` runs. With the test
inputs free at global route, the worst slew at any ``SCE`` pin is 0.68 ns
against the limit of 2.5 ns.

The stage reports ``reports/global_route_clock_insertion.txt``::

    core_clk slow    2240 pins  min 1.718  mean 1.768  max 1.821  spread 0.103 ns
    cap_clk  slow     181 pins  min 0.737  mean 0.842  max 0.918  spread 0.181 ns
    after repair, slow: setup 0.199 ns, hold 0.068 ns
    after repair, fast: setup 2.016 ns, hold 0.054 ns

=======================================  ===============  ===============
Figure at the slow corner                Routed snapshot  This run, at GR
=======================================  ===============  ===============
latest ``core_clk`` pin (ns)             2.07             1.82
``core_clk`` spread (ns)                 0.32             0.10
latest ``cap_clk`` pin (ns)              1.14             0.92
worst ``SCE`` slew, test inputs free     88.5 ns          0.68 ns
setup WNS after repair (ns)              +0.051           +0.199
hold WNS after repair, fast (ns)         n/a              +0.054
global route overflow                    0                0
global route time                        26 min           8.5 min
=======================================  ===============  ===============

Unchecked: the snapshot's figures are from sign-off on routed wires, and
this run's are estimates at global route. The run still used the kit's own
cell Liberty and unscaled wire estimates. The flow now uses the platform's
Liberty and scales the estimates as described in
``2026-12-25-tia_group-signoff.rst``. At global route one repair buffer
(``place11062``) drives nine pins against the fanout limit of 8.
