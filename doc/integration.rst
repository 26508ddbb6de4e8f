roubaix-tia integration notes
=============================

roubaix-tia is the time-interval analyzer of the tester channel card, one
chip per eight tester pins. The card connects four capture ports from the pin
front ends, the core clock and reset, an SPI port to the card's controller, a
result port to the FPGA and the test pins. These notes give what the card's
designers need at each of them. What the chip does at its pins and registers is specified in the
*Interface specification*, and why it is built this way in the *roubaix-tia
plan*.

The layout figures come from the ``make signoff`` run at commit e415cfe and
are read from its reports, its sign-off runs and the project's own checks on
it. That run used 8 threads in a clone whose build folder held the stages of
the run from an empty build at c2ee56c. Their inputs were the same by
content, so make redid the top's ``clock_skew`` stage and everything after it
(the GDS, the views, both sign-off runs, the project's checks and the
hand-off). Both the partition and the top signed off in that run. Since
then the flow places a diode beside every SRAM input and every gate that an
SRAM output drives, since the partition's GDS at e415cfe has one net into
an SRAM over the antenna limit, which sign-off does not see, and the
partition no longer holds the merge when it is disabled while a pin sends.
No ``make signoff`` has run on the layout with these changes, so the chip
is not signed off at this commit. They change no pad, pin or clock.

In that layout the die is 3758 x 3416 um. It has 80 pad
cells of the kit's I/O library, 64 for signals and 16 for supplies, each
with a 70 x 70 um bond pad. Within a cluster the pads sit at a 90 um pitch.

Supplies and pads
-----------------

Each side of the die carries one pad of each supply. Every core supply pad
has a pin of its net on its bond pad, and the IR analysis feeds the die from
all of them, so the figures below hold only with every core supply pad
bonded.

