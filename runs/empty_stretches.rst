..
   ============================================================================
   empty_stretches.rst
   Long stretches of empty groups and skip cells in MERGE
   ============================================================================

================================================
Run record: long stretches of empty groups
================================================

1. Result
=========

Stretches of 64 and 100 groups empty on every way in the middle of a MERGE
run table stopped the sorter's output for up to 1,395 cycles in release
1.1, and tables in which one way carries every element or one run rotates
over the ways lost output to skip cells and to late skip tokens. Every lost
cycle of these tables was traced to its cause in the merge unit testbench.
The readers now keep two sweep requests in flight and pass a stretch of
groups without a run in one step (specification, sections 5.7, 5.8 and
13.2, commit 9d30ab0, RTL of commit 141c550). A stretch of 64 groups merges
at 1.0000 up to 30 cycles of read latency, and one of 100 groups at 1.0000,
0.9846 and 0.9576 at 10, 20 and 30 cycles. The skip cells and the rotating
table were left as they are (specification, section 13.4). The tile grows
by 644 logic cells to 95,665.

The change is not in the design. The readers' table-entry change
(runs/reader_entries.rst) was built beside it from the same release, and
the two together synthesized to 96,671 logic cells, 671 over the size limit
of 96,000, in a trial merge outside the repository. A ring of 32 groups,
which gave 1.0000, 0.9997 and 0.9898 for 100 groups at 10, 20 and 30
cycles, came to 96,008 cells on its own. The readers' change was kept,
because it clears more of the tile testbench's MERGE tables (50 of 96 miss
with it, 60 without), and the sweep change waits for area to be recovered.
The commits named here stay in the history of the main branch, but its
files do not hold them.

2. Cases and command
====================

The merge unit testbench of commit 3e19815 adds the stretches of 64 and 100
groups at the start and after group 5 (16 groups with runs of 1 to 40
elements on every way) at 10, 20, 30, 37 and 40 cycles, and draws each
fixed-latency table from a seed of its own name, so that a case run alone
with ``+select=TEXT`` and traced with ``+trace=NAME +trace_way=N`` is the
case of the full run. A FIGURE merge_lost line sorts each cycle without an
element, from the first element to the last, by the state of cell 0 and of
its way. Release 1.1 was measured with that testbench built on the RTL of
commit e6fbca2, and the change with the testbench of commit 141c550 on its
own RTL, both with ``merge_tb +seed=1 +rate_only``.

3. Cause
========

The merge_lost lines of release 1.1 for the stretch of 100 groups at 30
cycles and the rotating table at 30 cycles were the following.

::

    empty 100 in middle at 30: 1100 cycles, 12 hole, entry in leaf, 8 hole, window refill,
        8 hole, skip or end in reader, 74 hole, data in flight, 7 hole, data not requested,
        36 hole, table entry owed, 552 hole, way waits for sweep, 403 hole, skip not due
    rotating run of 24 at 30: 1515 cycles, 200 skip cell, 98 hole, entry in leaf,
        36 hole, window refill, 711 hole, skip or end in reader, 100 hole, data not requested,
        275 hole, table entry owed, 95 hole, skip not due

In the stretch the sweep waited at eight groups ahead of the slowest way,
which stepped through groups without a run only with its tag within four of
sort_group, and once the ways moved, each passed one group a pass of the
issue pipeline behind a sweep of one request at a time. The following
lines of the trace of way 0 (cycle, output, sort_group, cell 0, sweep
pointer, ring pointer, tag at the pointer) show the sweep at 13 from cycle
488 to 1038, and then both moving by one group every few cycles.

::

     488 out=1 sg=0 cell0=w6 g0 sweep=13 ring=5 next=5
     790 out=1 sg=2 cell0=w6 g2 sweep=13 ring=13 next=6
    1038 out=1 sg=3 cell0=w8 g3 sweep=14 ring=13 next=6
    1141 out=1 sg=3 cell0=w0 g3 sweep=21 ring=21 next=6
    1423 out=1 sg=4 cell0=w11 g4 sweep=26 ring=26 next=6

The one-way table loses one cycle for each of its 77 skip cells, because
the array inserts one entry a cycle. The rotating table adds skip tokens
that wait in the reader's segment queue behind other ways' data and table
entries owed, one a way at a time, in every group (specification, section
13.4).

4. Fix
======

Reader A sends a sweep request while fewer than two are in flight and every
way is at most 8 groups behind the sweep at k = 12, which leaves room in the
ring of 16 for the 4 groups that each request can close. It counts the
groups without a run closed since the last group with one, and reader B
takes the count with the ring. A way whose ring pointer lies in that
stretch moves to the sweep pointer in one pass of the issue pipeline,
whatever its tag lead, current run or slot, with its table cursor moved by
k entries a group. The way's own ready data request goes first. The queue
of table and sweep requests keeps its 8 entries at k = 12, because its
spare entry holds the second sweep request, and the trace run's queue
filled to 8 of 8 with no overflow.

