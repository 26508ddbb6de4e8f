The last setup miss of the top, held back by a scan input
=========================================================

The top laid out at bd4a4e3 (8 threads, from an empty build) ended its
``clock_skew`` stage 0.112 ns short of setup at slow on extracted wires. The
only failing register was group 1's ``proposal_time[39]``, at the end of the
sequencer's 40-bit start adder. The stage had given it one late-clock buffer
in its first pass and then refused a second, since the hold margin at its
scan input (``SCD``) was 0.098 ns at fast against the stage's 0.11 ns::

    group_control[1].u_sequencer.proposal_time[39]$_DFFE_PN0P_/D: setup -0.142 ns, from Q 3.811 ns, hold at its inputs RESET_B slow 2.788, RESET_B fast 1.008, SCD slow 0.312, SCD fast 0.098, D slow 0.752, D fast 0.272
    skipped group_control[1].u_sequencer.proposal_time[39]$_DFFE_PN0P_: too little margin
    extracted, after the skew, slow: setup -0.11188117415858137 ns, hold 0.22439117865609498 ns

The scan input is driven straight from the previous flop of the chain
(``entry_proposal[120]``), 0.15 ns after its clock at fast. Every other input
of the register had margin to spare.

Fix
---

At 133e5f7 a register whose only short hold margin is at its scan input gets
a ``sg13g2_dlygate4sd1_1`` in front of that input, and the stage then takes
its margins again before it gives the late clock. The scan path is one
wire between neighbouring flops, with nearly the whole core_clk period of
setup margin in mode ``func`` and 40 ns in shift mode, so the delay cell is
far inside both.

We ran the new stage on the third ECO round's database of the layout at
bd4a4e3, at 8 threads, in a copy of that build. It delayed the one scan
input (0.179 ns of hold at fast after it) and gave the register two more
buffers::

    group_control[1].u_sequencer.proposal_time[39]$_DFFE_PN0P_: scan input delayed, hold at its inputs before ... SCD fast 0.098 ...
    pass 3: registers given a late clock: 4
    group_control[1].u_sequencer.proposal_time[39]$_DFFE_PN0P_: setup 0.035 ns after the skew
    extracted, after the skew, slow: setup 0.04555111972101427 ns, hold 0.220808266809693 ns
    extracted, after the skew, fast: setup 2.178064679152753 ns, hold 0.07079914632728776 ns

======================================  ====================  ====================
Top, extracted, 8 threads               bd4a4e3               trial of 133e5f7
======================================  ====================  ====================
third ECO round, setup slow, hold fast  -0.223 ns, +0.075 ns  the same database
registers given a late clock by pass    13, 8, 3, 0           13, 9, 4, 0
scan inputs delayed                     0                     1
after the stage, setup slow             -0.112 ns             +0.046 ns
after the stage, hold fast              +0.067 ns             +0.071 ns
======================================  ====================  ====================

Antennas just over the limit
----------------------------

The trial layout went on through the pad buffers, the finish stage, the
GDS and the views, and ``signoff run`` on it passed 29 checks, setup
+0.046 ns at slow and hold +0.071 ns at fast among them. It failed only
``record``, on the count of excepted endpoints (183 against the recorded
179), which a run with ``--record`` renews. Of the project's checks on the
chip, the flat timing, clock trees, stop and restart simulation, scan
shift, four-state simulation and TopMetal2 spacing passed. The antenna
check on the GDS, which runs the kit's deck, found two nets of the top's
own logic over the limit::

    Ant.b_Metal4: 4
      gate at (1534.420, 1711.010) to (1534.550, 1711.750), ratio 202.3
      gate at (1123.770, 1512.880) to (1123.900, 1513.720), ratio 200.2
    ANTENNA GDS FAIL

