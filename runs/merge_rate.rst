..
   ============================================================================
   merge_rate.rst
   Lost output cycles of the sorter in MERGE
   ============================================================================

==================================
Run record: merge rate of the tile
==================================

1. Result
=========

Two kinds of MERGE run table left the sorter without output on legal
tables in release 1.0. A table in which one way carries nearly every
element merged at 0.88 elements a cycle at a fixed read latency of 10 cycles
and at 0.70 at 37 cycles. A stretch of groups that are empty on every way
stopped the output for up to 403 cycles at 40. Both were traced to the
reader. After the fix of commit 9d57754, groups empty on every way cost no
cycle at any latency from 10 to 40, and the skewed tables merge at 0.998 to
1.000 up to 20 cycles. At 30 and 37 cycles the skewed tables stay below one
element a cycle (0.961 to 0.970 and 0.889 to 0.901), because the twelve
beats of the heavy way's reader are too few there. These twelve cases are
misses of the merge bench's bar of 0.99.

2. Cases and command
====================

The merge bench (``make merge`` in tb/unit/mreader) runs the readers, the
read arbiter and the sorter together. Its rate cases run at fixed read
latencies of 10, 20, 30, 37 and 40 cycles, with the memory, the arbiter and
the sorter's output always ready. Each rate is the growth of the sorter's
element counter over the growth of its cycle counter for one descriptor,
which counts from the first to the last element. The cases are listed in
the following table.

=====================  =======================================================
Case                   Table
=====================  =======================================================
skew way w             16 groups, 150 elements on way w and one on every other
                       way, 2,576 elements (93.2% on way w), for w = 0, 3 and
                       5 (reader A) and 6, 9 and 11 (reader B)
no empty groups        16 groups, runs of 1 to 40 elements on every way
empty n at start       the same with n groups empty on every way first
empty n in middle      the same with n groups empty on every way after group 5
=====================  =======================================================

The figures of release 1.0 are from ``make merge`` at commit eab0a14,
whose RTL is that of release 1.0, and the figures after the fix from ``make
merge`` at commit c4302fc, whose RTL is that of commit 9d57754, both in the
log of ``+seed=1``. The traces were printed by
the same binary with ``+seed=1 +rate_only +trace=NAME +trace_way=N``. The
trace lines are shortened to the fields named in their heading, where
*select* is the reader's selection, *request* a read request at its
handshake, *r* a read beat, *free* and *held* the reader's free and filled
beats, and the last five fields the state of the traced way.

3. Cause
========

3.1 One way carrying most elements
----------------------------------

The heavy way's window runs dry at every change of group, because the way
reads the table entry of its next run only after the last data request of
its current run has been committed. The entry then waits for a read latency
and for its turn in the reader's unpacker, and the first data of the new
run follow one read latency later. The following lines of ``skew way 3 at
10`` show way 3 at the end of its run of group 1. Its last data request is
selected at cycle 3685, the table read at 3689, the entry arrives at 3735,
the window is empty at 3744, cell 0 holds the way's hole from 3748, and the
output stops from 3749 to 3761.

::

     cycle out sg  cell 0    win  select    request  r  free held  run pend  rem credit group
      3685  1    1   w3        8   data w3   -         0     1    7   1   0    3    10  1
      3686  1    1   w3        8   -         00ae0+1   0     0    7   1   0    3    11  1
      3689  1    1   w3        8   table w3  -         0     1    7   0   0    0    11  1
      3694  1    1   w3        8   -         800c0+1   0     1    7   0   1    0    16  2
      3735  1    1   w3        7   data w3   -         0    12    0   1   0  150    56  2
      3740  1    1   w6        3   -         00c40+8   0     3    0   1   0  118    29  2
      3744  1    1   w3        0   -         00d40+4   0     0    0   1   0  102    15  2
      3748  1    1   w3 hole   0   -         -         0     0    0   1   0  102    16  2
      3749  0    2   w3 hole   0   -         -         0     0    0   1   0  102    16  2
      3753  0    2   w3 hole   0   -         -         1     0    0   1   0  102    16  2
      3761  0    2   w3        2   -         -         1     0    7   1   0  102    19  2
      3762  1    2   w3        2   data w5   -         1     1    7   1   0  102    20  2