After the fix the trace shows way 0 passing 10 groups at cycle 634 and the
sweep then waiting at 16 until sort_group reaches 3, held by ways whose
short runs of group 4 keep them at group 5 (specification, section 13.2).

::

     594 out=1 sg=1 cell0=w0 g1 sweep=16 ring=6 next=6
     634 out=1 sg=1 cell0=w5 g1 sweep=16 ring=16 next=6
    1089 out=1 sg=3 cell0=w5 g3 sweep=17 ring=16 next=6
    1110 out=1 sg=3 cell0=w1 g3 sweep=21 ring=21 next=6

5. Rates
========

The rates of release 1.1 and of commit 141c550 are listed in the following
table.

==================  ===============  ===============  ===============  ===============  ===============
Table               10 cycles        20 cycles        30 cycles        37 cycles        40 cycles
==================  ===============  ===============  ===============  ===============  ===============
64 in the middle    0.9701 / 1.0000  0.9573 / 1.0000  0.8952 / 1.0000  0.8500 / 0.9664  0.8345 / 0.9997
100 in the middle   0.9244 / 1.0000  0.8212 / 0.9846  0.7872 / 0.9576  0.7341 / 0.9343  0.7569 / 0.9309
64 or 100 at start  1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000
all on way 0        0.9666 / 0.9666  0.9666 / 0.9666  0.9654 / 0.9654  0.9390 / 0.9438  0.9266 / 0.9288
rotating run of 24  0.7869 / 0.7810  0.5774 / 0.5857  0.4319 / 0.4248  0.3727 / 0.3922  0.3606 / 0.3551
skewed, six tables  1.0000 / 1.0000  1.0000 / 1.0000  0.9996 to        0.9810 to        0.9605 to
                                                      1.0000, same     0.9858 / 0.9817  0.9769 / 0.9644
                                                                       to 0.9866        to 0.9772
==================  ===============  ===============  ===============  ===============  ===============

Tables of short runs on every way (specification, section 13.3) moved as
well, which was not traced. Runs of 2 to 4 moved by up to 0.031 either way,
for example runs of 4 from 0.9802 to 0.9576 at 30 cycles and from 0.7507 to
0.7742 at 40, and runs of 3 from 1.0000 to 0.9983 at 10. The second sweep
request shares the read port with their table entries, which is the likely
cause. Every other table of the testbench kept its rate within 0.005.

6. Size
=======

``make synth`` (four threads) gave the counts of the following table. The
count by unit was taken from the synthesized netlist by a script outside
the repository. It assigns every named cell to the instance at the top of
its name and every unnamed cell to the unit of the first named cell that it
drives, following its output nets, and it gives the same totals as
``make count``. Units that the change does not touch move by up to 130
cells, which is the noise of synthesis.

================  ==============  ==============
Unit              Release 1.1     Commit 141c550
================  ==============  ==============
u_msort           18,714          18,790
u_mreader_a       16,269          16,636
u_mreader_b       15,805          16,040
u_salu            11,732          11,768
u_ppgen           11,265          11,357
u_mwriter         6,953           6,926
u_regblk          5,403           5,272
u_netif           5,278           5,293
u_dseq            1,836           1,821
top level         1,184           1,181
u_axi_rd_arb      565             564
other             17              17
Logic cells       95,021          95,665
Flops             30,080          30,118
================  ==============  ==============

A ring of 32 groups was also synthesized, on a copy of the RTL, at 96,008
logic cells, over the limit of 96,000. A shared adder for the ring pointers
in place of one a way gave 96,562 with that ring, and the beat buffer's read
written as a plain index gave the same netlist, so neither was kept. All
new flops are in the readers behind their unit clock gates (98.2% of flops
gated).

7. Runs and what was not run
============================

The following runs were made on commit 141c550.

=============================================  ===========================================
Command                                        Result
=============================================  ===========================================
``make units``                                 8 of 9 benches pass, merge fails with rate
                                               misses only (20, 20, 18 and 18 in its four
                                               runs), as release 1.1 failed with 15 to 17
``signoff run --only design,bench -j 4``       design 14 of 14, bench 17 of 17, MERGE
                                               input 0.9744, sorter input and output 1
``make synth``                                 95,665 logic cells, the clock met with 1 ps
                                               by its estimate, as release 1.1
=============================================  ===========================================

The misses of the merge testbench are the skewed tables at 35 and 37
cycles and the table with every element on one way, as in release 1.1, and
with the bars of commit 3e19815 the rotating table up to 30 cycles and the
stretch of 100 groups at 20 and 30 cycles. The readers were run only at
k = 12. Coverage, mutants, equivalence, the top-level runs of ``make sim``
and the layout were not run on this change, and the sorter's loop is not
touched by it.
