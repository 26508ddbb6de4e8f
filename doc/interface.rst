Interface specification
=======================

This document gives what roubaix-tia shows at its pins, at the ports of its
``tia_group`` partition and in its registers, fully enough to verify the chip
from. The plan (*roubaix-tia plan*) explains why the design is built this way.

Times and numbers
-----------------

Every time is a 40-bit count of picoseconds, taken modulo 2^40. Two times are
compared by the sign of their 40-bit difference, so ``a`` is earlier than
``b`` when ``(b - a) mod 2^40`` lies in 1 to 2^39 - 1. A stored time that chip
time has passed by 2^38 ps or more is treated as absent (its valid bit falls).

Edges are ordered by the key (time, group, pin), compared in that order. Group
is 0 to 3 and pin is 0 or 1 within its group. The chip pin number is
``2 x group + pin`` (0 to 7).

Period and bin registers are unsigned fixed point with 8 fraction bits (units
of 1/256 ps).

Chip time counts ``CHIP_STEP`` per core cycle, in units of 1/65536 ps. It
is 0 at the fourth rising edge of ``core_clk`` after ``rst_n`` rises, when
the chip reset synchronizer releases, and grows by ``CHIP_STEP`` at each edge
after that. Chip time keeps its 16 fraction bits internally, and every
reading and every anchor uses its 40-bit integer part. The reset value of
``CHIP_STEP``, 476,625,455, is 7272.7273 ps, so chip time is within
0.002 ppm of the core clock's own time.

Chip pins
---------

========================  =========  ==========================================================
Port                      Direction  Function
========================  =========  ==========================================================
``core_clk``              in         core clock, 137.5 MHz (7.272 ns)
``rst_n``                 in         chip reset, active low, asynchronous assertion
``cap_clk0`` .. ``3``     in         capture clock of group 0 to 3, 50 MHz, may stop at any time
``cap_data0`` .. ``3``    in         DDR event data of group 0 to 3, 8 bits
``res_clk``               out        forwarded result clock, ``core_clk`` / 2
``res_data[7:0]``         out        result byte
``res_valid``             out        result byte valid
``spi_sclk``              in         SPI clock, mode 0, up to 10 MHz
``spi_cs_n``              in         SPI chip select, active low
``spi_mosi``              in         SPI data in
``spi_miso``              out        SPI data out, driven low from at most three ``core_clk`` edges after ``spi_cs_n`` rises
``test_mode``             in         1 in scan modes, 0 in functional mode
``scan_en``               in         scan shift enable
``scan_in[4:0]``          in         scan chain inputs (chain 0 to 3 through group 0 to 3, chain 4 through the top)
``scan_out[4:0]``         out        scan chain outputs
========================  =========  ==========================================================

In functional mode ``test_mode`` and ``scan_en`` are 0.

During scan shift ``test_mode`` and ``scan_en`` are 1 and only
``scan_out[4:0]`` carry defined values. The other outputs (``res_clk``,
``res_data``, ``res_valid``, ``spi_miso``) are undefined and are not compared
by the tester, and the functional inputs (``cap_data0`` to ``cap_data3`` and the SPI
inputs) are ignored.

Capture port
------------

Each group has one capture clock and eight data pads. The front end launches
one 8-bit event word at each edge of ``cap_clk``, and the data change 1.0 to
4.5 ns after the edge. The word launched at the rising edge that starts
capture cycle *k* is pin 0's event of cycle *k*. The word launched at the
falling edge in the middle of cycle *k* is pin 1's event of cycle *k*.

====  ==========  ===========================================
Bit   Name        Meaning
====  ==========  ===========================================
7     valid       1 for an edge, 0 for no edge in this cycle
6     polarity    1 for a rising edge of the pin, 0 for falling
5:0   fine        interpolator code, 0 to 63
====  ==========  ===========================================

A word with valid 0 is ignored whatever its other bits hold. The time of an
edge of cycle *k* is

``t = floor((A256 + (k - k0) x PERIOD + fine x BIN) / 256) mod 2^40``

