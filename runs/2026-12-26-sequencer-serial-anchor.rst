Serial anchor in the group sequencers
=====================================

The trial tops of the RTL after freeze missed setup on the group
sequencers' anchor paths, and the best of them reached global route at
-1.818 ns, chip time through a 40-bit add into ``chip_candidate`` (run
record "Trial layouts of the RTL after freeze"). A synthesis of
ec621d5 in a clean folder also showed that the top had grown to 49,277 cells
of its own logic, over the size bar of 48,000. The 47,839 that the README
gave came from 293d583, before the sequencer's pipeline registers for those
paths were added (local ``OFFSET`` copies, the compare and both increments
a step ahead of the proposal), so it was stale.

Cause
-----

Each sequencer computed its proposal in parallel: two 40-bit adds of chip
time or the start time with ``OFFSET`` and a lead, a compare with the last
released time, a compare with the latest waiting edge and two increments,
each with its own 40-bit register, about 150 registers and 2,600 gates a
group. A start is rare and the merge holds while the proposal is made, so
none of that needs to be parallel.

Fix
---

The sequencer now builds the proposal in one 40-bit register, one add or
comparison a step, while the merge holds. At the start request it takes chip
time (or the chip time taken when the clock was first seen running), then
adds ``OFFSET``, adds the lead to k0, raises the value to the last released
time and to the group's latest waiting edge, and adds the 1 ps back as it
loads the proposal. The merge now pauses 6 core cycles at a start instead of
4, and the proposal's value is the same. Two details came out of the bench
runs. A run of one capture cycle can stop before its start is done, so a
start now counts in ``RESTART_COUNT`` when it is done whether or not the
clock still runs (two bench runs caught it). A restart seen while the
previous proposal is still built keeps its own chip time, since the start
time register is no longer reused for the sum. The unit bench of the
sequencer had taken the push number as the count of markers at the push,
which the later push exposed; it now takes the count while no marker can be
written, as the specification says.

The first placement on the serial anchor missed by 0.213 ns from the step
register through the addend select into the add, so the addend is registered
a step ahead. The second missed by 0.590 ns on the add itself, which ABC's
area mapping had left a ripple of 30 gates, so the add is written as a carry
select over four 10-bit blocks, 20 gates in the top's netlist. Each of these
runs was stopped at its placement.

Results
-------

All runs at 8 threads on the partition laid out from an empty folder at
ec621d5 (its stages do not read the sequencer).

====================================  ==============  ==============  ==============  ==============
Top                                   ec621d5         325f794         1b3a1c9         85d7c0d
====================================  ==============  ==============  ==============  ==============
own logic cells at synthesis          49,277          45,322          not measured    45,231
placement, setup, ideal clocks        -0.720 ns (1)   -0.213 ns       -0.590 ns       -0.334 ns
clock tree, setup after repair        -2.481 ns (1)   stopped         stopped         -0.032 ns
global route, setup                   -1.818 ns (1)                                   -1.212 ns (2)
====================================  ==============  ==============  ==============  ==============

(1) the fourth trial, at 900f0cb. (2) a chain of 42 rebuffer cells that
repair at global route strung on ``building[1]`` to ``building[3]`` of one
sequencer, 5.6 ns of the path. The ECO stage takes such chains out before
its repair. The worst path without a chain was ``window_array`` at
-0.339 ns.

Global route at 85d7c0d::

   setup wns core_clk -1.221 ns
   -1.212  core_clk  group_control[0].u_sequencer.building[1]$_DFFE_PN0P_/Q -> group_control[0].u_sequencer.building[3]$_DFFE_PN0P_/D
   -0.339  core_clk  u_window_array.edge_time[3]$_DFF_P_/Q -> u_window_array.pin_store[2].polarity_store[1].near_held$_DFF_P_/D
   -0.258  core_clk  u_top_regs.chip_step[2]$_DFFE_PN1P_/Q -> u_clock_reset.chip_time_fine[55]$_DFF_PN0_/D

The ``res_clk_fwd`` output paths read about -2.2 ns in the flow, which loads
several corners in one session. Sign-off times each corner alone.

Checks on 85d7c0d: the top bench (19 of 19), coverage and mutants (the same
two survivors as before), the sequencer's unit runs with all eight of its
bad cases, and the stop and restart simulation at RTL level pass. Not rerun:
the Murphi models, which have no cycle timing, and the module proofs, which
do not cover the sequencer.
