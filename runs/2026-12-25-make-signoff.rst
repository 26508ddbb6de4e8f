make signoff, run as one command
================================

``make signoff THREADS=8`` ran in a fresh clone with an empty build
folder. It lays out the partition, runs the partition's sign-off beside the
top's layout, then the top's sign-off beside the project's own checks, and
judges each of its 14 steps by exit code. The run took two attempts in the
same clone.

First attempt, commit 34f5ead
-----------------------------

The partition's layout took 28 minutes and its sign-off failed one check::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 4 pins over; worst g_pin[1].u_history.u_memory.u_macro/A_DIN[39] 0.718 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_pin[1].u_history.u_memory.u_macro/A_DOUT[45] 66.47 fF (at most 64)

The ECO round had seen these pins and repaired nothing on them. It repairs
on extracted wires, but ``repair_design`` sizes the buffers that it makes by
wire load alone (``EST-0027 no estimated parasitics``), so a ``buf_1`` that
drove 255 um of wire into an SRAM input, an SRAM output that drove 210 um
to its read register and an ``o21ai_1`` with 440 um of wire all stayed as
they were. The partition's round now gives a ``buf_4`` beside every driver
that comes within a quarter of the SRAM input slew limit, a fifth of the
cells' slew limit or a fifth of the SRAM output load limit on its extracted
wires. On the same routed database that buffered 17 drivers, left no pin
over a limit and ended at +0.143 ns of setup. We stopped the attempt there.

This synthesis gave 37,499 cells where the earlier rebuild of the day gave
37,203 from the same inputs. A third synthesis in another folder matched
this one byte for byte. Both of the matching runs read ABC's cached merged
library (``ABC: using cached merged SCL``) and the earlier one, the machine's
first, did not. We have not tested whether that is the cause.

Second attempt, commit 4b0e6b7
------------------------------

The clone was moved to the fixed commit and ``make signoff`` started again.
Make's content stamps kept the partition's stages up to routing, whose
inputs had not changed, and rebuilt everything from the partition's ECO
round on. The chip's pending row for TM1.a was also dropped in this
commit, since the top was rebuilt from its power grid.

=======================  ==========  ========
Step                     Verdict     Time (s)
=======================  ==========  ========
tia_group_layout         pass        744
tia_group_signoff        pass        1472
roubaix_tia_layout       pass        4455
roubaix_tia_signoff      FAIL        4597
tia_group_utilization    pass        1
tia_group_floorplan      pass        2
roubaix_tia_channels     pass        1
roubaix_tia_floorplan    pass        7
flat_timing              FAIL        196
clock_tree               pass        53
tm2_spacing              pass        5
scan_shift               pass        138
four_state               pass        36
stop_restart             pass        513
=======================  ==========  ========

The partition gave SIGNOFF PASS with 28 checks passed::

    setup_slack_ns=0.14294 hold_slack_ns=0.0663 synth_cells=37499
    drop/VSS 0.09925 %, drop/VDD 0.088833 %
    mutants 27 of 30 caught, control 20 of 20
    SIGNOFF PASS tia_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The chip failed setup, slew and capacitance. Its ECO round read +0.258 ns
before the route and -0.340 ns on the extracted result::

    FAIL  slack        35 of 36 items passed
      fail setup/func/slow_1p08V_125C: -0.34001 ns (at least 0), group_control[1].u_sequencer.group_reset$_DFF_PN1_/Q to u_merge4.move_time[78]$_DFF_PN0_/D; 6 of 16083 endpoints miss, by 0.6138 ns in all
    FAIL  electrical   11 of 19 items passed
      fail slew/func/slow_1p08V_125C: 10 pins over; worst u_window_array._9877_/A 2.627 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout19881/X 411.6 fF (at most 300)

