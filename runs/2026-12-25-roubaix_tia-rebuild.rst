roubaix_tia, rebuilt with the supply straps and the top's ECO round
===================================================================

The chip was laid out again from synthesis in an empty build folder, at 8
threads, on the rebuilt partition's views (see the partition's rebuild
record). This pass carries the supply straps from the pads to the core
ring, the register names of ``window_array`` and ``record_writer`` that the
sign-off's RTL comparison can match, and the top's own ECO round. Synthesis
gave 54,941 logic cells and 7,773 flops in the top's own netlist, placement
read -0.034 ns with ideal clocks, global routing had no overflow, and the
router ended with 0 violations.

ECO round
---------

The round stopped twice before it repaired anything::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 72 EST-0104

Placement estimates beneath the extracted wires stop both ``remove_buffers``
and ``repair_design``. The round now removes the 48 rebuffer cells in chains
before the parasitics are set up and repairs on extracted wires alone. Nets
that it makes then carry only their pin loads, which a 0.3 ns setup margin
stands in for. It reached -0.337 ns, still on the register read path of
``u_top_regs``::

    1  0.150  2.661  2.185  7.912 v u_top_regs._1398_/Y (sg13g2_nand4_1)
    1  0.152  1.696  1.995  9.907 ^ u_top_regs._1413_/Y (sg13g2_nor3_2)
                                   -0.337   slack (VIOLATED)

The repair could not size a buffer on these nets, since it cannot weigh a
wire that it makes itself (RSZ-0075, makeBufferedNet failed). Every driver
with more than 1 ns of slew on a path under the margin now gets a
``sg13g2_buf_4`` beside it that takes over its loads. Five drivers got one,
and setup rose to +0.023 ns.

Sign-off runs on the way
------------------------

A whole ``signoff run`` of the first ECO layout (-0.337 ns) passed the RTL
comparison, the gate-level runs, LVS and the static IR drop (0.86% on VDD
and 1.43% on VSS against 1.5%, where the earlier layout had 4.78% and
5.31%). A second run, on the layout with the buffered drivers, passed setup,
the RTL comparison and the drop, and was stopped in its DRC. Between them
they failed on four things, each fixed in the pass that followed:

* Crossings. The chip reset and the capture reset requests end on the
  hardened partition's pins, where the top's check sees no flip-flop. Their
  synchronizers lie inside the partition, whose own run checks them, so
  they are now listed as scheme ``other``.
* Hold in shift mode, -0.017 ns at the fast corner from ``res_phase`` to
  ``sending``. In shift mode the ``res_clk`` mux passes ``core_clk``, and
  the result port's registers sit 0.45 ns later on the tree than their
  drivers. The ECO round never saw that view, since ``res_clk`` is a
  generated clock on the mux output. It now repairs hold once more with
  ``res_clk`` removed and ``test_mode`` high, then reads the functional
  constraints again.
* Slew on six pins, at most 11 ps over the 2.507 ns limit after the route.
  Drivers over 2 ns now get a buffer as well.
* DRC. The pad straps' TopVia2 arrays lay over the grid's own at the ring
  (161 TV2.a and 168 TV2.b markers), the straps were 60 um wide and needed
  slits (7 Slt.c markers), and the metal fill left pieces off the 5 nm grid
  and too close to the seal ring's slanted corners. Straps now keep 5 um
  from their own net's grid stripes, which are drawn on to the pad instead,
  and are cut to 25 um with 5 um gaps.

The DRC run does not count 918 Pad.fR markers where a bond pad meets its
I/O cell, and it treats the partition as a black box. The density rules
passed with the new fill (GatPoly 18.6%, Metal2 41.0%, every layer within
its bounds).

===============================  =====================  =====================  =====================
Figure                           First-pass layout      First ECO              Buffered drivers
===============================  =====================  =====================  =====================
setup, slow, func (ns)           -1.168                 -0.337                 +0.023
hold, fast, shift (ns)           n/a                    -0.014                 -0.017
slew pins over the limit         25                     4                      6
IR drop VDD / VSS                4.78% / 5.31%          0.86% / 1.43%          0.86% / 1.43%
RTL comparison                   257 registers differ   pass                   pass
DRC rules failing                density, unfinished    10 rules               stopped
===============================  =====================  =====================  =====================

