..
   ============================================================================
   skip_cells.rst
   Skip cells in the sorter and the resting-cell trial
   ============================================================================

=======================
Run record: skip cells
=======================

1. Result
=========

The two MERGE tables of the specification's section 13.4 lose output
cycles to skip cells. In the table with every element on one way each
empty way sends a skip token every second group, and every token costs a
cycle when its cell leaves cell 0. The table whose run of 24 elements
rotates over the ways loses the same cycles and more to holes of ways whose
skip token or next table entry arrives late from its reader.

A sorter in which a way rests behind the active cells and takes its further
skip tokens as a bound outside the array removed the skip cells (commit
b53c82d). In the tile testbench the table with every element on one way
reached 1.0000 at 10 and 20 cycles, 0.9953 at 30 and 0.9813 at 37, and 40
of the 96 tables of the known limits missed their bar instead of 50. The
trial took the tile from 95,737 to 98,438 logic cells and missed the
synthesis estimate of the clock by 50 ps, so it was taken out again
(commit cc583a0). The sorter keeps its skip cells, and both tables stay
listed misses of the kinds run.

Registers that synthesis finds equal to others were removed at their cause
in the sorter, and the tile synthesizes to 95,366 logic cells (commit
3548416), 371 fewer than before and 634 below the size limit.

2. Cases and command
====================

The merge unit testbench of commit fba08c9 runs the readers with the sorter
at fixed read latencies. It takes ``+select=TEXT`` to run the tables whose
name holds the text, draws each fixed-latency table from a seed of its own
name, and prints a FIGURE merge_lost line that sorts every cycle without an
element, from the first element to the last, by the state of cell 0 and of
its way. The figures of this record come from
``merge_tb +seed=1 +rate_only +rate_set=review +select=NAME`` unless a
table says otherwise. Regressions were judged on the four runs of
``make merge``, table by table against the RTL of main. The tile testbench
was run through ``signoff run signoff/abacot_smt.toml --only bench -j 3``.

3. Cause
========

The merge_lost lines of the sorter of main for both tables were the
following.

::

    alone way 0 at 10: 83 cycles, 77 skip cell, 6 hole, entry in leaf
    alone way 0 at 30: 86 cycles, 77 skip cell, 6 hole, entry in leaf, 3 hole, window refill
    rotating run of 24 at 10: 287 cycles, 230 skip cell, 57 hole, entry in leaf
    rotating run of 24 at 30: 1015 cycles, 211 skip cell, 114 hole, entry in leaf,
        10 hole, window refill, 408 hole, skip or end in reader, 16 hole, data not requested,
        216 hole, table entry owed, 40 hole, skip not due

The array inserts one entry a cycle, so a cell that leaves cell 0 without a
token is a cycle without an element. With 3-bit group tags a way without
runs must renew its cell at least every third group, and the readers send a
token every second group. In the rotating table a way's hole also stands in
cell 0 when its skip token after its run waits in the reader's segment
queue behind other ways' data, and when its next table entry is still
owed.

4. Resting-cell trial
=====================

In the trial a skip entry that enters the array makes its way rest. A
resting cell sorts behind every active cell, and the way's bound (the tag
of its last skip entry, or the group before the element at the head of its
leaf) is kept in a register of its own, which the way's further skip
entries renew without an array cycle. An entry whose group is later than
another resting way's bound is held back as a hole at the start of the
group after the lowest bound. The first resting cell wakes in place in cell
1 with its way's next element, or is released as a hole when a held-back
entry enters or cell 0 rests alone. Skip records pass to the leaves in a
pipeline of their own beside each macro's arbiter, because a way popped in
every cycle had kept the other way's skip record out of its leaf. The
specification of this design was commit a4cc1c5.

Four faults were found and fixed while the trial was brought up, in the
merge unit testbench and in ``make merge``. Ways whose next run was known
still held others back at the tag of their last skip token, which the
bound from the element at the head of the leaf cured. Held-back holes at
the bound of the cell before them stood in cell 0 while sort_group waited
below the floor that lets the reader send (a hang of the rotating table at
37 cycles). A released way's hole stayed below its own bound in the same
way (``table empty uncapped``, seed 4). While every cell rested, sort_group
did not move, which was cured by taking the group after the lowest bound
as the group being emitted.

The rates of the trial are listed in the following table, against the
sorter of main, for the merge unit testbench and for the tile testbench
(whose tables hold 1,050 elements on one way).

===========================  ================  =================  ==================
Table and read latency       Main              Trial, unit bench  Trial, tile bench
===========================  ================  =================  ==================
every element on way 0, 10   0.9666 / 0.9786   0.9963             1.0000
every element on way 0, 20   0.9666 / 0.9786   0.9917             1.0000
every element on way 0, 30   0.9654 / 0.9767   0.9824             0.9953
every element on way 0, 37   0.9393 / 0.9660   0.9604             0.9813
run of 24 rotating, 10       0.8006 / 0.8050   0.8540             0.8552
run of 24 rotating, 20       0.7227 / 0.6898   0.7003             0.6990
run of 24 rotating, 30       0.5316 / 0.5517   0.5082             0.5429
run of 24 rotating, 37       0.4441 / 0.4546   0.4751             0.4329
===========================  ================  =================  ==================

The figures of main are those of the unit bench and of the tile bench,
separated by a slash. In the tile testbench the trial cleared ten tables
(both one-way tables at 10, 20, 30 and 37 cycles, heavy runs of 24 at 20
cycles and of 36 at 30), and it lowered others by up to 0.022 (the
rotating table at 37 cycles). The workload's sorter_out_per_cycle fell
from 0.3466 to 0.3459.