The window is shallow at that point because of a second cause. Each reader
unpacks one item a cycle, and a table entry and the drop of a partly used
beat each take one of those cycles. In the skewed tables the reader of the
heavy way carries 155 of the 161 elements of a group and also its six table
entries, so it needs more cycles than the group has. From 3670 to 3686 the
way's requests shrink to one beat every four cycles, with seven beats held
and waiting for the unpacker. The bench counts the cycles of each unpacker
from the first element on, as the following lines show.

::

    merge_unpacker skew way 3 at 10 reader A: 2438 element, 85 table, 93 drop, 217 waiting, 107 empty cycles
    merge_unpacker skew way 3 at 37 reader A: 2444 element, 87 table, 87 drop, 958 waiting, 101 empty cycles

At 10 cycles reader A spends 2,616 cycles on elements, table entries and
drops, more than the 2,576 cycles that one element a cycle would take, so
the case cannot reach 1.0 while table entries and drops share the
unpacker. The waiting cycles grow with the latency by about one read per
group, which is the late table read above. A table with runs on every way
hides both, because the other reader fills the output while one waits.

3.2 Groups empty on every way
-----------------------------

A way reads its table entries one at a time and only up to four groups
ahead of sort_group, and data requests keep a lead of three groups. In the
stretch the readers therefore cannot learn that the groups are empty, nor
request the run after it, before the array has reached the stretch. The
following lines of ``empty 4 in middle at 37`` (groups 6 to 9 empty, the
group field counted modulo 8) show the last element of group 5 at cycle
201431, the skip cells of group 7 in cell 0, and the table reads of group 9
that become possible only then. The entries of group 10 follow at 201479 to
201490, its data at 201540, and the output resumes at 201610, 177 cycles
after it stopped.

::

     cycle out sg  cell 0    win  select    request  r  free held  run pend  rem credit group
    201431  1    5   w1        0   -         -         0    11    1   0   0    0    64  1
    201432  1    5   w0 skip   0   -         -         0    11    1   0   0    0    64  1
    201433  0    7   w1 skip   0   table w1  -         0    11    1   0   0    0    64  1
    201438  0    7   w6 skip   0   table w0  -         0     7    1   0   0    0    64  1
    201439  0    7   w7 skip   0   -         803c0+1   0     8    0   0   0    0    64  1
    201445  0    0   w0 hole   0   -         -         0     9    0   0   1    0    64  2
    201479  0    0   w0 hole   0   -         -         1     9    0   0   1    0    64  2
    201490  0    0   w0 hole   0   data w4   -         0     5    1   1   0    9    64  2
    201493  0    0   w0 hole   0   data w5   03600+4   0     4    0   1   0    9    64  2
    201540  0    0   w0 hole   0   -         -         1     0    0   1   0    9    64  2
    201610  1    2   w7        0   -         -         1     0    2   0   1    0    56  3

The stop grows by about one table read for each group of the stretch, as
the specification's section 5.9 gives for release 1.0. A stretch at the
start delays the first element in the same way, which the rate counted from
the first element does not show.

4. Fix
======

The specification's sections 5.8 and 5.9 describe the changed reader. Reader
A now sweeps the whole run table ahead of the ways, in requests of up to
eight beats, and keeps one bit for each of 16 groups, set when any way has a
run in the group. Reader B takes the same ring, so both readers give the
same tags, and a group that holds no run takes no tag. The ways step
through the ring and read only their entries of groups that hold a run.
Table entries and sweep beats are taken from the read data as they arrive,
through a queue of the table and sweep requests owed with the number of
data beats ahead of each, so they take neither a beat nor a cycle of the
unpacker. A way with more than 32 elements of its run left reads its next
entry ahead into a slot, one for each reader, which becomes its run in the
cycle after the commit of the run's last data request. A request that ends inside a beat
gives the beat up with its last element. The read arbiter has a second
request register, so that it takes a request in every cycle that the port
accepts one.

