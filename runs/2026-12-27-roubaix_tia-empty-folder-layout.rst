Both levels of the new RTL from an empty folder
===============================================

We laid out both levels in one clone whose build folder started empty, at
8 threads, with no stage copied in: the partition at ec621d5 and the top at
1ef98e2 (the commits between change only the top's sequencer and flow). The
steps ran one by one, not as ``make signoff``. Then each level's sign-off
ran on its layout, and the project's own checks on the top.

Partition
---------

The partition came out as in its trial (run record "Trial layouts of the RTL
after freeze"), setup +0.092 ns after its ECO round, +0.115 ns at sign-off.
``signoff run --record`` passed 27 checks and failed only the outline goal
(1,528,422 um2 against 1,470,000), and it wrote the partition's figures to
``runs/signoff.csv``.

Top
---

The top placed at -0.334 ns and reached global route at -1.221 ns with no
overflow, where a chain of 42 rebuffer cells on one sequencer was the worst
path (run record "Serial anchor in the group sequencers"). The ECO rounds
took the chains out and repaired on extracted wires. Each round routes the
whole chip again, and each read better in its own session than once routed::

   eco          after repair_timing, slow: setup +0.076 ns   extracted, after the round: -0.006 ns
   second_eco   after repair_timing, slow: setup +0.161 ns   extracted, after the round: -0.310 ns
   third_eco    after repair_timing, slow: setup +0.158 ns   extracted, after the round: -0.113 ns

After the second round the worst path ran from a sequencer's proposal
through two ``buf_1`` fanout splits (0.13 and 0.24 pF) into ``merge4``, and
after the third from ``window_array.edge_time[33]`` through four
``buf_1`` splits in a row, each driving 0.09 to 0.16 pF at slews of 0.6 to
1.0 ns, 3.2 ns in all. The rounds weigh the nets that they make with their
pin loads alone, so they choose the weakest buffer, and the weak driver rule
catches only drivers whose pins span more than 800 um. We added the third
round as a stage (6ed45ba) and then barred ``buf_1`` and ``buf_2`` from the
rounds (8449d66). A trial of that on a copy of the routed database did
worse: its first round read -0.319 ns extracted, against -0.006 ns without
the bar, since the repair then took a delay cell (``dlygate4sd3_1``) as the
fanout split behind a sequencer's ``proposal_time``, at 1.75 ns into
0.24 pF. We took the bar out again. The path itself, a sequencer's
``sdfrbpq_1`` proposal register driving 0.14 pF towards ``merge4``, comes
back in every round and wants a fix of its own.

=========================================  ====================  ====================
First ECO round, extracted, slow setup     rounds as at 1ef98e2  buf_1, buf_2 barred
=========================================  ====================  ====================
worst path                                 -0.006 ns             -0.319 ns
fast hold                                  +0.041 ns             +0.045 ns
=========================================  ====================  ====================

The pad buffer stage rerouted the whole chip even when no pad output needed
a buffer, which took 35 minutes, so we made it keep the database as it was.
That version saved its session's copy after extraction, which drops the
router's patches. Sign-off's routing check then found the misses below, and
the stage now keeps the third round's own file (2eae706). On a copy of this
build with that fix, the pad buffer stage, finish and GDS ran again, and
sign-off's routing check alone (``signoff run --only routing``) passed with
no violation, the 14 Metal2 spacing misses gone too::

   PASS  routing      5 of 5 items passed, 675 s

Sign-off of the top at 1ef98e2::

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.11253 ns (at least 0), u_window_array.edge_time[33]$_DFF_P_/Q to u_window_array.pin_store[3].polarity_store[1].zero_held$_DFF_P_/D; 3 of 18385 endpoints miss, by 0.2085 ns in all
   FAIL  routing      4 of 8 items passed
         fail rules/Metal_Spacing/Metal2: 14
         fail rules/Min_Area/Metal2: 15393
         fail rules/Min_Area/Metal3: 2989
         fail rules/Min_Area/Metal4: 935
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.5452 % (at most 1.5), 18.5 mV at core_clk_delay_1 (1886.95, 1417.28)

The VSS drop is worst in the south half of the die, 17 to 18.5 mV against
9 to 11 mV in the north, and VDD (0.95%, 11.5 mV) is worst in the north.
The grid gives VDD its edge strap over the south edge rows and VSS its own
over the north, so each net reaches the ring's stubs on one side only. On
the signed-off floorplan a rebuilt grid read 0.79% on VSS (run record "Top
IR drop on VSS"), and this floorplan, with a band of 718 um and a core of
3027.4 x 2812.3 um, does not hold that. It needs edge straps of both nets
on both sides, or another way in for VSS in the south.

The project's own checks on this top:

=============================  ========  ==============================================
Check                          Result    Figures
=============================  ========  ==============================================
channels and floorplan         pass
flat timing                    fail      func slow -0.113 ns (3 misses); func fast, shift slow and fast pass; hold +0.045 ns at fast
clock trees                    pass      core_clk 3.48 to 3.83 ns rising, spread 0.35 ns; partition pin 2.06 ns, inside 1.77 ns
TopMetal2 spacing              pass
scan shift                     pass      chains of 3,022 x 4 and 8,910 flops whole
four-state reset               pass      52 outputs over 400 cycles
stop and restart, netlists     pass      200 stops, 0 lost, 0 duplicated, 0 misordered, worst restart 4, 47,842 cycles
=============================  ========  ==============================================

Not run or not finished
-----------------------

The top's figures were not recorded, since its layout will change. LVS
(26 items) and mutants (the same two survivors) passed. The DRC check had
not ended when this record was written, nor had levels, goals and record
run. Of its decks that had ended, one reported 55,000 Metal2, 11,043 Metal3
and 3,230 Metal4 minimum-area items (M2.d, M3.d, M4.d), the same cause as
the routing check's, and another the 930 pad recommendation items
(Pad.fR_*) that the signed-off top's report also held. The
top's hand-off views were written on this layout (``make roubaix_tia-views``),
but ``make handoff`` and its read-back did not run.
The pad buffer fix after 1ef98e2 has been checked by the routing check alone
on a copy, and no full layout has run on it. The trial with small buffers
barred stopped after its first round.