where ``k0`` is the pin's base count and ``A256`` its anchor in units of
1/256 ps. A restart marker sets ``k0`` to the group's marker cycle and
``A256`` to 256 times the anchor ``A`` of that start or restart (section
"Start, stop and restart"). A change of ``PERIOD`` while the group runs
moves both to a later count without a step in time (section "Drift and
period trim"). Counts are 48 bits wide on the core side, so the product is
continuous across every wrap of the count.

The marker cycle ``k0`` starts at the third rising edge of ``cap_clk`` after
a start or restart: the capture side leaves reset through two synchronizer
stages and one register stage. The front end sends no edge in
the first four capture cycles after a restart nor in the last four before a
stop, so the first edge that counts is in cycle ``k0 + 2``. A group accepts
edges from its fifth capture cycle after a restart.

``BIN`` is applied to each word as it is normalized, so it should be changed
only while the group is disabled, or stopped and drained. ``PERIOD`` may be
written at any time (section "Drift and period trim").

Each pin can take one edge per capture cycle (50 M edges/s). Its capture FIFO
has 256 entries. Words fill at most 252 of them, and the last four are kept
for restart markers, so a marker never waits for room while the group's
anchor queue has room. A burst of 256 edges at the full rate is therefore
never lost as long as the merge takes four of its words while it lasts. A
word that finds 252 entries in use is dropped, counted in the group's
``OVERFLOW_COUNT`` and flagged in its ``STATUS``.

Start, stop and restart
-----------------------

A group is started by setting its bit in ``CTRL.group_enable`` while its
capture clock runs, or by starting its capture clock once the bit is set. The
top calls a capture clock stopped when the group's activity toggle has not
changed for 5 core cycles, and running again at its first change. At each
start or restart the top proposes an anchor, the latest of:

* chip time when the start is seen, plus a fixed lead to the marker cycle
  ``k0``, plus the group's ``OFFSET``,
* the last released edge time plus 1 ps, while that time is valid,
* the latest of the group's edges still waiting in the top's buffer, plus
  1 ps, while the group still has a bound,
* the group's bound in the merge while the proposal is built (below), plus
  1 ps.

For a start by the capture clock, chip time is taken one core cycle before
the cycle in which the top first sees the activity toggle change, and the
lead is 36,372 ps. The toggle flips at the first rising edge of every run and
is seen about 11 ns later, and ``k0`` follows that edge by two capture
periods. For a start by ``CTRL.group_enable`` while the clock runs, the top
releases the capture reset at once and waits until it sees the run's marker
counted on ``marker_gray``, because the release can reach the capture clock at
any phase. Chip time is then taken two core cycles before that, and the lead
is -36,356 ps, since the marker is written at the second rising edge after
``k0``. The leads hold for the nominal ``CHIP_STEP``. Each is about five core
cycles, so a ``CHIP_STEP`` that is d ps per core cycle off the ``core_clk``
period moves the anchor by 5 x d ps. The alignment of about one core cycle
holds while ``CHIP_STEP`` stays within 200 ps per core cycle (13,107,200 in
its units) of the period. ``ANCHOR[g]`` reads the proposal of the latest
start, and while a start's proposal is built, the chip time plus ``OFFSET``
taken for it.

The merge keeps releasing edges while a proposal is built. From each start
until 64 core cycles after its proposal is queued, the merge bounds the group
by the chip time plus ``OFFSET`` taken for the start (at the request, for a
start by ``CTRL.group_enable``) until the proposal is queued, and by the
proposal from then on. A group that starts from the gated or reset state has
no edge left from before the start, and its watermark from then is stale, so
this is its only bound, and the group joins the merge's watermarks only once
the bound is in force. A group that still has its bound is bounded by the
earlier of this and its watermark, because that watermark can lie above the
new run's edges while edges of the run before still wait. A start that comes
while an earlier start's bound is in force keeps that bound. The proposal
takes the last released time once the bound is in force, so every edge that
the merge releases meanwhile lies below the proposal.

For a start by ``CTRL.group_enable`` while the clock runs, the front end sends
no edge from bit 55 of the ``CTRL`` write until 9 capture cycles after it.
Words before the marker cycle are dropped without a count.

A group can be disabled at any time, also while its capture clock runs and
its pins send, and the front end keeps no quiet cycles before a disable. The
capture reset then stops the capture side at a capture cycle that depends on
the clock's phase. Every word of a capture cycle that begins up to 35 ns
after the rising edge of ``spi_sclk`` that samples bit 55 of the ``CTRL``
write is written, and no word of a cycle that begins more than 70 ns after
it. In between, the words are written up to some cycle and none after it.
The words written drain with their times like any others, while the edges
of the other groups keep leaving. The group is then drained, gated and out
of the merge, which ``STATUS`` shows.

Each start's proposal waits in a queue of four entries per group in the top
until its restart marker is decided, so a restart that comes while the group
still drains never changes the anchor of an earlier run. The capture side
numbers its restart markers modulo 8, from 1 after the chip reset (no other
reset touches the number), and reports the count of markers written on
``marker_gray``. A start by the capture clock enters its proposal under the
number that its marker will carry, one more than the count of markers
written, which the top takes six core cycles after it sees the clock
running. A run whose clock stopped in one of the two cycles before its
marker was due writes that marker, with its own count and number, at the
first or second edge of the next run, and the count taken then includes it.
A start by ``CTRL.group_enable`` enters its proposal under the number of the
marker that it waited for. When the newest entry already has the number, the start before
it wrote no marker (its run ended before its marker cycle, or the group was
disabled first), and the new proposal replaces it. The head entry's proposal
and number are shown on ``anchor_time`` and ``anchor_number``, and the
partition reports each decision on ``anchor_taken``, which moves the queue
on. An entry serves the markers from the one after the previous entry's
number, or after the marker last taken, up to its own number. So a marker
that no start counted, left by a start by ``CTRL.group_enable`` whose clock
stopped before its marker cycle, is timed with the next start's proposal.
While the group is disabled, a marker that no entry covers gets a proposal
of chip time plus ``OFFSET`` of its own, so that it drains. That proposal is
no start, so an enable that lands while it is built makes its start once it
is queued. A marker counted in the first six core cycles after the clock is
seen running is one that the run before left, so a start by
``CTRL.group_enable`` that waits meanwhile waits on for the run's own marker,
and its entry covers both. An empty queue
keeps showing the number of the marker last taken, which no waiting marker
carries, so a marker that reaches its normalizer before its start has
entered the queue waits for it. The queue is emptied while the group reset
is asserted, and its head goes back to the marker last taken, since an
entry left then belongs to a run that wrote no marker.

The partition then settles the anchor ``A`` itself. Each pin holds its restart
marker at the entry of its normalizer until both pins have reached their
markers, nothing of either pin is still being normalized, and the markers'
number equals ``anchor_number``. ``A`` is then the later of the proposal and
the group's floor. The floor is the latest edge time
that either pin normalized since the previous marker, plus 1 ps, or the
previous anchor in use when there was no such edge. The floor counts only
while the group's core clock has not been gated since the previous marker
(and not at the first start after a group reset), because a gated group has
sent every earlier edge to the top, where the proposal already covers it. Both markers load the same ``A``, and the group register
``ANCHOR`` reads it. While one pin holds its marker, the other pin's edges from
before the restart leave without waiting for it, since every edge after the
marker is later than all of them.

So no edge of the restarted group sorts before an edge that was released, is
waiting in the top or is still inside the partition. This holds even when
the group's own time ran ahead of chip time by more than the stop (a
``PERIOD`` above the capture clock's true period, or drift). The
alignment between groups after a start is known to about one core cycle
(7.3 ns), and ``OFFSET`` lets software calibrate it.

A stop never empties the FIFOs and never resets the coarse count. Edges
written before the stop keep their times and drain through the merge under
the group's frozen bound. Once the group has drained, its bound is removed
and its core-side clock is gated until the capture clock runs again.

The front end keeps to three rules. A stop lasts at least 32 core cycles,
measured from the last ``cap_clk`` edge of either polarity to the first edge
of the restart. A run that carries an edge lasts at least 9 capture cycles,
since the first four and the last four are quiet. A group starts or restarts
at most four times within any 3,000 core cycles (21.8 us). Within these
rules edges are never lost, duplicated or reordered across a stop and
restart, every run is timed with its own anchor, and the restarted group is
out of reset within 4 of its own capture cycles.

The four entries follow from the longest drain. A proposal waits until every
word written ahead of its markers has been normalized. Ahead of them can be
the group's own two FIFOs (512 words), older words of the other six FIFOs
that sort first (1,536), the top's buffers (32), the pipelines (about 30) and
up to about 280 later edges of a group that leads by the drift budget of
2 us. The merge releases one edge per core cycle while they wait, so the
longest drain is about 2,450 core cycles, and at most four starts fall within it. Marker numbers
run modulo 8, twice the depth, so no two waiting entries share a number.

A start that finds the queue full is still taken. Its proposal replaces the
newest entry's, which then serves that entry's marker and the new one, so the
older run is timed with the later proposal (and kept in order by the floor),
and the group's bit in ``STATUS[19:16]`` is set until the next chip reset.

Drift and period trim
---------------------

Each group's time is its own count times its ``PERIOD`` register, so a
capture clock that runs off its register drifts against chip time and the
other groups. A group that lags by L holds back the later edges of the
others, and a pin that sends at rate r keeps r x L more words in its FIFO
(50 words at 50 M/s and 1 us). With all eight pins bursting 256 edges
together a FIFO peaks at about 168 words, so the budget is a lag of 1 us of
each group against chip time, or 2 us between two groups. The capture clocks
are taken to be within 100 ppm of nominal and to wander by at most 1 ppm per
second, and software trims each running group's ``PERIOD`` to hold it.

A write of ``SNAPSHOT`` takes chip time (``SNAP_TIME``) and the 48-bit
published count k of every group (``SNAP_COUNT``) at one ``core_clk`` edge.
With the group's time base in use (``ANCHOR``, ``ANCHOR_FRACTION`` and
``BASE_COUNT``), the group's time at the published count is
``T = A256 / 256 + (k - k0) x PERIOD / 256``. While the group runs, the
published count lies 3 to 4 capture cycles behind the cycle in progress (one
capture cycle of publishing after the write pointer, and the two-flop
synchronizer), so its lag L is T plus 3.5 capture periods, minus chip time
(``L = T + 3.5 x PERIOD / 256 - SNAP_TIME``). The count advances only outside
the capture reset, so the true period p is taken from two snapshots of one
run, and the procedure starts again after each start or restart. The
procedure is:

1. Take snapshots 1 ms, 10 ms and 100 ms after the group's start, and every
   100 ms after that.
2. At each snapshot, compute the true period p = (c2 - c1) / (k2 - k1) from
   the last two snapshots (chip times c, counts k) and the lag L.
3. Write ``PERIOD = round(256 x (p - L / n))``, where n is the number of
   capture cycles to the next snapshot, so that the lag returns toward zero
   over the next interval.

The count's step of one capture cycle, plus up to one cycle of synchronizer
phase, limits p to about 40 ppm at 1 ms, 4 ppm at 10 ms and 0.4 ppm at
100 ms. At 100 ppm the lag is then at most 100 ns at 1 ms, 360 ns by 10 ms
and 360 ns by 100 ms, and from then on it grows by at most 70 ns per interval
(0.4 ppm of measurement, 0.2 ppm of ``PERIOD`` resolution and 0.1 ppm of
wander) before each trim pulls it back. A group that has just started or
restarted is measured like any other, since its anchor can lie after chip
time by way of the floor.

A ``PERIOD`` write while the group runs takes effect at the switch count
C_s = published count + 3. No word or bound token of that count has been
normalized yet, since a word's coarse field is at most 2 above the published
count. When each pin first reaches a word or bound token of count C_s or
later, it moves its time base to ``k0 = C_s`` and
``A256 = A256 + (C_s - k0) x PERIOD_old``, and the words and bound tokens
from there on use the new ``PERIOD``. Both pins move at the same count from
the same base, so they keep one time base, and time is continuous at C_s.
Consecutive edges of a pin keep their order, because ``fine x BIN`` (at most
63 x 312.5 ps) is below the period. While a change is pending in either pin,
``STATUS[3]`` is set and a further ``PERIOD`` write is refused with an error
status and no effect. A run takes the ``PERIOD`` that is held when its
markers are decided, so a run whose markers are decided after the write
starts with the new ``PERIOD``, and the change at C_s leaves its times as
they are. A write to a group that is gated or in group reset sets no
pending flag, and the next marker takes the value written last. Such a write
is refused only while a change written before the gating is still pending. A
write to a group that has stopped but is not yet gated, or that is disabled
but still drains, leaves ``STATUS[3]`` set until its next marker or its group
reset, and further writes are refused until then, so software trims only
running groups. Bound tokens of the two counts below C_s can follow the
rebase, since a word can lead the published count by 2, and they take the
new base. Their times lie below the rebase token's, so they remain lower
bounds on the pin's later edges.