The following lines of ``skew way 3 at 10`` after the fix show the same
change of group as in section 3.1. The last data request of the run of group
1 is selected at cycle 3292, the slot's next run is the way's run from cycle
3297 (150 elements left), its first data request follows at 3301, and the
output and the window of 20 to 23 entries go on throughout. The table read
selected at 3297 takes the entry after it into the slot.

::

     cycle out sg  cell 0    win  select    request  r  free held  run pend  rem credit group
      3292  1    1   w3       22   data w3   -         0     3    5   1   0    1     4  1
      3293  1    1   w3       22   -         00b40+1   1     2    5   1   0    1     5  1
      3296  1    1   w3       22   -         -         0     3    5   1   0    0     7  1
      3297  1    1   w3       22   table w3  00b60+1   1     3    5   1   0  150     8  2
      3301  1    1   w3       23   data w3   -         1     4    5   1   1  150    11  2
      3302  1    1   w3       23   -         80120+1   0     3    6   1   1  150    12  2
      3305  1    1   w3       23   data w3   -         0     2    5   1   1  139     4  2

These lines are from the binary of ``make merge`` at commit c4302fc, run
with ``+seed=1 +rate_only +trace="skew way 3 at 10" +trace_way=3``. The
unpacker of reader A in ``skew way 3`` now spends no cycle on table
entries, as the following lines show.

::

    merge_unpacker skew way 3 at 10 reader A: 2442 element, 0 table, 1 drop, 86 waiting, 47 empty cycles
    merge_unpacker skew way 3 at 37 reader A: 2442 element, 0 table, 1 drop, 416 waiting, 12 empty cycles

5. Rates
========

The rates are listed in the following table for each read latency, release
1.0 first and after the fix second, each with the longest stretch without
output in cycles.

=================  ============  ============  ============  ============  ============
Case               10            20            30            37            40
=================  ============  ============  ============  ============  ============
skew way 0         0.878 (44)    0.838 (32)    0.764 (42)    0.700 (49)    0.671 (53)
                   0.999 (2)     1.000 (1)     0.964 (13)    0.889 (22)    0.853 (24)
skew way 3         0.876 (22)    0.829 (32)    0.762 (43)    0.701 (50)    0.667 (53)
                   1.000 (1)     1.000 (0)     0.961 (13)    0.897 (22)    0.855 (24)
skew way 5         0.884 (22)    0.830 (31)    0.760 (41)    0.702 (49)    0.671 (54)
                   1.000 (1)     1.000 (1)     0.961 (13)    0.895 (21)    0.855 (22)
skew way 6         0.886 (22)    0.832 (30)    0.748 (42)    0.702 (49)    0.658 (54)
                   1.000 (1)     0.998 (4)     0.964 (17)    0.901 (19)    0.854 (24)
skew way 9         0.879 (48)    0.831 (31)    0.758 (43)    0.692 (48)    0.660 (54)
                   1.000 (1)     0.999 (2)     0.970 (12)    0.901 (20)    0.849 (23)
skew way 11        0.880 (45)    0.835 (31)    0.762 (43)    0.703 (50)    0.670 (54)
                   1.000 (0)     0.999 (2)     0.969 (12)    0.899 (21)    0.858 (22)
no empty groups    1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
empty 3 at start   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
empty 3 in middle  0.980 (82)    0.978 (89)    0.972 (103)   0.968 (118)   0.972 (125)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
empty 4 at start   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     0.998 (8)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
empty 4 in middle  0.972 (108)   0.968 (133)   0.966 (142)   0.952 (177)   0.954 (178)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
empty 8 at start   1.000 (1)     1.000 (0)     0.998 (7)     0.995 (16)    0.998 (9)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
empty 8 in middle  0.946 (230)   0.937 (270)   0.916 (332)   0.906 (386)   0.910 (403)
                   1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)     1.000 (0)
=================  ============  ============  ============  ============  ============

A stretch at the start delayed the first element in release 1.0. From the
opening of the start gate it took 98 to 171 cycles with four empty groups
and 204 to 393 cycles with eight. After the fix the first element follows
the gate by 2 cycles in every case. The design review's cases give the
same picture, as the following lines of the log show.