The other 26 checks passed. The DRC ran 863 rules with the density rules,
and the TM1.a sliver of the previous layout is gone. LVS compared 163,366
instances, and the static IR drop read 0.807% on VDD and 1.439% on VSS
against 1.5%. Hold was +0.051 ns at the fast corner in both modes. The
record check failed on the setup slack and on 131 endpoints under
exceptions against the recorded 123, which we have not traced. The size
check stays open at 54,941 logic cells::

    SIGNOFF FAIL roubaix_tia (not signed off): 26 passed; failed: slack, electrical, record; open: size; not applicable: lock, frozen, rebuilt, faults

Flat timing failed on the same six ``u_merge4`` endpoints at -0.340 ns.
The chip reset's bound into the partitions' capture reset synchronizers,
which failed it by 12 ps on the previous layout, now passes: the ECO round
holds that path to 6.0 ns, and ``u_group0/cfg_rst_n`` is reached in
5.18 ns with 1.58 ns to spare.

Cause of the chip's misses
--------------------------

The worst path runs through ``fanout19882``, a ``buf_1`` that the round
added and that drove 230 fF once routed (1.09 ns). Nine of the ten pins over
the slew limit, and the worst pin over the capacitance limit, are on the net
of ``fanout19881``, another of the round's buffers, which drove 412 fF. The
tenth slew pin is the core side of the ``spi_mosi`` pad (1.30 ns against
1.2), and the other two capacitance misses are a placement buffer (331 fF)
and a register output (323 fF). The round repairs on extracted wires, and
the nets it makes carry only their pin loads until the route, so it cannot
see how long they will be. The previous layout of the chip passed both, with
+0.103 ns of setup.

Second ECO round
----------------

The chip now runs the round twice. The second round, ``second_eco``, starts
from the first one's routed and extracted result, where the nets that the
first round made have wires of their own, and ``finish`` reads its result.

A trial of the second round alone on the make signoff database reached
+0.034 ns with one pin still over a limit::

    wire19896/X                             0.30    0.38   -0.08 (VIOLATED)

That was a ``buf_1`` wire buffer of the second round itself, driving five
loads spread over 1.6 mm. So both rounds now also give a ``buf_4`` to every
driver of less than four times the unit strength whose pins span more than
800 um. With that, the first round buffered 210 drivers and ended at
-0.594 ns on a ``u_window_array`` compare path (a ``nor4_1`` into 86 fF and
a ``nand3b_1`` into 119 fF), and the second round, working from there on
real wires, ended at +0.160 ns. This trial is the committed flow from the
make signoff run's routed database onward. A sign-off run of its slack and
electrical checks alone passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    figures: period_ns=7.272 setup_slack_ns=0.16007 hold_slack_ns=0.044693

=============================  ===============  ==================  =======================
Figure                         make signoff     Second round alone  Both rounds, long wires
=============================  ===============  ==================  =======================
setup, slow, func (ns)         -0.340           +0.034              +0.160
hold, fast (ns)                +0.051           +0.055              +0.045
slew pins over the limit       10               0                   0
capacitance pins over          3                1                   0
source                         sign-off         flow, extracted     sign-off slack and electrical
=============================  ===============  ==================  =======================

The project's own checks that read the layout ran on the trial's final
netlist and extraction as well. Flat timing passed in both modes at both
corners (func slow +0.143 ns, func fast hold +0.045 ns), and the clock
trees, the four-state simulation, the scan shift and the stop and restart
simulation passed::

    roubaix_tia func  slow      0.143     0.000      0     0.114     0.000      0  PASS
    core_clk     rise   17730    3.322    3.592    0.271       6.00     0.80  PASS
    RESTART stops=200 lost=0 duplicated=0 misordered=0 worst_restart_cycles=4 core_cycles=42993

Unchecked
---------

The whole ``make signoff`` has not run on the commit that adds the second
round. The trial's GDS was not written, and its DRC, LVS, IR drop,
gate-level runs and the rest of the chip's sign-off were not run. The trial
rebuilt only the chip from its routed database on; the partition's layout is
the make signoff run's. The chip stays over its size bar (54,941 logic cells
against 48,000), which no layout change can mend.