This pass
---------

The layout was rebuilt from the power grid with the cut straps and taken
through the changed ECO round, which buffered 19 weak drivers and added one
hold buffer in the shift view::

    weak drivers given a buffer: 19
    shift view, fast: setup -5.215 ns, hold -0.020 ns
    shift view, after hold repair, fast: setup -5.215 ns, hold 0.050 ns
    extracted, after the round, slow: setup 0.1027 ns, hold 0.1962 ns
    extracted, after the round, fast: setup 2.2246 ns, hold 0.0708 ns

(The shift view's setup figures count core_clk paths into the res_clk
registers at 7.27 ns, which that view alone makes; they steer nothing.)

Its sign-off run passes setup (+0.103 ns), hold in both modes (+0.071 ns),
slew, crossings, the RTL comparison, the gate-level runs, coverage, mutants
(28 of 30, control 18 of 20), LVS, antennas and the IR drop (0.81% VDD,
1.44% VSS). The project's checks pass on its final netlists except flat
timing, which misses setup by 12 ps at the slow corner::

    roubaix_tia func  slow     -0.012    -0.030      3     0.078     0.000      0  FAIL (setup)
    u_group0/u_capture_reset.u_sync.q$_DFF_PN0_/RESET_B    6.78    6.79   -0.01 (VIOLATED)

The path is the chip reset's 7.0 ns bound from ``release_stage`` into group
0's capture reset synchronizer: 5.79 ns of placement buffers in the top
(buf_1 and buf_2 with up to 0.8 ns of slew) and 1.0 ns plus 0.22 ns of
recovery inside the partition. The top's view of the partition's model,
and the sign-off on it, pass the path, so the model reads the inner part
lighter than the netlist; the ECO round never saw it fail.

The DRC of this pass no longer shows the TopVia2, slit, fill spacing or
off-grid markers. The density rules pass (Activ 39.3%, GatPoly 18.6%,
Metal1 to Metal5 40.9% to 53.5%, TopMetal1 and TopMetal2 42.8% and 50.8%).
One marker is left, of a rule that the strap change itself broke::

    TM1.a: Min. TopMetal1 width: 1.64 um
    edge-pair: (1863.58,318;1863.58,349.245)|(1864,347.66;1864,318)

A VSS stripe on TopMetal1 overlapped the bottom VSS pad's span by 0.42 um,
and the strap drawn on from it was that wide. The power grid script now
draws a stripe on to the pad only where it overlaps the span by 5 um or
more; run alone on this pass's floorplan, it leaves no supply shape on the
top metals narrower than 1.64 um. The routed layout of this pass was not
rebuilt with it, so the marker stands in ``signoff/pending`` until the next
rebuild. As before, 918 Pad.fR markers where a bond pad meets its I/O cell
and the markers inside the partition, which the run reads as a black box
with its own passing run, are not counted.

===============================  =====================  =====================
Figure                           First-pass layout      This pass
===============================  =====================  =====================
setup, slow, func (ns)           -1.168                 +0.103
hold, fast, func and shift (ns)  -0.014 (slow)          +0.071
slew pins over the limit         25                     0
IR drop VDD / VSS                4.78% / 5.31%          0.81% / 1.44%
RTL comparison                   257 registers differ   pass
crossings                        not run                pass
DRC rules failing                density, unfinished    1 (TM1.a, 1 marker)
flat timing, func slow (ns)      -1.168                 -0.012
===============================  =====================  =====================

The run's own lines::

    FAIL  drc          3 of 4 items passed, 6142 s
            fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (1863.79, 333.62)
    SIGNOFF FAIL roubaix_tia (not signed off): 24 passed; failed: rtl, ir, drc, slack, electrical; open: size

The rtl, ir, slack and electrical failures are only their pending rows,
under which nothing failed any more; the rows are removed. This run was made
with ``--record`` and wrote the chip's figures to ``runs/signoff.csv``.

Unchecked: the chip's layout was not rebuilt with the strap fix, and
``make signoff`` did not run as one command; both levels were rebuilt with
the same make targets and checked one step at a time.
