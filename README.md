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
(`make roubaix_tia-picture`, from `build/roubaix_tia/final.def` of the
layout at 00373e4).*

## Status

The chip is not signed off at this commit. The RTL has the mend of the
disable while a pin sends (bd4a4e3), and both levels place a diode beside
every SRAM input and every gate that an SRAM output drives.

The partition was laid out at bd4a4e3 from an empty build at 8 threads,
and no input of its stages has changed since. `signoff run` on it gave
SIGNOFF PASS with 29 checks at ab52346 (with `--record`) and with 30 at
00373e4, where the lock check also ran. Setup is +0.125 ns at slow and
hold +0.059 ns at fast, and its GDS has no net over the antenna limit in
the project's check, which counts the metal and gates inside the SRAMs.

The top laid out on that partition at bd4a4e3 ended 0.112 ns short of
setup at slow, on a register whose scan input held back its late clock
(run record "The last setup miss of the top, held back by a scan input").
The `clock_skew` stage of 133e5f7, run as a trial on that layout's third
ECO round, closed it at +0.046 ns. On that trial layout `signoff run`
passed 29 checks and failed only `record`, since the excepted endpoints
moved from the recorded 179 to 183, which only a recorded run renews. The
flat timing, clock trees, stop and restart simulation, scan shift,
four-state simulation and TopMetal2 spacing passed on it. The project's
antenna check on its GDS found two nets at 200.2 and 202.3 on Metal4,
which OpenROAD's check puts just under 200, and 00373e4 adds a round of
antenna repair with the limits scaled down by 10% to the `clock_skew`
stage.

Moving the CI checks out of `flow/common` at 133e5f7 changed the inputs of
every top stage, so the top was laid out again at 00373e4, from synthesis and at 8
threads. Its stages up to the third ECO round repeat the run at bd4a4e3
line for line, and its `clock_skew` stage delayed the same scan input,
gave the same 26 late clocks and repaired 19 nets within 10% of an antenna
limit. On that layout `signoff run` (with `--record`, 8 threads) passed every check that ended before this commit was made, among them slack (setup
+0.046 ns at slow, hold +0.071 ns at fast), LVS, electrical, IR drop,
gate-level simulation and mutants. Its DRC was still running. The flat
timing (setup +0.046 ns at slow, hold +0.057 ns at fast),
clock trees, stop and restart simulation (200 stops, none lost, duplicated
or misordered, worst restart 4 capture cycles), scan shift, four-state
simulation, TopMetal2 spacing, channel and floorplan checks passed.
The project's antenna check found no net over
the limit in its GDS. No `make signoff` has run on it, so the hand-off has not been
built from it.

