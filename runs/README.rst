Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in mode ``func`` on ``core_clk`` unless the row says
otherwise, with 5% OCV and the specification's uncertainty. Before the clock
tree the clocks are ideal, so hold is not yet meaningful and is left out.

==========  ===========  ============== ========  ========  =========  ========  ===  ================================
Date        Level        Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (std cells, um2)
==========  ===========  ============== ========  ========  =========  ========  ===  ================================
2026-12-24  tia_group    placement      +0.049    0.000     n/a        n/a       n/a  423,365 (32,987 cells)
2026-12-24  tia_group    global route   +0.051    0.000     n/a        0         n/a  444,132 (33,923 cells)
2026-12-24  tia_group    routed, GDS    -0.187    -2.758    -0.038     0         0    455,491 (34,054 cells), sign-off
2026-12-24  roubaix_tia  placement      -0.100    -0.171    n/a        n/a       n/a  1.05 mm2 (74,444 cells)
2026-12-25  tia_group    placement      +0.071    0.000     n/a        n/a       n/a  447,674 (34,427 cells)
2026-12-25  tia_group    global route   +0.178    0.000     n/a        0         n/a  473,807 (36,002 cells)
2026-12-25  tia_group    routed, ECO    +0.219    0.000     +0.039     0         0    474,068 (36,022 cells), flow figures
2026-12-25  roubaix_tia  placement      -0.621    -0.755    n/a        n/a       n/a  988,648 (69,421 cells), ideal clocks
2026-12-25  roubaix_tia  global route   +0.03     0.000     n/a        0         n/a  1,057,118 (73,592 cells)
2026-12-25  roubaix_tia  routed, GDS    -0.279    -3.07     +0.088     0         0    about 1.06 mm2, stale inputs
2026-12-25  tia_group    routed, ECO    +0.185    0.000     +0.049     0         0    473,925 (36,013 cells), SIGNOFF PASS
2026-12-25  roubaix_tia  placement      -0.069    -0.118    n/a        n/a       n/a  3,618,803 um2 with pads (66,666 cells)
2026-12-25  roubaix_tia  routed, GDS    -1.168    -2.579    -0.014     0         0    3,692,130 um2 with pads (71,661 cells)
2026-12-25  roubaix_tia  ECO, on a copy -0.199    -0.837    +0.038     0         0    trial of the ECO stage, not yet in make
2026-12-25  tia_group    routed, ECO    +0.099    0.000     +0.058     0         0    477,118 (36,503 cells), rebuild, SIGNOFF PASS
2026-12-25  roubaix_tia  ECO, extracted -0.337    -0.364    +0.196     0         n/a  rebuild, repair on extracted wires alone
2026-12-25  roubaix_tia  ECO, extracted +0.023    0.000     -0.017     0         n/a  buffered weak drivers; hold in shift mode
2026-12-25  roubaix_tia  routed, GDS    +0.103    0.000     +0.071     0         1    3,701,088 um2 with pads (71,827 cells), sign-off
2026-12-25  tia_group    routed, ECO    +0.201    0.000     +0.066     0         0    478,920, make signoff first attempt, electrical fails
2026-12-25  tia_group    routed, ECO    +0.143    0.000     +0.066     0         0    479,167 (36,911 cells), make signoff, SIGNOFF PASS
2026-12-25  roubaix_tia  placement      -0.105    -0.134    n/a        n/a       n/a  3,624,616 um2 with pads (66,634 cells), make signoff
2026-12-25  roubaix_tia  routed, GDS    -0.340    -0.614    +0.051     0         0    3,700,460 um2 with pads (71,794 cells), make signoff
2026-12-26  roubaix_tia  ECO, trial     -0.594    n/a       +0.060     0         n/a  first round with the long-wire buffers, extracted
2026-12-26  roubaix_tia  ECO, trial     +0.160    n/a       +0.045     0         n/a  second round on the first, extracted
2026-12-26  roubaix_tia  placement      -2.535    -221.6    n/a        n/a       n/a  3,575,241 um2 with pads (55,559 cells), &nf without Kogge-Stone, 4 threads
2026-12-26  roubaix_tia  placement      -0.212    -0.212    n/a        n/a       n/a  3,587,453 um2 with pads (56,351 cells), &nf, 4 threads
2026-12-26  tia_group    routed, ECO    +0.143    0.000     +0.066     0         0    479,167 (36,911 cells), make signoff at 4e9f37c, SIGNOFF PASS
2026-12-26  roubaix_tia  routed, GDS    +0.160    0.000     +0.045     0         0    3,703,692 um2 with pads (72,017 cells), make signoff at 4e9f37c, open on size and record
2026-12-26  roubaix_tia  global route   -1.395    -3.946    n/a        0         n/a  3,663,827 um2 with pads (61,699 cells), &nf
2026-12-26  roubaix_tia  ECO, extracted +0.137    n/a       +0.034     0         n/a  first round, 198 chained rebuffer cells removed
2026-12-26  roubaix_tia  ECO, extracted +0.169    n/a       +0.056     0         n/a  second round; sign-off slew fails on the spi_mosi pad pin
2026-12-26  roubaix_tia  routed, GDS    +0.056    0.000     +0.057     0         0    3,665,803 um2 with pads (61,784 cells), make signoff at 2c8a795, SIGNOFF PASS
2026-12-26  tia_group    placement      +0.054    0.000     n/a        n/a       n/a  457,325 (35,527 cells), sorted synthesis
2026-12-26  tia_group    global route   +0.201    0.000     n/a        0         n/a  484,980 (37,208 cells), sorted synthesis
2026-12-26  tia_group    routed, ECO    +0.243    0.000     +0.050     0         0    485,236 (37,231 cells), sorted, sign-off 26 of 27
2026-12-26  roubaix_tia  placement      -1.506    -4.668    n/a        n/a       n/a  3,590,794 um2 with pads (56,381 cells), on the sorted partition
2026-12-26  roubaix_tia  global route   -2.409    -14.752   n/a        0         n/a  3,663,136 um2 with pads (61,660 cells), on the sorted partition
2026-12-26  roubaix_tia  ECO, extracted -0.715    -3.254    +0.044     0         n/a  first round, 294 chained rebuffer cells removed
2026-12-26  roubaix_tia  ECO, extracted -0.342    n/a       +0.045     0         n/a  second round, on the sorted partition
2026-12-26  roubaix_tia  routed, GDS    -0.199    -0.427    +0.033     0         n/a  after the pad buffers, on the sorted partition, one-corner sessions
2026-12-26  roubaix_tia  routed, GDS    +0.003    0.000     +0.046     0         n/a  three registers moved, recovery -0.68 ns, trial stage not in make
2026-12-26  tia_group    placement      +0.078    0.000     n/a        n/a       n/a  490,095 (37,329 cells), RTL after freeze
2026-12-26  tia_group    global route   +0.136    0.000     n/a        0         n/a  523,803 (39,266 cells), RTL after freeze
2026-12-26  tia_group    routed, ECO    +0.092    0.000     +0.049     0         0    524,026 (39,283 cells), RTL after freeze, sign-off 25 passed
2026-12-26  roubaix_tia  placement      -2.530    -717.1    n/a        n/a       n/a  3,734,371 um2 with pads (60,720 cells), RTL after freeze
2026-12-26  roubaix_tia  global route   -8.241    -2488.3   n/a        0         n/a  3,833,023 um2 with pads (67,351 cells), rebuffer chains
2026-12-26  roubaix_tia  placement      -0.720    -6.204    n/a        n/a       n/a  3,781,409 um2 with pads (61,489 cells), two-stage anchor, chains out
2026-12-26  roubaix_tia  global route   -1.818    -54.94    n/a        0         n/a  3,870,821 um2 with pads (67,853 cells), two-stage anchor, chains out
2026-12-26  roubaix_tia  placement      -0.213    n/a       n/a        n/a       n/a  serial anchor (45,322 cells at synthesis), stopped
2026-12-26  roubaix_tia  placement      -0.590    n/a       n/a        n/a       n/a  addend registered, ripple add, stopped
2026-12-26  roubaix_tia  placement      -0.334    -0.451    n/a        n/a       n/a  3,717,506 um2 with pads (56,756 cells), carry select, from an empty folder
2026-12-26  roubaix_tia  global route   -1.221    -7.014    n/a        0         n/a  3,795,301 um2 with pads (62,442 cells), a 42-cell rebuffer chain
2026-12-26  tia_group    routed, ECO    +0.092    0.000     +0.049     0         0    524,026, from an empty folder at ec621d5, sign-off 27 passed, outline goal open
2026-12-27  roubaix_tia  ECO, extracted -0.006    n/a       +0.041     0         n/a  first round, 88 chained rebuffer cells removed
2026-12-27  roubaix_tia  ECO, extracted -0.310    n/a       +0.058     0         n/a  second round, buf_1 fanout splits
2026-12-27  roubaix_tia  routed, GDS    -0.113    -0.209    +0.045     0         n/a  third round, from an empty folder at 1ef98e2; sign-off fails slack, routing, VSS drop
2026-12-27  roubaix_tia  ECO, extracted +0.108    n/a       +0.045     0         n/a  first round with estimated wires on the nets it makes, at 0de2e39
2026-12-27  roubaix_tia  ECO, extracted -0.005    n/a       +0.044     0         n/a  second round, proposal register into merge4
2026-12-27  roubaix_tia  routed, GDS    +0.110    0.000     +0.059     0         0    3,799,113 um2 with pads (62,794 cells), at 0de2e39, sign-off 26 passed
2026-12-27  tia_group    routed, ECO    +0.092    0.000     +0.049     0         0    524,026 (39,283 cells), make signoff at def6947, empty build, OPEN on outline
2026-12-27  roubaix_tia  routed, GDS    +0.110    0.000     +0.059     0         0    3,799,113 um2 with pads (62,794 cells), make signoff at def6947, empty build, same DEF as 0de2e39, OPEN on outline
2026-12-27  tia_group    placement      +0.099    0.000     n/a        n/a       n/a  453,183 (33,744 cells), area mapping trial, 4 threads
2026-12-27  tia_group    global route   -0.692    -0.692    n/a        0         n/a  485,152 (35,699 cells), 47-cell rebuffer chain left to the ECO round
2026-12-27  tia_group    routed, ECO    +0.097    0.000     +0.050     0         n/a  485,138 (35,677 cells), area mapping trial, outline 1,455,372 um2
2026-12-27  roubaix_tia  placement      -0.074    n/a       n/a        n/a       n/a  3,616,485 um2 with pads (54,024 cells), -hieropt on the trial partition
2026-12-27  roubaix_tia  global route   -0.646    -5.957    n/a        0         n/a  59,413 cells, -hieropt, res_phase into res_clk_q, then chip_step at -0.316
2026-12-27  tia_group    routed, ECO    +0.116    0.000     +0.050     0         0    485,138 (35,677 cells), make signoff at cf1ed8e, empty build, SIGNOFF PASS
2026-12-27  roubaix_tia  ECO, extracted -0.086    -0.462    +0.063     0         n/a  3,694,822 um2 with pads (59,786 cells), trial at cf1ed8e's netlist, third round gains nothing
2026-12-27  roubaix_tia  placement      -0.097    -0.251    n/a        n/a       n/a  3,634,025 um2 with pads (55,583 cells), merge4 AND-OR at 31034bb, 8 threads
2026-12-27  roubaix_tia  global route   -0.475    -3.114    n/a        0         n/a  3,713,995 um2 with pads (61,214 cells), worst in the window array
2026-12-27  roubaix_tia  ECO, extracted +0.137    0.000     +0.058     0         n/a  3,716,792 um2 with pads (61,454 cells), second round at 31034bb
2026-12-27  roubaix_tia  routed, GDS    +0.190    0.000     +0.069     0         0    1,070,900 um2 cells, trial at 31034bb, sign-off 28 passed, levels stale
2026-12-28  tia_group    placement      +0.103    0.000     n/a        n/a       n/a  454,859 (33,868 cells), make signoff at 89c4f5c
2026-12-28  tia_group    global route   +0.129    0.000     n/a        0         n/a  485,967 (35,717 cells), make signoff at 89c4f5c
2026-12-28  tia_group    routed, ECO    +0.098    0.000     +0.058     0         0    486,147 (35,738 cells), make signoff at 89c4f5c, SIGNOFF PASS
2026-12-28  roubaix_tia  placement      -0.336    -0.572    n/a        n/a       n/a  3,643,932 um2 with pads (56,980 cells), make signoff at 89c4f5c
2026-12-28  roubaix_tia  global route   -0.546    -9.185    n/a        0         n/a  3,720,474 um2 with pads (62,700 cells), make signoff at 89c4f5c
2026-12-28  roubaix_tia  ECO, extracted -0.071    n/a       +0.010     0         n/a  first round, 75 chained rebuffer cells removed
2026-12-28  roubaix_tia  ECO, extracted -0.041    n/a       +0.047     0         n/a  second round
2026-12-28  roubaix_tia  routed, GDS    -0.048    -0.074    +0.057     0         0    3,723,635 um2 with pads (62,962 cells), third round, make signoff at 89c4f5c, fails slack and crossings
2026-12-28  tia_group    routed, ECO    +0.098    0.000     +0.058     0         0    486,147 (35,738 cells), make signoff at e9cc2dd, the same as at 89c4f5c, SIGNOFF PASS
2026-12-28  roubaix_tia  routed, GDS    +0.013    0.000     +0.057     0         0    3,723,858 um2 with pads (63,001 cells), clock_skew after the third round, make signoff at e9cc2dd, fails DRC on two off-grid TopVia2 arrays
2026-12-29  roubaix_tia  ECO, trial     -0.211    -1.739    +0.047     0         n/a  3,760,470 um2 with pads (64,749 cells), first round, trial at dd10b8e, start adders
2026-12-29  roubaix_tia  placement      -0.086    -0.155    n/a        n/a       n/a  3,676,576 um2 with pads (58,901 cells), trial at 4b2e72a
2026-12-29  roubaix_tia  global route   -0.711    -6.911    n/a        0         n/a  3,758,228 um2 with pads (64,589 cells), trial at 4b2e72a
2026-12-29  roubaix_tia  ECO, extracted -0.030    n/a       +0.062     0         n/a  first round, trial at 4b2e72a, stopped in the second
2026-12-29  tia_group    routed, ECO    +0.098    0.000     +0.058     0         0    486,147 (35,738 cells), make signoff at c2ee56c, the same as at e9cc2dd, SIGNOFF PASS
2026-12-29  roubaix_tia  placement      -0.081    -0.246    n/a        n/a       n/a  3,656,449 um2 with pads (58,071 cells), make signoff at c2ee56c
2026-12-29  roubaix_tia  global route   -1.722    -32.38    n/a        0         n/a  3,740,608 um2 with pads (64,255 cells), make signoff at c2ee56c, group 3's adder behind 38 chained rebuffer cells
2026-12-29  roubaix_tia  ECO, extracted -0.140    n/a       +0.066     0         n/a  first round, 179 chained rebuffer cells removed
2026-12-29  roubaix_tia  ECO, extracted -0.198    n/a       +0.064     0         n/a  second round
2026-12-29  roubaix_tia  ECO, extracted -0.158    n/a       +0.067     0         n/a  third round
2026-12-29  roubaix_tia  routed, GDS    -0.054    -0.112    +0.058     0         0    3,745,164 um2 with pads (64,652 cells), clock_skew with one pass, make signoff at c2ee56c, fails setup on group 1's start adder
2026-12-29  roubaix_tia  routed, trial  +0.045    n/a       +0.070     0         n/a  clock_skew with a second pass, alone on the third round's database, 3 threads
2026-12-30  tia_group    routed, ECO    +0.098    0.000     +0.058     0         0    486,147 (35,738 cells), make signoff at e415cfe, stages kept from c2ee56c, SIGNOFF PASS
2026-12-30  roubaix_tia  routed, GDS    +0.045    0.000     +0.070     0         0    3,745,256 um2 with pads (64,663 cells), clock_skew with a second pass, make signoff at e415cfe, SIGNOFF PASS
2026-12-30  tia_group    routed, ECO    +0.230    0.000     +0.052     0         0    487,985 (36,105 cells), 378 SRAM diodes, make signoff at 409f2b6 from an empty build, SIGNOFF PASS, antenna check on the GDS passes
2026-12-30  roubaix_tia  ECO, extracted -0.236    n/a       +0.043     0         n/a  first round, make signoff at 409f2b6 with 254 bank diodes, stopped in the second round
2026-12-30  roubaix_tia  skew, trial    -0.062    n/a       +0.051     0         n/a  two late-clock passes on the first round's database, extracted
2026-12-31  roubaix_tia  ECO, extracted -0.219    n/a       +0.059     0         n/a  second round, make signoff at 888c9c9 resumed on the build of 409f2b6
2026-12-31  roubaix_tia  ECO, extracted -0.171    n/a       +0.061     0         n/a  third round, read at the start of the clock_skew stage
2026-12-31  roubaix_tia  skew, routed   +0.016    n/a       +0.055     0         n/a  four late-clock passes; database deleted after a script error, stage run again
2026-12-31  tia_group    routed, ECO    +0.125    0.000     +0.059     0         0    488,585 (36,136 cells), disable mend at bd4a4e3 from an empty build, SIGNOFF PASS, antenna check on the GDS passes
2026-12-31  roubaix_tia  global route   -0.531    -12.791   n/a        0         n/a  on the partition of bd4a4e3, from an empty build
2026-12-31  roubaix_tia  ECO, extracted -0.218    n/a       +0.045     0         n/a  first round, bd4a4e3
2026-12-31  roubaix_tia  ECO, extracted -0.169    n/a       +0.060     0         n/a  second round, bd4a4e3
2026-12-31  roubaix_tia  ECO, extracted -0.223    n/a       +0.075     0         n/a  third round, bd4a4e3
2026-12-31  roubaix_tia  skew, routed   -0.112    n/a       +0.067     0         n/a  four passes, group 1's proposal_time[39] refused for its scan input's hold, bd4a4e3
2026-12-31  roubaix_tia  routed, trial  +0.046    0.000     +0.071     0         0    3,749,660 um2 with pads (64,896 cells), clock_skew of 133e5f7 on bd4a4e3's third round, sign-off fails record, GDS antenna check 2 nets
2026-12-31  roubaix_tia  routed, GDS    +0.046    n/a       +0.071     0         n/a  3,749,824 um2 with pads (64,926 cells), 00373e4 from synthesis, 19 nets repaired within the antenna margin
==========  ===========  ============== ========  ========  =========  ========  ===  ================================

