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

The partition `tia_group` **signs off**: a whole `signoff run` of the
routed partition gives SIGNOFF PASS with 29 checks passed
(`runs/2026-12-25-tia_group-signoff-pass.rst`). The chip `roubaix_tia` is
**not signed off**. It was laid out on the current RTL and the partition's
final views, routed with no violation, filled and streamed with its seal
ring, and the stop and restart simulation of both final netlists passes.
Its sign-off fails on setup and slew in the register read path of
`u_top_regs`, which the shared ECO stage could not repair on the top, on
static IR drop at the die centre, on the gate-level runs from random start
values (a bench fault, mended, and 24 of 24 when run again) and on the comparison with the RTL in
`window_array` (`runs/2026-12-25-roubaix_tia-first-pass.rst`). The top's
own ECO stage, tried on a copy, brings setup from -1.168 to -0.199 ns and
clears hold; it joins the flow for the next pass. The RTL
is frozen as of commit 9edf8ec: from now on an RTL change needs a reason
from a report, a review row or a failing test, given in its commit.
Figures come from the commit that last changed this file.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.185 ns at sign-off | `runs/2026-12-25-tia_group-signoff-pass.rst` |
| partition hold slack, fast | 0 or better | +0.049 ns at sign-off | `runs/2026-12-25-tia_group-signoff-pass.rst` |
| chip setup slack, slow, func | 0 or better | -1.168 ns (13 endpoints in `u_top_regs`), flat and at sign-off | `runs/2026-12-25-roubaix_tia-first-pass.rst` |
| chip hold slack, slow | 0 or better | -0.014 ns at one record bank input | `runs/2026-12-25-roubaix_tia-first-pass.rst` |
| top placed WNS, ideal clocks | -0.36 ns or better | -0.069 ns | `runs/2026-12-25-roubaix_tia-first-pass.rst` |
| core_clk pad to partition pin | 4.0 ns budget | 1.84 ns | `make check-clock-tree` |
| core_clk inside the partition | 2.0 ns budget | 1.72 ns | `make check-clock-tree` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 3.33 to 4.15 ns, spread 0.82 ns with the forwarded clock's falling-edge register | `make check-clock-tree` |
| cap_clk insertion and skew, chip | 6.0 ns, 0.5 ns | 1.17 to 3.72 ns, spread 0.61 to 0.75 ns across both edges | `make check-clock-tree` |
| starting utilization of the partition | 54% | 53.9% at the start of global placement, 56.5% after it | `make tia_group-utilization` |
| channel between partitions | 40 um at most | 30.0 um in both rows | `make roubaix_tia-channels` |
| partition cells | about 16,000 | 36,013 after routing | `runs/2026-12-25-tia_group-chain-end.rst` |
| top's own logic cells | about 16,000 | 54,969 at 2 windows per pin | `signoff run --only size` |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | bench run `test=workload` |
| bench runs passing | 12 of 12 | 12 of 12, 27 s of simulation | `signoff run --only design,bench` |
| mutants caught | 26 of 30 at each level | partition 27 of 30, top 27 of 30 | partition sign-off, CI step `top_mutants` |
| coverage | 90% of lines and branches | top 98.3% and 97.7%, partition 97.2% and 96.8% | CI steps `top_function`, `group_function` |
| stop and restart simulation | no edge lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | final netlists: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 42,993 cycles | `make check-restart` |
| four-state reset simulation | no control output unknown after reset | chip: 44 outputs over 400 cycles, none unknown; partition passes | `make check-four-state` |
| TopMetal2 spacing beside wide lines | 5 um over 50 um | 0 violations among 323 wide shapes | `make check-tm2-spacing` |
| static IR drop | 1.5% per level | partition passes at sign-off; chip 4.78% VDD, 5.31% VSS | `runs/2026-12-25-roubaix_tia-first-pass.rst` |
| DRC, LVS, antenna | clean | partition clean at sign-off; chip antenna clean, DRC and LVS see the run record | `runs/2026-12-25-roubaix_tia-first-pass.rst` |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- The chip misses setup by 1.168 ns and slew on 25 pins where weak gates of
  the register read path drive long routed wires, and hold by 14 ps at one
  record bank input. The shared ECO stage's incremental global route cannot
  start on the routed top (GRT-0703), and its slack test mixes corners on
  the forwarded clocks, so the top needs an ECO round of its own.
- Static IR drop of the chip is 4.8% on VDD and 5.3% on VSS at the die
  centre, against its 1.5% share; the TopMetal2 grid and its supply pads
  must be reworked.
- The chip's gate-level runs failed from random start values because a
  capture-side reset that is low from time 0 never acted in simulation
  while the capture clock was stopped. The bench now clocks each capture
  clock twice inside the power-up reset, and the sign-off's gate-level
  check, run again alone, passes 24 of 24.
- The sign-off's comparison of the final netlist with the RTL finds 257
  registers of `window_array` whose next states differ; its two-dimensional
  arrays of vectors take other names in the netlist, and it is not yet
  shown whether that is all.
- The chip's clock tree check counts both clock edges in one spread, and
  the core pad passes a falling edge 0.6 ns late, so `core_clk` (0.82 ns)
  and each `cap_clk` (up to 0.75 ns) are over their skew targets.
- The top's own logic is over the size bar (54,969 logic cells against
  48,000); `merge4` and the record queue do not depend on the window count.
- Three mutants of the partition's draw need 2^17 to 2^36 capture cycles of
  one group and survive the top-level bench; unit benches catch their
  equivalents.
- Group times drift with their capture clocks (review row R16), and a second
  restart during a drain can time the first run late (R15). The
  specification states both as limits.
- `make signoff` has run its steps one by one on this session's layouts, but
  not yet in one run from a clean checkout.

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
