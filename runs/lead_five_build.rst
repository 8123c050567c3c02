..
   ============================================================================
   lead_five_build.rst
   Group ends, the lone way's lead, layout and sign-off
   ============================================================================

======================================================
Run record: group ends and the lone way's lead of five
======================================================

1. Result
=========

Two faults of the RTL of commit 2097713, each seen at the tile's ports with
legal input, were mended, and the tile was laid out once for both, from
synthesis on release 1.1's floorplan. Each fault has a test of the tile
testbench that fails on the RTL of commit 2097713 (tb/README.rst).

==============================  ========================================  =====================================
Fault                           Mend                                      Test, before and after
==============================  ========================================  =====================================
A group whose only element      The way's next entry no longer counts     group_ends: LAST_RUNS 8 for 9 and
ends its way's run loses its    for the group after its run's last        run-table entry 6 over two groups in
group end, and two result       element, and an open group is closed by   draw 2 of the first table; all 16
runs are written as one         an empty token with group_end             tables match the model
One way alone with runs of 12   Data up to five groups ahead, entries     one_way: 11 of 28 tables miss in
merges at 0.63 to 0.93          up to ten tags ahead for a way alone on   seed 1 (0.6553 at worst); 1 of 28
                                its reader, six run records a way, pass   misses (0.9796, runs of 12 on way 3
                                priority, the table's last beat and the   at 37 cycles)
                                start gate
==============================  ========================================  =====================================

The second fault is mended in part. Over 1,200 drawn tables, runs of 12 on
one way alone miss the bar at 37 cycles in 51 and at 30 cycles in 2, by 3
to 8 cycles of 192 (section 3). The rest of one_way meets the bar in every
draw.

2. Causes and mends
===================

Group ends
----------

The sorter sets group_end on an element when neither cell 1 nor the
entering x holds the element's group. After the last element of a run, x
is the same way's next entry, and where that entry had not reached its
leaf, x stood as a released hole keyed at the start of the lowest bound's
next group, which could be the group of the element leaving. The element
left without group_end, and the sorter's empty tokens carried desc_end
alone, so no later token ended the group. The ALU then joined the group
with the next one, and the writer wrote one run-table entry over both,
with a run that is not in key order.

The mend has two parts (specification, section 5.6). x no longer counts
when cell 0 is the last of its run, which is the case that the tables
show. And an element that leaves with a hole of its group behind it leaves
the group open, and the array sends an empty token with group_end in the
first cycle in which cell 0 leaves without an element while neither cell 1
nor x is in the open group. An assertion holds that no element of another
group leaves while a group is open. The sorting order keeps a hole of
another way that is keyed at the start of a group ahead of that group's
elements, so by that argument only x can stand behind the last element,
and the open-group token covers any case that the argument misses. The
argument is reasoned, not proved.

With both parts taken out again, the assertion fires on the first failing
table. With only the first part taken out, the empty token alone passes
group_ends. With only the empty token taken out, group_ends, the msort unit
testbench (k = 12, seeds 1 to 4) and the merge unit testbench gave the same
results as with it, so no test needs the empty token. This is listed as a
weakness.

The lone way's lead
-------------------

Traced with a per-cycle probe of the readers and the sorter in a scratch
copy, runs of 12 on way 3 lost cycles in four places:

- At 10 cycles, after each move of sort_group, the passes of reader A's
  five empty ways, which hold full credit, went ahead of way 3's data
  request, because passes took the lowest priority only while the sweep
  ring had room, and in a 16-group table the sweep ends early (20 cycles).
- From a move of sort_group to the first output of the group that it
  admits, a data request takes about L + 20 cycles, 40 at 20 cycles,
  against 36 cycles of output in a lead of three groups. Each group's table
  entry costs a further round trip of about L + 12 before its request, and
  the slot's entries reached six tags ahead.
- The table's last beat was marked as every way's own, so the empty ways
  of reader B read their entries of the last group four tags ahead and
  kept their rest bounds a group behind (9 to 22 cycles at 37).
- The start gate opened on the second run's first elements, which share a
  beat with the end of the first run (4 to 25 cycles in groups 2 and 3).

The readers now give passes the lowest priority once the sweep has ended,
count only the words past the table's end as the ways' own, let a way's
data go up to five groups ahead where the way's last element sent lies in
the run's own group or the one before, and let a way alone on its reader
step through its entries up to ten tags ahead. The windows hold six run
records a way, and a way with short first runs is primed by the entry
after its second run (specification, sections 4.6, 5.2, 5.5, 5.7, 5.8 and
13.8).

The draws that miss lose their cycles in the third group. In the two that
were traced (seeds 14 and 168 of the one_way draws), the third run also
shares a beat with the end of the second, so the gate opens on the third
run's first elements about 40 ns before the rest of that run arrives. A
trial that primed such a way by the entry after its third run took every
one of 400 draws of runs of 12 at 37 cycles to 1.0000, but the kinds run
then missed a seventeenth table (heavy runs of 32 on way 11 at 30 cycles,
0.9971 to 0.9829) and the merge unit testbench's run with a reset between
tables stopped on reader A's entry check. It was not taken.

3. Figures
==========

Layout
------

The first layout of the merged RTL (commit d464e80) stopped at global
routing with 45 gcell edges over, against the flow's limit of 40, 19 of
them along the west side of the ALU's region and 15 at y = 90 to 100 um
east of the sorter. With the ALU's region filled to 0.52 in place of 0.56
(commit 54b2847) global routing left 9 edges and detailed routing 0
violations. A layout of the group-end mend alone (commit 3cbd41b) had met
setup by +56.9 ps and hold by +5.1 ps in the flow, and sign-off's slack
check by +84.2 ps and +2.6 ps.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` ran on a clean checkout
of commit 5ba5376, in the build folder of the earlier record runs, which
held release 1.1's routed build for the frozen check, in 85 minutes. The
routed DEF has the same MD5 sum as the trial layout of the same netlist.
The run wrote runs/signoff.csv::

    SIGNOFF OPEN abacot_smt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

The open checks are those of signoff/pending. The gate-level check passed
18 of its 24 items, and its six failures are the kinds, fp32 and groups
runs on the synthesized and the routed netlist, each of which misses its
MERGE tables as on the RTL. Setup is met by +62.6 ps and hold by +0.9 ps
at FF, on an input path from s_axil_wdata into the register block's write
data. The static IR drop is 2.10%, the workload's power 91.78 mW, the
utilization 67.87%, and the workload's least output rate stays 0.7205.
The project's own checks that the target runs after sign-off passed: SLVT
7.71% of 131,962 cells, 98.22% of 31,865 flops behind a clock gate, every
one of the 12 chains shifts at SS and FF, the idle share is 12.56%
against 15%, and no clock pin of the readers or the sorter toggles in the
idle window, with the bad case refused.

==========================  ============  ============
Figure                      b0fd31c       5ba5376
==========================  ============  ============
Logic cells (synthesis)     109,306       110,746
Flops                       31,577        31,841
Setup, SS                   +58.6 ps      +62.6 ps
Hold, FF                    +6.6 ps       +0.9 ps
Utilization                 67.57%        67.87%
Power, workload             92.18 mW      91.78 mW
Idle share                  13.26%        12.56%
==========================  ============  ============

4. Not run
==========

The run windows' records were afterwards read by compare rather than by
index (the commit after this record), because CI's equivalence step
refused the indexed reads as undefined for pointer values that the
pointers never take. The twelve runs gave the same rates on both, but the
layout and this record run were not repeated on that RTL.
``make handoff`` was not run on this build, so the views, their comparison
with the routed tile and with release 1.1's models, and doc/model_arcs.rst
are those of the build of commit b0fd31c. The metal-only trial was not
repeated, and its scripts ran last on the build of commit 14d1e8f
(runs/release_1_2_build.rst, section 3). The hold margin of +0.9 ps at the
s_axil_wdata inputs was not widened. The merge unit testbench was not
drawn again for the floors.