Edge stream and merge
---------------------

Edges of all eight pins are released one per core cycle in the order of
their keys (time, group, pin). A group's bound in the merge is the head of
its buffer in the top while the buffer holds an edge, and its ``wm_time``
while the buffer is empty (the partition sends in order). An edge is released only when no edge with a
smaller key can still arrive. While every enabled and running group has an
edge waiting, one edge leaves the merge in every core cycle.

A released edge goes, in this order, to the trace (when ``CTRL.trace`` is
set), the pulse-width result (when its width flags are set and
``CTRL.width_records`` is set) and the window array (when
``CTRL.window_records`` is set).

Pulse width
-----------

Each pin compares every edge with its previous edge of the opposite
polarity. The time between them is the width of the high (rise then fall)
or low (fall then rise) pulse that the edge ends.

========  ===============================================================
Flag      Set when
========  ===============================================================
short     ``WIDTH_MIN`` is not 0 and the width is less than ``WIDTH_MIN``
long      ``WIDTH_MAX`` is not 0 and the width is more than ``WIDTH_MAX``
========  ===============================================================

No flag is set when the previous edge has the same polarity or when there is
no previous edge since the group's latest start. Once the group's own time
has passed the previous edge by 2^38 ps, the width counts as longer than any
``WIDTH_MAX``: the pulse that the next edge of the opposite polarity ends is
flagged long (when ``WIDTH_MAX`` is not 0) and never short, however small the
40-bit difference of the two times. So a level held for 1.1 s, or for
2^40 ps plus 1 ns, is reported as long.