The last layout signed off at both levels in one `make signoff` is that of
e415cfe (run record "make signoff at e415cfe, with the late clock's second
pass"). Its partition has no diodes at the SRAM pins, and in its GDS a net
into a history SRAM's address pin stands at 259 on Metal4 against 200. Its
RTL still stops the merge when a group is disabled while a pin sends.

| Check | Partition, bd4a4e3 | Top, 00373e4 | Top, e415cfe |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 30 checks | not ended: 31 checks passed, DRC still running | SIGNOFF PASS, 29 checks |
| setup, slow, func | +0.125 ns | +0.046 ns in sign-off's slack check, on group 1's start adder | +0.045 ns |
| hold, fast | +0.059 ns | +0.071 ns | +0.070 ns |
| DRC, LVS, sign-off's antenna check | clean | LVS and antenna clean, DRC not ended | clean |
| antenna ratios in the GDS, SRAM metal counted | 0 nets over 200 | 0 nets over 200 | not run |
| bench, gate-level simulation, coverage, mutants | pass | pass | pass |
| stop and restart simulation on the final netlists | | pass: 200 stops, 0 lost, duplicated or misordered, worst restart 4 capture cycles, 47,842 core cycles | pass, the same figures |
| flat timing, clock trees, scan shift, four-state, TopMetal2 spacing, channels, floorplans | | pass, flat setup +0.046 ns and hold +0.057 ns | pass |
| hand-off and its read-back | | not run | pass |

The top's setup margin rests on the `clock_skew` stage, which gives the
registers of a start adder that would miss a late clock of up to four
buffers, and delays a scan input that would otherwise hold one back. On
the trial layout, 26 buffers went to 13 registers, 12 of them in group 1's
sequencer and one in the window array.

## Release

Release 1.0 is not made. The release bars allow no open item, and
`signoff/pending` still lists the sign-off of the present design, the
antenna check that stands in for sign-off's inside the macros, and the
surviving mutants.

The hand-off that `make handoff` builds into `build/handoff/` from the
final layouts:

| File | Contents |
|---|---|
| `roubaix_tia.gds` | the chip with seal ring and fill |
| `roubaix_tia.lef`, `tia_group.lef` | abstracts of the chip and the partition |
| `roubaix_tia_*.lib`, `tia_group_*.lib` | timing models at the slow, typical and fast corners |
| `roubaix_tia.v`, `tia_group.v` | final netlists |
| `roubaix_tia_*.spef`, `tia_group_*.spef` | extracted parasitics at each corner |
| `*.func.sdc`, `*.shift.sdc` | stand-alone constraints of each mode |
| `pin_list.rst` | every pad with its side, position, direction, type, clock and budget |
| `stop_restart.log` | the stop and restart simulation on the final netlists |
| `manifest.txt` | every file with its checksum, the commit and the run |

The table gives the figures of the `make signoff` run at e415cfe.

| Target | Specification | make signoff at e415cfe | Run |
|---|---|---|---|
| partition setup slack, slow, func | 0 or better | +0.098 ns (+0.230 ns at 409f2b6) | sign-off `slack` |
| partition hold slack, fast | 0 or better | +0.058 ns (+0.052 ns at 409f2b6) | sign-off `slack` |
| chip setup slack, slow, func | 0 or better | +0.045 ns (sign-off and flat), on group 1's start adder | sign-off `slack`, `make check-flat-timing` |
| chip hold slack, both modes | 0 or better | +0.070 ns at fast in the top's sign-off, +0.058 ns in flat timing, inside the partition | sign-off `slack`, `make check-flat-timing` |
| recovery and removal, every asynchronous reset, both modes | met | mode func: partition +0.802 ns recovery (slow) and +0.160 ns removal (fast), chip +1.716 and +0.342 ns; mode shift holds the resets off and has no such arc | sign-off `slack` |
| 18 SRAMs placed | 8 FIFOs, 8 rings, 2 banks | 18, macro checks pass | sign-off `macros` |
| core_clk pad to partition pin | 4.0 ns budget | 1.84 ns | `make check-clock-tree` |
| core_clk inside the partition | 2.0 ns budget | 1.77 ns | `make check-clock-tree` |
| core_clk insertion and skew, chip | 6.0 ns, 0.8 ns | 3.32 to 3.68 ns rising, 3.93 to 4.39 ns falling, spread 0.36 and 0.46 ns | `make check-clock-tree` |
| cap_clk insertion and skew, chip | 6.0 ns, 0.5 ns | 1.17 to 3.80 ns (group 0's clock the latest), spread at most 0.14 ns | `make check-clock-tree` |
| starting utilization of the partition | 54% | 54.0%, 56.0% after global placement | `make tia_group-utilization` |
| partition outline (goal) | 1,470,000 um2 at most | 1,455,372 um2 | sign-off `goals` |
| chip outline (goal) | 12,900,000 um2 at most | 12,837,328 um2 | sign-off `goals` |
| channel between partitions | 40 um at most | passes | `make roubaix_tia-channels` |
| static IR drop, chip | 1.5% per level | 0.81% VDD, 0.74% VSS | sign-off `ir` |
| static IR drop, partition | 1.5% per level | 0.10% VDD, 0.08% VSS | sign-off `ir` |
| partition cells | about 16,000 | 30,816 at synthesis | sign-off `size` |
| top's own logic cells | about 16,000 (48,000 at most) | 47,773 at synthesis | sign-off `size` |
| edges released per 1000 core cycles, all groups backlogged | 1000 | 1000 | bench run `test=workload` |
| group drift with a capture clock 0.5% off, trimmed | lag within 1 us | lag at most 257 ns | bench run `test=align` |
| bench runs passing | every run | partition 16 of 16, top 19 of 19 | sign-off `bench` |
| mutants caught | 85% at each level | partition 27 of 30 (control draw 20 of 20), top 29 of 30 (control draw 18 of 20); survivors in `signoff/pending` | sign-off `mutants` |
| coverage | 90% of lines and branches | partition 98.4% and 97.4%, top 98.9% and 97.9% | sign-off `coverage` |
| stop and restart simulation | none lost, duplicated or misordered; restart within 4 capture cycles; under 50,000 core cycles | final netlists, restarts inside drains: 200 stops, 0 lost, 0 duplicated, 0 misordered, worst 4, 47,842 cycles, one restart unmeasured | `make check-restart` |
| four-state reset simulation | no control output unknown after reset | 52 outputs over 400 cycles, none unknown | `make check-four-state` |
| scan shift through every chain | every bit intact | five chains (2,942 x 4 and 8,579 flops) come out whole | `make check-scan-shift` |
| flat timing across the hierarchy | 0 or better, both modes, slow and fast | all four pass, func slow at +0.045 ns | `make check-flat-timing` |
| TopMetal2 spacing beside wide lines | 5 um over 50 um | 0 violations | `make check-tm2-spacing` |
| crossings | every crossing synchronized or listed with its reason | both levels pass; entries listed with a reason are not verified by the sign-off | sign-off `crossings` |
| DRC, LVS, antenna | clean | clean at both levels | sign-off |
| antenna ratio in the GDS, metal inside SRAMs and partitions counted | 200 at most (technology LEF) | partition at e415cfe: 1 net at 259 on Metal4 (rebuilt from its flow at 8 threads); partition at 409f2b6: 0 nets over 200; top not run | `make check-antenna-gds-partition`, `make check-antenna-gds` |

Open items stand with their figures in `signoff/pending`, and the review rows
in `doc/design_review.rst` give each case's status. The main ones:

- No `make signoff` has run on the present design. Its partition signed
  off in `signoff run`, and the top's trial layout passed every sign-off
  check but `record` and the project's antenna check on its GDS. The top
  at this commit, with the antenna repair within the margin, has not been
  signed off.
- The disable window of the chip bench's case `disables_while_sending`
  reaches only the low end of the window that the interface specification
  leaves to the design (35 to 70 ns after bit 55), only group 2 is
  disabled, and the 3,000 cycles that it allows a group to drain are the
  bench's own choice.
- Sign-off's antenna check reads of an SRAM or a partition only its LEF.
  The project's check on the final GDS of each level stands in for the
  metal and gates inside them (`checks/antenna_gds`, a strict copy of the
  kit's antenna deck made at run time), and `signoff/pending` lists it as
  a tool item.
- The top's setup margin rests on the `clock_skew` stage, which gives the
  registers behind the start adders a late clock, as in every layout so
  far. The adders' launch and capture clocks differ by about 0.4 ns, and
  any change ahead of that stage moves the margin. It was 45 ps at
  e415cfe and 46 ps on the trial layout of 133e5f7, where one register
  needed its scan input delayed to take its third buffer.
- Two crossings are listed with a reason and not verified by the sign-off:
  the chip reset straight into the partition's activity toggle, and the
  reset pin straight into the SPI slave's frame flag.
- The disable race of the capture side (fault 3 of the run record "Faults
  at the pins: capture markers, start timing, merge pause and SPI") cannot
  show in zero-delay simulation. The unit bench of `ddr_event_rx` emulates
  it by forcing the request's register to see the fall one edge late, at 40
  phases of the capture clock, and no chip-level test covers it.
- The chip's outline keeps only 0.49% in hand in the layout of e415cfe
  (3758.0 x 3416.0 um, 12,837,328 um2 against 12,900,000), with the band
  sized for 52% utilization.
- Mutants that survive the bench: two need 2^21 to 2^36 capture cycles of
  one group (unit benches catch their equivalents), and for two others
  module proofs (`make proofs`) show that they change nothing that the chip
  shows. The sequencer's `write_proposal[3]` stuck at 1 survives the top's
  control draw; the unit bench of `group_sequencer` catches it, and no chip
  bench case times a decision into the cycles where it shows. A swap of the
  restart anchor's two pin times at bit 37 alone would also pass, since no
  bench case crosses the 2^40 wrap inside a run. The top's draw in a CI
  run at 3ef948f also left the normalizer's `entry_kind` taking bit 6 of the
  event as 1 for a word without its valid bit; a module proof shows that
  it changes nothing for the words that `ddr_event_rx` writes. Bit 15
  of group 1's `cap_time` stuck at 0 in the merge's comparison of the start
  bound with the watermark, a survivor at 8a0d9e4, is caught at 477b90a by
  a restart case that shows the misorder at the pins. That case hits the
  window only for group 1 leads over group 0 of about -68 to +270 ns, and
  nothing in the bench checks that a later change of latency keeps its
  trials inside it. Bit 4 of the partition's `capture_request_age` stuck
  at 1 survives as well, since it closes a disabled pin after 8 core
  cycles instead of 24, which shows only with a capture clock slower than
  about 25 ns, and no bench runs one.
- The size bar for the top, 48,000 cells (1.5 times a plan of 32,000), is
  looser than the requirements' estimate of 16,000 for the top's own
  logic. The top is at 47,773 cells at synthesis, about 3.0 times the
  estimate and 227 cells under the bar.
- Group 0's capture setup margin is 0.63 ns at the slow corner, against
  about 2.8 ns on the other groups and about 5 ns in the plan. Its clock
  mux stands in the band under the partition, on a tie in the floorplan's
  row search, and the fix is not made (run record "Group 0's capture clock
  detour").

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges every level, together with Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`. Sign-off's antenna check does not count the
metal inside macros and partitions, and the project's own check on the GDS
stands in for that part (`signoff/pending`, row `antenna_in_gds`). `make model` needs `rumur` (Debian package) and is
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
| `make check-antenna-gds-partition`, `make check-antenna-gds` | antenna ratios in the final GDS of each level, with the metal inside macros and partitions; `make check-antenna-gds-bad` for its bad inputs |
| `make model` | the Murphi models of the edge ordering protocol |
| `make handoff` | the hand-off folder: GDS, netlists, SPEF, LEF, Liberty, stand-alone SDCs, pin list and stop and restart record, with a manifest; `make handoff-check` reads it back |
| `make check-four-state-start` | the chip reset from a synchronizer that starts low, on the RTL |

`build/` is a link to a cache folder on the development machine and is not
part of the repository. Every result is rebuilt from committed files.
