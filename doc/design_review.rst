Design review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it, and each row below gives a case that
fails. The status column gives the result of the bench runs and flow
reports at the commit that last changed it, or says that the test is still
planned. Rows R20 to R32 come from the same kind of review of the changes
after RTL freeze (the anchor queue, the snapshot and the period trim, and the
chip reset synchronizer), held on the specification with the changes
proposed, before their RTL was written. Rows R33 to R42 are faults found after
layout, each shown at the chip's pins by a case worked through the RTL, and
each fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 18 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - One pin bursts 256 edges behind a busy merge, which leaves its FIFO
       draining for over 130 core cycles, and its capture clock stops and
       restarts after the shortest stop of 32 core cycles. Emptying the FIFO
       before the capture reset would lose the edges written after the
       restart, or time them with the old coarse count and anchor.
     - serious
     - A stop neither empties nor resets the FIFOs. The capture reset clears
       only the capture pipeline (the coarse count stays, see R14). The first
       word after a restart is a marker that moves the normalizer to the new
       anchor, and the core clock is gated only once the group reports
       ``drained``.
     - stop and restart netlist simulation, with a 32-cycle stop right after
       a 256-edge burst while the other groups stream at full rate, and
       bench run ``test=restart``
     - bench run ``test=restart`` passes; stop and restart simulation with
       restarts inside drains passes on the RTL (seeds 1 to 6) and on the
       final netlists of make signoff at e415cfe (200 stops, none lost,
       duplicated or misordered, worst restart 4 capture cycles, 47,842 core
       cycles, one restart unmeasured)
   * - R2
     - The bound of a stopping group was removed as soon as the stop was
       seen, and ``wm_time`` followed the capture clock instead of what the
       group had sent. Group 1's edge at 1100 ns then left while group 0's
       third pending edge, at 1000.6 ns, was still on its way to the top. In
       normal running, group 0 edges at 20, 25, 40 and 45 ns let group 1's
       edge at 57 ns go out ahead of the ones at 40 and 45 ns.
     - serious
     - ``wm_time`` is the minimum of every pending edge time and the
       published bound, and an assertion at the port checks it. A stopped
       group keeps its frozen bound until it has drained. A bound taken from
       a pending edge of a group with a lower index is compared strictly.
     - bench runs ``test=order`` (the four-edge case), ``test=burst`` (all
       eight pins at once) and ``test=restart`` (three edges pending at a
       stop) against the reference model, and the ``wm_time`` assertion in
       every run
     - bench run ``test=burst`` passes; merge4 order assertion in every run
   * - R3
     - With a 26-bit coarse count, the count wraps after 1.342 s, and
       2^26 x 20000 ps is 242,665,652,224 ps modulo 2^40 rather than 0. The
       group's times jump back by 0.243 s, its edges sort ahead of ones
       already released, and its bound holds up every other group.
     - serious
     - The count is carried as 40 bits on the core side, so the product
       stays continuous for any period. The 24-bit FIFO field is extended by
       its signed difference from the published count, which it may lead by
       1 or 2.
     - unit bench of ``time_normalizer`` started just below the wrap,
       checking that successive times differ by exactly the period, and with
       FIFO fields 1 and 2 above the published count
     - unit bench ``time_normalizer`` passes (22,672 edges, 19 words
       behind and 14 ahead of the published count across a wrap); not
       reachable from the pins
   * - R4
     - A level flag on a ``cap_clk`` register freezes when the clock stops,
       so it never falls, and a toggle freezes high in half of the stops. A
       flag on the gated core clock never sees the restart. Holding the
       toggle in the capture reset would put restart detection at 81.8 ns,
       beyond the 80 ns of four capture cycles.
     - serious
     - ``cap_toggle`` toggles on ``cap_clk``, is cleared by the chip reset
       only, and is synchronized by the sequencer on the ungated core clock.
       No change for 5 core cycles means stopped, and the first change means
       running.
     - bench run ``test=restart`` with stops after odd and even numbers of
       capture cycles, checking stop detection and the restart bound in both
       phases, and the stop and restart netlist simulation
     - bench run ``test=restart`` passes
   * - R5
     - The group registers and the ring read port were on the gated clock.
       After chip reset a group whose capture clock has not started is
       gated, so a write of its ``PERIOD`` is never answered and the SPI
       slave hangs.
     - serious
     - ``group_regs`` and the configuration port run on the ungated
       ``core_clk``, and the partition gates only its datapath, with its own
       clock gate enabled by ``core_clk_en``. A ring read while the group is
       gated or in reset returns ``cfg_err``.
     - bench run ``test=spi``, writing and reading each group while it is
       stopped, in reset and in the cycle its gate closes, then in the first
       cycle after release
     - bench run ``test=spi`` passes
   * - R6
     - With a registered ``ev_ready``, the top either takes one edge twice
       or, used as a request, gets two edges every three or four cycles from
       one group. ``merge4`` then idles during runs from one group and stays
       under one edge per cycle.
     - serious
     - Edges cross with credits, and the top buffers 8 edges per group,
       more than the five-cycle credit round trip needs.
     - bench run ``test=workload`` with runs of three or more edges from one
       group, measuring ``edges_per_kcycle`` against 1000, and a check that
       no (pin, time) pair is taken twice
     - bench run ``test=workload`` passes, 1000 edges per 1000 cycles
   * - R7
     - With the result data changing 7.27 ns before the forwarded clock
       edge, setup at the FPGA had 1.27 ns of margin. After 0.44 ns of
       uncertainty, 0.34 ns of pad OCV at 5 pF and the data register's
       clock-to-output, about 0.1 ns was left, and any mismatch in the clock
       tree made it negative.
     - serious
     - The ``res_clk`` pad is driven from a ``core_clk`` falling-edge
       register beside the data registers, so the data change 3.64 ns after
       the forwarded rising edge. That gives margins of 4.9 ns for setup and
       2.6 ns for hold, or 4.03 and 2.15 ns after uncertainty and pad
       figures. The pads' outside pins are listed as macro pins, because
       5 pF is above their Liberty limit.
     - top-level timing of ``res_data`` and ``res_valid`` against
       ``res_clk_fwd`` at slow and fast, with output delays of 6.0 and
       -1.0 ns, and the pads' capacitance report
     - in make signoff at e415cfe the result port's paths pass the top's
       sign-off ``slack`` and ``electrical``; at the FPGA's pins the port
       keeps 4.36 ns of setup margin and 1.32 ns of hold margin, both at the
       slow corner
   * - R8
     - Read as a valid window, "valid 1.0 to 4.5 ns after each edge" would
       leave data stable for only 3.5 ns, which capture on the next edge
       would miss.
     - serious under that reading
     - None. The figures are the front end's output delay range, so the
       data change between 1.0 and 4.5 ns after each edge. The input budget
       in the sign-off limits states them the same way (input delay 1.0 minimum, 4.5
       maximum), and the plan states this reading.
     - partition and top timing of ``cap_data`` on both edges, setup at
       slow and hold at slow and fast
     - the ``cap_data`` paths pass sign-off ``slack`` at both levels in make
       signoff at e415cfe; the capture data keep 0.63 ns of setup margin
       (slow, ``cap_data0[0]``) and 0.83 ns of hold margin (typical,
       ``cap_data2[3]``) at their worst corner; group 0's margin is the
       smallest because its clock mux stands under the partition (run
       record "Group 0's capture clock detour")
   * - R9
     - One pin failing its width at 50 M/s fills both banks in about
       12.4 us, while the port sends one record per 16 core cycles. One
       reference edge can raise 28 window violations (7 pins with 4 windows)
       in one cycle.
     - moderate
     - One record covers all windows of one checked pin at one edge, with a
       window mask, so a reference edge makes at most seven window records.
       The queue depth (16) and the sustained rate (8.6 M records/s) are
       specified, and drops are counted by cause. Because a bank is freed
       only when sent whole, the first drop comes at about 11.0 us.
     - bench run ``test=widths`` with one pin failing for 20 us, comparing
       the records received and the drop counts with the reference model
     - bench runs ``test=widths`` and ``test=overflow`` pass
   * - R10
     - A group's anchor is taken on a core cycle that depends on the
       capture clock's phase, so each start or restart moves its alignment
       to the other groups by up to about 7 ns. A cross-group window close
       to its bound then fires after some restarts and not after others.
     - moderate
     - The alignment accuracy between groups (one core cycle, 7.3 ns) is
       specified, an ``OFFSET`` register per group lets software calibrate
       it, and the anchor can be read.
     - bench run ``test=align``, the same edges on pins of two groups across
       restarts, checking that the measured gap stays within the stated
       accuracy
     - bench run ``test=align`` passes, largest gap between groups
       4,756 ps; unit bench of ``group_sequencer`` puts every kind of start
       within 3.5 ns of chip time at cycle k0
   * - R11
     - A stored last-edge time compared by the sign of the 40-bit difference
       aliases once its pin has been idle for more than 2^39 ps (0.55 s),
       which gives false window or width violations.
     - moderate
     - Every stored time has a valid bit, cleared once chip time has passed
       it by 2^38 ps.
     - unit benches of ``window_array`` and ``pulse_width_checker`` with
       more than 2^39 ps between a reference edge and the pin's edge
     - unit bench of ``pulse_width_checker`` passes; ``window_array``
       unit bench still planned, 2^38 ps being out of a bench run's reach
   * - R12
     - Edges of two pins at the same time are checked only as setup or only
       as hold, depending on which pin sorts first.
     - minor
     - At a distance of zero both kinds are checked on the second edge of
       the tie.
     - bench run ``test=windows`` with tied edges in both orders
     - bench run ``test=windows`` passes
   * - R13
     - Group 0 stops with frozen bound F, drains, and restarts 0.6 s later.
       Since 0.6 s is more than 2^39 ps, F + 1 ps compares as later than
       chip time, and the anchor lands about 0.5 s ahead of the other groups
       in the modular order. All of group 0's edges wait in the merge and its
       FIFOs overflow. The last released time fails the same way after
       0.55 s without an edge.
     - serious
     - The frozen bound takes part in the anchor only while the group still
       has a bound, not once it has drained. The last released time has a
       valid bit that falls once chip time has passed it by 2^38 ps.
     - unit bench of ``group_sequencer`` with a restart after 0.6 s of idle
       time, which the top-level bench cannot reach in its run time
     - unit benches of ``group_sequencer`` (stops of 0.3 to 1.2 s) and
       ``tia_group`` (anchor jumps of 0.3 to 1.2 s) pass
   * - R14
     - Group 0 has 100 edges queued on pin 0 (counts 900 to 999) and none on
       pin 1 when ``cap_clk0`` stops at count 1010. If the capture reset
       clears the count, the published bound falls to (0 - 1) x 20 ns plus
       the anchor, pin 0 is never released, ``drained`` never rises, and the
       frozen bound holds all four groups until ``cap_clk0`` runs again.
       Treating the fall to 0 as a wrap would instead stamp the queued edges
       0.34 s late.
     - serious
     - Only the chip reset clears the coarse count, and the count holds
       while the capture side is in reset. Queued edges keep their times and
       drain under the unchanged published bound.
     - bench run ``test=restart``, a stop with a backlog on one pin and
       none on the other while the capture clock stays stopped, where the
       group must drain
     - bench run ``test=restart`` (84 edges left on pin 0 1.55 us after
       the stop, drained with their times and gated) passes
   * - R15
     - All eight pins burst 256 edges, leaving about 168 in each FIFO and
       over 1300 core cycles of drain. Within about 120 core cycles
       ``cap_clk0`` stops for 32 core cycles, runs 20 capture cycles with an
       edge in cycle 15, stops for 32 more and restarts with an edge in
       cycle 6. Both restart markers are still queued when the second anchor
       replaces the first, both load the second anchor, and the first run's
       edge is mistimed and out of order.
     - serious
     - Each restart marker carries a number, and the top keeps a queue of
       four proposals, one per start, under the numbers of their markers.
       The partition settles a restart only with the proposal of its own
       number, so every run keeps its own anchor. The depth follows from the
       longest drain of about 2,450 core cycles and the front-end rule of
       four starts in 3,000 (see R25).
     - the review's case in bench run ``test=queued`` against the reference
       model, restarts inside drains in the stop and restart simulation, and
       the Murphi model
     - bench run ``test=queued`` passes with every run on its own proposal;
       stop and restart simulation passes on the RTL (four double restarts
       in one drain a run); the Murphi model passes and gives a
       counterexample with one proposal
   * - R16
     - Each group's time is its own count times its ``PERIOD`` register. If
       ``cap_clk0`` runs 1 ppm slower than its register says, group 0's bound
       is 25 us behind the others after 25 s. ``merge4`` holds the edges of
       groups 1 to 3 until it passes, and at 15 M edges/s per pin (120 M/s
       in all, within the limit) 375 edges per pin wait, more than a FIFO
       holds, so edges are lost at a legal load. A restart does not cure
       it, and a 0.36 ms simulation shows under 1 ps of drift.
     - serious
     - ``SNAPSHOT`` takes chip time and every group's count at one core
       edge, the time base in use is readable, and a ``PERIOD`` write while
       the group runs moves the time base to a later count without a step.
       The *Interface specification* derives the 1 us lag budget and the
       trim procedure that holds it, section "Drift and period trim".
     - bench run ``test=align`` with one capture clock 0.5% off its
       ``PERIOD``, measured by snapshots and trimmed while running
     - bench run ``test=align`` passes: drift measured at 5,680 ppm (5,100
       true, with chip time's 100 ppm against the bench clock), lag at
       most 257 ns, every edge time equal to the model's
   * - R17
     - Disabling a group reset the FIFO read pointer but not the write
       pointer. After the group was enabled again, pointers of 100 and 0
       looked like 100 stored words, and old edges were released a second
       time.
     - serious
     - The FIFO pointers on both sides and the coarse count are cleared by
       the chip reset alone, so a disable and enable leaves the FIFOs empty.
     - bench run ``test=resets``, disabling and enabling a group after
       traffic, where no edge may be released twice
     - bench run ``test=resets`` (group reset in traffic) passes
   * - R18
     - Group 3's ``PERIOD`` says 25 ns while its clock runs at 20 ns, so its
       time runs ahead of chip time by far more than a stop. It stops with
       five edges still inside the partition, waiting for credits, and
       restarts after 32 core cycles. The anchor (chip time, or the latest
       edge in the top's buffer, plus 1 ps) lies below those five edges, and
       the restarted edges sort ahead of them. Drift of 1 ppm reaches the
       same state after a quarter of a second.
     - serious
     - Each pin holds its restart marker until both pins have reached their
       markers, and the partition then takes the later of the top's proposal
       and its floor, the latest edge since the previous marker plus 1 ps or
       the previous anchor after a run without edges, unless its clock was
       gated meanwhile. A pin held at its marker does not hold
       back the other pin's older edges.
     - bench run ``test=restart``, restart with edges waiting in the top and
       the partition, and the group's ``ANCHOR`` register
     - bench runs ``test=restart`` and ``test=protocol`` pass; the Murphi
       model finds an out-of-order release without the floor
   * - R19
     - A pin's maximum high width is 1 ms. It goes high and falls 1.1000 s
       later. Edge times wrap at 2^40 ps (1.0995 s), so the difference reads
       0.49 ms and nothing is flagged. A level held for 2^40 ps plus 1 ns
       reads as 1 ns and is flagged short.
     - serious
     - Once the pin's bound has passed the previous edge by 2^38 ps, the
       pulse counts as longer than any maximum: it is flagged long and never
       short.
     - unit bench of ``pulse_width_checker`` with pulses of 1.1 s and
       2^40 ps plus 1 ns, which the top-level bench cannot reach
     - unit bench of ``pulse_width_checker`` passes
   * - R20
     - Every FIFO is backlogged. Group 0 stops, runs 5 capture cycles with no
       edge, stops and restarts, so its two markers lie back to back and the
       queue holds two proposals. The first decision's take reaches the top one
       cycle after the second marker is at the entries, and the second decision
       would read the first proposal again, about 334 ns early, which misorders
       it against group 1's released edges.
     - serious
     - Each marker carries a number, and the partition decides only when the
       number on ``anchor_number`` matches, so the second marker waits for its
       own proposal.
     - bench run ``test=restart`` (back-to-back markers) against the reference
       model, and the number assertion in ``restart_anchor`` in every run
     - bench runs ``test=restart`` and ``test=queued`` pass, with the number
       assertion in every run; two markers back to back behind a run of 5
       capture cycles without an edge is not yet a case of its own
   * - R21
     - After a legal stop the capture clock gives 2 edges and stops again. The
       sequencer sees a start and enters a proposal, but the capture reset
       needs 3 edges to release, so no marker is written. The next restart's
       marker would take that stale proposal, 1 ms old, and every later marker
       the proposal of the start before it.
     - serious
     - A start enters its proposal under the number that its marker will carry,
       one more than the synchronized count on ``marker_gray``, and a start
       whose newest entry already has that number replaces it.
     - bench run ``test=restart`` with runs of 1 and 2 capture edges between
       stops, and the unit bench of ``group_sequencer``
     - bench run ``test=restart`` and the ``group_sequencer`` unit run
       ``short`` pass
   * - R22
     - A capture clock is 100 ppm slow and ``PERIOD`` keeps its reset value.
       Its lag grows by 10 us in the first 100 ms, and with a trim clamped to
       10 ppm it stays above 1 us for about a second, so a pin of another group
       at 30 M/s holds over 256 words.
     - serious
     - Snapshots 1 ms, 10 ms and 100 ms after the start, then every 100 ms, and
       the first trim is not clamped.
     - bench run ``test=align`` with a capture clock 0.5% off its register,
       trimmed as the procedure says
     - bench run ``test=align`` passes, its trims scaled to the short run
   * - R23
     - ``CHIP_STEP`` was a whole number of ps (7272 for 7272.73), so chip time
       ran 100 ppm slow and a trim against it would have pulled every
       ``PERIOD`` 100 ppm short, with every width and window distance short by
       as much.
     - serious
     - ``CHIP_STEP`` has 16 fraction bits (reset 7272.7273 ps), within 0.002
       ppm.
     - bench run ``test=align`` (``PERIOD`` stays at its value after a trim
       with exact clocks) and the register checks of ``test=spi``
     - bench runs ``test=spi`` and ``test=align`` pass
   * - R24
     - A group has run 1 s, so k - k0 is 5 x 10^7, and ``PERIOD`` is raised by
       51/256 ps. If the published bound used the new period while words of
       earlier counts still used the old one, the bound would jump 10 us above
       them and let later edges of other groups pass.
     - serious
     - Bound tokens go through each pin's normalizer in count order like words,
       so the bound moves to the new period at the same count.
     - unit bench of the period trim with k - k0 near 5 x 10^7 and trims of
       both signs, and the ``wm_time`` assertion
     - unit bench ``period_trim`` passes (992 edges and 4,175 bound tokens
       exact), with ten bad cases failing
   * - R25
     - The longest drain was taken as 2,200 core cycles. The starts' merge
       pauses, the push and take latency, the pipelines and later edges of a
       leading group within the drift budget bring it to about 2,450.
     - moderate
     - The specification derives 2,450 core cycles and allows four starts of a
       group within any 3,000. A start beyond that extends the newest entry and
       sets ``STATUS[19:16]``.
     - unit bench of ``group_sequencer`` with a full queue
     - unit run ``full`` and the overrun case in bench run ``test=queued``
       pass
   * - R26
     - A second ``PERIOD`` write while the first is still pending in one pin
       would move that pin to the second period at a later count while the
       other pin already used the first, leaving the two pins 800 ps apart for
       good.
     - moderate
     - A ``PERIOD`` write while a change is pending is refused with
       ``cfg_err``, and ``STATUS[3]`` shows the pending change.
     - bench run ``test=align`` (second write refused) and the period trim unit
       bench
     - bench run ``test=overflow`` and unit bench ``period_trim`` pass
   * - R27
     - A group that leads chip time by 800 ns restarts before it has drained,
       and the floor keeps its lead. Software that took the lag as zero after
       each restart would let two groups drift 1.6 us apart.
     - moderate
     - The time base in use (``ANCHOR``, ``ANCHOR_FRACTION``, ``BASE_COUNT``)
       is readable, so the lag is measured at every snapshot.
     - bench run ``test=align``, which measures the lag from the registers
     - bench run ``test=align`` passes
   * - R28
     - A group is enabled while its capture clock runs, and the start enters
       its proposal in the cycle in which the queue is cleared by the end of
       the group reset. The marker then meets an empty queue and an old
       proposal.
     - moderate
     - The queue is emptied only while the group reset is asserted, and a start
       comes only after it is released.
     - bench run ``test=resets`` (enable right after a group reset) and the
       unit bench of ``group_sequencer``
     - unit run ``reenable`` and bench run ``test=resets`` pass
   * - R29
     - In ``shift`` mode the divider's new reset tap, the synchronizer's second
       stage, would reset the divider from a shifted value and corrupt chain 4,
       with no recovery check in that mode.
     - moderate
     - The divider's reset passes the same test mux as the chip reset, so in
       ``shift`` it comes straight from ``rst_n``.
     - scan shift simulation through chain 4
     - scan shift simulation on the final netlists of make signoff at
       e415cfe passes: chain 4 (8,579 flops) and the partitions' chains come
       out whole
   * - R30
     - With the chip reset released one edge later, chip time and
       ``SNAP_CYCLES`` start one core cycle later than the specification said,
       and every anchor and edge time would be 7,272 ps off the model.
     - minor
     - The specification and the reference model count chip time from the
       fourth edge.
     - every bench run against the reference model
     - every bench run passes against the model; the reset start check passes
       and fails on the old divider reset
   * - R31
     - A take and a push of one group in the same cycle at a full queue would
       replace an entry for no reason and flag an overrun.
     - minor
     - The take goes first. A take with the queue empty is ignored and asserted
       against.
     - unit bench of ``group_sequencer``
     - unit run ``meet`` passes
   * - R32
     - The snapshot was given as a 48-bit count while the plan still spoke of a
       40-bit count on the core side.
     - minor
     - The specification states 48 bits, the width of the core-side count.
     - bench run ``test=align`` (``SNAP_COUNT`` read)
     - bench run ``test=spi`` passes
   * - R33
     - A run of exactly four capture cycles stops with its markers due at the
       next edge. They are written at the first edge of the next run, after
       the sequencer had taken that run's marker number, so the next run's
       proposal replaced the stopped run's entry and its own markers waited
       for a number that no entry had. The group and every other group behind
       its bound stalled.
     - serious
     - A start by the capture clock takes its number six core cycles after
       the clock is seen, when such a marker (written at the next run's first
       or second edge) has crossed and the run's own cannot have. An entry serves every marker from the one after the last
       taken, and a marker that no entry covers while the group is disabled
       gets a proposal of its own.
     - bench case ``four_cycle_runs`` (run ``test=restart``), with the clock
       stop and the ``CTRL`` enable as triggers
     - bench run ``test=restart`` passes, and fails at a192517
   * - R34
     - A restart while one pin's FIFO is full left that pin's marker waiting
       for room into the next run, while the other pin wrote the next run's
       marker under the same number. The two pins took different base counts.
     - serious
     - Words fill at most 252 of the FIFO's 256 entries, and the last four
       are kept for markers, one for each entry of the anchor queue, so a
       marker finds room unless the queue has overrun.
     - bench case ``restart_with_full_fifo`` (run ``test=queued``)
     - bench run ``test=queued`` passes, and stops on the partition's
       base-count assertion at a192517
   * - R35
     - A disable while the capture clock runs asserts the capture reset at any
       phase of ``cap_clk``, and three registers sampled it on separate paths.
       One seeing it an edge before another wrote a marker that no entry
       matched, and the group never drained.
     - serious
     - One register takes the request after its two synchronizer stages, and
       every register of the marker and count logic takes the clear from it.
     - unit bench of ``ddr_event_rx`` with the arrival skew emulated at every
       phase
     - see the unit bench's status
   * - R36
     - The first start after a chip reset, when the capture clock gave one to
       three edges after the reset, was timed 20 to 60 ns early, because the
       activity toggle left the chip reset through the capture side's
       synchronizer and so started at a varying edge.
     - moderate
     - The toggle and the capture reset's register leave the chip reset
       directly, so every run toggles from its first edge and reaches its
       marker cycle at its third.
     - bench case ``first_starts_after_reset`` (run ``test=align``)
     - bench run ``test=align`` passes, and fails at a192517
   * - R37
     - A start by ``CTRL.group_enable`` while the clock runs was timed about
       65 ns early, and a fixed lead cannot do better than one capture period,
       since the capture reset's release reaches ``cap_clk`` at any phase.
     - moderate
     - Such a start releases the capture reset at once, waits for its marker
       on ``marker_gray`` and takes chip time from it.
     - bench case ``first_starts_after_reset`` (run ``test=align``)
     - bench run ``test=align`` passes, and fails at a192517
   * - R38
     - The merge paused for 6 core cycles at every start, 96 cycles in 3,000
       at the allowed start rate, so input at the sustained limit lost edges.
     - serious
     - The merge never pauses. A group that starts from the gated or reset
       state is bounded by chip time plus ``OFFSET`` at its start until its
       proposal is queued, and the proposal is raised above that bound.
     - bench case ``sustained_with_starts`` (run ``test=workload``), backlog
       at most 128 edges and nothing dropped
     - bench run ``test=workload`` passes, and fails at a192517
   * - R39
     - An SPI frame under way when the chip reset ended was executed from its
       middle.
     - moderate
     - A frame counts only once ``spi_cs_n`` has been seen high after
       ``rst_n`` rose.
     - bench case ``frames_across_reset_end`` (run ``test=resets``)
     - bench run ``test=resets`` passes, and fails at a192517
   * - R40
     - A start's bound came into force in the merge a cycle after the
       proposal took the last released time, so an edge released in that
       cycle could lie above the new run's edges. A group that still had its
       bound kept its watermark from before the start, which lies above the
       new run's edges when chip time runs behind the group's own time. The
       first start after a group reset also cost a release cycle.
     - serious
     - Every start bounds its group by ``cap_time`` (joined with the
       watermark while the group still has its bound), a group from the gated
       or reset state joins the watermarks only once that bound is in force,
       and the proposal takes the last released time once it is.
     - bench cases ``gated_starts_against_stream`` and
       ``restart_keeping_bound`` (run ``test=restart``),
       ``random_starts_and_stops`` and ``enable_under_backlog`` (run
       ``test=workload``)
     - bench runs ``test=restart`` and ``test=workload`` pass, and fail at
       3ca404b
   * - R41
     - An enable that landed while a marker left over from the run before
       got its own proposal never made its start, and the group's frozen
       bound held every edge in the merge.
     - serious
     - Only a start's own proposal counts as its start. A start by the enable
       bit that waits for its marker leaves a marker counted in the first six
       cycles of the run to its entry, which covers it.
     - bench case ``enables_after_left_over_markers`` (run ``test=queued``)
     - bench run ``test=queued`` passes, and fails at 3ca404b
   * - R42
     - A group disabled while its capture clock runs and a pin sends stops
       its count one above the last words written. An idle pin's bound then
       stays below the other pin's last word whenever that word's fine code
       is above 0, the word never leaves, the group never drains, and its
       frozen watermark stops every other group's edges until it is enabled
       again.
     - serious
     - The merge stops waiting for a pin whose FIFO and normalizer are empty
       once the partition has seen the capture reset requested for 24 core
       cycles, since that pin writes again only after a restart marker.
     - bench case ``disables_while_sending`` (run ``test=resets``)
     - bench run ``test=resets`` passes, and fails at 412ede8
