roubaix-tia plan
================

roubaix-tia is a time-interval analyzer for one eight-pin tester channel
card, built on IHP SG13G2 with a 137.5 MHz core clock. The front end of each
pin reports one 8-bit event per capture cycle over a DDR port. The chip gives
every event a 40-bit picosecond time, checks pulse widths, merges the eight
pins into one time-ordered stream of at most one edge per core cycle, checks
each pin against a chosen reference pin in up to four setup or hold windows,
and writes 64-bit violation records that leave over a forwarded-clock result
port. An SPI slave programs and reads it. What is seen at the pins, at the
partition ports and in the registers is given in the *Interface
specification*. This plan explains how the chip is built to do it.

The chip has two levels. ``tia_group`` is the channel-group partition, with
two pins and one capture clock. It is hardened once and placed four times as
``u_group0`` to ``u_group3``. ``roubaix_tia`` is the top. It holds the pad
ring, its own logic and the four partitions. Our estimates are 16,000 cells
per partition and 16,000 for the top's own logic, about 80,000 cells in all,
and the chip places 18 SRAM macros.

==============================  ================================  ===============  =====  =======================================
Use                             Macro                             Size (um)        Count  Clocks
==============================  ================================  ===============  =====  =======================================
capture FIFO, one per pin       RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  8      A on ``cap_clk``, B on gated ``core_clk``
edge history ring, one per pin  RM_IHPSG13_1P_256x48_c2_bm_bist   596.48 x 118.78  8      gated ``core_clk``
record bank, two in the top     RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  2      ``core_clk``
==============================  ================================  ===============  =====  =======================================

Every SRAM read lands in a register beside the macro, with no logic in
front of it. SRAMs, clock gates, clock muxes, synchronizers and pads each
sit behind a wrapper module.

Data flow
---------

Partition
~~~~~~~~~

Events enter at the capture pins in the middle of the partition's north
edge and leave at the core-side interface in its south-east corner.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Latency
   * - ``ddr_event_rx``
     - Captures the eight data pins on both ``cap_clk`` edges, each word on
       the edge after the one that launched it. The word launched at the
       rising edge is pin 0's event and the one launched at the falling edge
       is pin 1's. It runs the coarse counter and publishes it to the core
       side as a Gray count, one capture cycle after the FIFO write pointer
       that covers the same cycle. It also drives the activity toggle
       ``cap_toggle``. After a restart the first word written into each FIFO
       is a restart marker.
     - one capture cycle to the FIFO write
   * - ``capture_fifo``, one per pin
     - Holds up to 252 words of {event, coarse[23:0]}, and keeps the last
       four of its 256 entries for restart markers, in the two-port SRAM,
       written on ``cap_clk`` and read on the partition's gated core clock.
       Pointers and contents survive a stop. A word that finds 252 words in
       it is dropped and counted.
     - two core cycles of pointer synchronization, then the read
   * - ``time_normalizer``, one per pin
     - Extends the 24-bit coarse field to a 48-bit count by its signed
       difference from the published count, whose wraps are counted on the
       core side. It computes anchor + count x period + fine x bin modulo
       2^40, with the anchor kept to 1/256 ps. A restart marker waits at the
       entry until both pins have reached theirs, then switches the pin to
       the group's restart anchor and clears its width state. A ``PERIOD``
       write while the group runs moves the pin's anchor and base count to
       the switch count through a rebase token, so time has no step.
     - several stages for the product, every one covered by ``wm_time``
   * - ``pulse_width_checker``, one per pin
     - Flags a high or low pulse shorter than ``WIDTH_MIN`` or longer than
       ``WIDTH_MAX``.
     - one core cycle
   * - ``edge_history``, one per pin
     - Writes every edge into a 256-entry ring in the 256x48 SRAM, which SPI
       reads over the configuration bus. A read that meets a write goes
       first (*Interface specification*, section "Where requests meet").
     - off the edge path
   * - ``group_merge``
     - Releases the earlier head of the two pins when it is no later than
       the other pin's head or, while that pin has nothing pending, than the
       published bound, (published count - 1) x period + anchor. A pin that
       holds its restart marker with nothing queued holds nothing back, and
       neither does a pin whose FIFO and normalizer are empty once the
       capture reset has been requested for 24 core cycles. It
       drives ``wm_time``, the minimum of every pending edge time (FIFO,
       normalizer, merge and boundary registers) and the published bound,
       and sends edges to the top against credits.
     - one edge per core cycle while it holds credits
   * - ``restart_anchor``
     - Once both pins hold their restart markers with nothing else in their
       normalizers, and the markers' number equals ``anchor_number``, takes
       the later of the top's proposal on ``anchor_time`` and the group's
       floor, its latest edge since the
       previous marker plus 1 ps or else the previous anchor (left out if the
       clock was gated meanwhile), and releases
       both markers with it, and reports the decision on ``anchor_taken``.
       So the group's time never steps back, even when it ran ahead of chip
       time, and each run keeps its own proposal.
     - two core cycles after both markers arrive
   * - ``group_regs``
     - Holds the group's registers on the configuration bus. It runs on the
       ungated ``core_clk`` and only the chip reset clears it, so a stopped
       group can be programmed and read. The rest of the core side runs on a
       clock gated inside the partition by ``core_clk_en``.
     - ``cfg_ack`` within 32 core cycles

