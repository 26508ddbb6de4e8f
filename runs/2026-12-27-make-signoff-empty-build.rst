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

Top sign-off
------------

The top's sign-off passed 28 checks, with the same figures as recorded from
the top at 0de2e39, and left two open. The outline goal is listed in
``signoff/pending``, and the levels check reads the partition's verdict,
which is OPEN for the same reason::

    drc   deck ran 863 KLayout rules, density; markers in build/roubaix_tia/signoff/drc
    ir    drop/VDD 0.95883 % (at most 1.5), 11.5 mV at u_group1 (2652.44, 2646)
    ir    drop/VSS 0.78725 % (at most 1.5), 9.45 mV at max_length19706 (1894.32, 1773.21)
    levels  tia_group build/tia_group/signoff/report.json says OPEN
    goals   die_area_um2 1.3318e+07 (at most 1.29e+07)
    record  setup_slack_ns 0.1102, recorded as 0.1102 (within 0.145)
    SIGNOFF OPEN roubaix_tia (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in a clone, which has no copy of the
specification's locked limits beside it. Its DRC took 5,257 s of the run.

Steps and release
-----------------

All 17 steps passed::

    --- roubaix_tia_signoff: pass (5265 s)
    --- unit_bad: pass (762 s)
    --- handoff: pass (9 s)
    --- handoff_check: pass (176 s)
    17 of 17 steps passed

=======================  ==========  ========
Step                     Verdict     Time (s)
=======================  ==========  ========
tia_group_layout         pass        2586
tia_group_signoff        pass        3003
roubaix_tia_layout       pass        14490
tia_group_utilization    pass        2
tia_group_floorplan      pass        3
roubaix_tia_channels     pass        3
roubaix_tia_floorplan    pass        8
flat_timing              pass        296
clock_tree               pass        77
tm2_spacing              pass        5
scan_shift               pass        166
four_state               pass        46
stop_restart             pass        504
roubaix_tia_signoff      pass        5265
unit_bad                 pass        762
handoff                  pass        9
handoff_check            pass        176
=======================  ==========  ========

The hand-off's read-back read 258 items and missed none, and the pin list
that ``make handoff`` wrote is the same as the committed copy.

``signoff run --release`` on the partition's layout, beside the run, failed
on the outline goal alone, as a release allows no open item::

    FAIL  goals        0 of 1 items passed, 0 s
    SIGNOFF FAIL tia_group (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults

=========================  ====================  ====================
Figure                     ec621d5 and 0de2e39   make signoff, def6947
=========================  ====================  ====================
partition setup, hold      +0.115, +0.049 ns     +0.115, +0.049 ns
chip setup, hold           +0.110, +0.059 ns     +0.110, +0.059 ns
IR drop VDD / VSS          0.96% / 0.79%         0.96% / 0.79%
chip outline               13,318,352 um2        13,318,352 um2
top verdict                FAIL (ir, levels)     OPEN (levels, goals)
partition verdict          FAIL (goals)          OPEN (goals)
=========================  ====================  ====================

Not run: the top's release run, since a release run takes every check and
the top's takes about 1.5 h, which did not fit after the sign-off in this
session. The release bars were read only from the partition's run. The
lock check was not applicable in the clone, and it passes in the
repository's own checkout (CI).
