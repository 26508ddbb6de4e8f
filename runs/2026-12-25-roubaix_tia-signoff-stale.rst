roubaix_tia, a sign-off run on the stale routed top
===================================================

The first routed top (see the route record) was laid out on the RTL of
23:00 and on a snapshot of the partition's earlier views, so it cannot sign
off: the RTL has changed since. We ran ``signoff run`` on it anyway, with
``-D group_views=build/roubaix_tia/group_views_snapshot``, to find the
faults of the top's flow before the real run. It was stopped at the landing
with DRC and LVS still running.

Every check that reads the netlist stopped at once::

    ERROR: Cannot add cell `\core_clk_north' because a signal with the same
    name was already created

The clock tree script gave each trunk and branch buffer's output net the
buffer's own name. The same names also left the 17 trunk and branch nets
without parasitics, which fails the parasitics check. The script now names
the nets ``<buffer>_out``. The next layout of the top takes it up.

=======================================  ==================================================
Check                                    Result on the stale top
=======================================  ==================================================
lock, design, bench, coverage            pass
placement, antenna, grid, routing        pass
corners, constrained, sdc                pass
size                                     53,052 logic cells against 48,000, listed
rtl, structure, crossings, equiv         error, netlist name clash
power, ir                                error, netlist name clash
parasitics                               17 clock nets without, name clash
slack, func, slow                        -0.279 ns, ``merge4`` head comparison, 30 endpoints
slack, shift                             hold -2.33 ns on ``spi_mosi`` into its synchronizer
output_setup, shift                      -0.54 ns on ``res_clk``
clocks, port skew of ``res_clk``         0.80 ns slow against 0.5 ns
electrical, slew                         10 pins over 2.507 ns in ``group_control[2]``
exceptions                               14 of 33 match no path in any mode
drc, lvs                                 not finished
=======================================  ==================================================

Unchecked: every figure above is on a layout whose RTL is out of date, and
none of the project's own chip-level checks ran on it. The shift-mode hold
misses on ``spi_mosi`` and the unmatched exceptions point at the SDC and are
the next work after the layout is redone.
