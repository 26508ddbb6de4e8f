make signoff at e415cfe, with the late clock's second pass
==========================================================

We ran ``make signoff SIGNOFF_RECORD=1`` at e415cfe, at 8 threads, in a
fresh clone whose build folder was a copy of the one from the run at
c2ee56c (run record "make signoff at c2ee56c, and a second late clock for
the start adders"). That run started from an empty build. Between the two
commits only the ``clock_skew`` stage's script, the bench and the documents
changed, so every stage of both levels up to the top's third ECO round had
inputs of the same content, and make kept them. It redid the top's
``clock_skew`` stage and everything after it: the GDS, the views, both
sign-off runs, the project's checks and the hand-off.

Both levels signed off, and all 17 steps of ``make signoff`` passed::

    SIGNOFF PASS tia_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roubaix_tia: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    17 of 17 steps passed

Cause and fix
-------------

At c2ee56c the top missed setup by 54 ps on three registers behind group 1's
start adder, whose launch and capture clocks differ by 0.40 ns. The
``clock_skew`` stage gave them one late-clock buffer, which was not enough.
At e415cfe the stage runs a second pass, which gives a register that still
lies within 30 ps of a miss a second buffer behind the first, where its Q
and hold margins allow. In this run the first pass gave 13 registers a
buffer and the second gave 7 of them another, all in group 1's sequencer::

    pass 1: registers given a late clock: 13
    pass 2: registers given a late clock: 7
    after the skew, new wires as pin loads, slow: setup 0.011724843650062577 ns, hold 0.1715481139031124 ns
    extracted, after the skew, slow: setup 0.04461586781861931 ns, hold 0.18099389166376806 ns
    extracted, after the skew, fast: setup 2.0852042904792043 ns, hold 0.0701640987392418 ns

These are the same figures, to the last digit, as the stage's trial at 3
threads on the same third-round database. The top's sign-off then read the
same worst path and hold figure::

    setup/func/slow_1p08V_125C: 0.044616 ns (at least 0), group_control[1].u_sequencer.building[0]$_DFFE_PN0P_/Q to group_control[1].u_sequencer.proposal_time[38]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C: 0.070164 ns (at least 0), u_record_writer.record_data[10]$_DFF_P_/Q to u_record_writer.record_bank[0].u_sram.u_macro/A_DIN[10]

The top's DRC, the first on a layout with the power grid's TopVia2 arrays
on the 5 nm grid, found nothing (863 rules, 0 violations outside the
kit's cells). It was already clean in the run at c2ee56c, whose DRC ended
after its run record was written.

Figures
-------

At slow in mode ``func`` on ``core_clk`` unless stated:

==========================================  ==============  ==============
Figure                                      c2ee56c         e415cfe
==========================================  ==============  ==============
third ECO round, extracted                  -0.158 ns       -0.158 ns (kept)
registers with a late clock                 11              13, 7 of them twice
top setup, sign-off                         -0.054 ns       +0.045 ns
top hold at fast, sign-off                  +0.068 ns       +0.070 ns
flat timing, setup                          -0.054 ns       +0.045 ns
flat timing, hold at fast                   +0.058 ns       +0.058 ns
top DRC                                     0               0
top sign-off                                FAIL (slack)    PASS
partition sign-off                          PASS            PASS
top power on the workload                   187.5 mW        187.6 mW
==========================================  ==============  ==============

The project's checks all passed: stop and restart on the final netlists
(200 stops, 0 lost, duplicated or misordered, worst restart 4 capture
cycles, 47,842 core cycles, one restart of group 3 unmeasured), scan shift
(chains of 2,942 flops at each partition and 8,579 at the top), four-state,
TopMetal2 spacing, clock trees, channels, floorplans and utilization. The
hand-off was built from this layout and read back.

Not run
-------

No ``make signoff`` from an empty build has run to its end at e415cfe.
The stages up to the top's third ECO round come from the run at c2ee56c,
which did start from an empty build. We then started ``make signoff`` from
an empty build at e415cfe, at 8 threads, and stopped it in the top's second
ECO round, so that the session could end between runs. The partition's
final netlist, DEF and database were identical, byte for byte, to the kept
ones, and its sign-off gave SIGNOFF PASS (29 checks, the recorded figures
matching). Each top stage that ended, from synthesis to the first ECO
round, wrote a database identical to the kept one. The top's second and
third ECO rounds, ``clock_skew`` and the top's sign-off were not reached in
that run. The top's setup margin of 45 ps rests on the
``clock_skew`` stage, as in every layout so far, and will change with any
change ahead of it.