The gates are ``u_top_regs._1010_/A1`` on ``net17080``, which a ``buf_8``
drives across the band to six loads, and ``_1938_/B_N`` of group 2's
sequencer on ``net17282``. OpenROAD's check puts them at 199.86 and 199.51
on Metal4, so the route's repair, which runs on its own violations, never
saw them, and its ``-ratio_margin`` of 10% applies to partial ratios only,
while the kit's limits on metal are cumulative.

At 00373e4 the ``clock_skew`` stage ends with rounds of antenna repair in
which every limit is scaled down by that 10%, and it puts the limits back
before it saves the checkpoint. We ran the rounds alone on the trial
layout (6 threads): the scaled limits flagged 20 nets, and three rounds with
23, 5 and 4 diodes left 5, 1 and then none, with none over the kit's own
limits either. Setup at slow and hold at fast stayed at +0.046 and +0.072
ns on extracted wires.

The CI endpoint check
---------------------

CI failed on 3e6a65c in the partition's flow checks, on the request
synchronizer that bd4a4e3 added::

    Warning: There is 1 unconstrained endpoint.
      u_capture_request.first_stage$_DFF_PN1_/D
    CI checks of tia_group with constraints/tia_group.func.sdc: 1 failed

``check_setup`` counts an endpoint as unconstrained when no clocked path
reaches it. Here the only path starts at ``cap_rst_n``, which has no input
delay, and the SDC bounds it with ``set_max_delay 7.0``. ``report_checks``
times that bound (6.46 ns of slack on the placed partition). At 399717a the
check asks the timer for a path delay check at each endpoint that
``check_setup`` lists, and fails the endpoint without one. A new CI step
gives it the functional constraints with that bound cut by a false path, and
the check refuses them. The CI run of 399717a in a fresh clone passed all
21 steps.

The check script lay in ``flow/common``, which every stage of the top lists
as an input, so the edit would have laid the top out again on its own.
133e5f7 moves it beside the other check scripts, and that move changes the
top's stamps once. The top was therefore laid out again from synthesis at 8
threads, through its third ECO round at 133e5f7 and from the
``clock_skew`` stage on at 00373e4, and the partition was kept as it is.
Every report of the new run up to the third ECO round matches the run at
bd4a4e3 line for line.

The layout at 00373e4
---------------------

The new run's ``clock_skew`` stage delayed the same scan input and gave
the same 26 late clocks as the trial, then repaired the nets within the
margin in three rounds::

    nets within 10% of an antenna limit: 19
    nets within 10% of an antenna limit after round 1: 4
    nets within 10% of an antenna limit after round 2: 2
    nets within 10% of an antenna limit after round 3: 0
    extracted, after the antenna repair, slow: setup 0.04557154782524512 ns, hold 0.22077362785034504 ns
    extracted, after the antenna repair, fast: setup 2.1759747952720927 ns, hold 0.07078826614133872 ns

The stage took 60 minutes, and the top's layout ended at its views at
18:48, 4 hours after its synthesis.

On this layout the project's antenna check on the GDS passes::

    0 violations in 31 antenna rules
    ANTENNA GDS PASS

So do the flat timing (func at slow, setup +0.046 ns and hold +0.078 ns,
and hold +0.057 ns at fast), the clock tree check, the stop and restart
simulation on the final netlists (200 stops, 0 lost, duplicated or
misordered, worst restart 4 capture cycles, 47,842 core cycles), scan
shift, four-state simulation, TopMetal2 spacing, channels and the
floorplan check. ``signoff run`` with ``--record`` at 8 threads passed every check that had ended when this record was written, slack, LVS, electrical, IR drop, gate-level simulation and mutants among them. Its DRC was still running, so the run has no verdict and renewed no record.

Not done
--------

No ``make signoff`` has run on the layout of 00373e4, so neither level is
signed off in one run, the top's DRC in sign-off had not ended, and the
hand-off was not built from this layout or read back. The scan-input delay
has been seen on one register only, and the antenna rounds on this one
layout and its trial.
