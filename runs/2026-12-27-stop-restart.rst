Stop and restart on the final netlists
======================================

Each group's capture clock may stop and restart while the other three run,
and the chip must then keep every edge, in order and on its own run's time,
with the restarted group out of reset within 4 of its capture cycles. The
stop and restart simulation (``make check-restart``) checks this at the
chip's pins. We ran it with seed 1 on the final netlists of the top laid out
at 1ef98e2 on the partition at ec621d5, from an empty build folder (run
record "Both levels of the new RTL from an empty folder"). The bench is that
of 0de2e39 with one summary line per group added, which this record
describes. The RTL and the rest of the bench are the same at 0de2e39 as at
1ef98e2.

What the simulation does
------------------------

Verilator builds the top's and the partition's netlists with cell models
written from the typical Liberty and the kit's SRAM models, and every
register and memory starts at random. The cell models carry no delay, so the
run checks function, not timing. The bench drives only the chip's pins. It
reads and writes registers over SPI, collects every record at the result
port, and watches three ports of each partition (``core_clk_en``,
``cap_rst_n`` and ``ev_valid``).

Each capture clock makes 51 runs, so it stops and restarts 50 times. The
lengths of runs and stops are drawn from a random stream per group, about
half the stops come after an odd number of capture cycles, and about
half leave the clock high. The four groups start 1.4 us apart, so that a
stop of one group falls inside the runs of the others. Most stops last
between 32 core cycles (233 ns) and 1.2 us. Some are stretched to 5 us or
more, to let a backlog drain or to keep to the front-end rule of at most
four starts in 3,000 core cycles (integration notes, section "Stop and
restart"). A run sends edges on both pins in its fifth capture cycle and on
pin 0 in its sixth, then a sparse random stream, and some runs add short
runs of dense edges.

The bench does not gate the clocks itself. It watches each partition's
``core_clk_en`` and ``cap_rst_n`` and checks that the chip gates the core
side once a stopped group has drained, in every stop of 730 ns or longer,
in the stops after the backlog and floor runs and after each group's final
run, and never while the group still holds queued edges. It also checks
that the capture reset is pulsed and released in every stop.

Restarts inside a drain are not left to chance. Each group runs one
scheduled sequence (from run 8, 16, 24 and 32 for groups 0 to 3) in which a
run with an ``OFFSET`` lead of 2 us keeps its last edges queued, the next two
starts follow stops of 32 core cycles while those edges still wait, and the
fourth start comes inside the third run's drain. Group 1 (the ahead group
for seed 1) also runs 2.5 us ahead of chip time and sends a burst of 256
edges on pin 0. At the end every group waits until all eight pins burst 256
edges together, and then group 3 (the last group) stops for 32 core cycles
with its FIFOs full and restarts while the other three stream at the full
rate for 50 more capture cycles.

