Partition synthesis, one netlist in every checkout
==================================================

The partition's synthesis gave a different netlist in different folders
from one commit (36,850, 37,499 and 37,884 cells in the record of the
top's synthesis trials), and we had not found the cause. We synthesized
the partition again at commit b1634f9 in new clones, each with an empty
build folder, and counted the logic cells (SRAMs aside) in
``synth_stat.txt``.

=============================================  ==================  ===========
Clone and setting                              read_slang threads  Logic cells
=============================================  ==================  ===========
fresh1, ``THREADS=8``                          8                   37,499
fresh2, ``THREADS=8``                          8                   37,499
fresh3, ``THREADS=4``, read_slang at 8         8                   37,499
fresh2, ``THREADS=4``                          4                   36,721
fresh4, ``THREADS=8``, read_slang at 4         4                   36,721
fresh2, ``THREADS=4``, beside two other runs   4                   36,463
fresh3, read_slang at 1, twice                 1                   36,964
a clone 21 characters deeper, read_slang at 1  1                   36,558
=============================================  ==================  ===========

The three runs with read_slang at 8 threads gave the signed-off netlist byte for byte. The
Yosys thread count made no difference, and read_slang's did, but a single
thread still moved with the folder. So the cause lay after elaboration.
We wrote the design out after each early step at 1 and 8 threads. The
elaborated design and the design after ``proc`` were the same file. After
``splitnets`` the files held the same lines in a different order, for
example::

    <   wire offset 7 \g_pin[1].head_word[7]
    >   wire offset 1 \g_pin[1].head_word[1]

Since nothing else had changed, we take it that ``splitnets`` adds its new
wires in an order that follows the heap's layout, which moves with the
lengths of the paths and with the threads that read_slang ran. We did not
read its source to confirm this. The later passes depend on the order of wires and
cells, so ABC then saw different logic. We tried Yosys's ``sort`` after
each ``splitnets`` and after ``flatten`` in the partition's script.

==========================================  ===========  ===========
Sorted script, clone and setting            Logic cells  Netlist MD5
==========================================  ===========  ===========
sortA1, ``THREADS=1``                       37,874       ba2d3c32...
sortA4, ``THREADS=4``                       37,874       ba2d3c32...
sortA8, ``THREADS=8``                       37,874       ba2d3c32...
a clone 9 characters deeper, ``THREADS=4``  37,874       ba2d3c32...
==========================================  ===========  ===========

The four syntheses ran side by side, so they also saw other load. The
top's synthesis gave the signed-off netlist byte for byte at 4 and 8
threads and in the deeper clone, so its script was left as it is.

Layout of the sorted netlist
----------------------------

We laid out the sorted netlist from synthesis in a new clone at 8
threads, with the flow as it is. The partition closed with more setup
margin than before. Its sign-off passed 26 checks and failed one entry of
the configuration that followed the old netlist. Synthesis merges the top
bit of each FIFO's Gray write pointer with the top bit of the binary one,
and the old order kept the binary register's name::

    FAIL  crossings    6 of 7 items passed, 217 s
            fail synchroniser/g_pin*.u_fifo.write_gray*: g_pin*.u_fifo.write_pointer*: matches no crossing that an earlier entry has not taken

With the entry naming ``write_gray`` alone, a run of that check passed.

The partition's outline grew by 3.8 um in height, and the top's
placement came out differently from the signed-off one, on the same
top netlist. The top did not close. Each ECO round removed the rebuffer
chains and buffered the weak drivers, but two rounds left it at -0.342 ns::

    extracted, after the round, slow: setup -0.7149916416857227 ns, hold 0.13806955969330753 ns
    extracted, after the round, slow: setup -0.34243009397261015 ns, hold 0.11653744965554774 ns

The worst paths after the second round run from ``u_merge4.last_time`` into
``early_anchor`` of the group 1 sequencer. There the increment
``last_time + 1`` comes out of ABC as a chain of 18 gates (4.9 ns), and its last
gate, an ``a21oi_2``, drives 158 fF to a register placed beside the
partition's ``anchor_time`` pins, at 1.04 ns of slew::

    -0.34  group_control[1].u_sequencer.early_anchor[35]$_DFF_PN0_/D
    -0.11  u_window_array.pin_store[2].polarity_store[1].near_held$_DFF_P_/D
    -0.07  group_control[1].u_sequencer.early_anchor[34]$_DFF_PN0_/D

The signed-off layout has the same netlist and passed with +0.056 ns, so
these paths hold little margin in any placement. A third round, tried on a
copy of the second round's result and stopped after its repair, could not
move them::

    after repair_timing, slow: setup -0.3404370215424351 ns, hold 0.14671198005062394 ns

Nor does the mapping's delay target: the top's synthesis with ``&nf`` at
5000 and 6000 ps gave the same netlist, byte for byte, as at the period.

The pad buffer stage, which routes the whole chip again, left the layout
at -0.199 ns at the slow corner (TNS -0.427 ns), with hold at +0.033 ns at
the fast one, in one-corner sessions on its extracted wires. Three
endpoints fail, ``early_anchor[34]``, ``[35]`` and ``[38]`` of the group 1
sequencer. A trial script that gives a buffer to each weak driver ahead of
a failing endpoint picked the ``a21oi_2`` drivers of the first two, at 0.83
and 0.93 ns of slew, but was not routed, so its gain is unmeasured. The
third is driven by an ``inv_4`` into 153 fF at 0.28 ns, so its register
sits too far from its logic for a buffer to help.

Every path from the three registers' Q pins had 2.9 to 3.3 ns to spare, so
we tried a stage after the pad buffers that moves each register failing
setup at D, with over 1 ns to spare from its Q, beside its D driver, and
routes the chip again. It moved the three registers by up to 46 um after
legalization, and ``core_clk`` then met setup by 3 ps at the slow corner,
with hold at +0.046 ns at the fast one. The new routing, however, slowed
the chip reset's buffer tree, in which ``buf_1`` cells from the placement's
repair drive up to 183 fF at 1.16 ns of slew, and recovery at
``u_top_regs`` failed::

    u_top_regs.cfg_rdata_q[24]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   10.15   10.83   -0.68 (VIOLATED)

The signed-off layout's worst recovery slack was +0.06 ns, on its own
reset tree. A
stage that routes the whole chip again after the ECO rounds moves every
long net, so the weak buffers that the rounds leave in place can fail
after it. These paths call for a change of the RTL or of the floorplan,
and the reset tree for a buffering that holds after a new route.

==========================  =================  ================
Figure                      Signed-off layout  Sorted partition
==========================  =================  ================
partition logic cells       37,499             37,874
partition setup, sign-off   +0.143 ns          +0.243 ns
partition hold, sign-off    +0.066 ns          +0.050 ns
partition outline (um)      1486.56 x 971.46   1486.56 x 975.24
top placed WNS              -0.212 ns          -1.506 ns
top global route WNS        -1.395 ns          -2.409 ns
top after the first round   +0.137 ns          -0.715 ns
top after the second round  +0.169 ns          -0.342 ns
top after the pad buffers   +0.056 ns          -0.199 ns
top after the moves         n/a                +0.003 ns, recovery -0.68 ns
==========================  =================  ================

The placed and global-route figures of both columns carry rebuffer chains,
of 49 cells ahead of ``early_anchor[10]`` at placement in the second.

Outcome
-------

The flow keeps the unsorted script, since the sorted one would rebuild a
layout that does not sign off. The change, once the top closes on it, is
a ``sort`` after each of the three ``splitnets`` and after ``flatten`` in
the partition's synthesis script, with the crossing entry naming the Gray
pointer alone. With read_slang at 8 threads, as ``make signoff`` runs it, the
unsorted script gave the signed-off netlist in all four runs of this day
(three new clones and the release checkout), and at 4 or 1 threads it did
not. That is no guarantee, since one folder of the earlier trials gave
36,850 cells at 8 threads too. Continuous integration synthesizes the
partition at 4 threads, so its placement runs on another netlist than the
signed-off one.

Not checked: the sorted script was not run on a second machine, and the
top's script, which also splits nets, was not given the sort. The top's
synthesis gave the signed-off netlist byte for byte at 4 and 8 threads and
in the deeper clone.
