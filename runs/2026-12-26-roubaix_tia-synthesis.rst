roubaix_tia, synthesis mapped for area
======================================

The chip's size check failed in every sign-off run so far. The top's own
netlist had 54,941 logic cells, buffers and ties aside, against the
specification's 48,000::

    FAIL  cells  54941 cells (at most 48000), buffers and ties aside; 32000 planned

The top was mapped like the partition: Kogge-Stone carry chains, then ABC
with our delay script (``map`` at the clock period with buffering and
sizing). That script duplicates logic to shorten paths, and the top is
made mostly of wide registered comparisons, so the duplication shows. We
synthesized the top alone with other mappings, all on the same RTL and
partition views, to see where the cells go.

Trials
------

Each row is one synthesis of the top at commit 4e9f37c, with the count of
logic cells that the size check reads.

====================================================  ===========
Mapping                                               Logic cells
====================================================  ===========
Kogge-Stone, delay script (the flow until now)        54,941
no Kogge-Stone, delay script                          51,396
Kogge-Stone, ``map -a``                               54,593
no Kogge-Stone, ``map -a``                            50,718
no Kogge-Stone, ``&nf`` at the clock period           43,607
Kogge-Stone, ``&nf`` at the clock period              45,186
Kogge-Stone, delay script in ``merge4``, else ``&nf``  46,688
====================================================  ===========

``&nf`` maps at the delay target and then recovers area, and ABC leaves
buffering to the placer's repair. By module, the chosen mapping gives:

=================================  ==============  ==========
Module                             Delay script    ``&nf``
=================================  ==============  ==========
``merge4``                         16,028          14,526
``window_array``                   15,115          12,415
``group_sequencer``, four copies   11,379          8,206
``record_writer``                  8,886           7,568
``top_regs``                       2,653           1,755
=================================  ==============  ==========

We placed the two ``&nf`` netlists with the flow as it is, at 4 threads, to
judge their timing at the slow corner with ideal clocks. Without
Kogge-Stone the group sequencers' 40-bit sum of chip time and the group's
offset became a ripple chain, and repair strung 38 rebuffer cells on it::

    -2.535   62   u_clock_reset   group_control   u_clock_reset.chip_time[1]$_DFF_PN0_/Q -> group_control[2].u_sequencer.chip_candidate[19]$_DFF_PN0_/D

With Kogge-Stone kept, one endpoint was negative, on the same window
compare that led the last make signoff's placement::

    -0.212   19   u_window_array  u_window_array  u_window_array.edge_time[19]$_DFF_P_/Q -> u_window_array.pin_store[3].polarity_store[1].near_held$_DFF_P_/D

=========================  ==================  ==================  ==================
Placement, slow, func      Delay script        ``&nf``, no KS      ``&nf``, KS
=========================  ==================  ==================  ==================
WNS (ns)                   -0.105              -2.535              -0.212
TNS (ns)                   -0.134              -221.6              -0.212
cells after repair         66,634              55,559              56,351
cell area with pads (um2)  3,624,616           3,575,241           3,587,453
=========================  ==================  ==================  ==================

The first column is the placement of the make signoff run at commit 4b0e6b7,
at 8 threads. The top now keeps Kogge-Stone and maps with ``&nf``, which
leaves about 2,800 cells of room under the bar and is within the -0.36 ns
that placement may miss by. The partition keeps the delay script, since
its size passes and its layout is signed off.

Partition synthesis
-------------------

The partition's netlist in the build folder, synthesized in the release
checkout, has 37,499 cells. While setting up these trials we synthesized
the partition at commit 4e9f37c in other folders. One gave 36,850 cells in
five runs, at 1 and 8 threads. A copy of that folder gave 37,884, and so
did the copy after it was moved and a copy of the copy. The logs agree up
to the first ``opt_expr`` after the carry chains are mapped. We did not
find the cause. The make flow rebuilds a stage only when its inputs
change, so the partition's signed-off netlist stands, but a make signoff
in a new checkout may synthesize a different one.

Unchecked: the trials stopped at placement. The chosen mapping is carried
through the clock tree, routing, both ECO rounds and sign-off by the next
make signoff run.
