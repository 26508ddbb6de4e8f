One netlist in every folder and at every thread count
=====================================================

The partition's netlist used to change with the checkout folder and with
read_slang's thread count, because the wires that ``splitnets`` adds came
out in an order that followed them, and ABC's result followed that order
(run record *Partition synthesis, one netlist in every checkout*). Both levels' synthesis
scripts now run Yosys's ``sort`` after every ``splitnets`` and after
``flatten``.

We checked it the way a new machine would meet it. Two fresh clones were
made in folders of different depth, and each was synthesized with make at 4
and at 8 threads, which reach read_slang as its thread count. The top was
synthesized against the partition's placed views, as CI does. The run was
made twice, once on the flow change alone and once on the RTL with the
changes after freeze.

=======  =============  =======  ===============  ===============  ===============  ===============
Commit   Clone          Threads  Partition MD5    Top MD5          Partition cells  Top cells
=======  =============  =======  ===============  ===============  ===============  ===============
2c0e5ca  first folder   4        ba2d3c32b9e2     a403ab6dd452     37,878           44,631
2c0e5ca  deeper folder  8        ba2d3c32b9e2     a403ab6dd452     37,878           44,631
2c0e5ca  first folder   8        ba2d3c32b9e2     a403ab6dd452     37,878           44,631
2c0e5ca  deeper folder  4        ba2d3c32b9e2     a403ab6dd452     37,878           44,631
293d583  first folder   4        ed0d92a158de     61597ff9715e     41,605           47,839
293d583  deeper folder  8        ed0d92a158de     61597ff9715e     41,605           47,839
293d583  first folder   8        ed0d92a158de     61597ff9715e     41,605           47,839
293d583  deeper folder  4        ed0d92a158de     61597ff9715e     41,605           47,839
=======  =============  =======  ===============  ===============  ===============  ===============

Cell counts are Yosys's, macros included; the MD5 is of the written netlist,
first twelve digits. Every folder and thread count gave one netlist at each
level. The top's own logic went from 45,186 cells (the unsorted script, as
signed off) to 44,631 with the sort, and to 47,839 with the anchor queues of
the changes after freeze, against the size bar of 48,000.

A netlist is still sensitive to any change of its input: an unused output
port added to one partition module moved the partition by about 400 cells.
That is ABC's nature and is repeatable, so it no longer threatens a rebuild
of one commit. Later commits were not rerun this way, and only these two
thread counts and two folders were tried.
