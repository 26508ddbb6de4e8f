roubaix_tia, scan chain 4 and the clock trees
=============================================

These runs took the top from placement through its scan chain and clock
trees to global route, with the routed partition views of 21:30 copied
aside so that the partition's own runs would not move under them. The RTL
is that of 23:00; the stage scripts were run one at a time on the saved
databases while the RTL changed.

Floorplan. The first placement put the four capture clock muxes in the band,
about 1 mm from both their pads and their partitions' ``cap_clk`` pins, so
each capture clock would have run down to the band and back. The floorplan
now keeps five rows between each partition row and the core's north and
south edges, of which two are left beyond the keep-out, and a 24 um column
at the west edge. Each mux is placed under its partition's ``cap_clk`` pin,
the partitions' outer input pins get their diodes there, and the core_clk
trunk runs up the west column. The die grew from 3734 x 3416 um to
3758 x 3291 um, the partition views being 68 um lower than before.

Scan. Chain 4 is stitched by place after placement, through every top
register, falling-edge ones first, with one lockup latch where it passes
onto the ``res_clk`` mux's branch, and it ends on a result data register,
whose data come from logic. Chains 0 to 3 were traced from each pad through
its partition to its output pad::

    scan chain 4: 7212 flops, 1 lockup latches, from u_result_port.res_clk_q$_DFF_NN0_ to u_result_port.res_data_q\[7\]$_DFF_PN0_
    scan chain 0: scan_in[0] -> u_group0/scan_in, u_group0/scan_out -> scan_out[0]

Clock trees. core_clk runs from its pad on 11 ``buf_16`` every 300 um to
the centre of the partition array, where one buffer on each edge of the band
drives the two partition pins above or below it and a tap feeds the tree
builder's tree of the top's registers. The tree builder gave the two record
banks a tree of their own, which reached them 1.2 ns before the registers
(chip-wide skew 1.60 ns); they now have a branch from the centre with two
delay cells ahead of the buffer between them. The scan clock reaches the
capture muxes through one buffer at each end of the channel between the
partitions. The top's tree needed no delay against the partitions: their
registers' mean lies within 0.07 ns of the top's.

Slow corner, one corner loaded, placement parasitics::

    u_group0/core_clk arrival           2.13
    latency min / max (with internal)   3.38 / 4.05, skew 0.67
    top registers / partitions / banks  mean 3.663 / 3.727 / 3.605 (with 1.12 x capacitance)

=======================================  ===========  ===========
Figure (slow unless named)               First tree   Bank branch
=======================================  ===========  ===========
pad to partition pin (ns)                2.13         2.13
core_clk insertion, latest (ns)          4.04         4.05
core_clk skew, all clock pins (ns)       1.60         0.67
core_clk setup WNS after repair (ns)     +0.171       +0.183
core_clk setup WNS at global route (ns)  +0.026       not run
hold WNS, fast, one corner (ns)          -0.15        -0.15
global route overflow                    0            not run
=======================================  ===========  ===========

Hold. With both corners loaded, the generated clocks' latencies mix them,
so the flow reports up to -4.0 ns of hold and -1.3 ns of setup on
``res_clk`` and ``res_clk_fwd`` that a session of one corner does not show
(there the forwarded outputs have +3.56 ns of setup and +1.92 ns of hold).
The one real miss was hold on the result data registers from ``core_clk``
(-0.21 ns slow, -0.15 ns fast), which the result port's design excludes:
their data change only on the core edges in the middle of a ``res_clk``
cycle. The constraints now say so for those nine registers.

Unchecked: the bank branch has been run only through the tree, and the
layout stages after it still ran on the first tree. Skew was read from
OpenSTA's latency report, not from every pin's arrival. Timing was read
with the platform's parasitics estimate, not with extraction, and not in
mode ``shift``.
