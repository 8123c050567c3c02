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
(commit cc583a0). Once the planned size had been corrected to 110,000
logic cells, the resting cells were brought back with their faults fixed
(section 8). The table with every element on one way then passes in the
tile testbench at every latency, and the tile synthesizes to 96,770 logic
cells.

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

8. Resting cells within the corrected size
==========================================

With the planned size corrected to 110,000 logic cells, the resting cells
of the trial were brought onto the current sorter (window count and 4-bit
ways, commit 19ce466) and their faults traced. The sorter's unit testbench
failed at k = 12 with seed 2 in the table skip_4, where way 2's elements
left again after they had been emitted and way 6 and way 10 followed out of
order. At cycle 27,219 every resting way had a rest bound of 4 while
sort_group was 1, because the readers may tag skip tokens up to three
groups ahead. A released way's hole was then keyed at the start of group
5, four groups ahead, and the compare of section 5.5, which takes the sign
of the 3-bit difference, sorted it ahead of the elements of group 1. The
cells were no longer in order, so the insertion lost way 3's element of
group 4 and held way 6's element twice, and sort_group went from 1 to 5 and
back. The trace is the following (way, kind, group, element index).

::

    27223  x = 6k1:56 | 6F1 9F1 10F1 2k1:42 11F2 5k2 3k4:a5 4F5 7R1 1R1 8R1 0R4
    27224  x = 9k1:57 | 9F1 10F1 2k1:42 6k1:56 11F2 5k2 4F5 6k1:56 7R1 1R1 8R1 0R4

Rest bounds lie from sort_group - 1 to sort_group + 3, five tags, which is
one more than a modulo-8 compare orders. The fix compares bounds and the
tags held against them as distances from sort_group - 1 and keeps every
hole at or below sort_group + 3 (commit 15c1dd2). Four further faults then
showed at other seeds and in ``make merge``, and were fixed in the same
commit.

============================================  ==================================================
Case and effect                               Cause and fix
============================================  ==================================================
k = 12 seed 2, skip_5: group_end missing on   A way that entered in the same cycle was still
the last element of way 7's run               taken as released, so its hole after the last
                                              element kept its old group. The flag is ignored
                                              in the cycle that the way enters.
k = 12 seed 5, skip_2: way 7's group 1        A hole was lifted by a modulo-8 compare of bound
skipped, sort_group from 1 to 4               4 with bound 0, which read 4 as earlier. Fixed
                                              by the distances above.
k = 12 seed 5, skip_3: no progress for        A way with its element in the leaf stood behind
20,000 cycles                                 the first resting cell, whose way had no entry,
                                              while a released hole circled in cell 0. A
                                              waiting hole now releases the first resting cell
                                              while a resting way has an element.
``make merge`` seed 1, holders 40% empty at   A candidate selected in the cycle in which a skip
37: 164 of 172 elements, way 2 in two cells   entry came to rest was not held back against its
                                              bound. The new bound counts from that cycle.
============================================  ==================================================

Findings K1 and K2 of the resting-cell review (design review, section 8)
cannot arise in the fixed design. A release is made only while x is a
waiting hole or cell 0 rests, so the entering x is never an element
compared against the released cell's old key, and the wake needs an active
cell 0, so wake and release never act in one cycle.

The trial's miss of the synthesis estimate by 50 ps ran from
u_msort.sort_group to a clock gate of the readers. With the fixes the path
from sort_group[1] to reader B met the clock by 2.9 ps, and its first 134 ps
went to the two inverters that drive its 137 loads. The array now counts
its bounds from a register of its own that holds sort_group - 1 behind the
sorter's clock gate (commit 00f23bd). The path is then no longer among the
four latest of the estimate, the last of which has 7.4 ps to spare, and the
tile meets the estimate with 6 ps to spare on commit 2daf6a1, as main
does.

The readers' share of the remaining losses was traced in the merge unit
testbench (figures of section 13.4 of the specification). In the table
with every element on way 0 at 30 cycles, reader A sends 35 skip tokens in
its lane, one for each cycle that the heavy way needs, and the window's 21
spare entries cover fewer of them. 37 of the 42 lost cycles are holes of
the heavy way at window refill or with data in flight. A sorter that took
the tokens outside the lane would need a second port from the reader, so no
change of the sorter was made. In the rotating table at 30 cycles the 206
skip tokens waited 18 cycles on average in the readers' segment queues (79
at most), behind 11 or 12 elements of other ways, and 34 of them waited 50
cycles or more, until those elements' beats had returned. The way's hole
then stands in cell 0 (465 cycles), or the late bound holds back the next
way's first element (most of the 297 cycles with an entry in the leaf).

