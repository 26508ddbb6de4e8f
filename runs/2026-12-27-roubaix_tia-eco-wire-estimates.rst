ECO rounds with estimated wires on the nets they make
=====================================================

The top's ECO rounds repair timing on the routed database, with every net
that they leave alone timed on its extracted wire. A net that the repair
makes or changes loses its wire, and the rounds saw such a net with its pin
loads alone. So they sized their own fanout buffers for pin loads, and most
came out as ``buf_1``. Once routed, these drove long wires. On the top laid
out at 1ef98e2 the third round's fanout splits included ``buf_1`` cells with
eight or nine loads spread over 500 to 800 um, and the worst drove 0.25 pF
at 1.58 ns of slew. Four of them in a row behind ``window_array.edge_time[33]``
made the 0.113 ns setup miss at sign-off, and each round read 0.08 to
0.47 ns better in its own session than once routed.

We measured the wires of that layout. Over 25,000 extracted signal nets the
wire capacitance per um of pin span (half perimeter of the pins' box) has a
median of 0.21 fF and a 90th percentile of 0.27 fF, with little change
between 20 um and 5 mm of span. Each round now gives every net without a
wire a load of 0.21 fF per um of its pin span (``set_load`` on the net),
after each repair pass, and repairs setup once more after the second
``repair_design``, whose fanout buffers cost 0.28 ns on the estimates
(+0.171 to -0.109 ns). The weak driver rule then sees the estimated slews
as well.

Results
-------

Both layouts start from the same routed database. The top at 0de2e39
changed only its supply grid before the rounds (run record "VSS fingers
across the south edge strap"), and it read the same figures as at 1ef98e2
at placement (-0.334 ns), global route (-1.221 ns) and the first round's
start (-0.187 ns, 28 electrical violations). The partition's stages were
those of the empty-folder build at ec621d5, copied in. From the first
round's log::

   after repair_timing, slow: setup 0.17118129620540193 ns, hold 0.12996004640288286 ns
   after the second repair_design, slow: setup -0.10873613428547543 ns, hold 0.12996004640288286 ns
   after the last setup repair, slow: setup 0.17118129620540193 ns, hold 0.12996004640288286 ns
   weak drivers given a buffer: 140
   extracted, after the round, slow: setup 0.10847234528736403 ns, hold 0.10006706857481444 ns
   extracted, after the round, fast: setup 1.823148350558259 ns, hold 0.04473310737333548 ns

=================================  ==================  ==================
Slow setup after the round         at 1ef98e2          at 0de2e39
=================================  ==================  ==================
first round, in its session        +0.076 ns           +0.171 ns
first round, extracted             -0.006 ns           +0.108 ns
second round, in its session       +0.161 ns           +0.124 ns
second round, extracted            -0.310 ns           -0.005 ns
third round, in its session        +0.158 ns           +0.198 ns
third round, extracted             -0.113 ns           +0.110 ns
fast hold after the third round    +0.045 ns           +0.059 ns
=================================  ==================  ==================

The gap between a round's own figure and its extracted result fell from
0.08 to 0.47 ns to 0.06 to 0.13 ns, and the third round ends with positive
setup where it ended 0.113 ns short. The estimates do not close the gap. The
second round's worst path, -0.013 ns on its extracted wires, is the one
that every layout of this RTL has shown::

   0.139  0.878  0.937  4.742 ^ group_control[0].u_sequencer.proposal_time[26]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.184  0.591  0.760  5.502 ^ fanout20939/X (sg13g2_buf_2)
   0.254  1.599  1.372  6.874 ^ fanout21104/X (sg13g2_buf_1)
   0.094  0.601  1.010  7.884 ^ u_merge4._5007_/X (sg13g2_mux2_1)

A fanout split with eight loads over a wide box runs well over its span once
routed, so the median underestimates it, and the sequencer's proposal
register reaches ``merge4`` only over 0.4 pF of wire. That path wants an RTL
fix that starts the merge's comparisons from a register of its own, which
is not yet made.

Sign-off of the top at 0de2e39 (``signoff run --record``) read the same
slack and passed DRC, LVS, antenna, electrical and clocks::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 7379 s
   SIGNOFF FAIL roubaix_tia (not signed off): 26 passed; failed: ir, levels; open: goals

The ir check failed only on the pending row of the VSS drop, which nothing
failed under any more, and levels on the partition's report from its
empty-folder build, whose run predates the pending row of its outline goal.

Not checked
-----------

The estimate is a median, so a net whose route runs well over its span can
still come out slower than the round expects. The count of nets given an
estimate includes 43 that read no wire capacitance even after their load is
set, the same in every pass. In a session of the routed database with its
extracted wires, 149 of the 150 nets without a wire joined a port, its bond
pad and its pad cell, where a load on the net does not count. We did not
name the 43 one by one.
