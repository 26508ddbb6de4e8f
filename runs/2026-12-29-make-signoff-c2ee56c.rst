make signoff at c2ee56c, and a second late clock for the start adders
=====================================================================

We ran ``make signoff SIGNOFF_RECORD=1`` from an empty build in a fresh
clone of c2ee56c at 8 threads. It is the first layout of both levels with
the merge's order at starts, the enable during a left-over marker's
proposal, and the power grid's TopVia2 arrays on the 5 nm grid.

Partition
---------

The partition signed off (SIGNOFF PASS, 28 checks). Its RTL has not changed
since e9cc2dd, and its figures repeat that run's: setup +0.098 ns at slow,
hold +0.058 ns at fast, 30,816 cells at synthesis, die 1,455,372 um2 and
IR drop 0.10%.

Top
---

Synthesis gave 47,773 logic cells, under the size bar of 48,000. Placement
ended at -0.081 ns, and global routing at -1.722 ns, on group 3's start
adder behind a string of 38 rebuffer cells that the tree stage's repair had
made (247 chained rebuffer cells in all). The first ECO round removes the
chains (179 cells), as in every layout since the stage was written.

The three ECO rounds then ended short of setup, extracted at slow, on
group 1's start adder. The worst paths at the start of the second round::

    -0.171  group_control[1].u_sequencer.building[0]$_DFFE_PN0P_/Q -> group_control[1].u_sequencer.proposal_time[38]$_DFFE_PN0P_/D
    -0.152  group_control[1].u_sequencer.addend[0]$_DFF_PN0_/Q -> group_control[1].u_sequencer.building[39]$_DFFE_PN0P_/D

The adder's own logic is 6.3 ns from ``building[0]`` to ``proposal_time[38]``,
and repair found no move on it in any round (RSZ-0062, no cell sized in the
third). The rest is the clock tree: ``building[0]`` gets its edge at
3.597 ns and ``proposal_time[38]`` at 3.196 ns, and the common path's
pessimism gives back 0.232 ns of that 0.401 ns. The ``clock_skew`` stage
gives a register that misses while its Q and hold margins are ample a
``sg13g2_buf_2`` on its clock pin, about 0.15 ns at slow. That was enough
at e9cc2dd, where the worst miss was 48 ps. Here 11 registers got it, and
three were still short by up to 71 ps, estimated with the new wires as pin
loads::

    group_control[1].u_sequencer.building[39]$_DFFE_PN0P_: setup -0.071 ns after the skew
    group_control[1].u_sequencer.proposal_time[38]$_DFFE_PN0P_: setup -0.065 ns after the skew
    group_control[1].u_sequencer.proposal_time[39]$_DFFE_PN0P_: setup -0.020 ns after the skew

The top's sign-off then failed setup, on the same three registers, and
``make check-flat-timing`` failed on the same figure::

    fail setup/func/slow_1p08V_125C: -0.054269 ns (at least 0), group_control[1].u_sequencer.addend[0]$_DFF_PN0_/Q to group_control[1].u_sequencer.building[39]$_DFFE_PN0P_/D; 3 of 17715 endpoints miss, by 0.1123 ns in all
    roubaix_tia func  slow     -0.054    -0.112      3     0.141     0.000      0  FAIL (setup)

Every other check of the top that had ended when we read the run passed,
LVS, antenna, IR drop, electrical, clocks, crossings, bench, gate-level
simulation and equivalence among them. Hold was +0.058 ns at fast in flat
timing. The stop and restart simulation on the final netlists passed (200
stops, 0 lost, duplicated or misordered, worst restart 4 capture cycles,
47,842 core cycles, one restart of group 3 unmeasured), as did the clock
tree, scan shift, four-state, TopMetal2 spacing, channel and floorplan
checks.

The stage now runs a second pass. A register that still misses, or lies
within 30 ps of a miss, after the first buffer gets a second one behind it,
when its Q and hold margins, taken again with the first buffer in place,
allow it. The 30 ps cover what routing the buffers took from the estimate
at e9cc2dd (+0.034 ns estimated, +0.013 ns extracted). We ran the stage
alone on this run's routed database from the third ECO round, at 3
threads:

the first pass gave 13 registers a buffer, and the second gave 7 of them
another. The worst estimate was +0.012 ns, and after routing and extraction::

    extracted, after the skew, slow: setup 0.04461586781861931 ns, hold 0.18099389166376806 ns
    extracted, after the skew, fast: setup 2.0852042904792043 ns, hold 0.0701640987392418 ns

These are the flow's own figures. The trial's layout did not go on to
sign-off.

The figures, at slow in mode ``func`` on ``core_clk`` unless stated:

==========================================  ==============  ==============
Figure                                      e9cc2dd         c2ee56c
==========================================  ==============  ==============
logic cells at synthesis                    46,253          47,773
placement, WNS                              -0.336 ns       -0.081 ns
global route, WNS                           -0.546 ns       -1.722 ns
first ECO round, extracted                  -0.071 ns       -0.140 ns
second ECO round, extracted                 -0.041 ns       -0.198 ns
third ECO round, extracted                  -0.048 ns       -0.158 ns
after the late clock, extracted             +0.013 ns       -0.054 ns
hold at fast after the third round          +0.057 ns       +0.067 ns
==========================================  ==============  ==============

Not run
-------

The top's sign-off was still in its DRC check when we read the run, so the
TopVia2 arrays on the 5 nm grid have no DRC verdict yet. The hand-off steps of
``make signoff`` had not run, so no hand-off was built from this layout. No
``make signoff`` has run with the ``clock_skew`` stage's second pass, and the
trial of that stage ran at 3 threads, not the 8 of ``make signoff``, so
its routing need not repeat there.

The top's DRC ended after this record was written, with no violation (3 of
3 items passed, after 4,989 s), so the TopVia2 arrays on the 5 nm grid are
clean. The hand-off and its read-back then passed.
