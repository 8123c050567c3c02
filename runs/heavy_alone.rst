..
   ============================================================================
   heavy_alone.rst
   One heavy way with empty light ways in the MERGE readers
   ============================================================================

====================================
Run record: one heavy way, no others
====================================

1. Result
=========

MERGE tables of 16 groups of 12 runs, back to back, with a run of R elements
on one way in every group and the other ways empty, merged at 0.26 to 0.99
elements a cycle. With the readers of this record, runs of 24 to 150 meet
the bar up to 30 cycles on reader A and runs of 40 and 150 at every latency,
but runs of 12 miss at every latency and runs of 24 on reader B miss at 30
and 37 cycles (specification, section 13.8). In the tile testbench's kinds
run, 20 of the 96 known-limit tables miss, against 23, and no table falls
below its bar that met it before. The readers grow by about 5,200 logic
cells. The change has not been laid out.

2. Cause
========

Every empty way read its own table entry in every group, one entry round
trip of about L + 18 cycles a group, and the port carried those beats beside
the data. The heavy way read one entry ahead through its reader's slot, so
it passed a group in about L + 14 cycles. Every empty way sent a skip token
every second group through its reader's element stream, which the heavy way
needs in every cycle, about k/4 cycles a group on the heavy way's reader.
With runs of 150 that token cost alone kept the tables below the bar at 30
and 37 cycles.

3. Fix
======

The sweep ring holds a bit a way and group, set when the way's own entry is
not empty. A way passes a group whose runs are all on other ways without a
read, two such groups in one step where it can. The slot is a queue of four
entries, used beyond one entry, and with slot steps up to six tags ahead,
only while the reader's other ways have no run in the way's group. A skip
token of a way with nothing queued leaves on a token lane of its own into
the sorter's run windows (specification, sections 4.6 and 5.8).

Trials that did not stand are listed in the following table (merge unit
testbench, seed 1, tables of one way alone below the bar, of 97).

================================================================  ======
Trial                                                             Misses
================================================================  ======
commit 456023d                                                    84
own bits and a slot of four entries (ea30dc6)                     78
with the token lane (a70abfc)                                     36
slot steps five ahead, tokens without an issue slot (e5661f3)     18
slot steps six ahead for every way with a run                     18
deeper lookahead only for a way alone (8c4635a)                   18
own bits at the table end, priority with ring room (de23201)      29
================================================================  ======

Slot steps six ahead for every way with a run hung the rotating table of
the merge unit testbench, because a way that knew its groups empty six tags
ahead sent no skip token, and the token rule now takes three to six tags.
The deeper slot for every way lowered heavy tables with light ways, for
example ``skew way 0 at 35`` from 0.9927 to 0.9866, so it is kept for a way
alone. The last row is the design of this record. Its own bits at the end
of the table brought the tile's workload runs of one back from 540 to 533
cycles, and the priority of passing ways only while the ring has room
brought the tile's stretch of 100 groups at 37 cycles back from 0.9737 to
0.9983. Both cost the alone tables of runs of 12 and 24 (18 to 29 misses).

4. Checks
=========

The before and after figures are listed in the following table.

=======================================================  ===============  ===============
Check                                                    456023d          This record
=======================================================  ===============  ===============
Alone tables below the bar (merge unit testbench)        84 of 97         30 of 97
Merge unit testbench, rate misses, four argument sets    77, 75, 77, 80   73, 71, 73, 75
Tile kinds run, known-limit tables below the bar         23 of 96         20 of 96
Tile workload, sorter_out_per_cycle                      0.7205           0.7205
Tile MERGE-rate run (72 tables)                          pass             pass, same rates
Reader A synthesized alone, logic cells                  20,640           23,658
Reader B synthesized alone, logic cells                  19,719           21,878
Sorter synthesized alone, logic cells                    21,263           21,389
=======================================================  ===============  ===============

The four argument sets are ``+seed=1``, ``+seed=1 +reset_between``,
``+seed=2`` and ``+seed=3``. No table of the merge unit testbench falls
below its bar that met it, and no element is lost. Each set still fails on
the table ``fold reset memory kept`` with its reader assertions, as before.
The holder tables of runs of one, which hold no bar, merge 0.005 to 0.03
lower. The tile's kinds run clears rotating runs of 24 at 10 cycles and
heavy runs of 32 and 33 at 30 cycles, and it lowers short runs of one on
own beats at 10 cycles from 0.6667 to 0.6009 and heavy runs of 28 on way 11
at 30 cycles from 0.9363 to 0.9201, both below their bar before. The
groups, MERGE-rate, workload and random runs pass, and so do the reader
and sorter unit testbenches.

The rates of the alone tables, the least and greatest over heavy ways 0, 3,
5, 6, 9 and 11, are listed in the following table, commit 456023d first and
this record second (merge unit testbench, seed 1, +rate_only
+rate_set=alone).

=====  ===========================  ===========================  ===========================  ===========================
R      10 cycles                    20 cycles                    30 cycles                    37 cycles
=====  ===========================  ===========================  ===========================  ===========================
12     0.4444 to 0.4528 /           0.3542 to 0.3772 /           0.2900 to 0.3174 /           0.2560 to 0.2977 /
       0.8170 to 0.9231             0.7273 to 0.8458             0.6295 to 0.7385             0.5680 to 0.6667
24     0.9121 to 0.9298 / 1.0000    0.7500 to 0.8050 / 1.0000    0.5827 to 0.6057 /           0.4923 to 0.4942 /
                                                                 0.9846 to 1.0000             0.9275 to 0.9821
40     0.9831 to 0.9846 / 1.0000    0.9653 to 0.9712 / 1.0000    0.9440 to 0.9552 / 1.0000    0.8815 to 0.8828 / 0.9938
150    0.9959 to 0.9967 / 1.0000    0.9917 to 0.9926 / 1.0000    0.9820 to 0.9828 / 0.9979    0.9585 to 0.9596 / 0.9950
=====  ===========================  ===========================  ===========================  ===========================

Runs of 12 missed at every latency and runs of 24 on ways 6, 9 and 11 at 30
and 37 cycles. At 10 cycles way 3's table of runs of 12 lost 17 cycles to
holes of the heavy way with its entry in the leaf, window refill and data
in flight, which were not traced further. Heavy runs of 24 with one element
on every other way at 20 cycles, on way 6, gave 0.9877 as on commit
456023d.

The tile testbench ran in Verilator with ``+period_ns=1.25``, for example::

   abacot_tb +test=kinds +then=merge_tables +timeout_us=500 +period_ns=1.25
   python3 scripts/merge_tables_compare.py before.log after.log

The readers were synthesized with ``make synth-unit SYNTH_UNIT=mreader``,
with ``SYNTH_UNIT_PARAMETER=READER=1`` for reader B.

5. Not checked
==============

Timing was not checked, neither in synthesis of the tile nor after layout,
and neither were equivalence, coverage or the mutants. The tile's other
testbench runs, the simulator's runs and sign-off were not run.