The checks are as follows. Each run's anchor is taken as the value that
puts most of the group's records on the run's edge times, and it must be
chip time at the marker cycle plus ``OFFSET`` (within 14,545 ps), the
floor (the previous run's latest edge plus 1 ps), or an earlier edge plus
1 ps. Every record must then match one sent edge in pin and time exactly,
records must come out in time order and each pin's edges in the order sent,
and each run must start after the previous run's last edge. Edges sent after the all-pin
burst begins may be dropped at the record queue or bank, but only as many as
``DROP_QUEUE`` and ``DROP_BANK`` count. ``EDGE_COUNT``, ``RECORD_COUNT``,
``RESTART_COUNT``, ``STATUS``, ``CHIP_STEP`` and several ``ANCHOR`` reads are
compared with what the bench sent and saw. The run must end in under 50,000 core
cycles.

Results by group
----------------

The netlist run passed. It used 47,842 core cycles against the budget of
50,000, so 2,158 cycles (4.3%) were left.

=====  =====  ==========  =======  =======  ====  ==========  ==========  ==============  ==========  ==========
Group  Stops  Edges sent  Checked  Dropped  Lost  Duplicated  Misordered  Worst restart   Unmeasured  Worst time
                          records  records                                (capture        restarts    error (ps)
                                                                          cycles)
=====  =====  ==========  =======  =======  ====  ==========  ==========  ==============  ==========  ==========
0      50     876         364      512      0     0           0           4               0           0
1      50     1,159       645      514      0     0           0           4               0           0
2      50     883         370      513      0     0           0           4               0           0
3      50     784         368      416      0     0           0           4               1           0
chip   200    3,702       1,747    1,955    0     0           0           4               1           0
=====  =====  ==========  =======  =======  ====  ==========  ==========  ==============  ==========  ==========

Of the 200 stops, 184 were gated, 31 lasted 32 core cycles, 98 came after an
odd cycle count and 93 left the clock high. 14 restarts came while the group
still drained, and 4 of them (one a group) inside the same drain as the
restart before. Of the 204 anchors, 199 were on chip time plus ``OFFSET``,
between 9 and 7,282 ps above it, and 5 on the floor. From the log::

   RESTART seed=1 ahead group 1, last group 3, drain sequences from runs 8 16 24 32
   RESTART all-pin burst at core cycle 38397
   RESTART edges sent=3702 records=1747 dropped=1955 (DROP_QUEUE 0, DROP_BANK 1955) EDGE_COUNT=3702
   RESTART gated stops=184 (109 of them 730 ns or longer) worst gate delay=50 core cycles
   RESTART unexpected=0 anchor_errors=0 gate_errors=0 reset_errors=0 rule_errors=0 unmeasured_restarts=1
   RESTART stops=200 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 core_cycles=47842
   RESTART group 0 stops=50 edges=876 dropped=512 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 unmeasured_restarts=0 worst_time_error_ps=0
   RESTART group 1 stops=50 edges=1159 dropped=514 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 unmeasured_restarts=0 worst_time_error_ps=0
   RESTART group 2 stops=50 edges=883 dropped=513 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 unmeasured_restarts=0 worst_time_error_ps=0
   RESTART group 3 stops=50 edges=784 dropped=416 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 unmeasured_restarts=1 worst_time_error_ps=0
   RESTART PASS

The "109 of them" in the gated line counts every stop of 730 ns or longer,
gated or not. The dropped records are those of the all-pin burst, which
makes records far faster than the result port's 8.6 M records/s. They are
checked only as a count against ``DROP_BANK``, so 1,955 of the 3,702 edges
were never checked for time or order.

How the figures are measured
----------------------------

Stops are a group's restarts, not counting its first start. The restart
figure is taken over every start of a group, the first included. It is the
first capture cycle from which an edge reached the result port, less one. The front end sends no
edge in the first four capture cycles, so the figure reads 4 whenever the
fifth cycle's edges arrive. It shows that the bound is met and cannot show a
faster restart.

One restart was unmeasured, the last restart of group 3. It came after the
all-pin burst had begun, and the bank dropped the records of its first
edges, so the bench cannot tell from which cycle the group accepted edges.
``EDGE_COUNT`` equals the edges sent, so the merge released every one of
them, but this restart is not covered by the bound check.

The time error of a record is the distance, on the 40-bit time circle,
between its time and the expected time of the edge it matched (the run's
anchor plus the edge's coarse count times the period and its fine code times
the bin size). The bench matches records to edges by exact pin and time, so
a matched record always reads 0 ps. A record off by any amount matches
nothing and counts as an unexpected record and a lost edge, and the group's
figure then reads "unknown" and fails the run. Note also that the anchor is
fitted to the records, so a shift of a whole run shows up only through the
anchor rule, whose tolerance on chip time is 14,545 ps.

A misordered record is counted for the group of the record that came out
of order after its predecessor, which may be the group that was held back
rather than the one that came early. Lost and duplicated edges that only
``EDGE_COUNT`` or the drop counters reveal belong to no group, so the bench
fails if the group figures do not add up to the chip's.

Change to the bench
-------------------

The bench printed chip totals only, and integration needs the figures by
group. We added one line per group. The records loop, the search for lost
edges, the run order check and the restart bound now also count by group,
and no existing line or failure condition changed. Two failures were added
so that a figure that cannot be computed is never printed as 0: a group
whose time error is unknown, and lost or duplicated edges known only from
the chip's counters. Both fired on the bad case that drops the restart
marker (four groups "unknown", 747 lost edges known from the counters
alone), in a run of that case on a copy of the bench that prints more than
its usual 40 errors.

The chip totals are the same as in the earlier run on this layout. The
same bench on the final netlists of the top laid out at 0de2e39 (on the same
partition), whose ECO rounds changed its netlist, printed the same lines,
every one of the per-group lines included, and passed.

=========================  =========================  =========
Figure                     Earlier run, totals alone  This run
=========================  =========================  =========
stops                      200                        200
edges sent, records        3,702, 1,747               3,702, 1,747
lost, duplicated           0, 0                       0, 0
misordered                 0                          0
worst restart              4                          4
unmeasured restarts        1                          1
core cycles                47,842                     47,842
figures by group           none                       4 lines
=========================  =========================  =========

The RTL run (``make check-restart-rtl``) gave the same lines and passed.

Each of the three bad cases (``make check-restart-cases``) failed as it
must. Dropping the restart marker gave 3,267 errors, 1,962 lost and 148
misordered. Taking the top's proposal without the floor gave 5 anchor
errors and 14 misordered. Writing each start's proposal into the newest
queued entry gave 4 anchor errors.

The ``make signoff`` run from an empty build at def6947 ran the bench as
one of its steps, on final netlists identical to those of the top at
0de2e39, in 504 s. Its 18 summary lines equal those of the run at 0de2e39,
and it passed::

    RESTART group 0 stops=50 edges=876 dropped=512 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 unmeasured_restarts=0 worst_time_error_ps=0
    RESTART group 3 stops=50 edges=784 dropped=416 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 unmeasured_restarts=1 worst_time_error_ps=0
    RESTART stops=200 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 core_cycles=47842
    RESTART PASS

Not run or unchecked
--------------------

Only seed 1 ran, on the netlists and on the RTL. The simulation has no
delays, so the reset trees' single register stage and the crossings are
left to the recovery and timing checks of sign-off. The top at 1ef98e2
failed setup by 0.113 ns, and the top at 0de2e39, which the make signoff
at def6947 reproduced, passes it with +0.110 ns. The edges dropped in the
all-pin burst and the last restart of group 3 are checked only by count. Apart from the two bursts, the groups stream sparse
edges during another group's stop, and full-rate streaming across a stop
happens only once, at the end.