Records:

* ``2026-12-24-tia_group-place.rst``: the first full-size placement of the
  partition.
* ``2026-12-24-tia_group-route.rst``: the first routed partition and its
  sign-off run, which failed on slack and scan-enable slew.
* ``2026-12-24-roubaix_tia-place.rst``: the first placement of the top
  with its pad ring.
* ``2026-12-24-sizes.rst``: cell counts at the first synthesis of both
  levels and at each ``WINDOWS_PER_PIN`` setting measured.
* ``2026-12-24-tia_group-clock.rst``: the partition's clock tree brought
  within its 2.0 ns budget.
* ``2026-12-25-tia_group-signoff.rst``: the partition rebuilt on the RTL
  with the restart anchor, the flow's timing correlated with sign-off's, the
  ECO round on the routed database, and the sign-off run.
* ``2026-12-24-roubaix_tia-place-reweight.rst``: the top's timing-driven
  placement.
* ``2026-12-24-roubaix_tia-cts.rst``: scan chain 4 and the top's clock
  trees.
* ``2026-12-25-roubaix_tia-route.rst``: the top's first detailed route and
  GDS, on the RTL of 23:00 and the partition's earlier views.
* ``2026-12-25-roubaix_tia-signoff-stale.rst``: a sign-off run on the stale
  routed top, which found a net and a buffer of one name in its clock tree.
