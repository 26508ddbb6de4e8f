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
ran at commit 2c8a795, where both levels gave SIGNOFF PASS (run record
"make signoff from a clean checkout", 2026-12-26). The RTL has changed since
for the anchor queue with numbered restart markers (review R15), the period
trim (R16), the fractional `CHIP_STEP`, the chip reset synchronizer and the
sequencers' serial anchor, which took the top's own logic from 49,277 cells,
over its bar of 48,000, to 45,231 (run record "Serial anchor in the group
sequencers").

The newest layout of this RTL is the top at 0de2e39, at 8 threads, on the
partition laid out from an empty build folder at ec621d5. The partition's
stages were copied in from that build, so this is not yet a `make signoff`
from an empty build. Against the top at 1ef98e2 it adds two flow fixes. TopMetal2
fingers join the south side of the VSS ring to the grid across VDD's edge
strap (run record "VSS fingers across the south edge strap"), and the ECO
rounds give the nets that they make a wire load from their pin span (run
record "ECO rounds with estimated wires on the nets they make").

- The partition's sign-off passed 27 checks and failed only its outline
  goal, which `signoff/pending` lists. Its figures are recorded in
  `runs/signoff.csv`.
- The top's sign-off on that layout (`signoff run --record`) passed 26
  checks, among them slack (setup +0.110 ns, hold +0.059 ns), clocks,
  electrical, DRC, LVS, antenna, routing and mutants, and left the chip's
  outline goal open. It failed on two items, neither a fault of the layout.
  The ir check flagged the VSS drop's pending row, which nothing fails under
  any more (VDD 0.96%, VSS 0.79%), and the row is now removed. The levels
  check read the partition's report from its empty-folder build, which says
  FAIL, since that run predates the pending row of the partition's outline
  goal. The top's figures are recorded in `runs/signoff.csv`.
- On that top every one of the project's own checks passed: flat timing in
  both modes at both corners (func slow +0.110 ns, hold +0.047 ns at fast),
  clock insertion and skew, channels and floorplan, TopMetal2 spacing, scan
  shift through all five chains, the four-state reset simulation, and the
  stop and restart simulation on the final netlists (200 stops, none lost,
  duplicated or misordered, worst restart 4 capture cycles, 47,842 core
  cycles). `make handoff` built every view and its read-back passed.
- The functional checks pass on the current RTL: the bench (19 of 19),
  coverage and mutants at both levels, the unit benches with all 26 bad
  cases, the module proofs, and the stop and restart simulation at RTL
  level. The Murphi models were not rerun after the serial anchor, which
  they do not model.

| Target | Specification | Signed off at 2c8a795 (old RTL) | New RTL, top at 0de2e39 | Run |
|---|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.143 ns | +0.115 ns | sign-off `slack` |
| partition hold slack, fast | 0 or better | +0.066 ns | +0.049 ns | sign-off `slack` |
| chip setup slack, slow, func | 0 or better | +0.056 ns (flat) | +0.110 ns (flat and sign-off) | sign-off `slack`, `make check-flat-timing` |
| chip hold slack, both modes | 0 or better | +0.057 ns at fast, func and shift | +0.047 ns at fast, func and shift (flat) | `make check-flat-timing` |
| recovery and removal, every asynchronous reset, both modes | met | chip recovery +0.056 ns, removal +0.320 ns at fast; partition +0.609 and +0.184 ns | partition +0.675 and +0.148 ns; chip within sign-off `slack`, which passes | sign-off `slack` |
| 18 SRAMs placed | 8 FIFOs, 8 rings, 2 banks | 18, macro checks pass | 18, macro checks pass | sign-off `macros` |
| core_clk pad to partition pin | 4.0 ns budget | 1.94 ns | 2.03 ns | `make check-clock-tree` |
| core_clk inside the partition | 2.0 ns budget | 1.72 ns | 1.78 ns | `make check-clock-tree` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 3.34 to 4.38 ns, spread 0.32 ns (rising) and 0.38 ns (falling) | 3.44 to 3.81 ns rising, 4.17 to 4.55 ns falling, spread 0.36 and 0.38 ns | `make check-clock-tree` |
| cap_clk insertion and skew, chip | 6.0 ns, 0.5 ns | 1.17 to 3.34 ns, spread at most 0.15 ns | 1.17 to 3.88 ns (group 0's clock the latest), spread at most 0.15 ns | `make check-clock-tree` |
| starting utilization of the partition | 54% | 53.9% | 54.0%, 55.7% after global placement | `make tia_group-utilization` |
| partition outline (goal) | 1,470,000 um2 at most | 1,449,732 um2 | 1,528,422 um2 | sign-off `goals` |
| chip outline (goal) | 12,900,000 um2 at most | 12,724,588 um2 | 13,318,352 um2 | sign-off `goals` |
| channel between partitions | 40 um at most | 30.0 um in both rows | passes | `make roubaix_tia-channels` |
| static IR drop, chip | 1.5% per level | 0.83% VDD, 1.44% VSS | 0.96% VDD, 0.79% VSS | sign-off `ir` |
| static IR drop, partition | 1.5% per level | 0.089% VDD, 0.099% VSS | 0.085% VDD, 0.083% VSS | sign-off `ir` |
| partition cells | about 16,000 | 37,499 at synthesis | 41,601 | synthesis |
| top's own logic cells | about 16,000 (48,000 at most) | 45,186 | 45,231 | synthesis |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | 1000 | bench run `test=workload` |
| group drift with a capture clock 0.5% off, trimmed | lag within 1 us | not built | lag at most 257 ns | bench run `test=align` |
| bench runs passing | 12 of 12 | 12 of 12 | 12 of 12 | `signoff run --only design,bench` |
| mutants caught | 85% at each level | partition 27 of 30, top 28 of 30 | partition 3 left, top 2 left (see `signoff/pending`) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | partition 97.2% and 96.8%; top 98.3% and 97.7% | passes at both levels | `signoff run --only coverage` |
| stop and restart simulation | none lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | final netlists: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 42,993 cycles | final netlists, restarts inside drains: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 47,842 cycles | `make check-restart` |
| four-state reset simulation | no control output unknown after reset | 44 outputs over 400 cycles, none unknown | 52 outputs over 400 cycles, none unknown | `make check-four-state` |
| scan shift through every chain | every bit intact | five chains (2,665 x 4 and 7,773 flops) come out whole | five chains (3,022 x 4 and 8,910 flops) come out whole | `make check-scan-shift` |
| flat timing across the hierarchy | 0 or better, both modes, slow and fast | all four pass, func slow +0.056 ns | all four pass, func slow +0.110 ns | `make check-flat-timing` |
| TopMetal2 spacing beside wide lines | 5 um over 50 um | 0 violations | 0 violations | `make check-tm2-spacing` |
| DRC, LVS, antenna | clean | clean at both levels | clean at both levels (the top on the layout at 0de2e39) | sign-off |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- The closure on the new RTL: `make signoff` from an empty build in a
  fresh clone, on the commit that records the top's figures. The top's
  worst path still runs from a sequencer's proposal register over 0.4 pF of
  wire into `merge4` (-0.005 ns after the second ECO round, +0.110 ns after
  the third), and wants an RTL fix that starts the merge's comparisons from
  a register of its own.
- Both outlines are over their goals with the new RTL: the partition by
  4.0% and the chip by 3.2%.
- Mutants that survive the bench: two need 2^21 to 2^36 capture cycles of one
  group (unit benches catch their equivalents), and for two others module
  proofs (`make proofs`) show that they change nothing that the chip shows.
- The size bar for the top, 48,000 cells (1.5 times a plan of 32,000),
  is looser than the requirements' estimate of 16,000 for the top's own
  logic. The top is at 45,231 cells, about 2.8 times the estimate.
- The hand-off (`make handoff`) and its read-back ran on the top at
  0de2e39, not yet from a `make signoff` run, and release 1.0 has not been
  made.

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