Windows
-------

Each pin *p* has a reference pin ``REF`` and ``WINDOWS_PER_PIN`` windows
(2 in this chip). Each window has an enable, a kind (setup or hold), a set
of own polarities, a set of reference polarities and a bound in ps. The
array keeps, for each pin, the time of its last rising and its last falling
edge, each with a valid bit.

* A hold window of pin *p* is checked when an edge of *p* with an own
  polarity arrives. Its distance is that edge's time minus the last edge of
  ``REF`` with a reference polarity.
* A setup window of pin *p* is checked when an edge of ``REF`` with a
  reference polarity arrives. Its distance is that edge's time minus the
  last edge of *p* with an own polarity.
* Where both polarities are selected, the later of the two stored edges is
  used. A window whose stored edge is not valid is not checked.
* The window is violated when the distance is less than its bound.
* At a distance of zero (two edges with equal times) both kinds are checked
  on the second of the two edges, whichever pin it is on.
* A pin that is its own reference is checked against its stored edges from
  before the arriving edge.

The checks of one arriving edge run against the stored edges as they stood
before it, and the edge is stored afterwards. A pin that is its own
reference makes one window record per edge, with the setup bit 0. Where
both polarities are selected, the pin's last stored edge is used, which in
a time-ordered stream is the later one. ``CTRL.window_records`` stops only
the records: released edges still update the stored times. The valid bit
of a stored time falls once chip time has passed it by 2^38 ps, and at the
latest by 1.5 x 2^38 ps, since only the top bits of chip time are compared.
A change of window registers during traffic may meet an edge already in the
array's three-cycle pipeline with part old and part new settings.

Records
-------

Every record is 64 bits.

=======  ====================================================================
Bits     Field
=======  ====================================================================
63:62    kind: 0 window, 1 pulse width, 2 trace
61:59    chip pin checked (window) or pin of the edge (pulse width, trace)
58       polarity of the arriving edge
57       window: 1 when the arriving edge is the reference pin's (a setup check)
56:51    window: violated windows, bit *w* for window *w*
50:49    pulse width and trace: flags long and short
48:40    0
39:0     time of the arriving edge
=======  ====================================================================

Bits that the table does not define for a record's kind are 0.

One released edge can make one trace record, one pulse-width record, one
window record for its own pin (hold windows) and one window record for each
pin whose reference it is (setup windows), in this order, with the setup
records in rising pin order. Every record of one released edge leaves before
any record of the next. A window record is made only when at least one
window is violated. When the two edges of a tie are both checked, the
record of the second edge holds both kinds for its pin, and the setup bit
tells which edge arrived.

Records enter a queue of 16 records, and the record writer takes one record
from the queue in every core cycle into the active bank. The record that
leaves the queue in a cycle frees its place for that cycle's arrivals, and an
edge whose records don't all fit keeps its first records, in order, and
loses the rest. A record that finds
the queue full is dropped and counted in ``DROP_QUEUE``. A record that finds
the active bank full while the other bank is still being sent is dropped and
counted in ``DROP_BANK``.

Record banks and result port
----------------------------

There are two banks of 256 records. The writer fills the active bank from
address 0. When the result port is idle and the active bank holds at least
one record, the banks swap: the filled bank is sent and the other becomes
active and empty. At low rates a bank can therefore carry a single record.
Records leave in the order in which they were made, with 2 idle
``res_clk`` cycles between banks.

