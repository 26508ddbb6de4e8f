The merge's order around starts, and an enable during a left-over marker's proposal
===================================================================================

Two faults were shown at the chip's pins on the RTL of 3ca404b. We added
bench cases for both, saw them fail there, mended the causes in the
sequencer and the merge, and laid the top out again in a trial on the
unchanged partition.

Causes and fixes
----------------

The merge bounded a group that started from the gated or reset state by
``cap_time`` from the start on, but that bound reached the merge's
registered comparisons a cycle after the proposal had taken the last
released time. An edge of another group released in that cycle could lie
above the new run's anchor, and the new run's first edges then sorted
before it. A restart of a group that still had its bound kept the group's
watermark from before the start. When chip time runs behind the group's
own time, that watermark lies above the new run's anchor until the
partition sees the queued proposal, and the merge released other groups'
edges under it.

Every start now bounds its group in the merge by ``cap_time``. A group that
still has its bound gets the earlier of ``cap_time`` and its watermark, which
``merge4`` takes into the watermark's input register. A group from
the gated or reset state joins the merge's watermarks only once ``cap_time``
is its bound, which also saves the release cycle that its first start after
a group reset used to cost. The proposal takes the group's latest waiting
edge, then ``cap_time``, and then the last released time, at the first step
where the bound is in force. A start that finds an earlier start's bound
still in force keeps that bound, since the earlier run may still wait for
its marker.

The proposal that the sequencer builds for a marker left over while the
group is disabled set ``started`` once the group was enabled, as a start's
own proposal does. An enable that landed during that build therefore never
made its start, the capture reset stayed on, and the group's frozen bound
held every edge in the merge. Only a start's own proposal now ends the
empty state or sets ``started``. A start by the enable bit that waits for
its marker leaves a marker counted in the first six cycles of the run to
its entry, since the run before left it, and waits for the run's own.

Bench cases
-----------

Each case lives in an existing run. On 3ca404b, with the RTL's assertions
off (``+verilator+noassert``)::

    gated_starts_against_stream      6 record mismatches; first: expected trace pin 2 time 945457339; received trace pin 0 time 945485463
    restart_keeping_bound            14 record mismatches; first: expected trace pin 4 time 1139048589; received trace pin 1 time 1139061088
    random_starts_and_stops          2 trace records earlier than the record before them
    enable_under_backlog             3602 edges released in 3603 core cycles while groups 0 to 2 were backlogged
    enables_after_left_over_markers  group 1's edges stopped leaving after group 0 was enabled 10.0 ns after its clock's first edge

With the assertions on, as the sign-off bench builds it, the restart and
workload runs stop first at ``merge4.sv:384`` (released keys never
decrease). On the mended RTL all 12 runs pass with and without the
assertions, in 30.9 s of wall time together. The random stretch draws its
own stimulus from a fixed seed. With that seed taken from a plusarg in a
scratch build, 40 seeds passed on the mended RTL, while on 3ca404b 4 of 16
fired the ordering assertion and the other 12 failed the capacity case
before it. The same runs with seeds 21 to 32 of ``test=workload``,
``test=restart`` and ``test=queued`` passed as well.

The unit bench of ``group_sequencer`` now checks the bound at every start,
alone after the gated or reset state and joined with the watermark
otherwise. Three of its bad cases named lines that the mend rewrote
(``bound_stale_until_push``, ``number_before_late_marker`` and
``enable_start_without_marker``), and they were brought to the new code. All
15 fail as they must.

The top's mutant run in a CI run at 3ef948f caught 28 of 30 (control draw
18 of 20). The draw moved with the new netlist, and one survivor is new: the
normalizer's ``entry_kind`` taking ``head_event[6]`` as 1 for a word without
its valid bit. That changes only words that ``ddr_event_rx`` never writes,
since each FIFO word is an edge with its valid bit or the marker code. A
module proof (``make proofs``, ``entry_kind``) shows that it changes no
output of the normalizer for words of those two kinds, in 34 s, and it ends
in a counterexample without that restriction and on a copy that ignores
released markers. That ``ddr_event_rx`` writes no other word rests on
reading it.