=======  =========================  ======================================================
Net      Pad cell                   Level used in sign-off (slow, typical, fast)
=======  =========================  ======================================================
VDD      ``sg13g2_IOPadVdd``, 4     1.08, 1.20, 1.32 V
VSS      ``sg13g2_IOPadVss``, 4     0 V
IOVDD    ``sg13g2_IOPadIOVdd``, 4   3.0, 3.3, 3.6 V (the pads' Liberty corners)
IOVSS    ``sg13g2_IOPadIOVss``, 4   0 V
=======  =========================  ======================================================

.. list-table:: Pad ring, as placed in the top laid out at e415cfe
   :header-rows: 1
   :widths: 12 16 72

   * - Side
     - Order
     - Pads
   * - north (top)
     - left to right
     - IOVSS, ``cap_data0[7]`` to ``cap_data0[4]``, ``cap_clk0``,
       ``cap_data0[3]`` to ``cap_data0[0]``, IOVDD, centred on group 0.
       VDD and VSS at the middle of the side. ``cap_data1[0]`` to
       ``cap_data1[3]``, ``cap_clk1``, ``cap_data1[4]`` to ``cap_data1[7]``,
       centred on group 1.
   * - south (bottom)
     - left to right
     - IOVDD, ``cap_data2[7]`` to ``cap_data2[4]``, ``cap_clk2``,
       ``cap_data2[3]`` to ``cap_data2[0]``, IOVSS, centred on group 2.
       VSS and VDD at the middle. ``cap_data3[0]`` to ``cap_data3[3]``,
       ``cap_clk3``, ``cap_data3[4]`` to ``cap_data3[7]``, centred on group 3.
   * - east (right)
     - bottom to top
     - ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``, IOVSS, VSS,
       VDD, ``res_valid``, ``res_data[0]`` to ``res_data[3]``, ``res_clk``,
       ``res_data[4]`` to ``res_data[7]``, IOVDD, as one cluster centred on
       the band between the partition rows.
   * - west (left)
     - bottom to top
     - ``core_clk`` and ``rst_n`` near the lower-left corner. Then IOVDD,
       ``scan_in[0]`` to ``scan_in[4]``, VDD, VSS, ``test_mode``,
       ``scan_en``, ``scan_out[0]`` to ``scan_out[4]``, IOVSS, centred on
       the band.

Inputs use ``sg13g2_IOPadIn``. The result port and ``res_clk`` use the 30 mA
output pad ``sg13g2_IOPadOut30mA``, and ``spi_miso`` and ``scan_out`` the
16 mA pad ``sg13g2_IOPadOut16mA``. Every output is timed into a 5 pF board
load, and every input is driven in the timing by the kit's ``sg13g2_buf_8``
as a stand-in for the card's driver.

The static IR drop limit is 3% per rail, shared as 1.5% for the top and 1.5%
for the partition, since the two drops add at a partition's farthest cell.
The top's grid gives each net a widened TopMetal2 strap over the core's edge
rows, joined to every ring stub of its net, VDD's in the south and VSS's in
the north (run record *Top IR drop on VSS*). VDD's south strap runs between
the VSS ring and the grid, so the top also has
TopMetal2 fingers that cross cuts in that strap from the VSS ring to the
first VSS strap (run record *VSS fingers across the south edge strap*).

==========================  =================  =================  =====  ====================================
Static IR drop              VDD                VSS                Limit  Run
==========================  =================  =================  =====  ====================================
top                         0.81% (9.74 mV)    0.74% (8.85 mV)    1.5%   sign-off of the top at e415cfe
partition                   0.10% (1.17 mV)    0.08% (0.96 mV)    1.5%   sign-off of the partition at e415cfe
sum of the worst figures    0.91%              0.82%              3%     both of the above
==========================  =================  =================  =====  ====================================

The drop is static, with ideal supplies at the bond pads and the power of
the bench run ``test=workload``. The pads' own current is left out, and IOVDD
and IOVSS are not analysed because they feed no core cell. No dynamic drop
has been analysed.

The chip draws 187.6 mW at the typical corner on ``test=workload`` (sign-off
of the top at e415cfe), of which each partition takes 22.36 mW, the figure of
its own workload run, and the pads 11.65 mW. The activity comes from a
simulation without cell delays, so glitch power is left out.

Power-up and chip reset
-----------------------

These notes set no order between the core and I/O supplies, and none has been
analysed. Before the chip reset has been applied its outputs are undefined, so
``rst_n`` should be held low from power-up until both supplies and
``core_clk`` are stable. ``test_mode`` and ``scan_en`` must be low in
functional mode.

``core_clk`` is 137.5 MHz (7.272 ns). Timing allows 0.218 ns of setup and
0.05 ns of hold uncertainty on it, which must cover the card clock's jitter.
Its duty cycle is taken as 50%.

The chip reset is asserted asynchronously by ``rst_n`` low and must last at
least 8 ``core_clk`` cycles (58.2 ns) with ``core_clk`` running. It is
released through a synchronizer at the fourth rising edge of ``core_clk``
after ``rst_n`` rises, and chip time is 0 at that edge. During the chip reset
``res_clk``, ``res_data``, ``res_valid`` and ``spi_miso`` are low.
``res_clk`` runs without a break from the end of the reset.

The capture side of each group leaves the chip reset at the third rising edge
of its own ``cap_clk``, so the capture clocks need not run during the reset.
Every group is disabled after the reset (``CTRL.group_enable`` is 0).

SPI frames are ignored during the chip reset. A frame that is still open
when the reset ends is ignored whole, because the slave takes a frame only
once it has seen ``spi_cs_n`` high after ``rst_n`` rose. The first read of ``ID`` (address 0x000) returns
0x52544941.

Programming over SPI
--------------------

The SPI port is a mode 0 slave with ``spi_sclk`` up to 10 MHz. ``spi_mosi``
is sampled on the rising edge of ``spi_sclk``, and ``spi_miso`` changes after
its falling edge. ``spi_sclk`` must be low while ``spi_cs_n`` is high.
``spi_cs_n`` must stay high for at least 50 ns between frames, fall at least
50 ns before the first rising edge of ``spi_sclk`` and rise at least 50 ns
after its last falling edge. The three inputs are oversampled on
``core_clk`` through two-flop synchronizers, so they have no setup or hold
window against ``core_clk``, only these minimum times. Note that
``spi_miso`` is driven low between frames rather than released, so it
cannot share a MISO line with another slave without a buffer or a mux.

A frame is 64 bits, most significant bit first.

=========  =============================================================
Bits       Content
=========  =============================================================
0          1 for a write, 0 for a read
1:2        0
3:15       address, 13 bits
16:23      turnaround (``spi_mosi`` ignored, ``spi_miso`` 0)
24:55      data, written from ``spi_mosi`` or read on ``spi_miso``
56:63      status on ``spi_miso``: ``1010 000e``, where e is 1 on an error
=========  =============================================================

Address bit 12 is 0 for the top's registers and 1 for a group, so register
``r`` of group ``g`` is at 0x1000 + 0x400 x g + r. A write is made once
bit 55 has been sampled, and a frame cut short by ``spi_cs_n`` rising before
bit 55 has been sampled performs no write. The registers that these notes
use are listed below, and the *Interface specification*, sections "Top
registers" and "Group registers", gives every field.

=============================  ===============================  ==================================================
Address                        Register                         Use
=============================  ===============================  ==================================================
0x000                          ``ID``                           reads 0x52544941
0x001                          ``CTRL``                         [3:0] ``group_enable``, record kinds
0x002                          ``STATUS``                       [3:0] running, [11:8] gated, [15:12] drained,
                                                                [19:16] anchor queue overrun seen
0x005                          ``CHIP_STEP``                    chip time per core cycle, in 1/65536 ps
0x00A                          ``RESTART_COUNT``                starts and restarts of each group
0x00B                          ``SNAPSHOT``                     any write takes a snapshot
0x00E, 0x00F                   ``SNAP_TIME_LO``, ``_HI``        chip time at the snapshot
0x010 + g                      ``OFFSET[g]``                    ps added to chip time in group g's anchor
0x1000 + 0x400 g + 0x000       ``PERIOD``                       capture period, 1/256 ps
0x1000 + 0x400 g + 0x001       ``BIN``                          fine bin size, 1/256 ps
0x1000 + 0x400 g + 0x006       group ``STATUS``                 [1:0] FIFO overflow, [3] period change pending
0x1000 + 0x400 g + 0x00C       ``ANCHOR_LO``, ``_HI`` (0x00D)   anchor in use
0x1000 + 0x400 g + 0x00E       ``SNAP_COUNT_LO``, ``_HI``       published count at the snapshot
0x1000 + 0x400 g + 0x010       ``ANCHOR_FRACTION``              anchor fraction, 1/256 ps
0x1000 + 0x400 g + 0x011       ``BASE_COUNT_LO``, ``_HI``       base count k0 in use
=============================  ===============================  ==================================================

``spi_miso`` must be valid 40 ns after ``spi_sclk`` falls. The slave sees the
falling edge through two synchronizer stages and loads the MISO register at
most three ``core_clk`` edges after the edge reaches the first stage.
Sign-off bounds the path from each SPI input pin to its first synchronizer
stage, and the path from the MISO register to its pin, to 7.0 ns. The
sign-off of the top laid out at e415cfe measured both at the slow corner
(1.08 V, 125 C), and the table below adds the synchronizer's fixed latency to
them.

==================================================  ========  ==============================================
``spi_miso`` after ``spi_sclk`` falls, slow         ns        Source
==================================================  ========  ==============================================
``spi_sclk`` pad to the first synchronizer stage    1.78      measured, 5.22 ns of slack on the 7.0 ns bound
wait for the next ``core_clk`` edge                 7.27      one core period at most
second stage, edge detect and MISO register load    14.54     two core periods
``core_clk`` skew between synchronizer and MISO     0.80      chip-wide skew target, not measured here
MISO register to the ``spi_miso`` pin into 5 pF     5.06      measured, 1.94 ns of slack on the 7.0 ns bound
total                                               29.45
required                                            40.00
margin                                              10.55
==================================================  ========  ==============================================

The margin must cover the board's flight time, from the master to
``spi_sclk`` and from ``spi_miso`` back to the master. A read is issued once
address bit 15 has been sampled, and the eight turnaround bits (800 ns at
10 MHz) cover the 64-core-cycle time-out of a group access. A slower
``spi_sclk`` only lengthens them.

Capture ports
-------------

Groups 0 and 1 have their pads on the top edge and groups 2 and 3 on the
bottom edge. Each group has one capture clock ``cap_clk<g>`` and eight data
pads ``cap_data<g>[7:0]``. The capture clock is 50 MHz and asynchronous to
every other clock, and it may stop at either level. The front end launches
one 8-bit event word at each edge of ``cap_clk``. The word launched at the
rising edge that starts capture cycle *k* is pin 0's event of cycle *k*, and
the word launched at the falling edge in the middle of cycle *k* is pin 1's.
The chip pin number is 2 x g + pin.

====  ==========  ===========================================
Bit   Name        Meaning
====  ==========  ===========================================
7     valid       1 for an edge, 0 for no edge in this cycle
6     polarity    1 for a rising edge of the pin, 0 for falling
5:0   fine        interpolator code, 0 to 63
====  ==========  ===========================================

The pinout gives the data as valid 1.0 to 4.5 ns after each clock edge at
the pads. The chip reads these figures as the range in which the data
change, which is the front end's output delay. The data must therefore be
stable from 4.5 ns after one edge until 1.0 ns after the next. Each word is
captured on the following edge of the other polarity, 10 ns after its launch.
Both edges are timed, for setup and hold at the slow, typical and fast
corners.

================  ==========================  ==========================  ===================================
Capture data      Setup margin (ns)           Hold margin (ns)            Run
================  ==========================  ==========================  ===================================
slow, 1.08 V      0.63 (``cap_data0[0]``)     0.84 (``cap_data2[3]``)     sign-off of the top at e415cfe
typical, 1.20 V   2.30                        0.83 (``cap_data2[3]``)     sign-off of the top at e415cfe
fast, 1.32 V      3.22                        0.88                        sign-off of the top at e415cfe
================  ==========================  ==========================  ===================================

These margins are at the partition's pins against its timing model, with
0.6 ns of setup and 0.05 ns of hold uncertainty on the capture clock. Flat
timing across the hierarchy passed on the same layout. The setup check spans
half a capture period, so a high or low phase shorter than 10 ns comes
straight off the setup margin. A difference in board delay between a
``cap_clk`` and its data lines comes off one margin or the other.

Each pin takes one edge per capture cycle (50 M edges/s). Its capture FIFO
takes 252 words and keeps its last four entries for restart markers, so a
burst of 256 edges at the full rate is never lost while the merge drains the
pin. Over all eight pins the sustained input must stay at or below
137.5 M edges/s, 17.2 M/s per pin on average. A word that finds 252 words in
its FIFO is dropped and counted in the group's ``OVERFLOW_COUNT``.

Stop and restart
~~~~~~~~~~~~~~~~

A capture clock may stop and restart while the other groups run. The front
end keeps to the rules below, and within them no edge is lost, duplicated or
misordered across a stop and restart, every run is timed with its own
anchor, and the restarted group is out of reset within 4 of its own capture
cycles.

==========================================  ====================================================
Rule                                        Value
==========================================  ====================================================
length of a stop                            at least 32 core cycles (232.7 ns),
                                            measured from the last ``cap_clk`` edge
                                            of either polarity to the first edge
                                            of the restart
quiet cycles                                no edge (valid 0) in the first four capture cycles
                                            after a start or restart, nor in the last four
                                            before a stop
length of a run that carries an edge        at least 9 capture cycles
start by ``CTRL.group_enable``, clock runs  no edge from bit 55 of the ``CTRL`` write until
                                            9 capture cycles after it
starts and restarts of one group            at most four within any 3,000 core cycles (21.8 us)
==========================================  ====================================================

The top calls a capture clock stopped when the group's activity toggle has
not changed for 5 core cycles (36.4 ns), and running again at its first
change. A stop empties no FIFO and does not reset the coarse count, so edges
written before the stop drain with their own times. The capture side leaves
its reset at the third rising edge after a restart, and the group accepts
edges from its fifth capture cycle. A group that starts more than four times
within 3,000 core cycles overruns its anchor queue (see "Known limitations").

The stop and restart simulation on the final netlists of the top laid out
at e415cfe made 200 stops with none lost, duplicated or misordered, in
47,842 core cycles. It keeps to the rule of four starts in 3,000 core cycles
and restarts groups 14 times while they still drain. Every restart that it
measured was within 4 capture cycles. One restart could not be measured,
because it came during the all-pin burst at the end and the result bank
dropped the records of its first edges, so only the edge counts cover it
(run record *Stop and restart on the final netlists*).

Capture clock accuracy and period trim
--------------------------------------

Each group's time is its own capture count times its ``PERIOD`` register, so
a capture clock that runs off its register drifts against chip time and the
other groups. The capture clocks are taken to be within 100 ppm of 50 MHz and
to wander by at most 1 ppm per second. The FIFO depth allows a lag of 1 us
of each group against chip time (2 us between two groups), and software holds
it by trimming each running group's ``PERIOD``. Chip time counts
``CHIP_STEP`` per core cycle (reset value 7272.7273 ps), so after the trim
every time is as accurate as the frequency of ``core_clk``.

A write of ``SNAPSHOT`` takes chip time and the published count of every group
at one ``core_clk`` edge. With the group's time base in use (``ANCHOR``,
``ANCHOR_FRACTION`` and ``BASE_COUNT``), its time at the published count k
is ``T = A256 / 256 + (k - k0) x PERIOD / 256``. The published count lies
3 to 4 capture cycles behind the cycle in progress, so the lag L is T plus
3.5 capture periods, minus chip time. The count stands still in the capture
reset, so the procedure starts again after each start or restart. The
procedure is:

1. Take snapshots 1 ms, 10 ms and 100 ms after the group's start, and every
   100 ms after that.
2. At each snapshot, compute the true period p = (c2 - c1) / (k2 - k1) from
   the last two snapshots (chip times c, counts k), and the lag L.
3. Write ``PERIOD = round(256 x (p - L / n))``, where n is the number of
   capture cycles to the next snapshot.

At 100 ppm the lag is then at most 100 ns at 1 ms and 360 ns by 10 ms and
by 100 ms. From then on it grows by at most 70 ns per 100 ms interval
before each trim pulls it back. A group left untrimmed at 100 ppm passes the
1 us budget after 10 ms.

A ``PERIOD`` write to a running group takes effect three counts after the
published count, without a step in time. While the change is pending the
group's ``STATUS[3]`` is set, and a further ``PERIOD`` write is refused with
an error status. A write to a group that has stopped but is not yet gated
stays pending until its next restart, so software trims only running
groups. ``BIN`` is applied to each word as it is normalized, so it should be
changed only while the group is disabled, or stopped and drained. The alignment between groups
after a start is known to about one core cycle (7.3 ns), and ``OFFSET[g]``
lets software calibrate it. The *Interface specification*, section "Drift
and period trim", gives the rules in full.

In the sign-off of the top laid out at e415cfe the bench's ``align`` run, which takes snapshots 40,
140 and 300 us after a group starts and trims its ``PERIOD`` while it runs,
passed on the final netlist without cell delays. The procedure at its own
intervals of milliseconds has not been run on a netlist.

