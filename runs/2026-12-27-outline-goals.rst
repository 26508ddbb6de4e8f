Outline goals: area mapping in the partition and -hieropt in the top
=====================================================================

Both outlines missed their goals on the layout of def6947, the partition
with 1,528,422 um2 against 1,470,000 and the chip with 13,318,352 um2
against 12,900,000. The floorplan derives each outline from the cell area
at 54% utilization, with the width fixed by the FIFO SRAMs in the partition
and by the partitions in the chip, so only a smaller cell area moves them.
The partition needs 431,035 um2 of cells or less at the floorplan (255 rows
of core), against 464,011 um2. With the partition at that size the chip's
band may be 688 um high, against 718.2 um.

Partition
---------

Synthesis per module put 250,000 of the partition's 444,000 um2 of logic in
the two normalizers, most of it in their product trees. ABC's delay script
(``map -B 0.9`` with buffering and sizing) maps them for speed that they do
not need. We tried each change in a clone at 2 threads, to the floorplan's
cell figure, and through placement for the likely ones. At that count the
baseline placed exactly as the 8-thread build at ec621d5.

===================================================  ===========  ================  ==========  ===================
Trial                                                Synth cells  Floorplan cells   Die (um2)   Placement setup
===================================================  ===========  ================  ==========  ===================
delay script everywhere (def6947)                    41,605       464,011 um2       1,528,422   +0.078 ns
Brent-Kung adders everywhere                         40,366       457,650 um2       1,517,183   not run
``map`` without its delay bias, everywhere           34,812       433,787 um2       1,472,230   -0.004 ns
delay script only on the merge, anchor and checker   30,818       430,339 um2       1,466,610   +0.057 ns
the same with the two register merges                30,653       423,779 um2       1,455,372   +0.099 ns
the same with Brent-Kung adders                      29,266       413,687 um2       1,438,514   -0.018 ns
the top's ``&nf`` script                             23,496       413,304 um2       1,438,514   -2.801 ns
===================================================  ===========  ================  ==========  ===================

The fix maps the input cones of the merge, the restart anchor and the width
checkers (405 registers, 4,975 gates) with the delay script and the rest
with the same script less its bias. Two RTL changes let synthesis keep fewer
registers with the ports' behaviour unchanged. ``restart_anchor`` forms each
pin's time plus 1 ps beside its compare, and the width checker's previous
time takes the normalizer's reset and enable, so that it merges with the
normalizer's last edge time (80 flops). Kogge-Stone adders stay, since
Brent-Kung cost 0.12 ns on the count extension path.

The first trial layout of this partition, at 4 threads, stopped twice, on
faults of the flow that the old netlist never met. The reset tree stage
found no tree for ``core_rst_n``, because placement had put a ``buf_1``
between two gates of the scan bypass, and the root search did not look past
buffers. At global route, setup repair strung a chain of 47 rebuffer cells,
and ``remove_buffers`` grew past 40 GB and was killed for memory::

    Out of memory: Killed process 25114 (openroad.bin) total-vm:42898948kB, anon-rss:42466672kB

Outside the incremental route it crashed instead (signal 11 in
``GlobalRouter::removeNet``). The root search now passes such buffers, and
the global route stage counts the chains and leaves them to the ECO round,
which removes them before its own global route. The trial then ran to the
end::

    rebuffer cells in chains: 47
    rebuffer cells in chains after the round: 0
    setup wns core_clk 0.097 ns
    figures: period_ns=7.272 setup_slack_ns=0.11576 hold_slack_ns=0.050152

Top
---

The top is mapped with ``&nf`` and Kogge-Stone adders already, and other
ABC settings moved it by less than 1,000 um2. The large waste was across
module boundaries. Each module was optimized without its neighbours, so the
record queue kept 512 registers for mask bits that the window array ties
low. ``synth -hieropt`` carries constants and unread ports across them
before mapping.

==============================================  ==============  ==========  ===================================
Top's own cells at the floorplan                Cell area       Band        Die, on the partition above
==============================================  ==============  ==========  ===================================
def6947                                         968,871 um2     718.2 um    3758.0 x 3445.7 um, computed, not run
``-hieropt``                                    915,383 um2     684.2 um    3758.0 x 3412.0 um, 12,822,296 um2
==============================================  ==============  ==========  ===================================

On the smaller partition, at 4 threads, the top placed at -0.074 ns of setup
(-0.334 ns for def6947 at 8 threads). At global route, with no overflow,
its worst slow path ran from ``res_phase`` into the falling-edge register
``res_clk_q`` (-0.646 ns), and the next from ``chip_step`` into
``chip_time_fine`` (-0.316 ns). The layout of def6947 read -1.212 ns there,
on a chain of rebuffer cells behind a sequencer. RTL changes that would take the top
down to 858,574 um2 were tried and not taken, since the goal is met without
them and their timing is not known.

A layout of the partition at 8 threads from an empty folder, at 8b742ba,
came out the same as the 4-thread trial, with the same synthesis netlist and
the same ``final.def``. The partition's figures recorded from the trial are
therefore those that the next ``make signoff`` will compare against.

Not run
-------

Neither level was laid out by ``make signoff`` with these changes. On the
trial partition only the slack, electrical and goals checks of sign-off ran
(slack and electrical passed), and the top went no further than global route in this record.
The partition's mutants, coverage and netlist checks, and the top's routing,
sign-off and own checks, wait for that run. The register merge in the width
checker rests on synthesis finding the two registers equal, and a change to
either would lose it without an error, which costs about 5,000 um2.
