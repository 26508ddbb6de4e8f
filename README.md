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

`make signoff` ran as one command at commit 2c8a795, and all 14 of its
steps passed (`runs/2026-12-26-make-signoff.rst`). Both levels **sign off**
in that run. The partition `tia_group` gave SIGNOFF PASS with 28 checks
passed, and the chip `roubaix_tia` gave SIGNOFF PASS with 30 checks
passed, among them DRC, LVS, the RTL comparison, crossings, setup and hold
in both modes, slew, capacitance and fanout, the static IR drop, size and
the record of its figures. The project's own checks all passed, the stop
and restart netlist simulation among them.

Make keeps a stage whose inputs have not changed, and the run used a build
folder that held earlier stages. Its partition stages were copied from the
first make signoff of the day, and the partition's flow and RTL have not
changed since they were built, so every one was kept. So was every chip
stage, built in the same folder at commits 602107d and 3430ba1 from the
same flow files. The chip's figures in `runs/signoff.csv` were recorded on
that layout with `signoff run --only ... --record` while the partition's
sign-off ran.

The RTL is frozen as of commit 9edf8ec: an RTL change needs a reason from a
report, a review row or a failing test, given in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.143 ns at sign-off | `make signoff` |
| partition hold slack, fast | 0 or better | +0.066 ns at sign-off | `make signoff` |
| chip setup slack, slow, func | 0 or better | +0.056 ns at sign-off | `make signoff` |
| chip hold slack, both modes | 0 or better | +0.057 ns at the fast corner, in func and in shift | `make signoff` |
| top placed WNS, ideal clocks | -0.36 ns or better | -0.212 ns | `make signoff`, place stage |
| core_clk pad to partition pin | 4.0 ns budget | 1.94 ns | `make check-clock-tree` |
| core_clk inside the partition | 2.0 ns budget | 1.72 ns | `make check-clock-tree` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 3.34 to 4.38 ns, spread 0.32 ns (rising edge at the source) and 0.38 ns (falling) | `make check-clock-tree` |
| cap_clk insertion and skew, chip | 6.0 ns, 0.5 ns | 1.17 to 3.34 ns, spread at most 0.15 ns | `make check-clock-tree` |
| starting utilization of the partition | 54% | 53.9% at the start of global placement, 56.4% after it | `make tia_group-utilization` |
| channel between partitions | 40 um at most | 30.0 um in both rows | `make roubaix_tia-channels` |
| static IR drop, chip | 1.5% per level | 0.83% VDD, 1.44% VSS, fed from the supply pads | `make signoff` |
| static IR drop, partition | 1.5% per level | 0.089% VDD, 0.099% VSS | `make signoff` |
| partition cells | about 16,000 | 37,499 at synthesis | `make signoff` |
| top's own logic cells | about 16,000 (48,000 at most) | 45,186 at 2 windows per pin | `make signoff` |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | bench run `test=workload` |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only design,bench` |
| mutants caught | 85% at each level | partition 27 of 30, control 20 of 20; top 28 of 30, control 18 of 20 | `make signoff` |
| coverage | 90% of lines and branches | partition 97.2% and 96.8%; top 98.3% and 97.7% | `make signoff` |
| stop and restart simulation | no edge lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | final netlists: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 42,993 cycles | `make check-restart` |
| four-state reset simulation | no control output unknown after reset | chip: 44 outputs over 400 cycles, none unknown | `make check-four-state` |
| scan shift through every chain | every bit intact | five chains (2,665 x 4 and 7,773 flops) come out whole | `make check-scan-shift` |
| flat timing across the hierarchy | 0 or better, both modes, slow and fast | all four pass, func slow +0.056 ns, hold +0.057 ns at fast | `make check-flat-timing` |
| TopMetal2 spacing beside wide lines | 5 um over 50 um | 0 violations | `make check-tm2-spacing` |
| DRC, LVS, antenna | clean | clean at both levels; the chip's deck run does not count 918 Pad.fR markers inside the pad cells, and its antenna check leaves out the inputs of the pads and the partition, whose LEFs have no antenna data | `make signoff` |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- Four mutants of the top's draw and three of the partition's survive the
  bench. Four need 2^17 to about 2^36 capture cycles of one group. For the
  other three, proofs on their modules (`make proofs`) show that one changes
  no output at all and that the other two change none in the states that
  the specification allows, while that the chip never leaves those states
  rests on reading the RTL.
- An RTL run from random start values in which the chip reset
  synchronizer starts at 0 leaves the result port's `res_clk` registers at
  their start values; no bench run draws that state.
- Group times drift with their capture clocks (review row R16), and a second
  restart during a drain can time the first run late (R15). The
  specification states both as limits.
- Synthesis of the partition depends on the checkout folder and on
  read_slang's thread count: the wires that `splitnets` adds come out in
  an order that changes with them, and the later passes depend on that
  order (`runs/2026-12-26-partition-synthesis-order.rst`). With read_slang
  at 8 threads, as make signoff runs it, three new clones and the release
  checkout gave the signed-off 37,499-cell netlist, but a folder of
  earlier trials did not. Sorting the design after each split gave one
  netlist (37,874 cells) in every clone and thread count tried. Its
  partition passed 26 of 27 sign-off checks, and the last once a crossing
  entry followed the new register names, but the top laid out on it missed
  setup by 0.199 ns on three registers, after both ECO rounds and the pad
  buffers, on the `last_time + 1` increment into a group sequencer. A
  trial stage that moved those registers beside their logic met setup by 3
  ps, but its new route broke recovery on the chip reset's buffer tree
  (-0.68 ns), so the flow keeps the unsorted script for now.
- The size bar for the top, 48,000 cells (1.5 times a plan of 32,000),
  is looser than the requirements' estimate of 16,000 for the top's own
  logic. The top meets the bar and is about 2.8 times the estimate.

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

`build/` is a link to a cache folder on the development machine and is not
part of the repository. Every result is rebuilt from committed files.