Result port
-----------

The result port on the east edge sends 64-bit records to the FPGA as bytes
on ``res_data[7:0]`` with ``res_valid``, on the forwarded clock ``res_clk``.
``res_clk`` is ``core_clk`` / 2 (68.75 MHz) and is driven from a
``core_clk`` falling-edge register beside the data registers. The data
change 3.64 ns after each rising edge of ``res_clk``, and the FPGA samples on
the rising edge. It needs 6.0 ns of setup and 1.0 ns of hold at its pins.

Sign-off times ``res_data`` and ``res_valid`` against ``res_clk`` at the
chip's pins, with output delays of 6.0 and -1.0 ns and 5 pF on every pin.

================  ===========================  ===========================  ===================================
Result port       Setup margin (ns)            Hold margin (ns)             Run
================  ===========================  ===========================  ===================================
slow, 1.08 V      4.36 (``res_data[7]``)       1.32 (``res_data[3]``)       sign-off of the top at e415cfe
typical, 1.20 V   4.43                         1.56                         sign-off of the top at e415cfe
fast, 1.32 V      4.38                         1.81                         sign-off of the top at e415cfe
================  ===========================  ===========================  ===================================

Because the FPGA's requirement is applied at the chip's pins, any difference
in board delay between ``res_clk`` and a data line comes off these margins,
while a delay common to all of them cancels. ``res_clk`` rises at a falling
edge of ``core_clk``, so a duty cycle of ``core_clk`` away from 50% moves it
against the data, adding to one margin what it takes from the other.