Every partition output is driven from a register and every input is
registered before logic. ``cap_toggle`` leaves straight from its ``cap_clk``
register, with no core-side stage, and is synchronized in the top.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Latency
   * - ``group_sequencer``, one per group
     - Synchronizes ``cap_toggle`` on the ungated ``core_clk`` and calls the
       capture clock stopped when the toggle has not changed for 5 core
       cycles, and running again at its first change. It drives
       ``cap_rst_n``, ``grp_rst_n`` and ``core_clk_en``. It keeps a queue
       of four anchor proposals, one per start, each under the number of the
       restart marker that will take it, and shows the head on
       ``anchor_time`` and ``anchor_number``. A stopped group keeps its
       frozen bound until its ``drained`` output is set, and only then is the
       bound removed and the core clock gated. The anchor rule and the
       queue's depth are in the *Interface specification*, section "Start,
       stop and restart".
     - stop seen within about 8 core cycles of the last capture edge
   * - ``merge4``
     - Four-way time-ordered merge over an 8-entry buffer per group. A
       group's bound is the earliest of its buffered edges and its
       ``wm_time``, and a disabled group, or a stopped one that has drained,
       has no bound. From each start until a while after it, a group is
       also bounded by the sequencer's ``cap_time``, so the merge never
       pauses at a start. Each
       choice feeds the next, so the selection is a
       single-cycle loop. Pairwise comparisons of the heads and of prefetched
       next entries are kept in registers, and only a small select remains in
       the loop. Ties go to the lower group, then the lower pin. Every time
       comparison uses the sign of the 40-bit difference.
     - one edge per core cycle
   * - ``window_array``
     - Keeps, per pin, the last rising and falling edge times with valid
       bits, a reference pin and ``WINDOWS_PER_PIN`` windows (2 in this chip,
       2 to 6 accepted). A hold window is checked at the pin's own edge and a
       setup window at its reference pin's edge. At a distance of zero both
       are checked on the second edge. A stored time expires once chip time
       has passed it by 2^38 ps. This unit sets most of the top's size.
     - fixed pipeline, one edge per core cycle
   * - ``record_writer``
     - Takes records from a 16-record queue, one per core cycle, into the
       active bank of two 256x64 banks used as ping-pong buffers. One record
       covers every window of one checked pin at one edge, with a window
       mask, so one reference edge makes at most seven window records.
       Records that find the queue or the banks full are dropped and counted
       by cause.
     - one record per core cycle
   * - ``result_port``
     - Sends the bank that was swapped out, eight bytes per record and one
       byte per ``res_clk`` cycle with ``res_valid``. The data registers
       change on the ``core_clk`` rising edge that starts a ``res_clk``
       cycle. The ``res_clk`` pad is driven from a ``core_clk`` falling-edge
       register placed beside them.
     - 16 core cycles per record
   * - ``spi_slave``
     - SPI mode 0 slave with ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi``
       oversampled on ``core_clk`` through synchronizers. It masters the
       top's registers and the configuration bus to the partitions.
     - ``spi_miso`` changes at most three core cycles after ``spi_sclk``
       falls
   * - ``clock_reset``
     - The chip reset synchronizer, the ``res_clk`` divider with its test
       mux, and the free-running chip time counter, which adds
       ``CHIP_STEP`` (in 1/65536 ps) per core cycle.
     - none on the data path

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 10 10 28

   * - Clock (SDC)
     - Source
     - Period (ns)
     - Setup unc. (ns)
     - Hold unc. (ns)
     - Notes
   * - ``core_clk``
     - pad in the lower-left corner
     - 7.272
     - 0.218
     - 0.050
     - gated inside each partition for its datapath
   * - ``res_clk``
     - generated, ``core_clk`` / 2 at the gate after the divider
     - 14.544
     - 0.436
     - 0.050
     - result port registers, timed with ``core_clk``
   * - ``res_clk_fwd``
     - generated on output port ``res_clk`` from ``core_clk`` edges 4, 6
       and 8
     - 14.544
     - 0.436
     - 0.050
     - forwarded with the result data
   * - ``cap_clk0`` to ``cap_clk3``
     - one pad per group
     - 20.000
     - 0.600
     - 0.050
     - DDR, asynchronous to every other clock, stops and restarts at any
       time
   * - ``cap_clk``
     - partition port
     - 20.000
     - 0.600
     - 0.050
     - the capture clock's name inside ``tia_group``
   * - scan clock
     - ``core_clk`` pad, mode ``shift``
     - 40.000
     - 1.200
     - 0.050
     - replaces every clock through clock muxes

