tia_group, first full-size placement
====================================

The partition was synthesized from the full RTL and taken through floorplan,
scan flop replacement, power grid, global and detailed placement with
``make tia_group-place``. The core was sized from the synthesized area for
the 54% starting utilization, which gave a core of 1470.24 x 910.98 um
against the plan's first estimate of about 1450 x 790 um. The cells came out
at about 388,000 um2 with scan flops, where the plan assumed 280,000 um2.
Most of the difference is in the two 48 x 24 multipliers of the normalizers.

The first snapshots missed by up to 0.5 ns after ``repair_design`` on the
normalizer's product stage, which starts at the ``PERIOD`` register in
``group_regs`` and fans out to both pins' multipliers. We replaced the
multiplier by a hand-written radix-4 Booth tree in one stage followed by one
48-bit adder, and kept the placer's timing buffers. ``repair_timing`` with a
0.1 ns margin then closed the stage.

Report lines (``build/tia_group/reports/place.txt`` and ``place_paths.txt``)::

    utilization      56.6 %
    setup wns core_clk 0.049 ns
    setup wns cap_clk 3.318 ns
       0.049     19     29  u_regs.period[21]  -> g_pin[1].u_normalizer.product_sum[46]
       0.128     18     23  g_pin[0].u_fifo.buffer_count[1] -> g_pin[0].u_normalizer.count_value[34]

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
core_clk WNS after placement       -0.499 ns     +0.049 ns
core_clk TNS                       n/a           0.000 ns
starting utilization (global)      n/a           53.9 %
cells                              34,736 synth  32,987 placed
=================================  ============  ============

Unchecked: clocks are ideal, so hold and input hold on ``cap_data`` wait for
the clock tree. Slack before the tree is known to read about 0.6 ns worse
than after it on this kit, which is margin we don't count on.
