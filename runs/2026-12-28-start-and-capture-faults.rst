Faults at the pins: capture markers, start timing, merge pause and SPI
======================================================================

Seven faults were shown at the chip's pins on the RTL of a192517, each with
a case worked through the RTL. We added a bench case for each, saw it fail
on a192517, mended the cause, and laid both levels out again in a fresh
clone with an empty build folder.

Causes and fixes
----------------

The capture side's marker logic sampled the asynchronously asserted
capture reset in three registers (``counting`` and both ``marker_pending``
bits), so a disable while ``cap_clk`` ran could reach them at different
edges and write a marker that no anchor matched. One register,
``capture_released``, now samples the request after its two synchronizer
stages, and the rest take the clear from it. A run that stops with its
marker due writes that marker at the first or second edge of the next run,
with its own count and number. The sequencer took the next start's number
before that marker had crossed, so the next proposal replaced the stopped
run's entry. A start by the capture clock now takes its number six core
cycles after the clock is seen, and an entry serves every marker from the
one after the last taken. A marker left by a start by the enable bit whose
clock stopped first is timed with the next start's proposal, and one
written while the group is disabled gets a proposal of its own.

A restart while one pin's FIFO was full left that pin's marker waiting for
room into the next run, and the two pins paired different base counts.
Words now fill at most 252 of the 256 entries, and the last four are kept
for markers, one for each entry of the anchor queue.

The activity toggle left the chip reset through the capture side's
synchronizer, so after a chip reset it started at an edge that depended on
how many edges the clock gave after the reset, and the first start's lead
was wrong by up to three capture periods. The toggle and
``capture_released`` now leave the chip reset directly, and every run
toggles from its first edge and reaches its marker cycle at its third. A
start by ``CTRL.group_enable`` while the clock runs took chip time at the
request with a lead of 37 ns, but the capture reset's release reaches
``cap_clk`` at any phase, so no fixed lead can hold one core cycle. Such a
start now releases the capture reset at once, waits for its marker on
``marker_gray`` and takes chip time from it.

The merge paused for 6 core cycles at every start, so that the last
released time was settled when the proposal was built. At four starts per
group in 3,000 core cycles that is 3.2% of the merge, so input at the
sustained limit lost edges. The merge no longer pauses. A group that starts
from the gated or reset state is bounded in the merge by chip time plus
``OFFSET`` as taken for its start, in the proposal register, and the
proposal is raised above that bound. A group that restarts with a bound of
its own needs nothing more, since nothing is released above its watermark.

The SPI slave counted a frame from the first ``spi_sclk`` rise it saw after
the chip reset. A frame now counts only once ``spi_cs_n`` has been seen high
after ``rst_n`` rose, by a flag that the reset pin clears directly.

Bench cases
-----------

Each case lives in an existing run, since the bench keeps to twelve runs.
On a192517::

    four_cycle_runs         EDGE_COUNT is 5034 at 754074.7 ns, expected 5268 to 5268 while the other groups stream
    restart_with_full_fifo  group_regs.sv:256: Assertion failed
    first_starts_after_reset  group 0 (enable) -67.7 ns, k = 1 -21.6 ns, k = 2 -38.2 ns, k = 3 -60.0 ns against the restart
    sustained_with_starts   backlog of 190 edges 40.9 us in, above 128
    frames_across_reset_end read of top register 010: 00000918

The disable race cannot show in a zero-delay simulation. The unit bench of
``ddr_event_rx`` emulates it by forcing the register that samples the
request to see the fall one edge late, at 40 phases. On a192517, with the
skew on ``counting``, all 40 skewed disables wrote a marker on both pins and
moved the marker count. On the new RTL, with the skew on
``capture_released``, none did.

The unit bench of ``group_sequencer`` then found that a group reset left the
head on a discarded entry's number (run ``discard``), and that a run of
three capture edges writes its marker at the second edge of the next run,
which the number taken three cycles after the clock was seen reached with
no margin. Commit e97252e puts the head back to the marker last taken at a
group reset and takes the number six cycles after the clock is seen.

==============================  ==================  ==================
Case                            a192517             e97252e
==============================  ==================  ==================
``four_cycle_runs``             6 errors            passes
``restart_with_full_fifo``      assertion stop      passes
``first_starts_after_reset``    5 errors            passes
``sustained_with_starts``       backlog 190 edges   passes
``frames_across_reset_end``     register written    passes
``ddr_event_rx`` disable race   40 of 40 bad        0 of 40 bad
chip bench runs                 5 of 12 fail        12 of 12 pass
==============================  ==================  ==================