::

    merge_idle C1 empty 11 to 13 every way: longest gap 0 cycles, first element 2 cycles after the gate
    merge_idle C1 empty 11 to 22 every way: longest gap 0 cycles, first element 2 cycles after the gate
    merge_idle C4 empty 0 to 3 every way: longest gap 0 cycles, first element 2 cycles after the gate

At 30 cycles and beyond the skewed tables are held by the beats of the heavy
way's reader. In the trace of ``skew way 3 at 37`` the reader has at most
one free beat in four cycles of five, and nearly every request of the heavy
way is a single beat, one every fourth cycle, which carries at most one
element a cycle and leaves no room to refill the window. Copies of commit
6f55e2b with more beats (at 14 beats no different from commit 32539f5),
outside the repository, gave the skewed rates of
the following table (merge bench, seed 1). Neither reaches 0.99 at 37
cycles, where the credit of 64 entries a way also runs short. Synthesis of
the tile with 14 beats a reader gave 92,722 logic cells.

==============  =================  =================  =================
Beats a reader  30 cycles          37 cycles          40 cycles
==============  =================  =================  =================
12              0.961 to 0.970     0.889 to 0.901     0.849 to 0.858
14              0.996 to 0.999     0.963 to 0.975     0.942 to 0.948
16              0.998 to 1.000     0.977 to 0.989     0.959 to 0.976
==============  =================  =================  =================


6. Cost
=======

``make synth`` gave the figures of the following table against release 1.0.
All new flops are clock-gated, the reader's behind the unit gate, and the
arbiter's second request register runs from reader A's gated clock. The
timing figures are synthesis estimates with ideal clocks before repair. The
count of logic cells moves by a few hundred with small changes of the RTL
(90,632 at commit 9d57754, 90,650 with the offset copy alone, 90,999 at
commit 32539f5).

==================================  =============  =============
Figure                              Release 1.0    Commit 32539f5
==================================  =============  =============
Logic cells                         87,409         90,999
Flops                               27,385         27,986
Gated flops                         26,843         27,444
Worst slack, estimate               -236.1 ps      -330.2 ps
Worst slack of a reader, estimate   -214.1 ps      -317.5 ps
==================================  =============  =============

The worst path at commit 32539f5 is the writer's, from m_axi_wready, which
the change does not touch. The reader's runs from the third stage of the
request pipeline through the subtractor of the run's remainder to the way's
register, a path of release 1.0 that has one more source at its write port.
Synthesis of one reader on its own, on an earlier state of this change, put
about 470 of the new cells in the sweep of reader A and about 1,300 in each
reader for the entry queue, the slot and the ring steps.

7. Runs and what was not run
============================

The following runs were made on the RTL of commit 32539f5, with four
threads.

=====================================  ==========================================
Command                                Result
=====================================  ==========================================
``make merge`` (tb/unit/mreader)       four runs, each BENCH FAIL with exactly
                                       the twelve rate misses of section 5 and no
                                       other error, the rate lines of section 5
                                       unchanged
``make run`` (tb/unit/mreader)         seeds 1 to 4 pass
``tb/unit/msort/run.sh``               k = 12, 16 and 20, seeds 1 to 4, pass
``make sim``                           12 of 12 runs pass
``make synth``                         the figures of section 6
=====================================  ==========================================

On the RTL of commit 9d57754 the merge bench also ran with seeds 4 to 8, and
the reader bench with seeds 5 to 8, with the same result. A copy of the
package with SORTER_WAYS at 16 and at 20, outside the repository, ran the
merge bench with seeds 1 and 2 without any error but rate misses. At k = 16
the misses are those of k = 12. At k = 20, where the heavy way carries 89%
of the elements, the skewed tables fall to 0.983 to 0.996 at 10 cycles and
0.966 to 0.984 at 20.

The workload run of ``make sim`` prints sorter_out_per_cycle 0.9976 and
merge_in_per_cycle 1.0064, and the same run on release 1.0 printed 0.9976
and 1.0069. The readers are exercised only at k = 12 by the project's unit
benches. Placement, routing, the idle power run, equivalence and sign-off
were not run on the changed RTL. The synthesis estimates of the worst paths
are worse than release 1.0's, which closed after repair, and need the
layout to confirm them.


8. Second round
===============