* ``2026-12-25-tia_group-chain-end.rst``: the partition rebuilt with its
  scan chain ending on a register with reset.
* ``2026-12-25-tia_group-signoff-pass.rst``: the partition's first sign-off
  run with every check passing.
* ``2026-12-25-roubaix_tia-first-pass.rst``: the chip laid out on the
  current RTL and the partition's final views, its sign-off run, the
  project's chip checks, and the ECO round tried on a copy.
* ``2026-12-25-tia_group-rebuild.rst``: the partition rebuilt from an
  empty build folder, the ECO round without buffer removal, and its
  sign-off pass.
* ``2026-12-25-roubaix_tia-rebuild.rst``: the chip rebuilt with the supply
  straps, the top's ECO round on extracted wires, the sign-off runs on the
  way and the final pass.
* ``2026-12-25-make-signoff.rst``: ``make signoff`` as one command, the
  partition's ECO fix that its first attempt called for, the chip's misses
  after one ECO round, and the second round's trial.
* ``2026-12-26-roubaix_tia-synthesis.rst``: the top mapped with ``&nf``
  to bring its own logic under the size bar, and the partition's
  synthesis found to differ between checkout folders.
* ``2026-12-26-make-signoff.rst``: make signoff at the commit with both
  ECO rounds, the top rebuilt with the area mapping, the pad buffer stage,
  and make signoff on that layout.