Each record leaves as eight bytes, most significant first, one byte per
``res_clk`` cycle with ``res_valid`` high. The bytes of a bank follow each
other with no gap, and 2 idle ``res_clk`` cycles separate banks. The port
carries one record per 16 core cycles (8.6 M records/s). Records made faster
than that wait in a queue of 16 records and two banks of 256, and those that
find no room are dropped and counted in ``DROP_QUEUE`` and ``DROP_BANK``.
The record fields are in the *Interface specification*, section "Records".

Group enable, disable and reset
-------------------------------

A group is enabled by setting its bit in ``CTRL.group_enable``. It starts at
once if its capture clock runs, or else when the clock starts, and the stop
and restart rules above apply from that start. The group's registers run on
the ungated ``core_clk`` and can be written and read at any time after
the chip reset, whether the group runs, is stopped or is disabled. They keep
their values across stops, restarts and group resets, and only the chip
reset clears them, so ``PERIOD``, ``BIN`` and the width limits are best
written before the group is enabled.

Clearing the bit disables the group. Its capture reset is asserted, and the
words already in its FIFOs drain with their times, together with those that
the front end sends until the reset reaches the capture side (*Interface
specification*, section "Start, stop and restart"). Once the group has
drained, the top asserts its group reset and gates its core-side clock, which
the top's ``STATUS`` shows as drained and gated. Only the chip reset clears the FIFO pointers and the coarse count, so
a disable and enable leaves the FIFOs empty and replays nothing. The capture
clock may keep running while the group is disabled.