8.1 Result
----------

The design review of release 1.1 asked for one element a cycle within the
read latency that the design is sized for. Two changes were made. Each
reader now holds 16 beats (commit 7db5820), and the sorter's start gate
waits for the entry after a short first run (commit 1b7c3a5). The skewed
tables of the merge bench now merge at 1.000 up to 30 cycles of read
latency, without a lost cycle, and the skewed MERGE of the tile
testbench's workload run prints 1.0000. Above 30 cycles the beats and the
credit of the heavy way run short together, and the 64 credits are fixed by
the run-buffer macros, so 30 cycles is the sized latency. The plain MERGE of
the workload run still loses 32 cycles (0.9961), for a cause of its own
(section 8.5).

8.2 Cause of the last lost cycles
---------------------------------

With 16 beats the skewed tables still lost one to four cycles at 10 and 20
cycles, all at the first change of group. A way is primed for the start gate
when its first run is loaded to its last element. A light way's first run is
a single element, so the way is primed before its run of group 1 has been
read. If the element's key is small it leaves the array at once, and the way
is replaced by a hole with the start of group 1 as its bound. That hole
sorts ahead of every element of group 1 and leaves cell 0 only there, where
it takes a cycle. The following lines of ``skew way 6 at 10`` show the holes
of four light ways in cell 0 at the change of group. Way 7's element of
group 0 left at cycle 8834, its element of group 1 reached the leaf at 8872,
and its hole still cost cycle 8993.

::

     cycle  out  sort_group  cell 0
      8991  1    0           w6
      8992  1    0           w8 hole
      8993  0    1           w7 hole
      8994  0    1           w5 hole
      8995  0    1           w9 hole
      8996  0    1           w6
      8997  1    1           w6

These lines are from the merge bench built on the RTL of commit 7db5820 and
run with ``+seed=1 +rate_only +trace="skew way 6 at 10" +trace_way=7``,
shortened to the fields named in the heading.

8.3 Fix
-------

A way with a short first run is now primed only once the next entry of the
way (a run, a skip token or its end) has been loaded. A source may hold that
entry back until its group is emitted, which the sorter's unit testbench does
in its late_run case, so the gate also opens 96 cycles after every way has
been primed or has loaded its first run. The change costs one flop a way and
a 7-bit counter, all behind the sorter's clock gate, and delays the first
element by up to about 90 cycles (section 8.4).

8.4 Rates
---------

The rates of the six skewed tables (heavy way 0, 3, 5, 6, 9 and 11) are
listed in the following table for each state of the RTL. They are from
``+seed=1`` runs of the merge bench. The first row is that of section 5, the
second is from the bench of commit 2628bdd built on the RTL of commit
7db5820, and the last from the bench of commit 98023ad with ``+rate_only``.

================  ==============  ==============  ==============  ==============  ==============
RTL               10 cycles       20 cycles       30 cycles       37 cycles       40 cycles
================  ==============  ==============  ==============  ==============  ==============
12 beats          0.999 to 1.000  0.998 to 1.000  0.961 to 0.970  0.889 to 0.901  0.849 to 0.858
16 beats          0.998 to 1.000  0.999 to 1.000  0.998 to 1.000  0.977 to 0.989  0.959 to 0.976
16 beats, gate    1.000           1.000           1.000           0.981 to 0.989  0.962 to 0.977
================  ==============  ==============  ==============  ==============  ==============

On the final RTL the skewed tables give 1.000 at 25 cycles, 0.9965 to 0.9988
at 33, 0.9866 to 0.9946 at 35 and 0.9330 to 0.9408 at 45. The trace of
``skew way 3 at 37`` shows why the rate falls above 30 cycles. The reader
has no free beat, the way 8 to 12 credits and 9 window entries, and the
requests are single beats every fourth cycle, until the window runs dry.

::

     cycle  out  window  free beats  held beats  credit
    299290  1    9       1           2           10
    299294  1    5       3           0           6
    299300  1    0       2           0           8
    299304  0    0       1           2           8
    299306  0    2       0           4           0
    299312  1    2       1           4           5

