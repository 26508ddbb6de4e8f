Comparator sharing in merge4
============================

We started ``make signoff`` from an empty build in a fresh clone of
cf1ed8e, the commit with the area mapping and ``-hieropt`` and the outline
goal rows dropped. The partition came out as the trial of the outline
record and signed off, and the top's trial layout of the same netlist,
running about an hour ahead of it, showed that the top's ECO rounds could
not close. We stopped the run in the top's first ECO round, fixed the cause
in the RTL and laid the top out again.

Partition in make signoff at cf1ed8e
------------------------------------

The partition's layout step took 1,504 s, and its ``synth.v`` and
``final.def`` equal the 4-thread trial's (SHA-256 e1a00b58 and 733c5d25).
Its sign-off gave SIGNOFF PASS with 29 checks passed, among them the outline
goal (1,455,372 um2 against 1,470,000) and the record of the figures taken
from the trial::

    figures: ... synth_cells=30649 die_area_um2=1.4554e+06 ... power_mw=26.449 period_ns=7.272 setup_slack_ns=0.11576 hold_slack_ns=0.050152 ...
    SIGNOFF PASS tia_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Mutants caught 26 of 30 (control draw 20 of 20). One survivor is new, an
inverted select in the restart anchor's AND-OR of the two pins' times,
which came with the register merges of the outline fix::

    survivor 26 (all): rtl/restart_anchor.sv:60: u_restart_anchor.pin1_later inverted in '{TIME_BITS{pin1_later}} & edge_after[1]', ...

The mutant inverts bit 37 of the select alone, which is 2^37 ps, and no
time in the bench reached it. Commit 931f009 adds two restarts inside a
drain to the bench's resets run, with the group's times just below 2^40
(a negative offset below time zero) and up to 2 us ahead of chip time, so
that the partition's floor sets the anchor, with pin 1 ending last and then
pin 0. The run fails on that mutant and on its twin in the other term, and
the whole-width inversions fail four runs. A mutant that swaps the two
pins' times at bit 37 alone still passes, since neither case crosses the
2^40 wrap inside a run. The partition's mutant draw on the new bench
caught 27 of 30 (control draw 20 of 20), with the three survivors of
``signoff/pending``, and the top's bench passed 19 of 19 items.

Top ECO rounds
--------------

The trial top on the same netlist reached global route at -0.646 ns with
no overflow (outline record). Its three ECO rounds then ended at -0.049,
-0.086 and -0.086 ns, estimated, and in the third round the repair resized
16 cells and gained nothing::

    eco          extracted, after the round, slow: setup -0.04892353327599401 ns
    second_eco   extracted, after the round, slow: setup -0.08642153903782963 ns
    final |       0 |      16 |        0 |      0 |     0 |    +0.0% |   -0.086 |  ... | u_merge4.head_row\[0\].head_pair\[2\].ordered$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path starts at a sequencer's ``hold`` register and runs through
20 cells, ending at the register that keeps the order of heads 0 and 2::

    group_control[1].u_sequencer.hold$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   4.085
    u_merge4._402_/X (sg13g2_or4_1)                                    4.529
    ...
    u_merge4._11287_/Y (sg13g2_xnor2_1)                                9.637
    u_merge4._11409_/Y (sg13g2_o21ai_1)                               10.159
    -0.086   slack (VIOLATED)

Cause
-----

In the RTL each order register takes one of three registered compares,
selected by ``release_now`` of its two groups, so that the loop's late
signal only drives a final select. Yosys's ``opt_share`` (in the ``opt
-full`` of generic synthesis) found that two of the compares share an
operand and feed one mux, and merged them into one subtractor behind a mux
on the other operand. Run alone on the old ``merge4``, it took the module
from 21 subtractions to 15. The mux's select is ``release_now``, so the
sequencers' ``hold`` now ran through the whole 40-bit compare. The netlist
shows the same for the watermark clears. The deepest cone from a ``hold``
register into the order and clear registers was 15 cells, and 14 at
def6947, where it was not the worst path.

Fix
---

Commit 31034bb writes both selections as an AND-OR of the compares, which
``opt_share`` does not match (21 subtractions before and after it). The
behaviour is unchanged. An equivalence
run in Yosys (``equiv_make`` of the old and new ``merge4``, then
``equiv_simple -seq 2`` and ``equiv_induct -seq 2``) proved all 6,192
equivalence cells, and it found 12 unproven cells on a copy with two terms
swapped::

    Of those cells 6192 are proven and 0 are unproven.
    Equivalence successfully proven!
    ERROR: Found 12 unproven $equiv cells in 'equiv_status -assert'.

=======================================  ==============  ==============
Figure                                   cf1ed8e         31034bb
=======================================  ==============  ==============
top synthesis cells                      43,117          45,052
cone from ``hold`` to order and clear    15 cells        6 cells
deepest cone into the order registers    15 cells        13 cells
die                                      12,822,296 um2  12,867,392 um2
setup at placement                       -0.074 ns       -0.097 ns
core_clk setup at global route           -0.646 ns       -0.475 ns
setup after the ECO rounds, extracted    -0.086 ns       +0.190 ns
=======================================  ==============  ==============

Trial layout at 31034bb
-----------------------

We laid the top out at 8 threads in a clone of 31034bb with the bench case
of 931f009, on the partition built by the ``make signoff`` run at cf1ed8e.
The layout took 8,735 s. Read one corner per session, as sign-off reads
the forwarded clocks, the third round's result keeps +0.190 ns of setup on
``core_clk``. The round's own figure of -0.027 ns comes from its session
with all corners loaded, which mixes the generated clocks' latencies::

    core_clk          0.19     0.000     0.185     0.000
    res_clk          1.914     0.000     0.639     0.000
    all              0.190     0.000     0.185     0.000

The top's sign-off on that layout passed 28 checks, among them slack,
electrical, DRC (5,594 s), LVS, antenna, IR drop, mutants and both goals,
and failed levels alone, because the partition's report was made before
the ``merge4`` change, which its bench reads::

    fail tia_group: build/tia_group/signoff/report.json says PASS, but changed since: rtl/merge4.sv
    figures: ... synth_cells=45116 die_area_um2=1.2867e+07 ... power_mw=200 period_ns=7.272 setup_slack_ns=0.19008 hold_slack_ns=0.068949 ...
    SIGNOFF FAIL roubaix_tia (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

It ran with ``--record``, and the top's figures in ``runs/signoff.csv``
are now this layout's. The project's own checks on it passed: flat timing
(mode ``func`` +0.116 ns at slow and hold +0.048 ns at fast, mode ``shift``
+4.908 ns), clock trees (``core_clk`` 3.274 to 3.605 ns rising, spread
0.331 ns), channels, floorplan, TopMetal2 spacing, scan shift, the
four-state simulation, and the stop and restart simulation (200 stops, none
lost, duplicated or misordered, worst restart 4 capture cycles, 47,842 core
cycles). ``signoff run --release`` on the partition at 585ef62, on the
partition's layout of the run at cf1ed8e, gave SIGNOFF PASS with 29 checks.

A CI dry run on 31034bb passed 20 of 20, with the top's mutants at 29 of 30
(control draw 19 of 20) and the same survivors as before.

Not run
-------

The rest of ``make signoff`` at cf1ed8e did not run, and no ``make
signoff`` has run on 31034bb, so neither level is signed off from an empty
build on one commit. The trial top used a partition copied from another
folder, and its hand-off and the unit bad cases were not run. The
equivalence run is not part of the repository, since sign-off's own
equivalence checks the netlists against the RTL.
