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

The partition `tia_group` **signs off**: its whole `signoff run`, repeated
on a clean rebuild, gives SIGNOFF PASS with 28 checks passed
(`runs/2026-12-25-tia_group-rebuild.rst`). The chip `roubaix_tia` is **not
signed off yet**. This pass rebuilt it from synthesis with the supply straps
from the pads to the core ring, the top's own ECO round and the register
names that the RTL comparison matches
(`runs/2026-12-25-roubaix_tia-rebuild.rst`). Its sign-off run now passes
setup, hold in both modes, slew, crossings, the RTL comparison, LVS and the
static IR drop, which were the misses of the first pass. Its DRC breaks one
rule once (TM1.a): a VSS strap drawn 0.42 um wide beside the bottom VSS pad,
which the power grid script no longer draws; the next rebuild takes that
change. The density rules pass with our own fill. The top's own logic stays
over the size bar (54,941 logic cells against 48,000), which is listed as
open. The RTL is frozen as of commit 9edf8ec: an RTL change needs a reason
from a report, a review row or a failing test, given in its commit. Figures
come from the commit that last changed this file.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.099 ns at sign-off | `runs/2026-12-25-tia_group-rebuild.rst` |
| partition hold slack, fast | 0 or better | +0.058 ns at sign-off | `runs/2026-12-25-tia_group-rebuild.rst` |
| chip setup slack, slow, func | 0 or better | +0.103 ns at sign-off; flat timing -0.012 ns on the chip reset's bound into group 0 (listed) | `runs/2026-12-25-roubaix_tia-rebuild.rst` |
| chip hold slack, both modes | 0 or better | +0.071 ns at the fast corner, in func and in shift | `runs/2026-12-25-roubaix_tia-rebuild.rst` |
| top placed WNS, ideal clocks | -0.36 ns or better | -0.034 ns | `runs/2026-12-25-roubaix_tia-rebuild.rst` |
| core_clk pad to partition pin | 4.0 ns budget | 1.86 ns | `make check-clock-tree` |
| core_clk inside the partition | 2.0 ns budget | 1.76 ns | `make check-clock-tree` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 3.37 to 4.33 ns, spread 0.25 ns (rising edge at the source) and 0.29 ns (falling) | `make check-clock-tree` |
| cap_clk insertion and skew, chip | 6.0 ns, 0.5 ns | 1.18 to 3.52 ns, spread at most 0.11 ns | `make check-clock-tree` |
| starting utilization of the partition | 54% | 53.9% at the start of global placement, 56.2% after it | `make tia_group-utilization` |
| channel between partitions | 40 um at most | 30.0 um in both rows | `make roubaix_tia-channels` |
| static IR drop, chip | 1.5% per level | 0.81% VDD, 1.44% VSS, fed from the supply pads | `runs/2026-12-25-roubaix_tia-rebuild.rst` |
| static IR drop, partition | 1.5% per level | 0.079% VDD, 0.085% VSS | `runs/2026-12-25-tia_group-rebuild.rst` |
| partition cells | about 16,000 | 37,203 at synthesis | `runs/2026-12-25-tia_group-rebuild.rst` |
| top's own logic cells | about 16,000 | 54,941 at 2 windows per pin | `signoff run --only size` |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | bench run `test=workload` |
| bench runs passing | 12 of 12 | 12 of 12, 18.2 s of simulation | `signoff run --only design,bench` |
| mutants caught | 85% at each level | partition 27 of 30; top 28 of 30, control 18 of 20 | partition and chip sign-off |
| coverage | 90% of lines and branches | partition 97.2% and 96.8%; top 98.3% and 97.7% | sign-off `coverage` |
| stop and restart simulation | no edge lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | final netlists: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 42,993 cycles | `make check-restart` |
| four-state reset simulation | no control output unknown after reset | chip: 44 outputs over 400 cycles, none unknown | `make check-four-state` |
| scan shift through every chain | every bit intact | five chains (2,665 x 4 and 7,773 flops) come out whole | `make check-scan-shift` |
| flat timing across the hierarchy | 0 or better, both modes, slow and fast | func slow -0.012 ns on 3 endpoints (listed); func fast, shift slow and fast pass | `make check-flat-timing` |
| TopMetal2 spacing beside wide lines | 5 um over 50 um | 0 violations | `make check-tm2-spacing` |
| DRC, LVS, antenna | clean | partition clean; chip LVS and antenna clean, DRC 1 marker (TM1.a, listed) | partition and chip sign-off |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- Flat timing of the whole chip misses setup by 12 ps at the slow corner on
  the chip reset's 7.0 ns bound into group 0's capture reset synchronizer.
  The top reaches the partition pin through 5.8 ns of placement buffers,
  and the partition's timing model reads the 1.0 ns inside it lighter than
  the flat netlist does, so the top's ECO round and the sign-off both pass
  it.
- The chip's DRC breaks TM1.a once, on a 0.42 um sliver of a VSS strap
  that the power grid script drew from a stripe grazing the pad's span.
  The script is fixed and checked on the pdn stage alone; the routed layout
  of this pass still holds the sliver.
- The top's own logic is over the size bar (54,941 logic cells against
  48,000); `merge4` and the record queue do not depend on the window count.
- Four mutants of the top's draw and three of the partition's survive the
  bench. Four need 2^17 to about 2^36 capture cycles of one group; for the
  other three no test at the pins was found to see them, a conclusion from
  reading the RTL, with no proof run.
- An RTL run from random start values in which the chip reset
  synchronizer starts at 0 leaves the result port's `res_clk` registers at
  their start values; no bench run draws that state.
- Group times drift with their capture clocks (review row R16), and a second
  restart during a drain can time the first run late (R15). The
  specification states both as limits.
- `make signoff` has not yet run as one command. This pass rebuilt both
  levels from an empty build folder with the same make targets, ran the
  sign-off command at each level and ran every project check on the
  result.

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