The review's other tables were run at 10 to 40 cycles. Their rates are in
the specification's section 13 and its design review. The wait for the
next entry lengthens the start. The first element after desc_start is
listed in the following table in cycles, from ``+seed=1 +rate_only`` runs of
the bench of commit 64eb164, whose tables are those of commit 98023ad, built
on either RTL.

===========================  ==============  ==============
Table                        Commit 7db5820  Commit 1b7c3a5
===========================  ==============  ==============
skew way 0 at 10             116             160
no empty groups at 40        327             353
empty 8 at start at 40       470             531
runs of 8 at 40              217             295
rotating run of 24 at 40     389             476
===========================  ==============  ==============

8.5 Tile testbench
------------------

The tile testbench with the merge-rate test and the skewed MERGE of the
workload run was merged into a scratch branch with the RTL of commit
1b7c3a5, outside this branch. Its workload run prints sorter output
MULTIPLY 1.0000, MERGE 0.9961 and skewed MERGE 1.0000, so FIGURE
sorter_out_per_cycle is 0.9961. The skewed MERGE printed 0.9985 with the
first round's RTL and with 16 beats alone. The merge_rate run (after fp32)
ends with 4 of 48 tables below 0.99, the skewed tables at 37 cycles of heavy
way 0, 3, 9 and 11 (0.9832 to 0.9894). The others at 37 give 0.9918 and
0.9923, those at 30 cycles 0.9995 to 1.0000, and every table at 10 and 20
cycles and every stretch table 1.0000.

The plain MERGE of the workload run loses 32 cycles in two stops of 16, while
way 0 of reader A is empty. In that stretch the sorter takes nearly all its
output from reader A, whose unpacker sends one element a cycle and holds 8
beats of its other ways ahead of way 0's data. With 12 beats the same run
gave 0.9976. Two trials outside the repository did not help. Holding a
request back while more than 2, 4 or 6 beats wait to be unpacked gave 0.9871,
0.9918 and 0.9927, the first two with the skewed MERGE at 0.746 and 0.821.
Serving first the ways drained since their last request gave 0.9966 to
0.9968. Neither was kept, and the limit is open.

8.6 Cost
--------

``make synth`` on the RTL of commit 1b7c3a5 gave the figures of the
following table against commit 32539f5. The 2,091 new flops are the four
beats of each reader (2,048), the counts of owed and held beats that grow by
a bit, and the start gate's 19 flops, all gated. The timing
figures are synthesis estimates with ideal clocks before repair.

===============================  ==============  ==============
Figure                           Commit 32539f5  Commit 1b7c3a5
===============================  ==============  ==============
Logic cells                      90,999          94,832
Flops                            27,986          30,077
Gated flops                      27,444          29,535
Worst slack, estimate            -330.2 ps       -515.9 ps
===============================  ==============  ==============

The worst path now runs from desc_start through the reader's keep of a read
beat to the enables of the beat buffer's inferred clock gates, ending in a
five-input gate of the smallest size that drives 37 loads (992 ps). It needs
repair in the layout, which was not run.

8.7 Runs and what was not run
-----------------------------

The following runs were made on the RTL of commit 1b7c3a5, with four
threads.

=====================================  ==========================================
Command                                Result
=====================================  ==========================================
``make merge`` (tb/unit/mreader),      four runs, each BENCH FAIL with rate
bench of commit d638fb7                misses only, 17, 15, 14 and 16 (the
                                       alone tables at 10 to 37 cycles, the
                                       skewed tables at 37 and some at 35)
``make run`` (tb/unit/mreader)         seeds 1 to 4 pass
``tb/unit/msort/run.sh``               k = 12, 16 and 20, seeds 1 to 4, pass
``make sim``                           12 of 12 runs pass
``make synth``                         the figures of section 8.6
=====================================  ==========================================

The end-token checks of the merge bench were seen to fail once each in
copies outside the repository, one checking the windows at every group end
and one checking the credits from the start of each descriptor. Placement,
routing, the idle power run, equivalence and sign-off were not run. The
readers and the start gate were run only at k = 12 in the merge bench.


9. Third round
==============

9.1 Result
----------

