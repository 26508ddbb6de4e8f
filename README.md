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
`doc/design_review.rst` holds the review of the plan.

![tia_group after placement](runs/tia_group_place.png)

*The partition after detailed placement: capture FIFO SRAMs along the north
edge, history SRAMs along the south edge, logic between them
(`make picture`, from `build/tia_group/place.odb`).*

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size on their floorplans. One earlier snapshot of the partition was
routed to GDS and given a whole `signoff run`, which failed on slack and
scan-enable slew and passed DRC, LVS, routing, antenna, clocks and grid
(`runs/2026-12-24-tia_group-route.rst`). The top is not routed yet. The RTL
is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup slack after placement, slow corner, partition | no worse than -0.36 ns | +0.049 ns | `runs/2026-12-24-tia_group-place.rst` |
| core_clk setup slack after placement, slow corner, top | no worse than -0.36 ns | -0.100 ns, on a stand-in abstract of the partition | `runs/2026-12-24-roubaix_tia-place.rst` |
| starting utilization of the partition | 54% | 53.9% at the start of global placement, 56.5% after it | `make tia_group-utilization` |
| partition cells | about 16,000 | 34,736 (27,150 without ABC buffers) | `runs/2026-12-24-sizes.rst` |
| top's own cells | about 16,000 | 61,633 (55,923 logic) at 4 windows per pin | `runs/2026-12-24-sizes.rst` |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | bench run `test=workload` |
| bench runs passing | 10 of 10 | 9 of 10 | `signoff/pending` |
| core_clk insertion and skew inside the partition | 2.0 ns budget, 0.8 ns chip-wide | 1.70 to 2.07 ns, 0.22 ns skew on the routed snapshot | `runs/2026-12-24-tia_group-route.rst` |
| cap_clk insertion and skew | 6.0 ns, 0.5 ns | 0.95 to 1.06 ns on the routed snapshot | `runs/2026-12-24-tia_group-route.rst` |
| restarted group out of reset | 4 capture cycles | 3 by construction, not yet measured on the netlist | |
| static IR drop | 1.5% per level | not measured yet | |
| channel between partitions | 40 um at most | 30.0 um in both rows | `make roubaix_tia-channels` |

Open items are listed with their figures in `signoff/pending` and in `doc/design_review.rst`. The main ones:

- The bench run `test=restart` fails: a group whose time runs ahead of
  chip time restarts while edges from before its stop still wait inside
  the partition for credits, and the anchor (the latest edge in the top
  plus 1 ps) lies below them. The anchor rule needs an upper bound on the
  partition's pending edges.
- Start and restart anchors now stand for the marker cycle within about
  5 ns (bench run `test=align`), from latency figures fitted to the 20 ns
  capture clock rather than derived from `PERIOD`.
- Edges still inside a partition at a restart are not covered by the anchor
  rule (found by the Murphi model), a second restart during a drain reuses
  the later anchor, and group times drift with their capture clocks. The
  specification states all three as limits.
- The top's own logic is over the size bar (55,923 logic cells against
  48,000). `WINDOWS_PER_PIN` stays at the planned 4 for now.
- Mutants and coverage are not in CI yet, since two bench runs fail. On the
  passing runs the bench caught 24 of 30 mutants (bar 26) and covered 98.0%
  of lines and 96.8% of branches.
- Scan chains, the stop and restart netlist simulation, the scan shift and
  four-state simulations, flat timing and the clock, spacing and IR checks
  are still to be written or run.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges every level, together with Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` needs `rumur` (Debian package) and is not part of
CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench` at both levels, the partition flow through placement with its checks, and `signoff run --early` at both levels |
| `make tia_group-place` | the partition from RTL to placement, checkpoints in `build/tia_group/` |
| `make roubaix_tia-place` | the top from RTL to placement |
| `make model` | the Murphi model of the edge ordering protocol |
| `signoff run signoff/tia_group.toml` | the partition's sign-off |

`build/` is a link to a cache folder on the development machine and is not
part of the repository. Every result is rebuilt from committed files.

The figures above come from the commit that adds this README and were
measured on the working tree that it records.