Setup uncertainty is 3% of the period, and every corner carries a 5% OCV
derate. There are two modes, ``func`` and ``shift``. In ``shift`` the
``core_clk`` pad carries a 25 MHz scan clock, ``test_mode`` and ``scan_en``
are 1, every capture clock and ``res_clk`` are replaced by the scan clock
through a clock mux, the group clock gates are transparent, and every
asynchronous reset comes straight from ``rst_n``, which is held high. There
are five scan chains, one through each partition and one through the top. A
partition's chain passes its capture registers and then its core registers,
with a lockup latch between them. Every chain ends on a register that has a
reset and is not a synchronizer's first stage, so that ``scan_out`` is known
once the chip is out of reset in functional mode.

Clock-domain crossings
----------------------

Every crossing path gets ``set_max_delay -ignore_clock_latency 7.0`` and
``set_false_path -hold``. There are no clock groups and no blanket false
paths. We chose 7.0 ns because it is shorter than both the 7.27 ns core
period and the 10 ns capture half period, so the bits of a Gray word arrive
within one receiving period of each other and a synchronized pointer or count
is never more than one step behind.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Crossing
     - From, to
     - Scheme
   * - FIFO write pointer
     - ``cap_clk`` to gated ``core_clk``
     - Gray pointer through two flops. The read side reads only behind the
       synchronized pointer, so the SRAM itself carries no timed crossing.
   * - FIFO read pointer
     - gated ``core_clk`` to ``cap_clk``
     - Gray pointer through two flops, for the full check.
   * - published coarse count
     - ``cap_clk`` to gated ``core_clk``
     - Gray count through two flops, one capture cycle after the write
       pointer of the same cycle. The two synchronizers' latencies differ by
       at most one core cycle plus the 7.0 ns bound, 14.3 ns, which is less
       than the 20 ns lead, so the count never runs ahead of the words that
       it covers.
   * - overflow count
     - ``cap_clk`` to ``core_clk``
     - Gray count of dropped words per pin through two flops, read into
       ``OVERFLOW_COUNT`` and ``STATUS``.
   * - ``cap_toggle``
     - ``cap_clk`` to ``core_clk``
     - One bit through two flops in the sequencer. The path crosses the
       partition boundary, so flat timing covers it.
   * - ``marker_gray``
     - ``cap_clk`` to ``core_clk``
     - Three-bit Gray count of restart markers through two flops per bit in
       the sequencer. The path crosses the partition boundary, so flat
       timing covers it.
   * - ``cap_rst_n``
     - ``core_clk`` to ``cap_clk``
     - Asserted asynchronously into two ``cap_clk`` stages, whose output one
       register samples as a synchronous clear.
   * - ``cap_rst_n`` to the merge
     - ``core_clk`` to ``core_clk``
     - Two flops in the partition, although the request leaves a ``core_clk``
       register, because every other path from the port is timed as
       asynchronous. A cycle more or less only moves the count below.
   * - chip reset into the capture side
     - ``core_clk`` to ``cap_clk``
     - ``cfg_rst_n`` asserted asynchronously, released through two
       ``cap_clk`` stages and one register stage.
   * - ``rst_n`` and SPI inputs
     - pads to ``core_clk``
     - Two flops each. ``spi_mosi`` passes a synchronizer of the same depth
       as ``spi_sclk``, so it is sampled 50 ns clear of its own change at
       10 MHz.

The restart marker's anchor handover is no longer a race between clocks.
Each marker carries its number through the FIFO, and ``restart_anchor``
decides only when the number on ``anchor_number`` matches, so a marker that
reaches its normalizer before the sequencer has entered its proposal simply
waits. ``marker_gray`` is a Gray count straight from ``cap_clk`` registers,
synchronized in the sequencer by two flops per bit like ``cap_toggle``. It
changes at most once per capture cycle. For a start by the capture clock
the sequencer reads it six core cycles after it sees the clock running:
by then a marker that the run before left due, which is written at the
restart's first or second edge, has crossed, and the run's own marker, written at its
fifth edge, cannot have. A start by the enable bit waits for its change.
Assertions in the sequencer and in ``restart_anchor`` check in every bench
run that each decision takes the head entry's number and that no take meets
an empty queue.

A group disabled while its capture clock runs stops counting one count
above its last words, so a pin with nothing pending keeps a bound of that
last cycle at fine code 0, below the other pin's words of the same cycle
with a higher code. The merge therefore stops waiting for a pin whose FIFO
and normalizer are empty once the partition has seen the request for 24 core
cycles, since that pin's next word follows a restart marker. The 24 cycles
cover the slowest path from the request to the last word's pointer:

===========================================================  ================
Step                                                         Core cycles
===========================================================  ================
request from the sequencer's register to the capture side    1 (7.0 ns bound)
first ``cap_clk`` rising edge that samples it                up to 5
next rising edge, which writes the last words                up to 5
write pointer through its two flops and the binary register  4
===========================================================  ================

That is 15 cycles even for a capture clock of 36 ns, the slowest that the
sequencer still calls running (5 core cycles without a toggle), and 11 at
the rated 20 ns. The count itself starts two cycles late behind its own
synchronizer, so the margin is at least 11 cycles.

Resets
------

The behaviour and minimum length of each reset are given in the *Interface
specification*, section "Resets". Each reset is asserted asynchronously and
released synchronously, and recovery and removal are timed on every tree in
both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Made by
     - Released through
     - Drives
   * - chip reset
     - ``rst_n`` pad
     - three ``core_clk`` stages in ``clock_reset``, one register stage
     - the top's registers and each partition's ``cfg_rst_n``, which drives
       ``group_regs``, the FIFO read pointers and the wrap count
   * - chip reset, capture side
     - ``cfg_rst_n`` in each partition
     - two ``cap_clk`` stages, one register stage
     - FIFO write pointers, coarse count and marker logic
   * - chip reset, direct
     - ``cfg_rst_n`` in each partition
     - none
     - ``cap_toggle`` and the register that takes the capture reset, so
       that the first run after a chip reset toggles and reaches its marker
       cycle at the same edges as every later run
   * - group reset
     - ``grp_rst_n`` from the sequencer
     - one register stage on ``core_clk`` in the partition
     - the core side except ``group_regs``, the FIFO read pointers and the
       wrap count, thousands of flops
   * - capture reset
     - ``cap_rst_n`` from the sequencer
     - two ``cap_clk`` stages, then one register in ``ddr_event_rx`` that
       samples them and gives the clear to every other register, so that a
       request asserted at any phase reaches all of them in one cycle
     - the capture pipeline and marker logic, and it holds the count while
       asserted; not the pointers. A two-flop synchronizer on ``core_clk``
       also tells the merge how long the request has stood

In ``shift`` mode a test mux at each release point takes the reset straight
from ``rst_n``. The ``res_clk`` divider takes its reset from the chip reset
synchronizer's second stage, through its own test mux, so it runs for one
``res_clk`` edge before the chip reset ends. Every ``res_clk`` register is
then clocked while in reset, which holds even when the synchronizer powers up
with its last stage low and the reset gives no edge.

The restart bound is counted in the group's own capture cycles. The
sequencer asserts ``cap_rst_n`` within about 8 core cycles of the stop and
releases it 8 core cycles later, about 16 core cycles after the stop and well
inside the shortest stop of 32. At the restart the first ``cap_clk`` edge
loads the first synchronizer stage, the second edge loads the second stage,
and the third edge loads the register that gives the capture side its
clear. The tree then has one capture period (20 ns) less the recovery time to
reach every flop, so the capture side runs from the fourth edge and the
group is out of reset within 4 of its capture cycles. The group reset uses
the same bound when a group is enabled again. Its tree has thousands of flops
beside domains that keep running, and it must settle within one core cycle
of its register stage, which the recovery check at the slow corner covers.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition outline comes from the starting utilization,

``core area = (standard cell area + macro area) / 0.54``

measured at global placement. The macros are two 256x32 FIFOs
(2 x 702.83 x 136.97 = 192,533 um2) and two 256x48 history rings
(2 x 596.48 x 118.78 = 141,700 um2), 334,000 um2 in all. Our first estimate
of the standard cells is 280,000 um2 (16,000 cells at about 17.5 um2 each),
so the core area is (280,000 + 334,000) / 0.54 = 1,137,000 um2.

The width is set by the two FIFOs, which lie side by side along the north
edge with their pins facing south. They take 1405.7 um, and with 10 um at
each side and a 24 um gap between them, through which the capture nets reach
``ddr_event_rx`` just below, the partition is 1450 um wide. The height is
then 1,137,000 / 1450 = 784 um, which we round up to 209 rows of 3.78 um,
790 um. That gives (280,000 + 334,000) / (1450 x 790) = 53.6%. The two
history SRAMs lie along the south edge, mirrored so that their pins face
north. They take 1193 um of that edge and leave about 240 um at its east end
for the interface registers and the clock and reset entry. The
normalizers, checkers and merge fill the roughly 510 um between the two
macro rows.

The first synthesis replaces the cell estimate, and the outline is computed
again from it with the same formula. The figures of each run are recorded in
``runs/``.

Top and die
~~~~~~~~~~~

The partitions form a 2 x 2 array. Each partition's core-side pins lie at
the east end of its south edge in its own frame, so the orientations below
bring all four interfaces to the die centre, where ``merge4`` and the
sequencers sit.

