# roubaix-tia

roubaix-tia is the time-interval analyzer of a tester channel card, one chip
per eight tester pins, on IHP SG13G2 with a 137.5 MHz core clock. It
timestamps every transition that the pin front ends report, as a 40-bit
picosecond time, merges the eight pins into one time-ordered stream of up to
one edge per core cycle, checks pulse widths and setup and hold windows
against a reference pin, and sends 64-bit violation records out of a
forwarded-clock result port. An SPI slave programs and reads it.

The chip has two levels: the channel-group partition `tia_group` (two pins,
one capture clock), hardened once and placed four times, and the top
`roubaix_tia` with the pad ring, the four-way merge, the window array and the
record banks. The specification is in `doc/plan.rst` (design, floorplan and
clocking) and `doc/interface.rst` (ports, registers and behaviour), and
`doc/design_review.rst` holds the review of the plan with its later rows.

![roubaix_tia after routing](runs/roubaix_tia_route.png)

*The chip after routing: the four partitions in R0, MY, MX and R180 around
the top's band, the record banks at the band's east end, and the pad ring
(`make roubaix_tia-picture`, from `build/roubaix_tia/final.def`).*

## Status

The design is **not signed off on its current RTL**. The last `make signoff`
ran at commit 2c8a795, where all 14 steps passed and both levels gave
SIGNOFF PASS (the partition with 28 checks, the chip with 30;
`runs/2026-12-26-make-signoff.rst`). Since then the RTL has changed after
freeze for four reasons given in their commits: each run of a group now takes
its own anchor from a queue of four proposals with numbered restart markers
(review R15), software can measure a group's drift and trim `PERIOD` while it
runs (R16), `CHIP_STEP` has 16 fraction bits, and the chip reset is released
at the fourth edge with the result clock divider two edges earlier, so that
the result port reaches its reset from any start state. The flow changed too:
synthesis sorts after every split, so one commit gives one netlist in every
folder and at every thread count (`runs/2026-12-26-synthesis-determinism.rst`),
the reset trees are a scripted stage, the top's grid joins VSS to the ring as
well as VDD (`runs/2026-12-26-roubaix_tia-ir-drop.rst`), and `make signoff`
runs at a thread count pinned in the Makefile and ends with the hand-off.

No `make signoff` from an empty build has run on the new RTL. A trial
partition, laid out from it in a clean folder, passed every sign-off check
but four: the crossing entry (fixed since), the outline goal, a gate-level
run that a result port assertion failed from a random start (fixed since in
the assertion), and the record of its figures, which a new layout must
record again. The first trial top missed setup by 8.2 ns at global route on the
sequencers' anchor paths, mostly through chains of rebuffer cells left by
setup repair. After local `OFFSET` registers, a two-stage anchor step and
chain removal, the fourth trial reached global route at -1.818 ns, where the
signed-off top stood at -1.395 ns before its ECO rounds
(`runs/2026-12-26-changes-after-freeze-layout.rst`). The
functional checks pass on the new RTL: the bench (12 runs in about 22 s),
coverage and mutants at both levels, the unit benches with the bad cases of their small benches and one of each large one (`make signoff` runs them all), the module proofs,
the Murphi models and the stop and restart simulation at RTL level with
restarts inside drains.

The table gives the figures of the signed-off run at 2c8a795 (old RTL), and
where a trial of the new RTL has measured a target, that figure beside it.