* ``2026-12-26-partition-synthesis-order.rst``: why the partition's
  netlist changed with the folder and the thread count, the sorted
  synthesis that repeats, and the layout on it, whose top missed setup.
* ``2026-12-26-roubaix_tia-ir-drop.rst``: why the top's VSS drop was
  nearly twice VDD's, and the edge straps that bring it to 0.79% on a
  rebuilt grid.
* ``2026-12-26-synthesis-determinism.rst``: one netlist at both levels in
  two clones and at two thread counts, after the sort.
* ``2026-12-26-changes-after-freeze-layout.rst``: trial layouts of the RTL
  after freeze, the partition's sign-off on it, and the top's sequencer
  paths from -8.2 to -1.8 ns at global route.
* ``2026-12-26-sequencer-serial-anchor.rst``: the group sequencers build
  each proposal in one register over the merge's pause, which takes the top
  from 49,277 to 45,231 cells and its sequencer paths out of the worst list.
* ``2026-12-27-roubaix_tia-empty-folder-layout.rst``: both levels of the new
  RTL laid out in one clone from an empty folder, three ECO rounds at the
  top, and the top's sign-off misses (setup by 0.113 ns, minimum area from a
  checkpoint saved after extraction, and the VSS drop in the south half).
* ``2026-12-27-roubaix_tia-vss-fingers.rst``: why VSS reached the grid
  only at the ring's ends in the south half, and the TopMetal2 fingers
  across VDD's edge strap that bring it from 1.545% to 0.788% on a rebuilt
  grid.