Area
----

The first trial of the top at 8d3ff66 grew by 2,245 cells at synthesis,
2,032 of them in the sequencers, and its floorplan came to 3758.0 x
3439.0 um, 12,923,762 um2 against the outline goal of 12,900,000. The
merge's bound had its own 40-bit register in each sequencer. Commit dbfbfd3
lets the proposal register hold the bound until the proposal is built, so
``ANCHOR[g]`` shows the start's base meanwhile. The sequencer alone went
from 44,071 to 40,900 um2 in a generic mapping, and the floorplan to
3758.0 x 3427.0 um (12,878,666 um2).

Layout and sign-off
-------------------

We laid both levels out with ``make signoff SIGNOFF_RECORD=1`` from an
empty build in a fresh clone of 89c4f5c at 8 threads, with no stage kept.
The partition took 2,691 s to its views and signed off. The top's three
ECO rounds ended 48 ps short, and its sign-off failed on that and on one
crossing.

The three failing endpoints are in group 0's sequencer, on the 40-bit
adder that builds a start's time from chip time, ``OFFSET`` and the lead.
The path is 24 unit-size gates on loads of 10 fF or less, with no long
wire, and the same path in group 1 keeps 0.52 ns. Each ECO round's
``repair_timing`` stopped at -0.039 ns in its own estimate. Sizing the
path's OR and NAND gates up by hand made it worse (-0.048 to -0.167 ns in
a trial session), since the next size up is slower on such loads. The
registers behind the adder keep 2.4 to 5.8 ns at their outputs and 0.18
ns of hold at the fast corner, so we give them a later clock. Commit
2f42f2a adds a stage, ``clock_skew``, after the third round. It puts a
``buf_2`` between the leaf and the clock pin of every register whose D
misses setup at the slow corner while its Q keeps 0.5 ns and every other
input keeps 0.2 ns of hold at the slow corner and 0.11 ns at the fast. On
the release layout it chose the three registers, and its estimate with
the new wires as pin loads went from -0.048 to +0.034 ns.

The crossing is the SPI slave's ``frame_allowed`` flag (fault 7), which
the reset pin clears directly. The sign-off took the flag as the first
stage of a reset synchronizer that feeds 87 registers. Its loads stay in
the synchronized chip reset until several core_clk edges after the pin's
release, so whatever it settles to then is settled before it is read.
Commit 6b968ed lists it as a crossing of its own with that reason, and
``signoff run --only crossings`` on the release layout then passed 9 of
9 items. The sign-off notes that such entries are not verified.

Sign-off of the release run at 89c4f5c::

    SIGNOFF PASS tia_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  crossings    7 of 8 items passed
            fail reset/rst_n: rst_n to u_spi_slave.frame_allowed: stage 1 of 2 (u_spi_slave.frame_allowed) must feed one flip-flop of its own clock and nothing else
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.048304 ns (at least 0), group_control[0].u_sequencer.addend[1]$_DFF_PN0_/Q to group_control[0].u_sequencer.building[39]$_DFFE_PN0P_/D; 3 of 17345 endpoints miss

==========================  ======================  ======================
Figure                      tia_group               roubaix_tia
==========================  ======================  ======================
cells at synthesis          30,816                  top's own 46,253
cells after routing         35,738                  62,962
outline                     1,455,372 um2           12,878,666 um2
setup, slow, func           +0.098 ns               -0.048 ns
hold, fast                  +0.058 ns               +0.057 ns (flat)
mutants caught              27 of 30, control 20    29 of 30, control 18
stop and restart            (at the top)            200 stops, 0 lost, worst 4 cycles
==========================  ======================  ======================

Trial of the fixes
------------------

We ran the ``clock_skew`` stage and the stages after it at 8 threads on a
copy of the release build, with the new crossing entry, and then the
sign-off's checks that the route and the netlist can change. The stage
gave the three registers their buffers, and the full route after it ended
with no violation. The worst setup path moved to a fourth register of the
same adder, ``proposal_time[39]``, which the stage had left alone at +0.034
ns and the new route took to +0.013 ns.