The result port sends each record as eight bytes, most significant first,
one byte per ``res_clk`` cycle, with ``res_valid`` high. The bytes of a bank
follow each other with no gap, so the sustained rate is one record per 16
core cycles (8.6 M records/s). The data change 3.64 ns after the rising edge
of ``res_clk``, and the receiver samples on the rising edge of ``res_clk``.

SPI
---

SPI is mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and
``spi_miso`` changes after its falling edge. ``spi_sclk`` is low while
``spi_cs_n`` is high. ``spi_cs_n`` stays high for at least 50 ns between
frames, falls at least 50 ns before the first rising edge of ``spi_sclk`` and
rises at least 50 ns after its last falling edge, because the three inputs
are sampled on ``core_clk`` through two-flop synchronizers. A frame is 64
bits, most significant bit first:

=========  =============================================================
Bits       Content
=========  =============================================================
0          1 for a write, 0 for a read
1:2        0
3:15       address, 13 bits
16:23      turnaround (``spi_mosi`` ignored, ``spi_miso`` 0)
24:55      data: written from ``spi_mosi`` or read on ``spi_miso``
56:63      status on ``spi_miso``: ``1010 000e``, where e is 1 on an error
=========  =============================================================

A read is issued once bit 15 has been sampled. A write is made once bit 55
has been sampled, and a frame cut short by ``spi_cs_n`` rising before bit 55
has been sampled performs no write.
Status e is 1 when the address is unused, when a group returns
``cfg_err``, or when a group does not answer within 64 core cycles. For a
read the status belongs to that read. For a write it belongs to the write
of the same frame.

Address bit 12 selects the space: 0 for the top's registers (address bits
9:0), 1 for a group (bits 11:10 give the group and bits 9:0 its register).
Top addresses with bits 11:10 not 00 are unused and give the error status.

Top registers
-------------