The card makes only the chip reset. The top makes the other two from the
enable bits and the capture clocks.

================  =================  ===========================================  ==========================
Reset             Made by            Clears                                       Minimum length
================  =================  ===========================================  ==========================
chip reset        ``rst_n`` pin      everything, registers included               8 ``core_clk`` cycles
group reset       the top            one group's core side, not its registers     4 ``core_clk`` cycles
capture reset     the top            one group's capture pipeline                 8 ``core_clk`` cycles
================  =================  ===========================================  ==========================

Test mode and scan
------------------

The chip has two modes, functional and scan shift, and only these are
constrained and signed off. A capture cycle in test mode is not timed. In
shift the ``core_clk`` pad carries a 25 MHz scan clock (40 ns), which replaces
every capture clock and ``res_clk`` through clock muxes, and the group clock
gates are transparent.

.. list-table:: Pins in shift
   :header-rows: 1
   :widths: 40 60

   * - Pin
     - In shift
   * - ``test_mode``
     - held at 1
   * - ``scan_en``
     - held at 1
   * - ``rst_n``
     - held at 1, since every reset comes from it
   * - ``core_clk``
     - scan clock, 25 MHz
   * - ``scan_in[4:0]``
     - chain inputs
   * - ``scan_out[4:0]``
     - chain outputs, the only outputs compared
   * - ``cap_clk0`` to ``cap_clk3``, ``cap_data0`` to ``cap_data3``, SPI
       inputs
     - ignored
   * - ``res_clk``, ``res_data``, ``res_valid``, ``spi_miso``
     - undefined (``res_clk`` shows the first register of chain 4)