==============  ============  ===========  ============================================
Instance        Position      Orientation  Capture pins face
==============  ============  ===========  ============================================
``u_group0``    upper left    R0           top edge, left half
``u_group1``    upper right   MY           top edge, right half
``u_group2``    lower left    MX           bottom edge, left half
``u_group3``    lower right   R180         bottom edge, right half
==============  ============  ===========  ============================================

The partitions of a row are 40 um apart, the most that is allowed. Between
the two rows runs the top's band, which holds the top's logic.
``window_array`` lies just right of the centre, and the record banks lie at
the right end of the band, one above the other with their pins facing the
record writer between them. ``result_port`` and ``spi_slave`` sit at the
right end beside their pads. The two stacked banks (2 x 118.78 um) with the
writer and halos set the band's height at 320 um. Across the 2940 um width
of the array that is 940,800 um2, and 280,000 um2 of cells (the same estimate
as a partition) plus the banks' 186,400 um2 fill it to 50%.

Around the core there is a 100 um margin for the TopMetal2 core ring and the
routing from the pads, then the pad ring, whose cells are 80 um wide and
180 um deep with 180 x 180 um corners, and then the seal ring, for which we
allow 60 um including the kit's 25 um edge box (an estimate until the ring is
generated).

==============================  ==================================================  ==============
Size                            Derivation                                          Result
==============================  ==================================================  ==============
partition                       from 54% utilization, above                         1450 x 790 um
partition array width           2 x 1450 + 40                                       2940 um
core height                     2 x 790 + 320                                       1900 um
die width                       2940 + 2 x (100 + 180 + 60)                         3620 um
die height                      1900 + 2 x (100 + 180 + 60)                         2580 um
pad slots, top and bottom       (3620 - 2 x 60 - 2 x 180) / 80                      39 per edge
pad slots, left and right       (2580 - 2 x 60 - 2 x 180) / 80                      26 per edge
==============================  ==================================================  ==============

The die is set by its core, not by its pads. The top and bottom edges carry
18 signal pads each, one group's clock and 8 data pads centred on each
partition's capture pins. The right edge carries 14 (``res_clk``,
``res_data[7:0]``, ``res_valid`` and the four SPI pads) centred on the band.
The left edge carries 12 test pads, and ``core_clk`` and ``rst_n`` take its
two lowest slots. The free slots on every edge take the core and I/O supply
pads that the IR analysis needs.

Sizes on the layout
~~~~~~~~~~~~~~~~~~~

The sizes above are the plan's, from our first estimate of 16,000 cells a
level. The layouts of the ``make signoff`` run at e415cfe replace them at
both levels. Each partition synthesizes to 30,816 cells
with the area mapping, of which 30,396 stand at the start of global
placement with 425,018 um2, and the same formula at 54% gives a core of
1470.24 x 956.34 um. The first synthesis already gave 34,736 cells, more
than twice the estimate (run record "Cell counts at the first synthesis").
The top's own logic synthesizes to 47,773 cells, buffers and ties aside,
most of them in ``merge4``, ``window_array`` and ``record_writer``. Its band is sized for
52% utilization, above the plan's 50%, so that the die stays within its
outline goal, and the floorplan gives it 688.0 um.

================================  ======================  =====================================
Size                              Plan                    Layout
================================  ======================  =====================================
partition cells at synthesis      16,000                  30,816
partition core                    1450 x 790 um           1470.24 x 956.34 um
partition outline                                         1486.56 x 979.02 um, 1,455,372 um2
top's own cells at synthesis      16,000                  47,773
band between the partition rows   320 um                  688.0 um
die                               3620 x 2580 um          3758.0 x 3416.0 um, 12,837,328 um2
================================  ======================  =====================================

The specification's limits set outline goals of 1,470,000 um2 for the
partition and 12,900,000 um2 for the chip. The partition keeps 1.0% in hand
and the chip 0.25%, while the partition's utilization stays at the plan's
54%.

Margins on the layout
~~~~~~~~~~~~~~~~~~~~~

