roubaix_tia, timing-driven placement with a second reweighting pass
====================================================================

The top's placement reweights nets only once, at 63% overflow, because an
earlier run stopped on an assertion in OpenSTA (``RequiredCmp::requiredsSave``)
in the second timing pass. We ran global placement again on the current
netlist and the routed partition views, from the power-grid database, with
two passes (79% and 63% overflow) and the resizer's changes kept, stopping at
55% overflow. Both passes ran to the end, once with the constraints as they
were when the assertion was seen and once with the present ones::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 259, overflow: 0.781, keep resizer changes at: 1, HPWL: 1625526844
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0101]    Iter: 300, overflow: 0.623, keep resizer changes at: 1, HPWL: 2448377070
    [INFO GPL-1013] Total timing-driven delta area: 51712.60 (+5.37%)

The assertion was seen with a hand-written stand-in abstract of the
partition, before its placed and routed views existed. That abstract is no
longer used, and neither the netlist, the constraints nor the settings
trigger the assertion now, so we take the stand-in's Liberty as the cause.
We could not confirm it by a run, because the stand-in's slow and typical
views are gone. The placement now reweights at 79% and 63%, the two passes
that ran.

=====================================  =============  =============
Second reweighting pass                Stand-in view  Routed views
=====================================  =============  =============
old constraints                        assertion      runs
present constraints                    n/a            runs
=====================================  =============  =============

Unchecked: the stock six passes (79% down to 15%) were not run to the end;
only the first two were.