A run of the top's sign-off on 8a0d9e4 (bench, coverage and mutants)
passed, with mutants at 28 of 30 and the control draw at 18 of 20. Its draw
leaves a survivor in the new logic: bit 15 of group 1's ``cap_time`` stuck
at 0 in ``merge4``'s comparison of the start bound with the watermark. It
shows only while a restarted group that still has its bound has the two
close enough for that bit to decide the earlier, and no bench case puts
them there yet. It needs a better test.

Layout
------

The new logic added about 1,650 cells to the top at dd10b8e (47,904 at
synthesis, against a size bar of 48,000). At the plan's band utilization of 50% the
band grew by 19 um, and the die to 12,950,068 um2, over the outline goal of
12,900,000. The band is now sized for 52% (695.5 um, a die of 12,867,392
um2).

At 52% the top's reset tree stage failed its own check::

    chip_rst_n: slew 0.408 ns at reset_tree_0_5_3/A, over 0.400 ns

The line from the release register ended in one ``sg13g2_buf_16`` that
drove the four buffers of the last level across 1,500 um of the band, with
0.35 pF of wire, so no size could mend it. The chip reset's tree now splits
its last level too while its nodes spread over the buffer distance (0.356 ns,
recovery at slow +0.572 ns), and its slew pass runs again after the sizing
for recovery. The partition does not take the split, and its tree stage
gives the same database byte for byte.

Trials of the top
-----------------

We laid the top out three times on the partition of the ``make signoff``
run at e9cc2dd, whose RTL and flow are unchanged, at 8 threads. The first,
at 69391b4 with the band at 50%, was stopped in its first ECO round once its
die came out over the goal.

At dd10b8e the first ECO round ended at -0.211 ns (extracted, slow). Its
worst paths were all the sequencers' start adders, from ``addend`` or
``building`` into ``proposal_time``, ``building``, ``start_time`` and the new
``cap_time``::

    -0.226 group_control[3].u_sequencer.addend[1]$_DFF_PN0_/Q -> group_control[3].u_sequencer.proposal_time[39]$_DFFE_PN0P_/D
    -0.166 group_control[3].u_sequencer.building[1]$_DFFE_PN0P_/Q -> group_control[3].u_sequencer.cap_time[39]$_DFFE_PN0P_/D

``cap_time`` had made a fourth 40-bit load on the adder's sum. At 4b2e72a
it takes the proposal from the proposal register as the proposal is
queued, a cycle later. That trial gave:

==========================================  ==============  ==============  ==============
Figure (core_clk, slow)                     e9cc2dd         dd10b8e         4b2e72a
==========================================  ==============  ==============  ==============
logic cells at synthesis                    46,253          47,904          48,097
placement, WNS                              -0.336 ns       -0.163 ns       -0.086 ns
global route, WNS                           -0.546 ns       -1.157 ns       -0.711 ns
first ECO round, before repair, extracted   -0.362 ns       -0.560 ns       -0.193 ns
first ECO round, after repair, estimated    0.000 ns        -0.218 ns       +0.057 ns
first ECO round, routed and extracted       -0.071 ns       -0.211 ns       -0.030 ns
==========================================  ==============  ==============  ==============

Global routing overflowed nowhere in any of them. The trial at 4b2e72a was
stopped in its second ECO round, at the end of the session. Hold after the
first round was +0.062 ns at fast.

Its 48,097 logic cells are over the size bar of 48,000. At 8a0d9e4 the
merge takes the bound into its watermark's input register instead of a
second register after it, which gives 47,773, and the bench's 19 items
pass. That commit has not been laid out.

Not run
-------

No ``make signoff`` from an empty build has run on this RTL, and neither
level has been signed off on it. No trial reached detailed routing after an
ECO round, the ``clock_skew`` stage or sign-off, and the merge's final form
at 8a0d9e4 has not been laid out at all. The power grid's TopVia2 arrays,
now on the 5 nm grid, have not been through DRC in a layout.