* ``2026-12-27-stop-restart.rst``: the stop and restart simulation on the
  final netlists of the top at 1ef98e2, with its figures by group.
* ``2026-12-27-roubaix_tia-eco-wire-estimates.rst``: the ECO rounds give
  the nets that they make a wire load from their pin span, and the top's
  third round ends at +0.110 ns where it ended at -0.113 ns.
* ``2026-12-27-make-signoff-empty-build.rst``: ``make signoff`` from an
  empty build at def6947, which reproduces the layouts of ec621d5 and
  0de2e39 and leaves only the outline goals open.
* ``2026-12-27-outline-goals.rst``: the partition's area mapping and the
  top's ``-hieropt``, which meet both outline goals in trial layouts, and
  two faults of the flow that the smaller netlist met.
* ``2026-12-27-capture-clock-detour.rst``: why group 0's capture data
  keep less setup margin than the other groups (its clock mux lands under
  the partition on a tie in the floorplan's row search).
* ``2026-12-27-merge4-comparator-sharing.rst``: make signoff at cf1ed8e,
  whose partition signed off, the top's ECO rounds stuck on a comparator
  that synthesis shared behind the release select, the AND-OR fix, and the
  bench case for the restart anchor's new surviving mutant.
* ``2026-12-28-start-and-capture-faults.rst``: seven faults at the pins
  (capture markers, start timing, the merge's pause and the SPI slave's
  first frame), their bench cases, make signoff at 89c4f5c, whose top
  missed by 48 ps on group 0's start adder and on one crossing, the late
  clock and the crossing entry that mend them, and make signoff at
  e9cc2dd, whose partition signed off and whose top failed only DRC, on
  two TopVia2 arrays off the kit's grid.
* ``2026-12-29-merge-order-at-starts.rst``: the merge's order around
  starts and an enable during a left-over marker's proposal, their bench
  cases, the band at 52% for the outline goal, the reset tree's last level,
  and trials of the top whose start adders first lost 0.23 ns to a fourth
  load on their sum.
* ``2026-12-29-make-signoff-c2ee56c.rst``: make signoff at c2ee56c, whose
  partition signed off and whose top missed setup by 54 ps behind group 1's
  start adder after one late clock, and the ``clock_skew`` stage's second
  pass.
* ``2026-12-30-make-signoff-e415cfe.rst``: make signoff at e415cfe on the
  stages of the run at c2ee56c, with the late clock's second pass, which
  signed off both levels.
* ``2026-12-30-antenna-inside-macros.rst``: a net into an SRAM over the
  antenna limit in the partition's GDS, which sign-off does not see, the
  diodes at the SRAM pins and the antenna check on the GDS.
* ``2026-12-31-roubaix_tia-late-clock-passes.rst``: the top with the SRAM
  diodes through its three ECO rounds, the ``clock_skew`` stage with four
  passes at +0.016 ns, and two project checks that misbehaved after a
  failed layout.
* ``2026-12-31-disable-while-sending.rst``: a group disabled while a pin
  sent never drained and stopped the merge, the mend in the group merge, the
  chip bench case, and both levels laid out again at bd4a4e3.
* ``2026-12-31-scan-input-delay.rst``: the top's last setup miss at
  bd4a4e3, held back by a scan input's hold, the delay cell that the
  ``clock_skew`` stage now puts there, and the CI check that counted a
  bounded synchronizer input as unconstrained.
