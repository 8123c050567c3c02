..
   ============================================================================
   reader_entries.rst
   Table entries read ahead by the MERGE readers
   ============================================================================

=====================================
Run record: table entries read ahead
=====================================

1. Result
=========

Release 1.1 read a way's next run-table entry ahead only while more than 32
elements of its run were left to request, and every way owed at most one
entry. Heavy runs of 24 to 39 elements with one element on every other way
missed the merge bench's bar of 0.99 in 48 of 72 tables, and runs of 3 and
4 on every way fell to 0.62 and 0.78 at 37 cycles. With the slot taking any
run of more than four elements and a park that lets a light way owe two
entries (specification, section 5.8), 23 of the 72 tables miss the bar and
runs of 4 reach 0.96 to 0.98 at 37 cycles. The tile synthesizes to 95,948
logic cells, 52 below the sign-off limit. The change has not been laid out.

2. Cases and commands
=====================

The tables are those of the merge bench at commit 9dcaceb: heavy runs of
24, 28, 32, 33, 36 and 39 elements on ways 0, 3, 5, 6, 9 and 11 at 20 and 30
cycles (``+rate_set=heavy``), and runs of 1 to 8 elements on every way at 10
to 40 cycles, with gaps of 0 to 5 elements and back to back
(``+rate_set=review``). Every figure is from ``+seed=1 +rate_only``, on the
RTL of release 1.1 (commit e6fbca2) and of commit e6ac295. The traces were
printed by the same binaries with ``+trace=NAME +trace_way=N``, and the
lost cycles were counted over the output span by the way in cell 0.

3. Causes
=========

A heavy way with runs of 32 or fewer requested its run whole, then stepped
for its next entry, which was written about L + 13 cycles later. In
``heavy 24 way 0 at 20`` on release 1.1 the run of group 4 is requested at
cycle 285, the step selected at 289 and the entry written at 322, so each
group costs the heavy way an entry round trip.

Runs of 33 to 39 were read ahead, and at 30 cycles their loss was on the
light ways. In ``heavy 33 way 0 at 30`` on release 1.1 the cells that left
cell 0 without a token were holes of ways 4 to 11 at the start of a group
(37 cycles), and none of the heavy way. A light way with one entry owed
passes one group in about L + 18 cycles, 48 at 30, against a group of
R + 11 = 44 output cycles.

Runs of 3 and 4 on every way meet the same round trip, about L + 18 cycles
a group with one entry owed, which the earlier estimate of L + 4 cycles
left out. Runs of 1 and 2 are bound by the port at 4R / (R + 8) elements a
cycle, 0.44 and 0.80 (specification, section 13.3).

4. Fix
======

The slot takes a run with more than four elements left. A way without a
run that owes one entry steps once more into the reader's park, or into the
free slot while no way of the reader has a longer run, when the reader has
two free beats. The second entry waits there only while the way's first
run still has data to request. The queue of table and sweep requests grew
to the ways plus four. The element is selected from the words of all beats
at once, which gave back 40 cells.

Trials that did not stand are listed in the following table (seed 1, merge
bench, tables below the bar of 72).

=================================================  =======  ===============
Trial                                              Misses   Logic cells
=================================================  =======  ===============
release 1.1                                        48       95,021
slot for any run length                            64       not measured
slot for runs over 4, no park                      44       not measured
slot for runs over 4, two runs deep, no park       42       about 95,500
slot two runs deep, one park                       29       about 96,360
slot for runs over 4, one park (commit d8787de)    28       95,628
with the slot as a second park, hints unlatched    22       96,132
the same with both hints registered                36       95,800
the same with the beat count registered (e6ac295)  23       95,948
=================================================  =======  ===============

A slot for any length let light ways take it ahead of their one-element
data requests and lowered the heavy runs of 33 to 39 at 20 cycles to 0.92
to 1.00. The slot two runs deep gave 0.71 to 0.77 for runs of 24 at 30
cycles, and with the park it missed the bar in 29 tables against 28 for a
slot of one run, so it was dropped. The counts given as about are release
1.1's tile with the growth of the two readers synthesized alone. Unlatched hints put the tile above the size limit.

5. Rates
========

The least rates over the six heavy ways are listed in the following table,
release 1.1 first.

=========  ==============  ==============
Heavy run  20 cycles       30 cycles
=========  ==============  ==============
24         0.8805, 0.9877  0.7349, 0.7735
28         0.9070, 0.9984  0.7610, 0.8536
32         0.9210, 0.9971  0.8009, 0.9477
33         1.0000, 1.0000  0.8991, 0.9578
36         1.0000, 1.0000  0.9604, 0.9567
39         1.0000, 1.0000  0.9732, 1.0000
=========  ==============  ==============

The skewed tables of 150 elements stay at 1.0000 up to 25 cycles, and at 30
cycles the table with heavy way 9 gives 0.9992, where release 1.1 gave
1.0000. It loses two output cycles in the one group where the heavy way's
window held 2 entries, its credit 2 and its reader 1 free beat, which is the
knee of beats and credits (specification, section 5.9) reached early. Above
the knee the skewed tables give 0.9954 to 0.9984 at 33 cycles, 0.9874 to
0.9923 at 35, 0.9791 to 0.9889 at 37, 0.9688 to 0.9724 at 40 and 0.9350 to
0.9436 at 45 (merge bench of commit 9dcaceb, +rate_set=rate). The tile testbench passes
(``signoff run`` with ``--only design,bench``, 2 passed). ``make units``
passes every bench but the merge bench, which misses its bar on the
tables that the specification lists as limits, as it does on release 1.1,
and reports no other error in its four runs.

6. Not checked
==============

The tile was not placed or routed with the change, so timing at SS after
routing, equivalence, coverage and the mutants were not run. Synthesis
estimates the clock met with 7 ps to spare (release 1.1: 1 ps), and its
worst path before repair is the reader's commit adder into the way's
address, at -321 ps (release 1.1's worst: -404 ps).