The merge_lost lines of the trial show what remains.

::

    alone way 0 at 30: 43 cycles, 6 hole, entry in leaf, 20 hole, window refill, 17 hole, data in flight
    rotating run of 24 at 30: 1115 cycles, 5 skip cell, 185 hole, entry in leaf,
        426 hole, skip or end in reader, 437 hole, table entry owed, 62 hole, skip not due

The table with every element on one way now loses cycles to its own data.
A skip token takes a cycle of its reader's lane, which the heavy way needs
in every cycle, so each token of reader A's five empty ways takes one entry
from the heavy way's window. At 30 cycles the window holds about 21 entries
beyond the loop of section 5.9, fewer than the tokens of the table. In the
rotating table the skip cells are gone (the five left are resting cells in
cell 0, which the classification counts with them), and the losses are
skip tokens and table entries that arrive late from the readers, which no
change of the sorter removes.

The trial also failed the sorter's own testbench (``tb/unit/msort/run.sh``)
at k = 12 with seed 2, with elements of way 2 leaving ahead of way 6 from
element 70 on. The fault was not traced, because the trial was taken out
for size.

5. Skip cadence
===============

Two further trials changed only the readers' rule for skip tokens, on the
sorter of the trial, to test the lane limit. The floor may be two groups
ahead of sort_group in the first, so that a way sends a token every group,
and must equal sort_group in the second, so that it sends one every third
group. Their rates are listed in the following table.

===========================  ============  ================  ==================
Table and read latency       Every second  Every group       Every third group
===========================  ============  ================  ==================
every element on way 0, 10   0.9963        0.9840            1.0000
every element on way 0, 20   0.9917        0.9796            0.9959
every element on way 0, 30   0.9824        0.9674            0.9881
every element on way 0, 37   0.9604        0.9342            0.9732
run of 24 rotating, 10       0.8540        0.7726            0.7146
run of 24 rotating, 20       0.7003        0.5935            0.5984
run of 24 rotating, 30       0.5082        0.4747            0.5129
run of 24 rotating, 37       0.4751        0.4321            0.4700
===========================  ============  ================  ==================

Fewer tokens raise the table with every element on one way, which confirms
the lane limit, and they lower the rotating table, whose ways then learn
their bounds later. Neither rule reaches 1.0 at 30 cycles, and the readers'
rule was left as it is.

6. Size
=======

``make synth`` and ``make synth-unit SYNTH_UNIT=msort`` were run at three
threads. The logic cells of the following table leave out buffers and
ties. Three threads give the same tile count for main as the flow's four
(95,737).

==================================================  ===========  ============  =============
Build                                               Tile         msort unit    msort flops
==================================================  ===========  ============  =============
Main (24fbb10)                                      95,737       19,229        5,634
Resting-cell trial (b53c82d)                        98,438       23,275        n/a
Window count, 4-bit ways, shared ready (9508b94)    96,140       18,667        5,533
Window count and 4-bit ways (3548416)               95,366       18,636        5,534
4-bit ways alone                                    95,617       n/a           n/a
4-bit ways and shared ready                         95,695       n/a           n/a
==================================================  ===========  ============  =============

The trial's cost was probed by synthesizing the sorter with one of its
mechanisms tied off, which leaves a sorter that is not correct and only
shows where the cells go. Without the wake the sorter has 21,470 logic
cells, without the hold-back 21,490, without the release 21,573, and
without all three 21,062. The resting cells, their bounds and the skip
pipeline alone thus cost about 1,830 cells, three times the room left under
the size limit. Each of the three mechanisms adds about 1,700 more while
the others are in place, far more than its own gates, and where synthesis
spends them was not traced.

The trial's estimate missed the clock by 50 ps, on the path from
u_msort.sort_group to a clock gate of the readers, which the trial's group
after the lowest bound lengthens. The registers that synthesis finds constant or equal to others,
and that a flow without the keep policy would drop, were 84 occupancy
flops, the cells' top way bit (12), both candidates' top way bit, reader
B's ready and a lane's top way bit. The occupancy is now the window's own count plus the element in the
lane, and the lanes and cells hold 4 bits of way. Reader B's ready stays a
flop of its own, because sharing reader A's flop cost the tile 774 cells.
The counter count_in and the windows' avail bits appeared in that list only
with another flop kind (no enable), and are not redundant.

7. Runs and what was not run
============================

The runs of the final state and of the trial are listed in the following
table. The units and the equivalence proof ran on commit 3548416, and the
tile testbench, synthesis and ``make merge`` again on commit 20db75b, which
only removes a read strobe that nothing reads.

=============================================  ===============================================
Command                                        Result
=============================================  ===============================================
``make units``                                 8 of 9 benches pass, merge fails with rate
                                               misses only (44, 40, 39 and 43), as on main
``make merge``, four runs, table by table      every rate equal to main's
``signoff run ... --only bench -j 3``          bench 16 of 17, the kinds run misses 50 of 96
                                               tables, sorter output 0.3466
Same on the trial's RTL                        bench 16 of 17, 40 of 96 tables miss
``tb/unit/msort/run.sh`` on the trial          k = 12 seed 1 passes, seed 2 fails
``make synth``                                 95,366 logic cells, clock met with 6 ps
Equivalence of the synthesized netlist         equivalent, and the case with an undefined
(``build/equiv/synth/passed`` and              read refused
``build/equiv/undefined/refused``)
=============================================  ===============================================

The equivalence of the placed netlist and its bad-gate case need a layout
and were not run, nor were coverage, mutants, gate-level runs, the second
simulator and the layout. The trial's figures are from seed 1 only, and the
trial was not reviewed beyond its specification commit.
