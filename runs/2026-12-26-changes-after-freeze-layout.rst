Trial layouts of the RTL after freeze
=====================================

The RTL changed after freeze for the anchor queue (R15), the period trim
(R16), the fractional ``CHIP_STEP`` and the chip reset synchronizer, and the
flow gained the sorted synthesis, the reset tree stage and the new top grid.
Before a ``make signoff`` from an empty build, we laid both levels out in
clean folders with make at 8 threads, to find what the changes cost.

Partition
---------

The partition synthesized to 41,605 cells, against 37,878 for the same flow
on the RTL before the changes. The period rebase, the snapshot and the
time-base registers account for nearly all of it (a synthesis with only
those changes gave 41,793). At 54% starting utilization the partition grows
to 1486.56 x 1028.16 um, which is over its outline goal.

It closed in the flow without trouble: setup +0.078 ns at placement, +0.136
ns at global route with no overflow, +0.092 ns after the ECO round, and the
reset tree stage held every tree under 0.36 ns of slew. Its sign-off run
gave::

   SIGNOFF FAIL tia_group (not signed off): 25 passed; failed: gatesim, crossings, goals, record
   fail synchroniser/g_pin*.u_fifo.write_gray*: g_pin*.u_fifo.write_pointer*: matches no crossing ...
   fail final/test=resets,seed=8: fails from seed3: %Error: result_port.sv:145: Assertion failed ...
   fail die_area_um2: 1.5284e+06 (at most 1.47e+06)
   fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_drift_ppm, bench_lag_ns

The crossing entry named the binary write pointer beside the Gray one, and
with the sorted synthesis the binary pointer reaches no synchronizer; the
entry now names the Gray pointer alone. The gate-level failure came 11 ns
into a run from a random start. The result port's hold assertion compares
the byte source with its value one cycle before, and in the first cycle after
a reset that value was taken at power-up, so the assertion now skips that
cycle. The record lacks the new bench figures and this layout's areas, which
the closing run records again. The outline goal stays open.

======================================  ===============  ================
Partition, slow corner                  2c8a795          new RTL, trial
======================================  ===============  ================
cells at synthesis                      37,499           41,605
die area (um2)                          1,449,732        1,528,422
setup slack, func                       +0.143 ns        +0.115 ns
hold slack, fast                        +0.066 ns        +0.049 ns
recovery, slow                          +0.609 ns        +0.675 ns
removal, fast                           +0.184 ns        +0.148 ns
static IR drop, VDD and VSS             0.089%, 0.099%   0.085%, 0.083%
======================================  ===============  ================

Top
---

The top's own logic went from 44,631 to 47,839 cells with the four anchor
queues, 161 under the size bar. Laid out on the trial partition's views, it
missed setup badly on the group sequencers' anchor paths::

   place          setup wns core_clk -2.530 ns   early_anchor -> entry_proposal
   cts            setup wns core_clk -4.827 ns   merge4 bound_time -> entry_proposal
   global_route   setup wns core_clk -8.241 ns   top_regs offset -> chip_candidate

The logic of these paths takes 3.5 to 5.5 ns. The rest was chains of one-input
rebuffer cells that setup repair had strung on them, 28 at placement and 50
at global route (6 ns on one path). The partition's flow takes such chains
out after its repairs and the top's did not. Each repair also made the paths
worse: at the clock tree setup went from -3.23 to -4.83 ns and at global
route from -5.37 to -8.55 ns.

We changed the sequencer and the flow, one cause at a time. The sequencer
takes ``OFFSET`` into local registers with the enable lead already added, so
no adder sits behind the long wire from the register file. Its proposal
enters the anchor queue one cycle after it is registered, so the queue's
write logic is off the compare and increment. The compare with the group's
latest waiting edge and both increments are registered a step before the
proposal's choice, which alone had taken 8.8 ns at placement once the chains
were gone, so the merge now pauses 4 core cycles at a start instead of 3; the
proposal's value is the same. The later push exposed a race: an empty queue
showed the number of the next marker, so a marker that arrived before its
push was decided on a stale proposal (an assertion in ``restart_anchor``
stopped seven bench runs). An empty queue now keeps showing the number of the
marker last taken. The top's placement and every level's clock-tree repair
take rebuffer chains out and repair those paths again without new buffers,
since a second repair with buffering strung 267 of them again.

Chain removal inside the top's incremental global route crashed OpenROAD::

   rebuffer cells in chains: 262
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin

so the top's global route keeps its repair as before, and its ECO rounds
take chains out as they did.

==========================  ==========  ==========  ==========  ===========
Top, slow, core_clk         first       second      third       fourth
==========================  ==========  ==========  ==========  ===========
placement WNS               -2.530 ns   -3.935 ns   -2.577 ns   -0.720 ns
chained rebuffer cells      28 on path  47 on path  267 left    0 left
clock tree, after repair    -4.827 ns   n/a         n/a         -2.481 ns
global route, after repair  -8.241 ns   n/a         n/a         -1.818 ns
==========================  ==========  ==========  ==========  ===========

The first trial had none of the changes; the second had the local
``OFFSET`` registers and the later push; the third removed chains with a
buffering repair; the fourth had the two-stage anchor step and the repair
without buffering, but not the empty-queue fix, which changes no path. At
global route the worst paths of the fourth trial run from chip time in
``clock_reset`` to each sequencer's ``chip_candidate`` (-1.818 ns, a 40-bit
add behind a long wire), and ``res_clk_fwd`` reads -2.055 ns with both
corners in one session, which the closing notes explain as mixed forwarded
clock latencies. The signed-off top stood at -1.395 ns at the same stage
before its ECO rounds brought it to +0.056 ns.

Not run
-------

No top reached detailed routing, so chip timing, clock trees, the flat
timing check, scan shift, the four-state check and the stop and restart
simulation were not run on netlists of the new RTL. The top trials used the
partition's routed views from the trial partition, not a partition built in
the same run. The chip outline was
read from the trial's floorplan (3758.0 x 3560.0 um), over its goal.
