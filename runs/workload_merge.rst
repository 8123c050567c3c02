..
   ============================================================================
   workload_merge.rst
   Lost output cycles in the workload run's MERGE
   ============================================================================

=========================================
Run record: lost cycles of workload MERGE
=========================================

1. Result
=========

The MERGE of the workload run (``+test=workload``) emits 8,192 elements in
8,212 cycles in the simulator, 0.9976 elements a cycle against the target
of 1.0. The 20 cycles are lost in one stretch, about 90 cycles after the
first element, while the sorter drains way 0. The window of way 0 runs dry
because reader A, which is then sending one element every cycle, delivers
a selected request to the sorter 46 cycles after its selection, and the
window holds only 35 entries when the sorter turns to the way. The writer,
the ALU, the start gate's logic and the group changes play no part. The
cause lies in the reader, whose RTL is being changed, and in the start
gate's depth, which is the specification's, so no RTL was changed here.
Section 6 gives two proposed fixes with their measured effect.

The loss depends on the data, which the bench draws from its seed. In the
simulator 7 of 49 bench seeds miss the target, by 1 to 20 cycles, and all
show the same mechanism. Verilator draws another sequence for the same
seed and was reported at 1.0000, which was not rerun here. The RTL of release 1.0 loses the same 20 cycles at the
same place.

2. Runs and traces
==================

Every run is a single run of the simulator, as the sim target of the make
include in tools/ calls it, with ``+test=workload +period_ns=1.25`` and
the bench seed given as ``+seed=N`` (1 when not named). The RTL is that of
branch trial at commit 98a6b87 unless stated otherwise. Release 1.0 is
commit 5225231, run from a copy made with ``git archive`` under build/.

The traces were printed by a scratch module outside the repository, added
as a second top level, which reads the tile's signals by hierarchical name
and prints one line a core cycle. Cycles are counted from the start of the
run. The fields of the excerpt in section 3 are listed in the following
table.

=========  ====================================================================
Field      Meaning
=========  ====================================================================
out        an element leaves the sorter (out_valid and out_ready, not empty)
rdy        out_ready from the ALU
cell 0     way of the array's cell 0, and whether it holds a hole
pop        way popped by the array
win0 win4  window occupancy of ways 0 and 4
select     way of reader A's request selection
request    way of reader A's read request at its handshake
r          a data beat arrives at reader A
held       beats held by reader A (reserved), out of 12
owed       beats owed by the memory (inflight)
cr0 cr4    credits of ways 0 and 4 in reader A
lane       way of the element that reader A passes to the sorter
=========  ====================================================================

3. Cause
========

The gate opens at cycle 10011 and the first element leaves at 10012. Up to
10058 the sorter takes ways 4 and 10 in turn, and reader A selects mostly
way 4, whose credit is the highest. At 10059 the sorter turns to way 0 alone,
with 35 entries in its window. Reader A is then held by its unpacker. All
12 beats are held, 7 of them owed by the memory, and a single-beat request
of four elements is selected whenever a beat is given up, once every fourth
cycle. The following lines show the stretch.

::

     cycle out rdy cell 0   pop  win0 win4  select request r held owed cr0 cr4 lane
     10039  1   1  w10      w10   31   17     w0     w5   0  11    6   29  30  w2
     10043  1   1  w4       w4    31   16     w4     w0   0  11    6   25  32  w3
     10058  1   1  w4       w4    35    5     -      -    1  12    7   25  34  w1
     10059  1   1  w0       w0    35    4     w4     w4   0  11    6   25  31  w1
     10067  1   1  w0       w0    27    4     w5     w4   0  11    6   32  24  w3
     10071  1   1  w0       w0    23    7     w0     w5   0  11    6   36  24  w4
     10075  1   1  w0       w0    19   11     w0     w0   0  11    6   36  24  w4
     10085  1   1  w0       w0    10   16     -      -    0  12    7   38  24  w0
     10098  1   1  w0       w0     0   26     -      -    1  12    7   39  24  w4
     10102  1   1  w0 hole  -      0   30     -      -    1  12    7   36  24  w4
     10103  0   1  w0 hole  -      0   31     w0     w0   0  11    6   32  24  w4
     10117  0   1  w0 hole  -      1   40     -      -    0  12    7   24  24  w0
     10121  0   1  w0 hole  w0     2   40     -      -    0  12    7   26  24  w0
     10122  0   1  w0       w0     2   40     -      -    1  12    7   27  24  w0
     10123  1   1  w0       w0     2   40     w4     w3   0  11    6   28  24  w0

