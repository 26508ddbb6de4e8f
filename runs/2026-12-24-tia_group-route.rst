tia_group, first routed layout and sign-off run
===============================================

The partition was taken from its placement through the clock tree, global
route with antenna repair and fill, detailed route and GDS, and then given
a whole ``signoff run``. That database was built from an earlier version of
the stage scripts and an RTL snapshot from before the anchor and normalizer
changes, so its figures stand for the flow and not for the RTL now
committed. The picture is ``tia_group_route.png`` (``make
tia_group-picture``).

The run ended SIGNOFF FAIL. DRC, LVS, routing, antenna, clocks and grid
passed. Slack failed at the slow corner (setup) and at the fast corner
(hold on one FIFO data input), because sign-off's slow corner carries about
12% more wire capacitance than the flow's extraction and detailed routing
took about 0.1 ns of hold. Electrical failed on ``scan_en``: case analysis
had hidden its 2,416 scan-enable pins from repair (88.5 ns of slew against
2.5 ns). We raised the repair margins to 0.2 ns of setup and 0.1 ns of hold
after the tree, buffer the scan enable with the case analysis lifted, and
put a buffer beside each scan port. The bench had not built, for want of
the record bank SRAM and the pads' Liberty in the partition's configuration,
which is now fixed.

Sign-off figures on the routed database (ns)::

    func slow   setup -0.187 (32 endpoints, TNS -2.758)   hold 0.012
    func fast   setup  2.099                               hold -0.038 (FIFO A_DIN[29])
    clocks      latency 1.835, skew 0.32, slew 70.7 ps, port skew 0.156

=====================================  ============  ==================
Figure                                 Routed run    Scripts now, at GR
=====================================  ============  ==================
setup WNS, slow                        -0.187        +0.147
hold WNS, fast                         -0.038        +0.070
latest core_clk register (slow)        2.07          2.06
global route overflow                  0             0
router DRC markers                     0             n/a
antenna violations                     0             n/a
=====================================  ============  ==================

Run times at 6 threads: tree 2 min, global route 26 min (16 of them antenna
repair), detailed route 46 min. The current scripts have been run only
through global route, and the 2.0 ns insertion budget inside the partition
is still missed by about 0.06 ns: the ungated ``core_clk`` branch is padded
by 0.8 ns to match the gated one, whose ``slgcp_1`` gate is weak.
