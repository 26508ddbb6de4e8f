tia_group, rebuilt on the settled RTL with a routed ECO, and sign-off
=====================================================================

The partition was rebuilt from synthesis on the RTL of commit 4656597, with
the restart anchor unit, through detailed route, one ECO round on the routed
database, GDS and views (``make THREADS=8 tia_group-views tia_group-gds``),
and then given a whole ``signoff run signoff/tia_group.toml --out
build/tia_group/signoff_full -j 8 --record``.

Timing correlation
------------------

The routed snapshot of 2026-12-24 met setup at global route and then missed
it by 0.187 ns at sign-off. We read sign-off's own slow SPEF into a flow
session and found -0.339 ns, not -0.187 ns. The difference was the cell
Liberty. The flow read the kit's copy (revision 0.1.4), while sign-off reads
the flow platform's (revision 0.1.3), and with that file the session gave
exactly sign-off's figures::

    kit Liberty,      sign-off SPEF:  setup -0.339  hold -0.041
    platform Liberty, sign-off SPEF:  setup -0.187  hold  0.012

The extraction and the estimates also differed from sign-off's. The
platform's RC setup sets every cut to 2 ohms, while the tech LEF gives 20
(TopVia1 4, TopVia2 2.2), and the database keeps the lower figure. Sign-off
also scales the nominal extraction by 1.12 at the slow corner and 0.88 at the
fast one. The flow now reads the platform's Liberty, restores the LEF's cut
resistances before extraction, and scales estimates and extracted
capacitance by corner in the same way. On the old snapshot the flow's own
extraction then reproduced sign-off's slack to the picosecond.

Buffer chains
-------------

One pass stopped at global route with a single endpoint 0.19 ns short. Setup
repair had strung 39 one-input ``rebuffer`` cells (4.3 ns) on a side path into
``u_merge.wm_time[32]``. Global route and the ECO now take out every chain of
three or more such cells and repair the path again. The pass reported here
had five of them at global route and none after.

ECO on the routed database
--------------------------

The ``eco`` stage extracts the routed wires as above and runs a round only
for a setup or hold miss, or for a slew, capacitance or fanout violation with
the test inputs free. The round repairs with 0.05 ns margins, legalizes only
new and resized cells, and routes again. Routing only the changed nets did
not work. On top of the kept wires the router reported 209,571 violations
after its first pass, and nets to the SRAM pins and ports, which lie off its
grid, stopped it with DRT-1010. So the round destroys every signal and clock
wire and routes the whole block again on the new guides, which took 25
minutes at eight threads. This pass needed one round for 14 hold endpoints
and one SRAM input slew::

    before the round: setup 0.224 ns, hold -0.005 ns, 1 electrical violations
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

=====================================  ===============  ==================
Figure                                 Snapshot 12-24   This pass
=====================================  ===============  ==================
setup WNS, slow, func (sign-off)       -0.187           +0.219
hold WNS, fast (sign-off)              -0.038           +0.039
setup WNS, slow (flow, after ECO)      +0.052           +0.219
hold WNS, fast (flow, after ECO)       -0.027           +0.039
latest ``core_clk`` pin, slow (ns)     2.07             1.74
``core_clk`` spread, slow (ns)         0.32             0.18
latest ``cap_clk`` pin, slow (ns)      1.14             0.86
scan-enable pins over the slew limit   2,416            0
global route overflow                  0                0
router DRC markers                     0                0
cells                                  34,054           36,022
cell area (um2)                        455,491          474,068
utilization                            59.0%            58.4%
=====================================  ===============  ==================

The partition's outline follows the new synthesis. The die is now
1486.56 x 963.90 um (it was 1486.56 x 933.66 um). The fast view's
clock-to-output at ``ev_valid`` is 1.07 ns against 2.47 ns in the slow view,
so each view was written in a session of its own.

The run ended SIGNOFF FAIL with 25 checks passed. Slack, clocks,
electrical, DRC, LVS, antenna, routing, grid, IR drop, power, crossings and
equivalence passed. Three checks failed:

* ``structure``: the scan port buffers of the clock-tree stage had left the
  port's name on the inner net, so the written netlist joined ``scan_in`` to
  the buffer's output. The finish stage now gives every port's net the port's
  name. After ``make THREADS=8 tia_group-views tia_group-gds`` redid finish,
  views and GDS, ``signoff run ... --only
  structure,equiv,electrical,slack,routing`` passed all five.
* ``gatesim``: ``test=resets,seed=8`` stops on the assertion at line 316 of
  ``merge4.sv`` (more than one group ready) at 4 ns, on the synthesized and on
  the final netlist, from random and all-ones initial states. The RTL bench
  passes.
* ``mutants``: 25 of 30 caught, 83.3% against 85%.

Sign-off figures (ns)::

    func slow   setup 0.219                 hold 0.065
    func fast                               hold 0.039
    shift slow  setup 1.490   shift fast    hold 0.039
    clocks      latency 1.645, skew 0.181, slew 69.3 ps, port skew 0.091

Failed or unchecked
-------------------

DRC, LVS and the rest of sign-off ran on the layout from before the port
nets were renamed, which changed no shape.

Synthesis does not give the same netlist twice. Three runs from the same
inputs gave 36,482, 36,678 and 36,932 cells, so a run that redoes synthesis
redoes the whole layout, and its slack moves by a few tenths of a
nanosecond before repair. The synthesis stamp also covers the bench part of
``designs/tia_group.json``, so a new bench run redoes the whole partition.
The first routed pass of this series was stopped from outside the flow
(``Terminated``) in its third routing pass and was started again.