Two delays add up. First, way 0 is selected only at 10071, 12 cycles after
the turn. Its credit has to rise into a higher step of eight entries than
way 4's (32 at 10067, seen a cycle late), and then wait for the next free
beat. The selections from 10043 to 10067 went to ways 4 and 5. Second, a
selection reaches the sorter 46 cycles later. The selection of 10039 is
requested at 10043 and its elements enter at 10085, and that of 10071 is
requested at 10075 and enters at 10117. Of the 46 cycles, 24 are the read
latency, 4 the issue pipeline and about 18 the wait in the beat buffer
behind the four or five beats already there, which the unpacker sends at
one element a cycle. Way 0 holds 35 entries, 3 in its leaf and the 4
elements selected at 10039, which carry the pops up to cycle 10100. Cell 0 holds the
way's hole from 10102, and no element leaves from 10103 to 10122.

The wait in the buffer makes the delay depend on the number of beats, not
on the read latency. While the unpacker is the bottleneck every beat that
the reader holds is queued ahead of a new request. The lost cycles of seed 1
stay at 20 from a read latency of 16 cycles to 37 (``+read_latency=N``), as
the following table shows.

=================  ====  ====  ====  ====  ====  ====  ====
Read latency       16    20    24    28    30    33    37
=================  ====  ====  ====  ====  ====  ====  ====
Output cycles      8212  8212  8212  8212  8212  8212  8211
=================  ====  ====  ====  ====  ====  ====  ====

The specification, section 5.8, puts the hold of a beat at about the read
latency plus 11 cycles, and section 5.7 sizes the start gate's depth of 24
for a read latency. Both hold only while the reader's unpacker has time to
spare. Here reader A carries the sorter's whole output for about a hundred
cycles, so its windows cannot gain on the sorter. A way that the sorter
turns to must then already hold what the sorter takes during the 12 cycles
of selection and the 46 cycles of delivery.

4. Stages ruled out
===================

The following stages were traced over every lost cycle and ruled out.

=================  ============================================================
Stage              Trace
=================  ============================================================
Writer and ALU     out_ready stays high and the writer accepts every token,
                   so its writes on the port hold nothing back
Start gate         open from cycle 10011, advance high in every lost cycle
Group change       cell 0 and sort_group stay in group 0 from 10012 to 10125
Other windows      ways 1 to 11 hold 31 to 47 entries while way 0 is empty
=================  ============================================================

5. Other seeds and release 1.0
==============================

Bench seeds 1 to 49 were run. The 7 that miss the target are listed in the
following table, with the way whose window runs dry. The other 42 emit
8,192 elements in 8,192 cycles. In each listed seed the dry way's reader
holds 11 or 12 beats, 6 or 7 of them owed, and the other ways of that
reader hold 20 to 52 entries.

==========  ==============  =======  ======
Bench seed  Output cycles   Rate     Way
==========  ==============  =======  ======
1           8212            0.9976   0
18          8193            0.9999   2
34          8205            0.9984   4
38          8200            0.9990   10
40          8193            0.9999   2
43          8209            0.9979   6
49          8196            0.9995   2
==========  ==============  =======  ======

The simulator's own seed (seeds 2 to 7) changes nothing, because the data
come from the bench seed. Release 1.0 gives 8,212 cycles for seed 1, and the
trace shows no output from cycle 10066 to 10085, with way 0's window at 0 to 2
and both readers holding 11 or 12 beats.

6. Proposed fixes
=================

Two fixes were tried, each in a copy of one RTL file under build/. Neither
is committed. The reader is being changed at the same time, and the start
gate's depth is the specification's (section 5.7).