| Target | Specification | Measured at 2c8a795 | New RTL, trial | Run |
|---|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.143 ns | +0.115 ns | sign-off |
| partition hold slack, fast | 0 or better | +0.066 ns | +0.049 ns | sign-off |
| chip setup slack, slow, func | 0 or better | +0.056 ns (flat) | -1.818 ns at global route, before the ECO rounds | sign-off, trial stage report |
| chip hold slack, both modes | 0 or better | +0.057 ns at fast, func and shift | not reached | sign-off |
| recovery and removal, every asynchronous reset, both modes | met | chip recovery +0.056 ns, removal +0.320 ns at fast; partition +0.609 and +0.184 ns | partition +0.675 and +0.148 ns | sign-off `slack` |
| 18 SRAMs placed | 8 FIFOs, 8 rings, 2 banks | 18, macro checks pass | 4 in the partition, pass | sign-off `macros` |
| core_clk pad to partition pin | 4.0 ns budget | 1.94 ns | not reached | `make check-clock-tree` |
| core_clk inside the partition | 2.0 ns budget | 1.72 ns | 1.69 ns mean at the port registers | `make check-clock-tree`, sign-off `clocks` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 3.34 to 4.38 ns, spread 0.32 ns (rising edge at the source) and 0.38 ns (falling) | not reached | `make check-clock-tree` |
| cap_clk insertion and skew, chip | 6.0 ns, 0.5 ns | 1.17 to 3.34 ns, spread at most 0.15 ns | not reached | `make check-clock-tree` |
| starting utilization of the partition | 54% | 53.9% | 55.8% after placement | `make tia_group-utilization` |
| partition outline (goal) | 1,470,000 um2 at most | 1,449,732 um2 | 1,528,422 um2 | sign-off `goals` |
| chip outline (goal) | 12,900,000 um2 at most | 12,724,588 um2 | 13,378,480 um2 | floorplan |
| channel between partitions | 40 um at most | 30.0 um in both rows | not reached | `make roubaix_tia-channels` |
| static IR drop, chip | 1.5% per level | 0.83% VDD, 1.44% VSS | 0.83% VDD, 0.79% VSS on the new grid rebuilt on the signed-off layout | sign-off `ir` |
| static IR drop, partition | 1.5% per level | 0.089% VDD, 0.099% VSS | 0.085% VDD, 0.083% VSS | sign-off `ir` |
| partition cells | about 16,000 | 37,499 at synthesis | 41,605 | synthesis |
| top's own logic cells | about 16,000 (48,000 at most) | 45,186 | 47,839 | synthesis |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | 1000 | bench run `test=workload` |
| group drift with a capture clock 0.5% off, trimmed | lag within 1 us | not built | lag at most 257 ns | bench run `test=align` |
| bench runs passing | 12 of 12 | 12 of 12 | 12 of 12 | `signoff run --only design,bench` |
| mutants caught | 85% at each level | partition 27 of 30, top 28 of 30 | partition 3 left, top 2 left (see `signoff/pending`) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | partition 97.2% and 96.8%; top 98.3% and 97.7% | passes at both levels | `signoff run --only coverage` |
| stop and restart simulation | none lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | final netlists: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 42,993 cycles | RTL only, restarts inside drains: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, about 47,800 cycles | `make check-restart`, `make check-restart-rtl` |
| four-state reset simulation | no control output unknown after reset | 44 outputs over 400 cycles, none unknown | reset start check passes on the RTL | `make check-four-state`, `make check-four-state-start` |
| scan shift through every chain | every bit intact | five chains (2,665 x 4 and 7,773 flops) come out whole | not reached | `make check-scan-shift` |
| flat timing across the hierarchy | 0 or better, both modes, slow and fast | all four pass, func slow +0.056 ns | not reached | `make check-flat-timing` |
| TopMetal2 spacing beside wide lines | 5 um over 50 um | 0 violations | 0 on the new grid's supply wires | `make check-tm2-spacing` |
| DRC, LVS, antenna | clean | clean at both levels | clean in the partition | sign-off |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- The closure on the new RTL: a `make signoff` from an empty build, after
  the top's sequencer paths are brought in at placement and global route.
- Both outlines are over their goals with the new RTL: the partition by
  4.0% and the chip by 3.7%.
- Mutants that survive the bench: two need 2^21 to 2^36 capture cycles of one
  group (unit benches catch their equivalents), and for two others module
  proofs (`make proofs`) show that they change nothing that the chip shows.
- The size bar for the top, 48,000 cells (1.5 times a plan of 32,000),
  is looser than the requirements' estimate of 16,000 for the top's own
  logic. The top meets the bar with 161 cells to spare and is about 3 times
  the estimate.
- The hand-off (`make handoff`) and its read-back have run only on the
  signed-off layout of the old RTL.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges every level, together with Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` needs `rumur` (Debian package) and is
not part of CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench` at both levels with mutants at the top, the unit benches, the module proofs, the partition flow through placement with its checks, and `signoff run --early` at both levels |
| `make signoff` | every level to GDS, `signoff run` at each level, and the project's own checks; hours long |
| `make tia_group-gds tia_group-views` | the partition to GDS and its views for the top |
| `make roubaix_tia-gds` | the top to GDS on the partition's views |
| `make unit` | unit benches for states that the top-level bench cannot reach |
| `make proofs` | module proofs of the mutants that the bench leaves, with `make proofs-bad` for their bad inputs |
| `make check-restart` | the stop and restart simulation on the final netlists |
| `make model` | the Murphi models of the edge ordering protocol |
| `make handoff` | the hand-off folder: GDS, netlists, SPEF, LEF, Liberty, stand-alone SDCs, pin list and stop and restart record, with a manifest; `make handoff-check` reads it back |
| `make check-four-state-start` | the chip reset from a synchronizer that starts low, on the RTL |

`build/` is a link to a cache folder on the development machine and is not
part of the repository. Every result is rebuilt from committed files.