===========  ======================  ====  ============  =========================================================
Address      Name                    Type  Reset         Content
===========  ======================  ====  ============  =========================================================
0x000        ``ID``                  ro    0x52544941    chip identifier
0x001        ``CTRL``                rw    0x00000060    [3:0] group_enable, [4] trace, [5] width_records, [6] window_records
0x002        ``STATUS``              ro    0             [3:0] running (the group's capture clock is running as the top sees it, whether or not the group is enabled), [7:4] merged, [11:8] gated, [15:12] drained, [19:16] anchor queue overrun seen
0x003        ``CHIP_TIME_LO``        ro    0             chip time [31:0]; a read latches [39:32] into ``CHIP_TIME_HI``
0x004        ``CHIP_TIME_HI``        ro    0             [7:0] chip time [39:32] as latched
0x005        ``CHIP_STEP``           rw    476625455     [31:0] added to chip time per core cycle, in 1/65536 ps
0x006        ``EDGE_COUNT``          ro    0             edges released, modulo 2^32
0x007        ``RECORD_COUNT``        ro    0             records written into the banks, modulo 2^32
0x008        ``DROP_QUEUE``          ro    0             records dropped at a full queue
0x009        ``DROP_BANK``           ro    0             records dropped at full banks
0x00A        ``RESTART_COUNT``       ro    0             [8g+7:8g] starts and restarts of group g, modulo 256
0x00B        ``SNAPSHOT``            wo    n/a           any write copies EDGE_COUNT, the core cycle count, chip time and each group's count
0x00C        ``SNAP_EDGES``          ro    0             EDGE_COUNT at the last snapshot
0x00D        ``SNAP_CYCLES``         ro    0             core cycles from the edge at which chip time is 0, taken at the write together with ``SNAP_EDGES``, two core cycles before ``SNAP_TIME`` and ``SNAP_COUNT``, modulo 2^32
0x00E        ``SNAP_TIME_LO``        ro    0             chip time [31:0] at the last snapshot
0x00F        ``SNAP_TIME_HI``        ro    0             [7:0] chip time [39:32] at the last snapshot
0x010 + g    ``OFFSET[g]``           rw    0             signed ps added to chip time in group g's anchor
0x014 + 2g   ``ANCHOR_LO[g]``        ro    0             proposed anchor [31:0] of group g's latest start, its base while it is built
0x015 + 2g   ``ANCHOR_HI[g]``        ro    0             [7:0] anchor [39:32]
0x100 + 16p  ``REF[p]``              rw    p xor 1       [2:0] reference pin of chip pin p
0x101 + 16p  ``WINDOW_CTRL[p][w]``   rw    0             at +2w: [0] enable, [1] kind (0 setup, 1 hold), [3:2] own polarities, [5:4] reference polarities
0x102 + 16p  ``WINDOW_BOUND[p][w]``  rw    0             at +2w: [23:0] bound in ps
===========  ======================  ====  ============  =========================================================

In a polarity set, the lower bit selects rising edges and the upper bit
falling edges. Windows beyond ``WINDOWS_PER_PIN`` read 0 and ignore writes.
Any other address gives the error status.

Group registers
---------------

===========  ======================  =====  ============  =========================================================
Address      Name                    Type   Reset         Content
===========  ======================  =====  ============  =========================================================
0x000        ``PERIOD``              rw     0x4E2000      [23:0] capture period, 20000.0 ps
0x001        ``BIN``                 rw     0x013880      [23:0] fine bin size, 312.5 ps
0x002        ``WIDTH_MIN0``          rw     0             [31:0] pin 0 minimum width in ps, 0 disables
0x003        ``WIDTH_MAX0``          rw     0             [31:0] pin 0 maximum width in ps, 0 disables
0x004        ``WIDTH_MIN1``          rw     0             [31:0] pin 1 minimum width
0x005        ``WIDTH_MAX1``          rw     0             [31:0] pin 1 maximum width
0x006        ``STATUS``              r/w1c  0             [1:0] FIFO overflow seen (write 1 to clear), [2] drained, [3] period change pending
0x007        ``OVERFLOW_COUNT``      ro     0             [15:0] pin 0, [31:16] pin 1 words dropped, saturating
0x008        ``RING_INDEX``          ro     0             [7:0] pin 0, [15:8] pin 1: next ring entry to be written
0x009        ``EDGE_COUNT0``         ro     0             pin 0 edges normalized, modulo 2^32
0x00A        ``EDGE_COUNT1``         ro     0             pin 1 edges normalized, modulo 2^32
0x00B        ``RING_HIGH``           ro     0             [15:0] bits 47:32 of the last ring entry read
0x00C        ``ANCHOR_LO``           ro     0             anchor [31:0] in use, once both pins have taken it at a marker or a period change
0x00D        ``ANCHOR_HI``           ro     0             [7:0] anchor [39:32]
0x00E        ``SNAP_COUNT_LO``       ro     0             published count [31:0] at the last snapshot
0x00F        ``SNAP_COUNT_HI``       ro     0             [15:0] published count [47:32] at the last snapshot
0x010        ``ANCHOR_FRACTION``     ro     0             [7:0] fraction of the anchor in use, in 1/256 ps
0x011        ``BASE_COUNT_LO``       ro     0             base count k0 [31:0] in use
0x012        ``BASE_COUNT_HI``       ro     0             [15:0] base count k0 [47:32] in use
0x200        ``RING[pin][entry]``    ro     n/a           at 0x200 + 256 pin + entry: bits 31:0 of the entry
===========  ======================  =====  ============  =========================================================

A ring entry holds ``{1, polarity, short, long, 4'b0, time[39:0]}``. Each
pin writes its edges into its ring in order, from entry 0 after chip reset,
and wraps after 255. Group registers keep their values across stops,
restarts and group resets, and are cleared only by the chip reset.

Where requests meet
-------------------

* A ring read and an edge write to the same pin's history SRAM in one cycle:
  the read goes first and the write waits in a holding register for the
  next cycle. A read of the entry that is being written returns the old
  entry.
* A ring read while the group is gated or in group reset returns
  ``cfg_err`` (error status) and data 0. Every other group register can be
  read and written at any time after chip reset.
* A bank swap and the result port: a bank is swapped only when the port is
  idle, so a record is never sent twice or cut.
* ``SNAPSHOT`` and edge release in the same cycle: the snapshot holds the
  count before that cycle's release. Chip time and the four groups' counts
  are taken at the same ``core_clk`` edge. ``SNAP_CYCLES`` is taken at the
  write together with ``SNAP_EDGES``, two core cycles before ``SNAP_TIME``
  and ``SNAP_COUNT``.
* A ``PERIOD`` write while a period change is still pending in either pin
  of the group: the write is refused with ``cfg_err`` and has no effect.
* ``ANCHOR``, ``ANCHOR_FRACTION`` and ``BASE_COUNT`` show the time base in
  use once both pins have taken it, at a marker or at a period change. Read
  them while ``STATUS[3]`` is 0 and no restart is pending.
* A start and a decision of the same group in the same cycle: the decision
  moves the anchor queue on first, and the start is then entered.
* Ties in the merge: lower group first, then lower pin.
* Ties in the window array: see Windows.
* A full record queue, or full banks: the record is dropped and counted, as
  in Records.

Resets
------

========================  =================  ===========================================  ============================
Reset                     Source             Clears                                       Minimum length
========================  =================  ===========================================  ============================
chip reset                ``rst_n`` pin      everything, registers included               8 ``core_clk`` cycles
group reset               ``grp_rst_n``      one group's core side, not its registers     4 ``core_clk`` cycles
capture reset             ``cap_rst_n``      one group's capture pipeline                 8 ``core_clk`` cycles
========================  =================  ===========================================  ============================

The chip reset is asserted asynchronously and released through a
synchronizer on ``core_clk`` at the fourth rising edge after ``rst_n``
rises. The result clock divider leaves reset two edges earlier, so the
internal result clock rises once while the chip reset is still asserted, and
every ``res_clk`` register is clocked in reset whatever state the
synchronizer started in. The ``res_clk`` pin stays low until the reset ends.
No port accepts a transfer while the logic behind it is in reset: SPI frames
are ignored during the chip reset, and edges are not written while the
capture side is in reset. The SPI slave takes a frame only once it has seen
``spi_cs_n`` high after ``rst_n`` rose, so a frame that is still open when the
reset ends is ignored whole, and the first frame that begins after it is
taken. The group and capture resets are made by the top.
The capture reset is asserted at each stop and while a group is disabled,
and released while the capture clock is still stopped. The group reset is
asserted only while a group is disabled, once it has drained. The FIFO
pointers on both sides and the coarse count are cleared by the chip reset
alone, so a disable and enable leaves the FIFOs empty and replays nothing.
The coarse count advances only while the capture reset is released, so it
stands still for the first few capture cycles of each start and restart and
for as long as a group is disabled, even with its capture clock running. The
group reset clears each pin's time base, and words read after it are dropped
until the pin's next restart marker. The capture reset acts on the capture
pipeline as a synchronous clear behind its synchronizer, so a group disabled
while its capture clock runs never leaves a pointer or the coarse count half
updated.

``tia_group`` ports
-------------------

==================  =====  ====================================================
Port                Dir    Function
==================  =====  ====================================================
``cap_clk``         in     capture clock
``cap_data[7:0]``   in     DDR event data
``core_clk``        in     core clock, ungated
``core_clk_en``     in     enable of the partition's own core-side clock gate
``cfg_rst_n``       in     chip reset, synchronous to ``core_clk``
``grp_rst_n``       in     group reset of the core side
``cap_rst_n``       in     capture reset request, from a ``core_clk`` register
``ev_valid``        out    an edge is on ``ev_time``, ``ev_pin``, ``ev_pol``, ``ev_width``
``ev_credit``       in     one entry freed in the top's buffer for this group
``ev_time[39:0]``   out    edge time
``ev_pin``          out    pin within the group
``ev_pol``          out    edge polarity
``ev_width[1:0]``   out    [1] long, [0] short
``wm_time[39:0]``   out    lower bound on every edge not yet sent
``anchor_time``     in     40-bit proposal at the head of the group's anchor queue
``anchor_number``   in     [2:0] marker number of that proposal
``anchor_taken``    out    one-cycle pulse after each anchor decision
``marker_gray``     out    [2:0] Gray count of restart markers written, straight from ``cap_clk`` registers
``count_snapshot``  in     one-cycle pulse that copies the published count into ``SNAP_COUNT``
``cap_toggle``      out    activity toggle, straight from its ``cap_clk`` register
``drained``         out    FIFOs, pipelines and output registers empty
``st_overflow``     out    [1:0] FIFO overflow seen, per pin
``cfg_req``         in     one-cycle request, with ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
``cfg_ack``         out    one-cycle answer, with ``cfg_err`` and ``cfg_rdata``
``test_mode``       in     scan test mode
``scan_en``         in     scan shift enable
``scan_in``         in     scan chain input
``scan_out``        out    scan chain output
==================  =====  ====================================================

The partition sends one edge in each cycle in which it holds a credit. It
starts with 8 credits after a group reset, when the top's buffer for it is
emptied too. ``cfg_ack`` follows ``cfg_req`` within 32 core cycles: 2 cycles for a
register and 5 for a ring read. A write to a read-only address is
acknowledged with no effect, and an unused address answers ``cfg_err``.