6.1 Reader
----------

The reader has to cut the time from selection to delivery while its
unpacker is the bottleneck, or select a way that the sorter has begun to
drain sooner. A copy of the reader with only the number of beats changed
shows that more beats lengthen the delivery. This matters for the change
to 16 beats a reader, as the following table of seed 1 shows (MERGE output
cycles, and the workload's skewed MERGE of 2,052 elements).

==============  =============  ===============
Beats a reader  MERGE output   Skewed MERGE
==============  =============  ===============
8               8210           2442
10              8204           2124
12              8212           2055
14              8220           2055
16              8224           2055
==============  =============  ===============

With 16 beats the seven seeds of section 5 lose 9 to 35 cycles (8201 to
8227), and seed 2 still passes. A simple hold of new selections while 3, 4
or 5 beats wait in the buffer was also tried, and made seed 1 worse (8356,
8254 and 8257 cycles) and the skewed MERGE much worse (3000, 2757 and
2063). It is not proposed.

6.2 Start gate depth
--------------------

A copy of the sorter with the gate's depth at 40 or 48 entries instead of
24 was run on the seven seeds of section 5, and at 48 also with the
16-beat reader copy. Every way then holds enough entries at the turns of
the first hundred cycles. The following table lists the input and output
cycles of the MERGE.

==========  =============  =============  =============  =============
Bench seed  Depth 24       Depth 40       Depth 48       Depth 48,
                                                         16 beats
==========  =============  =============  =============  =============
1           8140 / 8212    8228 / 8196    8272 / 8192    8267 / 8192
18          8059 / 8193    8155 / 8192    8203 / 8192    8207 / 8192
34          8135 / 8205    8226 / 8192    8274 / 8192    8277 / 8192
38          8155 / 8200    8243 / 8192    8291 / 8192    8291 / 8192
40          8136 / 8193    8232 / 8192    8280 / 8192    8275 / 8192
43          8116 / 8209    8196 / 8192    8244 / 8192    8238 / 8192
49          8297 / 8196    8397 / 8192    8445 / 8192    8454 / 8192
==========  =============  =============  =============  =============

At 48 the input span grows by 128 to 148 cycles, which only the printed
merge_in_per_cycle shows. With the depth at 48 the twelve runs of the sim
target gave 11 passes, and the merge_rate run gave 10 of the 12 known
misses at 30 and 37 cycles and no other error. The gate only covers the
start. A long stretch later in a MERGE that draws on one reader's ways can
empty its windows again, which no seed here showed.

7. Skewed MERGE
===============

The workload's skewed MERGE emits 2,052 elements in 2,055 cycles. The three
cycles are lost at the change from group 0 to group 1. The light ways 10, 4
and 3 have empty windows there, so each pop of their last element of group
0 put a hole at the start of group 1 into the array, and each hole takes a
cycle as it leaves cell 0 (cycles 19457 to 19459). Reader A, which carries
the heavy way 0, holds 12 beats, 8 of them owed. This is the skewed table's known limit of the
specification's section 5.9, and the workload does not check it against
1.0.

8. Runs and what was not run
============================

The following runs were made with four threads.

=========================================  ====================================
Run                                        Result
=========================================  ====================================
``make sim`` at commit 98a6b87             10 of 12 pass. The workload fails
                                           at 0.9976, and merge_rate fails
                                           with exactly the 12 known misses at
                                           30 and 37 cycles
Workload, bench seeds 1 to 49              7 fail (section 5), 42 pass
Workload, seed 1, read latency 16 to 37    section 3
Workload, release 1.0, seed 1              8,212 output cycles, same trace
Copies with 8 to 16 beats, gate depth 40   sections 6.1 and 6.2
and 48, selection hold
=========================================  ====================================

The sign-off bench was not run, because no RTL was changed, so the
Verilator figure of 1.0000 for seed 1 was not checked here. The workload on the routed netlist, the reader and merge
unit benches and synthesis were not run. The copies of section 6 ran only
the workload, and the depth of 48 also the twelve runs of the sim target.
