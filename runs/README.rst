Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in mode ``func`` on ``core_clk`` unless the row says
otherwise, with 5% OCV and the specification's uncertainty. Before the clock
tree the clocks are ideal, so hold is not yet meaningful and is left out.

==========  ===========  =============  ========  ========  =========  ========  ===  ================================
Date        Level        Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (std cells, um2)
==========  ===========  =============  ========  ========  =========  ========  ===  ================================
2026-12-24  tia_group    placement      +0.049    0.000     n/a        n/a       n/a  423,365 (32,987 cells)
2026-12-24  tia_group    global route   +0.051    0.000     n/a        0         n/a  444,132 (33,923 cells)
2026-12-24  tia_group    routed, GDS    -0.187    -2.758    -0.038     0         0    455,491 (34,054 cells), sign-off
2026-12-24  roubaix_tia  placement      -0.100    -0.171    n/a        n/a       n/a  1.05 mm2 (74,444 cells)
==========  ===========  =============  ========  ========  =========  ========  ===  ================================

Records:

* ``2026-12-24-tia_group-place.rst``: the first full-size placement of the
  partition.
* ``2026-12-24-tia_group-route.rst``: the first routed partition and its
  sign-off run, which failed on slack and scan-enable slew.
* ``2026-12-24-roubaix_tia-place.rst``: the first placement of the top
  with its pad ring.
* ``2026-12-24-sizes.rst``: cell counts at the first synthesis of both
  levels and at each ``WINDOWS_PER_PIN`` setting measured.