The tester changes ``scan_in`` within 10 ns after each rising edge of the
scan clock at the ``core_clk`` pin, and ``scan_out`` is valid from 10 ns
before the next rising edge until that edge. In the sign-off of the top laid
out at e415cfe the shift mode kept at least 9.46 ns of setup margin at
``scan_in``, 18.6 ns of setup margin and 2.74 ns of hold margin at
``scan_out``, over the three corners.

Each partition's chain passes its capture registers and then its core
registers, with a lockup latch between them. Chain 4 runs through the top's
own registers, falling-edge registers first, with a lockup latch where it
passes onto the ``res_clk`` branch. Every chain ends on a register with a
reset, so ``scan_out`` is known once the chip is out of reset in functional
mode.

=====  ===============  ================  ============  ===================================  ==============
Chain  Input            Output            Through       Scan flops, layout at bd4a4e3        Lockup latches
=====  ===============  ================  ============  ===================================  ==============
0      ``scan_in[0]``   ``scan_out[0]``   ``u_group0``  2,949                                1
1      ``scan_in[1]``   ``scan_out[1]``   ``u_group1``  2,949                                1
2      ``scan_in[2]``   ``scan_out[2]``   ``u_group2``  2,949                                1
3      ``scan_in[3]``   ``scan_out[3]``   ``u_group3``  2,949                                1
4      ``scan_in[4]``   ``scan_out[4]``   the top       8,579                                1
=====  ===============  ================  ============  ===================================  ==============

A chain takes one shift cycle per scan flop. The lengths are those of the
scan stages of the layout at bd4a4e3. The scan shift simulation last ran on
the final netlists of the top laid out at e415cfe, whose partition chains
held 2,942 flops, and it found all five chains whole.

In functional mode the scan inputs carry nothing, and the card should hold
them at a defined level.

Known limitations
-----------------

* A front end that starts a group more than four times within 3,000 core
  cycles overruns the anchor queue. The newest entry then serves two markers,
  so the older run is timed with the later proposal. Its edges stay in order,
  and the group's bit in ``STATUS[19:16]`` is set until the next chip reset.
* Group times stay aligned only while software trims ``PERIOD``. The chip
  measures and applies, but it does not trim by itself, and the trim has run
  on a netlist only at the bench's short intervals (up to 160 us).
* The 5 pF board load is above the output pads' own capacitance limit in the
  kit's Liberty (about 2.1 to 2.6 pF), though within their delay tables. The
  pad delays at 5 pF, and so the result port and MISO margins, are estimates,
  and the slew at the board pins is not judged. No board-level signal
  integrity analysis has been made.
* The supply sequence, the dynamic IR drop and the drop on IOVDD and IOVSS
  have not been analysed.
* A chip reset that starts with the reset synchronizer's last stage at 0
  gives the ``res_clk`` registers no reset edge, so they are clocked once
  inside every chip reset. The reset start check
  (``make check-four-state-start``) shows them at their reset values from
  that start state on the RTL, and no netlist simulation draws it.