The plain MERGE of the tile testbench's workload run lost 32 output cycles
in ``make sim`` (0.9961). It now merges at 1.0000, as do the MULTIPLY and
the skewed MERGE, in ``make sim`` and on Verilator. Two changes of the
sorter's start gate were made. A way is primed at 48 window entries instead
of 24 (commit 9f322b4), and the gate opens 6 cycles after the last way is
primed (commit 4062bda). The reader was not changed. The MERGE's input rate
falls from 1.0050 to 0.9902, because the priming is part of its span.

9.2 Cause
---------

The stops came 90 cycles after the first element, in the start of the
MERGE. A monitor outside the repository printed the state of reader A and
the sorter's windows in every cycle of the workload run, run as ``make
sim`` runs it, on the RTL of commit c6f0017. From the first element to the end of the second stop
(126 cycles) reader A's unpacker sent an element in every cycle, with no
table, empty or waiting cycle, so the unpacker had no bubble. The slack
was taken by the order of the beats. The sorter drew from way 0 nearly
alone from about cycle 10060, when its window held 35 entries. Its first
refill request of the stretch was selected at 10071, 11 cycles later,
because the refill priority works in steps of eight credits and way 4, drained
just before, still had the most credits. That beat was unpacked at 10111, 40 cycles after its
select at a read latency of 24, behind four beats of way 4 and one of way
5 that were already queued. Way 0 received 24 elements in the 126 cycles.
The following lines show the stretch. Cycles are counted from the start
of the run, the request column gives the way of a data request selected in
that cycle, and the beats column the beats held in the buffer.

::

     cycle  out  unpacked way  request  beats  way 0 window  way 4 window
     10055  1    1             4        8      34            8
     10071  1    4             0        8      23            4
     10091  1    4             0        8      7             8
     10098  1    4             -        8      0             14
     10103  0    4             0        8      0             19
     10111  0    0             3        8      0             24
     10139  1    0             3        8      2             40

Later in the MERGE the windows hold 40 to 64 entries, and the same kind of
stretch passes without a stop. The second-round figure of 0.9976 with 12
beats fits this, because fewer beats were queued ahead.

9.3 Fix
-------

With a depth of 48 every way opens with 48 or more entries. In the
same monitor on the final RTL, way 0 starts its stretch with 55 to 60
entries, falls to 12 at cycle 10264 and recovers. Depths of 32 and 40 gave
0.9971 and 0.9981 in ``make sim``, 44 and 56 gave 1.0000, and 48 was taken
to keep a margin.

With the depth alone, the merge-rate run on Verilator lost one cycle in the
skewed table of heavy way 3 at 10 cycles (0.9995), where every table at 10
to 30 cycles had merged at 1.0000 before. The monitor showed the hole of
light way 4 in cell 0 at the first change of group. The light ways' second
entries were queued behind the heavy way's 48 entries and reached the lanes
one to five cycles before the gate opened, and way 4's element of group 0
left the array before its next entry had reached the leaf. The gate now
waits 6 cycles after the last way is primed, which costs a 3-bit counter.

Unpacking the emptiest way's beat first, which would remove the queue from
the delay altogether, was not attempted. The beat buffer is a ring in
arrival order, two consecutive requests can share a beat where two ways'
runs meet, and a block of fixed runs carries several ways in one request,
so that change needs a beat buffer addressed by slot. A second element a
cycle through reader B's lane would not have helped here, because reader
B's unpacker was busy in every cycle of the stretch.

9.4 Rates
---------

The workload run gives the rates of the following table, in ``make sim``
and on Verilator (``signoff run signoff/abacot_smt.toml --only
design,bench``). Both ran on merges of the RTL with the testbench of commit
bc6290b, made outside the branch, the first row on the RTL of commit c6f0017
and the second on commit 4062bda.

=============  ==========  ==========  ==========  ============  ============
RTL            MULTIPLY    MERGE       skewed      MERGE input,  MERGE input,
                                       MERGE       simulator     Verilator
=============  ==========  ==========  ==========  ============  ============
c6f0017        1.0000      0.9961      1.0000      1.0050        0.9910
4062bda        1.0000      1.0000      1.0000      0.9902        0.9733
=============  ==========  ==========  ==========  ============  ============