::

    PASS  crossings    9 of 9 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PARTIAL roubaix_tia (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, frozen, macros, grid, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

==========================  ======================  ======================
Top, slow corner, func      release run             trial with the stage
==========================  ======================  ======================
setup slack                 -0.048 ns               +0.013 ns
hold slack (fast)           +0.057 ns               +0.057 ns
removal (fast)              +0.379 ns               +0.372 ns
core_clk rising spread      0.313 ns                0.300 ns
flat timing                 fails func slow         passes all four
==========================  ======================  ======================

The trial left out DRC, LVS, IR drop, power, the benches and the record,
and the stop and restart simulation was not run on its netlist. The margin
of 13 ps is thin, but the flow repeats exactly at 8 threads, so the next
``make signoff`` should meet it again. After the trial, the stages that
reroute a repaired database (the ECO rounds, ``pad_buffers`` and
``clock_skew``) share one procedure instead of three copies of the same
commands. As a check of that code, the refactored stage ran at 4 threads through its
placement, both routes, the detailed route and into an antenna round. It
was stopped there, so its checkpoint and extraction were not seen, and its
timing was not compared.

Make signoff at e9cc2dd
-----------------------

We ran ``make signoff SIGNOFF_RECORD=1`` from an empty build in a fresh
clone of e9cc2dd at 8 threads. The partition and the top up to the third
ECO round gave the same reports as the run at 89c4f5c, byte for byte, and
the ``clock_skew`` stage gave the same report as the trial. The shared
routing procedure ran in the three ECO rounds and in ``clock_skew``,
checkpoints and extraction included, while ``pad_buffers`` found no pad
output to buffer. The ``clock_skew`` stage took 2,247 s, and the top's
layout 12,387 s in all.

The partition signed off. The top passed 28 checks, setup and crossings
among them, and failed DRC::

    SIGNOFF PASS tia_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 5534 s
            fail rule/topvia2_drw_Offgrid: 152 of '3.1 topvia2_drw_Offgrid: topvia2_drw layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1895.69, 3052.87) in roubaix_tia, (1895.69, 3053.77) in roubaix_tia, (1896.59, 3053.77) in roubaix_tia and 149 more
    SIGNOFF FAIL roubaix_tia (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, faults, record

The other 16 steps of ``make signoff`` passed, the project's own checks,
the unit benches' bad cases and the hand-off with its read-back among them::

    --- unit_bad: pass (874 s)
    --- handoff: pass (10 s)
    --- handoff_check: pass (150 s)
    failed steps: roubaix_tia_signoff
    16 of 17 steps passed

The markers are the cuts of TopVia2 arrays that the top's power grid
script draws itself, where a supply pad's rail meets the ring or a ring
stub meets an edge strap. The script put each array's centre at the middle of
the two shapes that it joins, by integer division in database units, and
the cuts are drawn about that centre. Where the middle is not a multiple of
5 nm, every cut is off the grid. In the power grid of this run two of the
137 arrays were, one at the north supply pads (centre at 1896.140,
3055.277) and one at the west edge (310.500, 1693.212). The run at
89c4f5c had the same markers, which we had not seen because its DRC had not
ended. The last run whose top passed DRC, at def6947, had a larger die.

The power grid script now rounds each centre down to the manufacturing
grid. That moves an array by at most 4 nm, which comes off its 550 nm
enclosure. We reran the power grid stage with the mend on this run's
floorplan and read every array's centre: none of the 137 is off the grid,
and the stage's log is the same as before. The stages after it place cells and
route on Metal5 and below, so we expect the next layout to repeat this one
apart from the two arrays. That, and DRC on
it, wait for the next ``make signoff``.

==========================  ======================  ======================
Top, slow corner, func      make signoff 89c4f5c    make signoff e9cc2dd
==========================  ======================  ======================
setup slack                 -0.048 ns               +0.013 ns
hold slack (fast)           +0.057 ns               +0.057 ns
removal (fast)              +0.379 ns               +0.372 ns
cells after routing         62,962                  63,001
cell area with pads         3,723,635 um2           3,723,858 um2
core_clk rising insertion   3.29 to 3.60 ns         3.32 to 3.61 ns
capture setup, group 0      0.64 ns                 0.70 ns
result port setup and hold  4.30 and 1.31 ns        4.35 and 1.26 ns
flat timing                 fails func slow         passes all four
top sign-off                fails slack, crossings  fails DRC (off-grid cuts)
==========================  ======================  ======================

The setup margin of 13 ps is thin, and it holds because the flow repeats
exactly at a fixed thread count. A change anywhere ahead of the
``clock_skew`` stage can take it away, and the stage then picks its
registers again from the new timing.
