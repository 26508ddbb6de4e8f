The top with the SRAM diodes, and the late clock in four passes
===============================================================

We resumed ``make signoff SIGNOFF_RECORD=1`` at 888c9c9 on the build of the
run at 409f2b6 (run record "Antennas inside the SRAMs"), at 8 threads. The
flow was unchanged between the two commits, so make kept every stage of the
partition and the top up to the top's first ECO round, and started the top
at its second round. The partition's sign-off ran again on the kept layout
and repeated its verdict (SIGNOFF PASS, 29 checks, setup +0.230 ns, hold
+0.052 ns), and its antenna check on the GDS passed again (0 nets over 200,
744 s).

Cause and fix
-------------

The top built with the partition that has the SRAM diodes, and with its own
bank diodes, ends the three ECO rounds further from setup than the layout at
e415cfe did, on the same start adder in group 1's sequencer. The stage's
report before the skew::

    before the skew, slow: setup -0.1714344270621755 ns, hold 0.18455903994127365 ns
    before the skew, fast: setup 2.0708269019036885 ns, hold 0.06087708287559762 ns
    group_control[1].u_sequencer.building[37]$_DFFE_PN0P_/D: setup -0.171 ns, from Q 2.748 ns, ...

One ``sg13g2_buf_2`` on a register's leaf moves its capture edge about
0.09 ns at slow, not the 0.15 ns that the stage's comment gave. Two passes
were then too few. We ran the stage at 4 threads on a copy of the first
round's database (-0.229 ns on ``building[37]``), and two passes left it at
-0.055 ns estimated and -0.062 ns extracted. ``building[37]`` gained 0.085
and 0.089 ns from its two buffers.

At 1b1031a the stage runs up to four passes, each with the same Q and hold
margins taken again with the earlier buffers in place. In the resumed run
the stage ended, on the third round's database::

    extracted, after the skew, slow: setup 0.016307844425331338 ns, hold 0.19120083835163407 ns
    extracted, after the skew, fast: setup 2.068341556570472 ns, hold 0.05487499499011846 ns

These are the flow's own figures. The stage then stopped with an error, as
its script had been edited on disk while it ran, and make deleted its
database. A later step of the same ``make signoff``, ``make
check-antenna-gds``, named the top's GDS as a make prerequisite and started
the top's layout again, which overwrote the stage's log, and we stopped the
run. The per-pass lines of the run that reached +0.016 ns are therefore
lost. We then ran the stage again at 1b1031a on the same third-round
database, and its passes read::

    pass 1: registers given a late clock: 12
    pass 2: registers given a late clock: 6
    pass 3: registers given a late clock: 1
    pass 4: registers given a late clock: 0
    after the skew, new wires as pin loads, slow: setup 0.038236082049480646 ns, hold 0.18455903994127365 ns

The 22 ps between that estimate and the first run's extracted figure lie
within the 30 ps that the stage keeps for routing its buffers.

Figures
-------

At slow in mode ``func`` on ``core_clk``, extracted. The ECO rounds of
e415cfe were built in the run at c2ee56c and kept:

==========================================  ==============  ==============
Figure                                      e415cfe         this run
==========================================  ==============  ==============
first ECO round                             -0.140 ns       -0.236 ns
second ECO round                            -0.198 ns       -0.219 ns
third ECO round                             -0.158 ns       -0.171 ns
late-clock passes                           2               4
after the skew, setup, slow                 +0.045 ns       +0.016 ns
after the skew, hold, fast                  +0.070 ns       +0.055 ns
==========================================  ==============  ==============

Not done
--------

The top's ``clock_skew`` stage run again at 1b1031a had not finished its
route when this record was written, and nothing after it has run with this
partition: the top's GDS, its sign-off, its
antenna check on the GDS, the flat timing, the stop and restart simulation
and the hand-off. So the chip is not signed off at this commit.

The stage's margin is thin. A register that the stage may not delay again
is left where it is: in a trial on the second round's database,
``proposal_time[37]`` stayed at +0.011 ns estimated after two buffers,
because its scan input's hold at fast (0.098 ns) was under the stage's
margin of 0.11 ns. A delay cell on such a scan input would free it, and was
not tried to its end.

Two project checks misbehaved once the top's layout had failed. ``make
check-restart`` found no final netlist of the top, took its synthesized
netlist instead and passed on it. At ef784a7 it fails when the final
netlist is missing. ``make check-antenna-gds`` rebuilt the layout, as told
above, and at bbcba0e it reads the GDS as it stands and fails when it is
missing. Both were seen to fail with the top's final files absent.
