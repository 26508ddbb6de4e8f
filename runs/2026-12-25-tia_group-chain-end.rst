tia_group, rebuilt with its scan chain ending on a register with reset
=====================================================================

The four-state reset simulation of the routed partition found ``scan_out``
unknown in 18 of 441 samples after reset in functional mode. The chain
ended on ``g_pin[1].u_fifo.memory_register[20]``, a register without a
reset that is loaded from the FIFO SRAM, so its value after reset is
whatever the SRAM gives. The stitching script already kept a
synchronizer's first stage off the end of a chain. It now also requires the
last flop to have a reset, which on this kit means that its ``RESET_B`` is
not tied high, and it fails when no flop of the chain qualifies.

We rebuilt the partition from synthesis at 8 threads with that change and
with the flow's shared steps (see the flow commit of this morning), and
ran the project's partition checks and a sign-off run of every physical
and timing check on it::

    scan chain: flops 2665 lockup_latches 1 first {u_receiver.pin0_capture\[7\]$_DFF_NN0_}
        last {g_pin\[0\].u_fifo.read_pointer\[5\]$_DFFE_PN0P_}
    before the round: setup 0.222 ns, hold 0.003 ns, 1 electrical violations
    slow  setup wns   0.185 ns  tns    0.000 ns  hold wns   0.074 ns  tns    0.000 ns
    fast  setup wns   2.272 ns  tns    0.000 ns  hold wns   0.045 ns  tns    0.000 ns
    FOUR STATE PASS
    SIGNOFF PARTIAL tia_group (not signed off): 24 passed; not run: bench, coverage,
        mutants, gatesim, frozen, rebuilt, levels, goals, faults, record

The ECO round ran for one fanout of 9 on a repair buffer and a hold slack of
3 ps, and rerouted the whole partition in 20 minutes.

=================================  ======================  ======================
Figure                             Previous partition      Rebuilt
=================================  ======================  ======================
chain end                          FIFO memory register    FIFO read pointer bit
four-state, scan_out unknown       18 of 441 samples       0, PASS
cells after routing                36,022                  36,013
setup, slow, final (ns)            +0.219                  +0.185
hold, fast, final (ns)             +0.039                  +0.045
sign-off, setup and hold (ns)      +0.219, +0.039          +0.185, +0.049
DRC, LVS, antenna, IR, clocks      pass                    pass
flat timing, both modes            pass                    pass
floorplan check                    3,732 of 3,732          6,400 of 6,400
=================================  ======================  ======================

Run times at 8 threads: synthesis 36 s, placement 132 s, clock tree 120 s,
global route 149 s, detailed route 1,296 s, ECO 1,172 s.

Unchecked in this run: the bench, coverage, mutant and gate-level checks
of the sign-off command, which run once the bench changes for the
partition's surviving mutants are in.