The rates are listed in the following table, for the merge unit testbench
(``+seed=1 +rate_only +rate_set=review +select=NAME``) and the sign-off bench
check (``signoff run signoff/abacot_smt.toml --only bench --out
build/signoff/bench_rest_final -j 2``), on main (commit 7215216) and on
commit 2daf6a1.

===========================  ================  ================  ================  ================
Table and read latency       Unit bench, main  Unit bench, rest  Tile bench, main  Tile bench, rest
===========================  ================  ================  ================  ================
every element on way 0, 10   0.9666            0.9963            0.9786            1.0000
every element on way 0, 30   0.9654            0.9828            0.9786            0.9962
every element on way 0, 37   0.9434            0.9627            0.9677            0.9831
run of 24 rotating, 10       0.8033            0.8546            0.7983            0.8546
run of 24 rotating, 20       0.7236            0.6886            0.7259            0.7059
run of 24 rotating, 30       0.5491            0.5378            0.5661            0.5376
run of 24 rotating, 37       0.4519            0.4640            0.4612            0.4400
===========================  ================  ================  ================  ================

In the tile testbench 34 of the 96 tables miss their bar, against 40, and
the workload's sorter_out_per_cycle is 0.3459 against 0.3466. Both one-way
tables pass at every latency and the heavy runs of 24 on way 0 at 20 cycles
pass. Three tables without a skip token fell below their bar (heavy runs of
24 on way 11 at 20 cycles, 0.9951 to 0.9864, of 33 on way 11 at 30, 0.9951
to 0.9873, and runs of 3 packed at 20, 1.0000 to 0.9813). Without skip
tokens no way rests, and the sorter then behaves as main's, which the unit
testbench's heavy tables confirm with equal rates. The tile testbench's
memory model draws its ready and beat choices from one stream in every
cycle, and the earlier tables now end sooner, so these tables run with
other interleavings of the two readers' beats. That reading was not
checked table by table. In ``make merge`` 81, 81, 75 and 81 tables miss
their rate against 84, 85, 79 and 85 on main, and the rotating table falls
at 20 and 30 cycles by up to 0.07 at seed 1.

The cells are listed in the following table (synthesis at three cores, logic
cells without buffers and ties).

===========================================  ===========  ============  =============
Build                                        Tile         msort unit    msort flops
===========================================  ===========  ============  =============
Main (7215216)                               94,172       18,636        5,534
Resting cells brought on, fixed (15c1dd2)    97,410       21,258        5,768
Order way instead of key copies (4bbaf73)    97,224       21,925        5,700
Bound register (00f23bd)                     97,198       21,142        5,703
One-hot select of the first rest (2daf6a1)   96,770       21,263        5,703
===========================================  ===========  ============  =============

The resting cells cost 2,598 logic cells and 169 flops in the tile, every
one of the flops behind the sorter's clock gate (29,423 of 29,965 flops are
gated, against 29,254 of 29,796, so the ungated 542 are main's). Each
candidate's registered copy of its 38-bit key, of which 34 bits equal the
candidate's own flops, was cut to the 4-bit way that the order needs. The
unit counts move by several hundred cells between near-equal builds.

The runs of commit 2daf6a1 are listed in the following table.

=============================================  ===============================================
Command                                        Result
=============================================  ===============================================
``tb/unit/msort/run.sh 12 16 20``,             every seed passes at k = 12, 16 and 20
seeds 1 to 32
``make merge``, four runs                      only the reset with the memory keeping its
                                               reads fails, as on main, with the rate misses
                                               above
``merge_tb`` at seeds 4, 5 and 6               the same reset case fails alone, with 77, 76
                                               and 79 rate misses
``make units``                                 8 of 9 benches pass, merge fails as above
``signoff run ... --only bench -j 2``          bench 16 of 17, 34 of 96 tables miss
``make synth``                                 96,770 logic cells, estimate met with 6 ps
``make synth-unit SYNTH_UNIT=msort``           21,263 logic cells, met with 4 ps
Equivalence of the synthesized netlist         equivalent, and the case with an undefined
(``build/equiv/synth/passed`` and              read refused
``build/equiv/undefined/refused``)
=============================================  ===============================================

The equivalence of the placed netlist and its bad-gate case need a layout
and were not run, nor were coverage, mutants, gate-level runs, the second
simulator and the layout. The merge unit testbench ran at seeds 1 to 3
only, and the text of sections 5.3 to 5.6 was not reviewed again after this
change.
