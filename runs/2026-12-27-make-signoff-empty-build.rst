make signoff from an empty build at def6947
===========================================

We ran ``make signoff`` in a fresh clone of commit def6947, whose build
folder did not exist, so every stage of both levels was made in the run and
none was copied in. The Makefile pins the run at 8 threads. It is the first
``make signoff`` of the RTL after freeze.

Partition
---------

The partition's synthesis gave the same netlist as the empty-folder build
at ec621d5 and the top's layout at 0de2e39 (SHA-256 2862688a of
``synth.v``), and the routed partition came out identical to that build's,
with the same ``final.def`` and ``final.v``. Its layout step took 2,586 s.

Its sign-off passed 28 checks and left the outline goal open, as
``signoff/pending`` lists it. The levels check had nothing to judge at this
level::

    figures: synth_cells=41601 die_area_um2=1.5284e+06 cell_area_um2=5.2403e+05 power_mw=28.243 setup_slack_ns=0.11522 hold_slack_ns=0.048818
    OPEN  goals        0 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tia_group (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Top
---

The top's synthesis matched the top laid out at 0de2e39 (SHA-256 7eeb099a
of ``synth.v``), and so did its final layout, with the same ``final.def``
and ``final.v``. The ECO rounds gave the same figures as there::

    eco          extracted, after the round, slow: setup 0.108 ns, hold 0.100 ns
    second_eco   extracted, after the round, slow: setup -0.005 ns, hold 0.100 ns
    third_eco    extracted, after the round, slow: setup 0.110 ns, hold 0.173 ns
    third_eco    extracted, after the round, fast: setup 1.801 ns, hold 0.059 ns

The layout step took 14,490 s, about as long as the stages of the top at
0de2e39 (15,407 s in all), while trial layouts of the outline fix ran beside
it on 4 threads (run record "Outline goals: area mapping in the partition
and -hieropt in the top").

Own checks
----------

The project's ten checks on the layouts passed, with the same figures as
on the top at 0de2e39. Flat timing::

    level       mode  corner    setup       tns misses      hold       tns misses  verdict
    roubaix_tia func  fast      1.801     0.000      0     0.047     0.000      0  PASS
    roubaix_tia func  slow      0.110     0.000      0     0.083     0.000      0  PASS
    roubaix_tia shift fast      6.217     0.000      0     0.047     0.000      0  PASS
    roubaix_tia shift slow      4.998     0.000      0     0.083     0.000      0  PASS

The clock trees kept ``core_clk`` at 3.444 to 3.808 ns on its rising edge,
and the stop and restart simulation gave 200 stops with none lost,
duplicated or misordered, every measured restart within 4 capture cycles,
in 47,842 core cycles (run record "Stop and restart on the final netlists").

The top's sign-off, and the unit benches' bad cases and the hand-off that
follow it, had not ended at this writing.
