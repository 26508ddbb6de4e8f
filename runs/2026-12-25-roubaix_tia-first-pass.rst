roubaix_tia, first full pass on the current RTL
===============================================

The top was laid out again from synthesis on the RTL of commit 9edf8ec
(``merge4`` compares from registers, registered window writes, one-hot
register reads) and on the rebuilt partition's routed views, at 8 threads,
and then given a whole ``signoff run`` and the project's chip-level
checks. It is routed, filled and streamed with its seal ring, but it does
not sign off.

Placement first stopped in the timer during the second timing-driven pass::

    9# sta::Search::findRequireds(int) in /usr/local/bin/openroad.bin
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*) in /usr/local/bin/openroad.bin

The same assertion had stopped a trial placement of another synthesis run,
so the top now reweights nets once, at 79% overflow. Placement then read
-0.069 ns with ideal clocks, inside the -0.36 ns bar (-0.621 ns before the
RTL changes). The clock tree needed no delay ahead of the top's tree (top
registers 3.664 ns, partitions 3.596 ns) and two ahead of the banks.
Detailed routing took 58 minutes and ended with 0 violations.

The ECO stage shared with the partition stopped at once on the routed
top::

    before the round: setup -1.168 ns, hold -4.109 ns, 61 electrical violations
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Its figures also mix corners: with both loaded, ``res_clk`` and
``res_clk_fwd`` show misses that a session of one corner does not (flat
timing of one corner reads +2.04 ns and +4.65 ns on them). The top's finish
therefore reads the routed database for this pass, and an ECO round of its
own for the top is being tried on a copy.

Extracted, one corner a session, the layout misses setup on 13 endpoints of
the register read path in ``u_top_regs``, where a ``nand4_1`` and a
``nor3_1`` drive 128 and 134 fF of routed wire with 2.3 and 2.7 ns of slew,
and hold by 14 ps at one record bank data input::

    fail setup/func/slow_1p08V_125C: -1.1682 ns (at least 0), u_top_regs.read_select[13]$_DFFE_PN0P_/Q to u_top_regs.bus_rdata[28]$_DFFE_PN0P_/D; 13 of 16081 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.014067 ns (at least 0), u_record_writer.record_data[60]$_DFF_P_/Q to u_record_writer.record_bank[0].u_sram.u_macro/A_DIN[60]
    fail slew/func/slow_1p08V_125C: 25 pins over; worst u_top_regs._500_/A 2.821 ns (at most 2.507)
    fail drop/VDD: 4.779 % (at most 1.5), 57.3 mV at core_clk_top_tap (1910.64, 1692.93)
    fail drop/VSS: 5.3149 % (at most 1.5), 63.8 mV at clkbuf_0_core_clk_top_tap_out_regs (1917.84, 1689.27)

=====================================  ====================  ======================
Figure                                 Stale top (23:00)     This pass
=====================================  ====================  ======================
placed WNS, ideal clocks (ns)          -0.621                -0.069
router violations                      0                     0
setup, slow, sign-off (ns)             -0.279 (merge4)       -1.168 (register read)
hold, sign-off (ns)                    +0.088                -0.014
slew pins over                         10                    25
static IR drop, VDD and VSS            not run               4.78%, 5.31%
gatesim                                not run               2 of 24, then 24 of 24
stop and restart on the netlists       not run               pass
four-state, chip                       not run               pass
TopMetal2 spacing                      0 violations          0 violations, pass
flat timing, chip                      not run               fails setup and hold
clock trees, chip                      not run               fails skew
=====================================  ====================  ======================

The stop and restart simulation of both final netlists, from random
register values, passes: 200 stops, 0 lost, 0 duplicated, 0 misordered,
the worst restart 4 capture cycles, 42,993 core cycles. The four-state
simulation judges 44 outputs over 400 core cycles after reset and finds none
unknown. Flat timing in ``sta`` reads the same setup and hold figures as the
sign-off.

The chip's clock tree check fails on skew. In ``core_clk`` the spread runs
from 3.331 ns at a record bank to 4.153 ns at ``res_clk_q``, the falling
edge register of the forwarded clock, against 0.8 ns. In each ``cap_clk`` it
runs from the FIFO SRAM's clock pin to the falling-edge capture registers,
0.61 to 0.75 ns against 0.5 ns. The core pad passes a falling edge about
0.6 ns later than a rising one at the slow corner, and the check counts both
edges in one spread. Sign-off's clock check, which counts the top's own
registers, passes.

The gate-level runs failed from random start values (2 of 24). At the top
the partition is simulated as its RTL, and an asynchronous clear that is low
from time 0 never acts in simulation while the capture clock is stopped. A
capture-side reset synchronizer that started at 0 therefore left the FIFO
write pointers at their power-up values, and the FIFO played out random
memory as edges (records near 1.04e12 ps at 7.8 us, wrong anchors). The
RTL bench failed the same way from random starts. The bench now gives each
capture clock two edges inside the power-up reset; in direct runs the RTL
and both netlists then pass 12 of 12 from zero, ones and three random
seeds. A top register that starts at 0 in ``u_clock_reset`` would leave the
``res_clk`` flops of the result port at their start values in an RTL run
from random values; the netlists have a power-on trigger and the seeds did
not hit it, but the bench does not cover it.

The sign-off's gate-level check, run again alone with the new bench on the
same netlists, passes::

    PASS  gatesim      24 of 24 items passed, 512 s

Failed or unchecked in this pass: the sign-off's comparison of the
final netlist with the RTL finds 257 registers whose next states differ
(among them ``u_window_array.stored_time``, whose netlist names do not
match the RTL's), the sign-off's LVS did not find the partition's own
sign-off report, which the configuration now names, and the crossing and
latch entries that the run asked for are added to the configuration but
not yet run. The top's IR drop is three times its share, at the die
centre where the trunk ends.