The same run's sign-off and clock tree checks give the margins below at the
slow corner, against the plan's budgets in the sections that follow. The
``core_clk`` tree came out shorter than planned, because its trunk reaches
the partitions' pins in about 1.8 ns against a budget of 4.0. The capture
setup margin is the one far below its plan. The smallest margins are on
group 0's pins, and ``cap_clk0`` reaches its partition's pin about 2.0 ns
after its pad, where the other three take about 0.5 ns. Its clock mux was
put in the band under the partition rather than beside the pin, because the
floorplan's row search measures from the partition's box and the rows on
both sides of it are equally near (run record "Group 0's capture clock
detour"). Hold repair then delays every ``cap_data0`` path by the extra
insertion. Measuring from the pin fixes it and is not made on this layout.
On every group the partition's hold repair adds 1.5 to 2.1 ns of delay at
the slow corner, against its budget's earliest data change of 0.0 ns at the
pin, and that takes most of the rest of the plan's margin. The margin stays
positive at every corner.

=========================================  ======================  ===============================
Margin, slow corner                        Plan                    Layout
=========================================  ======================  ===============================
``core_clk`` insertion, pad to any sink    5.2 to 6.0 ns           3.32 to 3.61 ns (rising edge)
``core_clk`` skew, chip-wide               0.8 ns at most          0.30 ns (0.41 ns falling)
``cap_clk`` insertion                      under 2 ns              1.17 to 3.63 ns
capture data setup margin                  about 5 ns              0.70 ns (``cap_data0[2]``)
result port setup and hold at the FPGA     4.03 and 2.15 ns        4.35 and 1.26 ns
``spi_miso`` after ``spi_sclk`` falls      27.4 ns of 40           28.9 ns of 40
chip setup slack, mode ``func``            0 or better             +0.013 ns
=========================================  ======================  ===============================

Clock trees
-----------

``core_clk`` runs from its pad on a buffered trunk on Metal4 and Metal5, up
the left margin to the band and along the band to the die centre, about
2.6 mm. A balanced H then reaches the four partition clock pins, which lie
within about 400 um of the centre, and the top's sinks along the band. The
top's tree takes each partition's own insertion from its timing model and
delays its own sinks to match, so that every register and SRAM clock pin on
the chip lands between 5.2 and 6.0 ns.

========================================  ===============
``core_clk`` budget, slow corner          ns
========================================  ===============
pad to partition clock pin                4.0 at most
inside a partition                        2.0 at most
insertion, pad to any sink                6.0 at most
skew, chip-wide, with SRAM clock pins     0.8 at most
========================================  ===============

Each ``cap_clk`` enters its partition a short way from its pad, in the
middle of the group's pads, and drives a few hundred capture registers and
the FIFOs' write ports. Its insertion may be 6.0 ns with 0.5 ns of skew, and
we plan under 2 ns. The insertion matters for input hold, because the data
pads see no clock tree. The data must not change at the capture register
before the clock edge arrives there plus the hold uncertainty and hold time,
so hold repair builds data paths of at least the insertion minus about 1 ns
(about 1.3 ns at the planned 2 ns, counting the derate on both paths).

I/O windows
-----------

Capture input
~~~~~~~~~~~~~

The front end changes ``cap_data`` 1.0 to 4.5 ns after each ``cap_clk``
edge. These figures are the range of its output delay, not a window in which
the data are valid, and the input budget in the sign-off limits states them
the same way. Each word is captured on the following edge of the other
polarity, 10 ns later. Setup needs 4.5 + data path + setup time + 0.6 ns to
be no more than 10.0 + clock insertion. With the 1.3 ns data path of a 2 ns
insertion this leaves about 5 ns, which also covers a capture clock whose
duty cycle is off 50% by that much. Hold sets the shortest data path, as in
the clock trees above. Both edges are timed, setup at the slow corner and
hold at the slow and fast corners.

Result port
~~~~~~~~~~~

Let the data registers change at t = 0, the ``core_clk`` rising edge that
starts a ``res_clk`` cycle. The falling-edge register that drives the
``res_clk`` pad takes the inverted divider output, so the forwarded clock
rises at t = 10.91 ns, one and a half core periods later. The next data
change, at 14.54 ns, comes 3.64 ns after that rising edge. The FPGA samples
the data of t = 0 at t = 10.91, so the default single-cycle check applies.
Both registers sit on one clock leaf and drive the same pad type into the
5 pF board load, so their clock-to-output and pad delays cancel to first
order.

==================================================  =========  ========
At the FPGA pins (ns)                               Setup      Hold
==================================================  =========  ========
data valid before, after the sampling edge          10.91      3.64
FPGA requirement                                    6.00       1.00
margin before deductions                            4.91       2.64
clock uncertainty                                   0.44       0.05
pad OCV between data and clock pads at 5 pF         0.34       0.34
register clock and clock-to-output mismatch         0.10       0.10
remaining margin                                    4.03       2.15
==================================================  =========  ========

The pad OCV is 5% of about 3.4 ns on each of the two pads, derated in
opposite directions. The 5 pF load is above the output pads' own Liberty
limit of about 2.1 to 2.6 pF, so their outside pins are listed as macro pins
and held to their tables' range, and the pad delays at 5 pF are estimates.

SPI
~~~

``spi_miso`` must be valid 40 ns after ``spi_sclk`` falls. The slave sees
the falling edge after two synchronizer stages and loads the MISO register
at the next edge, three core edges at most after the input arrives. The
core clock insertion does not count, because ``spi_sclk`` is asynchronous
to it.

==================================================  ========
MISO after ``spi_sclk`` falls, slow corner          ns
==================================================  ========
input pad and wire to the first stage               0.5
wait for the next ``core_clk`` edge                 7.3
second stage and edge detect, two core cycles       14.5
skew between the synchronizer and MISO register     0.8
clock-to-output and wire to the pad                 0.6
output pad into 5 pF (estimate)                     3.5
5% derate on cells and pads                         0.2
total                                               27.4
required                                            40.0
==================================================  ========

A read is issued once address bit 15 has been sampled, and its data go out
from bit 24. The eight turnaround bits take 800 ns at 10 MHz, 110 core
cycles, which covers the 64-cycle time-out of a group access.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The slow Liberty view of the three macros gives 5.15 to 5.45 ns of
clock-to-output at light load, so every read goes straight into a register
beside the macro, on the same clock buffer.

==================================================  ========
SRAM read to the register beside it, slow corner    ns
==================================================  ========
clock-to-output                                     5.30
5% derate                                           0.27
wire to the register                                0.10
setup uncertainty                                   0.22
register setup                                      0.10
local skew                                          0.10
total                                               6.09
period                                              7.27
==================================================  ========

Partition to top
~~~~~~~~~~~~~~~~

A path between a partition and the top runs from a register to a register,
because every partition port is registered on its side and the top
registers what it receives before any logic.

==================================================  ========
Partition to top, slow corner                       ns
==================================================  ========
clock-to-output                                     0.40
1 mm of buffered wire                               0.70
5% derate on the above                              0.06
skew, chip-wide                                     0.80
setup uncertainty                                   0.22
register setup                                      0.10
total                                               2.28
half period                                         3.64
==================================================  ========

The budget is under half the period. The longest such path, the
configuration bus from ``spi_slave`` to the centre, is about 1.4 mm and
adds 0.3 ns. The tight paths are the SRAM reads, the ``merge4`` loop and the
window compare, and long paths are fixed in the RTL before the first full
pass.

Throughput
----------

One edge leaves ``merge4`` in every core cycle while every running group has
an edge waiting, 137.5 million edges per second. The credit round trip, two
registers each way and the buffer write, is about five core cycles. The
top's buffer holds 8 edges per group, matching the partition's 8 credits, so
a run of edges from one group never waits for credits. The workload run
prints ``FIGURE edges_per_kcycle N``, the edges released per 1000 core
cycles while all groups are backlogged, and the goal is 1000.

A pin may burst 256 edges at 50 M/s, 5.12 us, and its capture FIFO keeps
them as long as the merge takes four of them meanwhile, since words fill at
most 252 of its 256 entries. When all eight pins burst together, 2048 edges
arrive in 5.12 us, the merge releases 704 of them meanwhile, and 1344 are
left, about 168 per FIFO, which take another 1344 core cycles (9.8 us) to
drain. Sustained input over all pins must stay at or below 137.5 M edges/s,
17.2 M/s per pin on average.

Records drain at one per 16 core cycles, 8.6 M records/s, and the two banks
hold 512. When a pin fails its width check on every edge at 50 M/s, records
arrive 41.4 M/s faster than they leave, and 512 / 41.4 M/s = 12.4 us fills
both banks. A bank is freed only once it has been sent whole, so the first
record is dropped sooner. A send of n records takes 16 n + 4 core cycles,
with the 2 idle ``res_clk`` cycles between banks, and a record arrives every
2.75 core cycles meanwhile. From an idle port the sends are therefore 1, 7,
42 and 246 records, and the bank that is filling during the last of these is
full once 552 records have arrived, so the next one is dropped 11.0 us after
the first failure. From then on the port delivers 8.6 M records/s and the rest
are counted in ``DROP_BANK``.

Power grid
----------

The partition routes signals on Metal1 to Metal5. Its grid has Metal1
rails, Metal5 stripes across the SRAMs' Metal4 supply pins, and TopMetal1
stripes, which are the partition's supply pins. The top routes signals in
the band and channels on Metal1 to Metal5, with the same lower grid under
its own cells and banks. Its supply grid is on TopMetal2 over the whole
die, joined to the partitions' TopMetal1 pins and to the core ring that the
supply pads feed.

The ring has a VDD loop outside a VSS loop, each 15 um wide on TopMetal2
along the north and south sides and on TopMetal1 along the east and west
sides. The TopMetal2 straps are 16 um wide at a 75.6 um pitch for each net.
The kit's supply pads carry the core supply on rails that run along the pad
ring and stop 2 um short of the pad's core-side edge, so nothing joins them
to the core ring unless we draw it. Each VDD pad's TopMetal2 rail runs
straight into the outer ring on TopMetal2. Each VSS pad's TopMetal1 rail
passes under the VDD ring on TopMetal1 at the north and south, and over it on
TopMetal2 at the east and west, to reach the inner ring through TopVia2
arrays. A strap steps around the other net's straps and keeps 5 um from its
own net's grid stripes, which are drawn on to the pad instead, so that its
via array never lands on the grid's own at the ring. Straps are at most
25 um wide with 5 um between them, since wider top metal needs slits. Every
core supply pad has a pin of its port on its bond pad, so the drop analysis
feeds the die from all of them.

There is one VDD and one VSS pad on each side. On the north and south they
sit at the middle of the side, between the partitions' capture pads. On the
east and west they sit level with the band, whose logic draws the most
current and lies farthest from the north and south pads.

On TopMetal2, lines wider than 5 um keep 5 um apart wherever they run side
by side for more than 50 um (the kit's rule TM2.bR). This applies to the
straps and the ring as well as to signals, and we measure it ourselves on
the final layout.

The static IR drop limit is 3% per rail. The partition's drop is computed
from its TopMetal1 pins, and the top's drop from the pads to those pins, so
the two drops add at a partition's farthest cell. Each level gets 1.5%,
about 18 mV of the 1.2 V supply.

Antenna protection
------------------

The router and its antenna repair know of an SRAM or a partition only what
its LEF states, which leaves out the metal and gates inside it. So before
global routing we place a diode (``sg13g2_antennanp``) on every net that
crosses a macro's edge. In the partition each SRAM input gets one beside
its pin, each gate that an SRAM output drives gets one beside it, and each
partition input gets one beside its load. In the top each record bank
input and each wire that ends on a partition input gets one beside the
pin, and each gate that a partition or bank output drives gets one beside
it. An SRAM input held by a tie cell gets none, since the tie cell is
placed beside the pin and its own diffusion joins the net on Metal1.
Routing then repairs whatever ``check_antennas`` still finds.

We check the final GDS of each level with a strict copy of the kit's
antenna deck, which counts the metal inside the macros and lets a diode or
driver protect a layer only once that layer or a lower one joins it to the
gate.

Verification
------------

A reference model in SystemVerilog, written from the specification before
the RTL, predicts every released edge, every record and every register read.
The self-checking top-level testbench is written from the specification by
an engineer who is not the RTL's author. It has at most twelve runs, under
40 s together.

===================  ============================================================
Run                  Content
===================  ============================================================
``test=workload``    sustained traffic with all groups backlogged, runs of three
                     or more edges from one group, ``edges_per_kcycle``, and the
                     activity for power
``test=burst``       256-edge bursts on one pin and on all eight together
``test=order``       time orders that stress the watermark, and ties in the merge
``test=windows``     setup and hold windows, ties in both orders
``test=widths``      pulse widths, and one pin failing at 50 M/s for 20 us
``test=overflow``    FIFO overflow, record queue and bank drops
``test=spi``         SPI access, collisions, and access to stopped, gated and reset
                     groups
``test=resets``      each reset alone and together in mid-traffic, at its minimum
                     length, with an access in the first cycle after each, a
                     disable and enable after traffic, and disables while the
                     pins send
``test=restart``     short stops and restarts, with backlogs and odd and even
                     toggle phases
``test=align``       the same edges on pins of two groups across restarts
===================  ============================================================

Unit benches cover what the top-level runs cannot reach in their time. They
run ``time_normalizer`` across the count wrap, ``window_array`` and
``pulse_width_checker`` with times 2^39 ps apart, and ``group_sequencer``
with a restart after a long idle time.

The project's own scripts cover the rest.

* The stop and restart netlist simulation stops and restarts each capture
  clock 50 times at random phases, with that partition's core-side clock
  gated meanwhile, while the other groups keep streaming. It must show no
  edge lost, duplicated or misordered, and every restart within the bound,
  in under 50,000 core cycles. Some restarts come while the group still
  drains, two of them inside one drain, within the front-end rule of four
  starts in 3,000 core cycles, and every edge is checked against its own
  run's anchor.
* A scan shift simulation through every chain.
* A four-state reset simulation (Icarus), in which no control output is
  unknown after reset.
* Flat timing across the hierarchy, from each level's final netlist and
  parasitics.
* Checks on the final layout of clock insertion and skew, utilization,
  channel widths, the restart bound and the TopMetal2 spacing.

Known limitations
-----------------

A front end that starts a group more than four times within 3,000 core
cycles overruns the anchor queue. The newest entry then serves two markers,
so the older of the two runs is timed with the later proposal. Its edges stay
in order, since the partition's floor still lies after every earlier edge,
and ``STATUS[19:16]`` shows the overrun.

Group times stay aligned only while software trims ``PERIOD``. The chip
measures each group's count against chip time (``SNAPSHOT``) and applies a
new ``PERIOD`` without a step in time, but it does not trim by itself. The
procedure and its error budget are in the *Interface specification*, section
"Drift and period trim". A group left untrimmed at 100 ppm passes the 1 us
budget after 10 ms.