On commit c6f0017 Verilator already gave 1.0000 for the MERGE in that
testbench. The merge-rate run lists the tables below 1.0000 in the
following table.

=====================  ==================================  ==================================
Run                    Commit c6f0017                      Commit 4062bda
=====================  ==================================  ==================================
``make sim``           heavy way 0 at 30 (0.9995), every   heavy way 9 at 30 (0.9995), every
                       skewed table at 37 (0.9832 to       skewed table at 37 (0.9889 to
                       0.9923)                             0.9918)
Verilator              every skewed table at 37 (0.9865    every skewed table at 37 (0.9884
                       to 0.9952)                          to 0.9942)
=====================  ==================================  ==================================

The loss at 30 cycles in ``make sim`` is a single cycle in the middle of
the table, while the heavy way's window holds 2 entries that have not yet
reached its leaf. Its reader's beats were not traced, so the cause of
section 9.2 is likely there but not shown. Every table passes the test's
bars.

The merge bench with ``+seed=1 +rate_only`` was run on the RTL of commits
1b7c3a5 and 4062bda. Every skewed table, and every table with runs on every
way with or without a stretch of 3 to 8 empty groups, keeps its rate at 10
to 30 cycles. The tables of the known limits change. Runs of 3 elements go
from 0.991 to 1.000 at 10 cycles and from 0.720 to 0.668 at 30, runs of 4
from 0.798 to 0.728 at 40, the rotating run of 24 from 0.562 to 0.545 at 20
cycles, 100 empty groups from 0.904 to 0.922 at 10 cycles, and the tables
with every element on one way by at most 0.0022. These changes were not
traced. The skewed tables at 33 to 45 cycles move by -0.009 to +0.014. On
commit 4062bda (merge bench of commit d638fb7) they give 1.0000 at 25 and
30 cycles, 0.9950 to 0.9984 at 33, 0.9892 to 0.9938 at 35, 0.9825 to
0.9889 at 37, 0.9662 to 0.9758 at 40 and 0.9340 to 0.9412 at 45.

9.5 Cost
--------

``make synth`` on the RTL of commit 4062bda gave the figures of the
following table against commit 1b7c3a5. The 3 new flops are the gate's
counter, behind the sorter's clock gate. The growth of 427 logic cells is
more than a 3-bit counter and a changed constant need, and was not traced.

===============================  ==============  ==============
Figure                           Commit 1b7c3a5  Commit 4062bda
===============================  ==============  ==============
Logic cells                      94,832          95,259
Flops                            30,077          30,080
Gated flops                      29,535          29,538
Worst slack, estimate            -515.9 ps       -353.7 ps
===============================  ==============  ==============

9.6 Runs and what was not run
-----------------------------

The following runs were made on the RTL of commit 4062bda, with four
threads.

=========================================  ==========================================
Command                                    Result
=========================================  ==========================================
``make sim``                               12 of 12 runs pass
sign-off, design and bench groups          design 14 of 14 and bench 17 of 17 pass,
                                           bench_sorter_out_per_cycle 1
``make merge`` (tb/unit/mreader)           four runs, each BENCH FAIL with rate
                                           misses only, 15, 17, 15 and 17 (17, 15,
                                           14 and 16 before), the alone tables at
                                           10 to 37 cycles and skewed tables at 35
                                           and 37
``make run`` (tb/unit/mreader)             seeds 1 to 4 pass
``tb/unit/msort/run.sh``                   k = 12, 16 and 20, seeds 1 to 4, pass
``make synth``                             the figures of section 9.5
=========================================  ==========================================

``make sim`` and the sign-off groups ran on a merge of the RTL with the
testbench of commit bc6290b, made outside the branch. The sign-off command
was ``signoff run signoff/abacot_smt.toml --only design,bench --out
build/so_bench -j 4``. ``make sim`` ran partly alongside ``make synth``, so
the machine carried more than four threads for about half a minute. The
depths of 32, 40, 44 and 56 were tried only in the workload run of
``make sim``. Placement, routing, the idle power run, equivalence and
sign-off beyond design and bench were not run. The design review's text on
the depth of 24 and the size target of the specification's section 12
still give the second round's figures.
