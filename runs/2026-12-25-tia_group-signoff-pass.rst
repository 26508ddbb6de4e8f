tia_group, sign-off pass
========================

The partition rebuilt this morning (see the chain-end record) was given a
whole ``signoff run`` at 4 cores, with the bench tests for its surviving
mutants and the assertions of ``merge4`` and the result port armed only
once their own reset has acted. It is the first run of the partition with
every check passing::

    PASS  slack        36 of 36 items passed, 462 s
    PASS  clocks       16 of 16 items passed, 1146 s
    PASS  bench        16 of 16 items passed, 1402 s
    PASS  coverage     3 of 3 items passed, 1442 s
    PASS  ir           2 of 2 items passed, 1943 s
    PASS  drc          3 of 3 items passed, 2330 s
    PASS  gatesim      24 of 24 items passed, 2561 s
    PASS  mutants      2 of 2 items passed, 2766 s
    SIGNOFF PASS tia_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The gate-level run of ``test=resets`` had failed in the previous sign-off.
That run starts with ``rst_n`` high, and every register of the netlists
starts from random or all-ones values. ``merge4``'s order checks then fired
on leftover queue contents at the first core edge, 3.6 ns in, before any
reset had reached them; the all-RTL bench failed the same way from the same
start values. No output of the partition was found undriven or wrong once
its resets acted. The checks now start at their module's first reset.

=========================  =========================  =========================
Check                      Previous sign-off          This run
=========================  =========================  =========================
gatesim                    test=resets fails          24 of 24
mutants (partition draw)   25 of 30                   27 of 30, control 20 of 20
structure                  scan port net names        pass
setup, slow (ns)           +0.219                     +0.185
hold, fast (ns)            +0.039                     +0.049
IR drop                    0.099%                     pass
verdict                    SIGNOFF FAIL               SIGNOFF PASS
=========================  =========================  =========================

Three mutants of the draw still survive: bit 17 of the capture cycle
count, bit 21 of the synchronized Gray count, and the high bit of the
extended count. Reaching them needs 2^17, 2^21 and about 2^36 capture
cycles of one group, which the top-level bench cannot afford inside its
40 s. The unit benches of ``ddr_event_rx`` (to bit 22) and
``time_normalizer`` (wraps both ways with the high bit set) catch their
equivalents, but they do not count for the draw.
