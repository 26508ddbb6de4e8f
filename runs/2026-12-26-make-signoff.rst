make signoff with two ECO rounds, the area mapping and the pad buffers
=====================================================================

Two ``make signoff THREADS=8`` runs were made on this day, each in a clone
whose build folder held earlier stages. Make's content stamps decide what
is rebuilt, so each section says which stages ran.

Commit 4e9f37c: both ECO rounds
-------------------------------

The first run went on in the clone of the previous make signoff. Every
partition stage and the chip's stages through routing were kept, and the
chip was rebuilt from its first ECO round, now followed by the second. All
14 steps passed::

    --- tia_group_signoff: pass (1550 s)
    --- roubaix_tia_layout: pass (4311 s)
    --- roubaix_tia_signoff: pass (5481 s)
    14 of 14 steps passed

The partition gave SIGNOFF PASS again (setup +0.143 ns, hold +0.066 ns).
The chip passed 28 checks, among them slack, electrical, DRC, LVS, the IR
drop, crossings and the RTL comparison, and stayed open on its two pending
rows::

    slack pass setup/func/slow_1p08V_125C 0.16007 ns (at least 0), u_window_array.edge_time[17]$_DFF_P_/Q to u_window_array.pin_store[3].polarity_store[1].near_held$_DFF_P_/D
    OPEN  size    fail cells: 54941 cells (at most 48000), buffers and ties aside; 32000 planned
    OPEN  record  fail excepted_endpoints: 131, recorded as 123 (within 0.02)
    SIGNOFF OPEN roubaix_tia (not signed off): 28 passed; open: size, record; not applicable: lock, frozen, rebuilt, faults

The second ECO round ended at +0.160 ns, as on its trial of the day
before. The project's own checks all passed, flat timing with +0.143 ns
at the slow corner in mode ``func``.

The count of endpoints under exceptions moves with the antenna repair. The
bound on the SPI inputs (``set_max_delay 7.0 -from`` the three ports)
reaches 10 endpoints in this layout and 8 in the recorded one. The two
new ones are ``sg13g2_antennanp`` diodes that the router placed on the
``spi_cs_n`` pad's core-side net, and a diode's input counts as an
endpoint with no check.

Size
----

The size row was the one open item that a layout could not close. The top
is now mapped with ABC's ``&nf``, which took its own logic from 54,941 to
45,186 cells (see the record of the top's synthesis trials). The partition
was left as it was.

Commit 3430ba1: the new top
---------------------------

The chip was laid out again from synthesis in a new clone, whose build
folder got a copy of the first run's partition stages, all of which make
kept. Global routing read -1.395 ns on a
``window_array`` compare, behind a chain of 50 rebuffer cells that timing
repair had strung. The first ECO round removed 198 such cells and gave a
buffer to 171 weak drivers, the second to two more::

    before the round, core_clk and cap_clk: setup -0.805 ns, hold 0.022 ns
    extracted, after the round, slow: setup 0.1372937358217577 ns, hold 0.09733991665999607 ns
    extracted, after the round, slow: setup 0.16863666496099397 ns, hold 0.16457324857594463 ns

A sign-off run of slack, electrical and exceptions on that layout passed
slack (+0.169 ns setup, +0.056 ns hold) and failed one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_mosi.u_cell/p2c 1.301 ns (at most 1.2)

The ``spi_mosi`` pad on the right edge drove its synchronizer 1.5 mm away,
near the SPI slave's logic in the band. ``repair_design`` in the ECO rounds
saw the pin but cannot split a routed wire, since it weighs no wire of its
own there. A new stage, ``pad_buffers``, now follows the second round. It
gives a ``buf_8`` at the pin of every pad input over 1.0 ns of slew on its
extracted wire, places it with every other cell held, and routes the chip
again. On this layout it buffered that one pad, and its pad pin dropped
out of the count of pins over a limit.

Commit 2c8a795: make signoff on the new top
-------------------------------------------

The chip's figures move with its new netlist (45,252 cells in synthesis
against 60,588, and 4.4% less wire), so they were recorded first. While the
make signoff run's partition sign-off went on, a run of the checks that
give those figures (size, placement, routing, power, slack, constrained,
exceptions and electrical) was made on the finished layout with
``--record``. All of them passed, and the slack fell from +0.169 ns before
the pad buffer stage to +0.056 ns after it, since that stage routes the
whole chip again. Its power check needs the partition's report, which the
running partition sign-off had just cleared, so power was recorded on its
own with the partition's report from the first run of the day, made on the
same partition layout. The record row then left ``signoff/pending``, and
the clone moved to commit 2c8a795 (the figures and the pending list only)
before the chip's sign-off started.

=======================  ==========  ========
Step                     Verdict     Time (s)
=======================  ==========  ========
tia_group_layout         pass        1
tia_group_signoff        pass        1597
roubaix_tia_layout       pass        4
roubaix_tia_signoff      pass        6031
tia_group_utilization    pass        1
tia_group_floorplan      pass        3
roubaix_tia_channels     pass        2
roubaix_tia_floorplan    pass        9
flat_timing              pass        290
clock_tree               pass        65
tm2_spacing              pass        5
scan_shift               pass        195
four_state               pass        58
stop_restart             pass        685
=======================  ==========  ========

The partition gave SIGNOFF PASS with the same figures as in the first run
of the day. Lines from the chip's report and the run's log::

    setup/func/slow_1p08V_125C 0.056178 ns, hold/func/fast_1p32V_m40C 0.056575 ns
    drop/VDD 0.83192 %, drop/VSS 1.443 % (at most 1.5)
    drc: deck ran 863 KLayout rules, density
    lvs: compared 148815 instances, 60544 nets and 68 ports
    mutants 28 of 30 caught, control 18 of 20
    SIGNOFF PASS roubaix_tia: 30 passed; not applicable: lock, frozen, rebuilt, faults
    14 of 14 steps passed

As before, the DRC does not count 918 Pad.fR markers where a bond pad meets
its I/O cell, and it reads the partition as a black box with its own
passing run.

Flat timing passed in both modes at both corners, with +0.056 ns of setup
at the slow corner in mode ``func`` and +0.057 ns of hold at the fast one.
The clock trees kept within their targets (``core_clk`` 3.34 to 4.38 ns,
spread 0.38 ns at most, and each ``cap_clk`` spread 0.15 ns at most), and
the stop and restart simulation gave 200 stops with no edge lost,
duplicated or misordered, every restart within 4 capture cycles, in 42,993
core cycles.

====================================  ===================  ===================
Figure                                4e9f37c              2c8a795
====================================  ===================  ===================
top's own logic cells                 54,941               45,186
cells after the layout, with pads     72,017               61,784
setup, slow, func (ns)                +0.160               +0.056
hold, fast (ns)                       +0.045               +0.057
pins over a slew limit                0                    0
IR drop VDD / VSS                     0.81% / 1.44%        0.83% / 1.44%
power (mW)                            184.3                184.1
chip verdict                          OPEN (size, record)  PASS
====================================  ===================  ===================

Not checked or not run: the partition was not synthesized or laid out
again, so this run does not show that a fresh checkout reproduces it (see
the record of the top's synthesis trials). The lock check was not
applicable in the clone, which has no copy of the specification's locked
limits beside it; run in the repository's own checkout it passed at both
levels. The pad buffer stage repeats the ECO round's routing steps rather
than sharing them, since a shared procedure would have rebuilt both rounds.
