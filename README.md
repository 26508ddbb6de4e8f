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

![tia_group after routing](runs/tia_group_route.png)

*The partition after routing: capture FIFO SRAMs along the north edge,
history SRAMs along the south edge, logic between them (`make
tia_group-picture`, from `build/tia_group/final.gds`).*

## Status

The design is **not signed off**. The partition was rebuilt on the current
RTL, routed with a scripted ECO round, streamed to GDS and given a whole
`signoff run` (`runs/2026-12-25-tia_group-signoff.rst`). It passes timing, clocks, electrical
rules, DRC, LVS, antenna, grid and IR drop, and fails on its gate-level run of
`test=resets` and on its own mutant draw (25 of 30). The top was routed
to GDS once, on the RTL of 23:00 and a snapshot of the partition's earlier
views, so it is behind the RTL and its layout must be redone on the final
partition views before its sign-off means anything. The RTL is not frozen.
Figures come from the commit that last changed this file.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.219 ns at sign-off | `runs/2026-12-25-tia_group-signoff.rst` |
| partition hold slack, fast | 0 or better | +0.039 ns at sign-off | `runs/2026-12-25-tia_group-signoff.rst` |
| top setup slack, slow, func | 0 or better | -0.279 ns, routed on stale inputs | `runs/2026-12-25-roubaix_tia-route.rst` |
| core_clk inside the partition | 2.0 ns budget | mean 1.645 ns, skew 0.181 ns at sign-off | `runs/2026-12-25-tia_group-signoff.rst` |
| core_clk pad to partition pin | 4.0 ns budget | 2.13 ns at the top's clock tree | `runs/2026-12-24-roubaix_tia-cts.rst` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 4.05 ns, 0.67 ns at the top's clock tree, placement parasitics | `runs/2026-12-24-roubaix_tia-cts.rst` |
| cap_clk insertion and skew, partition | 6.0 ns, 0.5 ns | 0.72 to 0.86 ns, spread 0.14 ns | `make check-clock-tree-partition` |
| starting utilization of the partition | 54% | 53.9% at the start of global placement, 56.5% after it | `make tia_group-utilization` |
| channel between partitions | 40 um at most | 30.0 um in both rows | `make roubaix_tia-channels` |
| partition cells | about 16,000 | 36,022 after routing | `runs/2026-12-25-tia_group-signoff.rst` |
| top's own logic cells | about 16,000 | 53,052 at 2 windows per pin | `runs/2026-12-24-sizes.rst` |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | bench run `test=workload` |
| bench runs passing | 12 of 12 | 12 of 12, 25.1 s of simulation | `signoff run --only design,bench` |
| mutants caught | 26 of 30 | 28 of 30, control 19 of 20 | CI step `top_mutants` |
| stop and restart simulation | no edge lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | on RTL: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 42,993 cycles; not yet on the final netlists | `make check-restart-rtl` |
| static IR drop | 1.5% per level | partition 0.099% at sign-off; top not measured | `runs/2026-12-25-tia_group-signoff.rst` |
| partition DRC, LVS, antenna | clean | clean at sign-off | `runs/2026-12-25-tia_group-signoff.rst` |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- The top must be laid out again on the current RTL and the final partition
  views, and its slow setup miss (-0.279 ns on `merge4` and the window
  compare) closed. Its first sign-off attempt also found a net and a clock
  buffer both named `core_clk_north` in the netlist, which stops the
  equivalence check.
- The partition's scan chain ends on a register without reset, so its
  `scan_out` is unknown after reset (`make check-four-state-partition`).
- The top's own logic is over the size bar (53,052 logic cells against
  48,000); `merge4` and the record queue do not depend on the window count.
- Group times drift with their capture clocks (review row R16), and a second
  restart during a drain can time the first run late (R15). The
  specification states both as limits.
- The project's own checks of the flat chip (timing, clock trees, TopMetal2
  spacing, scan shift, four-state, stop and restart on the netlist) are
  written and seen to fail on bad inputs, but they need the top's final
  netlist, SPEF and GDS, which do not exist yet on the current RTL.
- Yosys does not give the partition the same netlist twice (36,482 to 36,932
  cells from the same inputs), so a run that redoes synthesis redoes the
  whole layout.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges every level, together with Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` needs `rumur` (Debian package) and is
not part of CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench` at both levels with mutants at the top, the unit benches, the partition flow through placement with its checks, and `signoff run --early` at both levels |
| `make signoff` | every level to GDS, `signoff run` at each level, and the project's own checks; hours long |
| `make tia_group-gds tia_group-views` | the partition to GDS and its views for the top |
| `make roubaix_tia-gds` | the top to GDS on the partition's views |
| `make unit` | unit benches for states that the top-level bench cannot reach |
| `make check-restart` | the stop and restart simulation on the final netlists |
| `make model` | the Murphi models of the edge ordering protocol |

`build/` is a link to a cache folder on the development machine and is not
part of the repository. Every result is rebuilt from committed files.
