A disable while a pin sends, and both levels laid out again
===========================================================

A group disabled while its capture clock ran and one of its pins sent never
drained, and from then on the merge released no edge of any group. The
capture reset stops the coarse count one count above the last words
written. A pin with nothing pending is bounded by the published count minus
one at fine code 0, so a word of the other pin from the last counted cycle
with a higher fine code stayed later than that bound. The group merge sent
the word only once the idle pin's bound passed it, which never happened
while the group stayed disabled, so ``drained`` never rose and the top kept
the group's frozen watermark in the four-way merge. Stops do not show it,
because their four quiet capture cycles carry the count past the last
edge.

Fix
---

At bd4a4e3 the partition takes ``cap_rst_n`` through a two-flop synchronizer
on ``core_clk`` and counts how long the request has stood. After 24 core
cycles a pin with an idle FIFO and an empty normalizer is treated like a pin
that holds its restart marker, since its next word follows a marker. The
plan derives the 24 cycles from the slowest path from the request to the
last word's write pointer, 11 core cycles at the rated 20 ns capture clock.
The partition's SDC bounds the new crossing like its other synchronizers,
and sign-off lists it as a synchroniser.

The chip bench's ``test=resets`` run got the case ``disables_while_sending``
(ab52346), seven disables of group 2 while group 3 keeps sending. On the RTL
at 412ede8 it fails::

    ERROR at 572541.9 ns in resets: group 2 is not drained, gated and out of the merge 3053 core cycles after its disable: STATUS 030ff
    checkpoint disable while pin 1 sends at 652229.3 ns: 95 edges, 95 records made, 77 received, 18 dropped
    BENCH FAIL 10 errors in resets

On the mended RTL it passes at seed 8 and at the twelve other seeds tried,
and the twelve runs take 33.0 s together (32.5 s before). The last capture
cycle written began 21.8 to 42.6 ns after bit 55 of the ``CTRL`` write over
those seeds, inside the specification's window of 35 to 70 ns only at its
low end, so cycles beginning 45 to 70 ns after bit 55 were never written in
any run.

Layout
------

Both levels were laid out again from an empty build at 8 threads with
``make THREADS=8 tia_group-gds tia_group-views roubaix_tia-gds
roubaix_tia-views`` at bd4a4e3. The partition took 34 minutes. Its
sign-off at ab52346 (``signoff run`` without ``make signoff``, 4 threads)
passed every check but the record, which failed on the two exceptions of
the new synchronizer (27 against 25 recorded). Run again with ``--record``,
it gave ``SIGNOFF PASS tia_group: 29 passed`` and renewed the partition's
rows of ``runs/signoff.csv``. The project's
antenna check on its GDS found no net over the limit::

    setup/func/slow: +0.125 ns, hold/func/fast: +0.059 ns
    0 violations in 31 antenna rules
    ANTENNA GDS PASS

=========================================  ==============  ==============
Partition, slow, ``func``                  409f2b6         bd4a4e3
=========================================  ==============  ==============
setup, sign-off                            +0.230 ns       +0.125 ns
hold at fast, sign-off                     +0.052 ns       +0.059 ns
cells at the end                           36,105          36,136
antenna ratio in the GDS over 200          0 nets          0 nets
=========================================  ==============  ==============

The top with this partition reached global route at -0.531 ns. Its ECO
rounds read, extracted, at slow for setup and at fast for hold:

=========================================  ====================  ====================
Top, after the round                       409f2b6 and 888c9c9   bd4a4e3
=========================================  ====================  ====================
first ECO round                            -0.236 ns, +0.043 ns  -0.218 ns, +0.045 ns
second ECO round                           -0.219 ns, +0.059 ns  -0.169 ns, +0.060 ns
third ECO round                            -0.171 ns, +0.061 ns  -0.223 ns, +0.075 ns
``clock_skew``, four passes                +0.016 ns, +0.055 ns  -0.112 ns, +0.067 ns
=========================================  ====================  ====================

The top's layout ran to its GDS and views in 3 hours 45 minutes of stage time. Its
``clock_skew`` stage left group 1's ``proposal_time[39]`` short by 0.112 ns,
which the run record "The last setup miss of the top, held back by a scan
input" follows up.


Not done
--------

No sign-off of the top ran on this layout, since its setup miss was known
from the flow's own figures. The mutant in which bit 4 of
``capture_request_age`` is stuck at 1 survives the chip bench, since it
closes a pin early enough to matter only for a capture clock slower than
about 25 ns.
