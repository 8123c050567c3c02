..
   ============================================================================
   merge_tables.rst
   MERGE tables of the known limits on release 1.1
   ============================================================================

==============================================
Run record: MERGE tables of the known limits
==============================================

1. Result
=========

The tables of the specification's known limits (sections 13.2 to 13.4 and
13.7) now run in the tile testbench, after the kinds run, at fixed read
latencies of 10, 20, 30 and 37 cycles. On the RTL of release 1.1, 61 of the
96 tables miss their bar in the sign-off bench check (Verilator) and 60 in
``make sim``. No table stalls, and both runs end with one ``BENCH FAIL`` that
lists the misses after the last table. The other eleven runs pass in both.

The tables that pass in both runs are listed in the following table.

=====================  ========================================================
Kind                   Passing
=====================  ========================================================
Heavy runs             Every length at 10 cycles, 28 on way 0 and 33 to 39 on
                       both ways at 20 cycles, 39 on both ways at 30 cycles.
                       Runs of 28 on way 11 at 20 cycles pass in ``make sim``
                       only (0.9912 against 0.9797)
Long empty stretches   Every table with the stretch at the start
Skip cells             None
Short runs             Runs of 3 and 4 at 10 cycles and runs of 4 at 20, in
                       both layouts
=====================  ========================================================

The workload run adds a packed table of runs of one element and a table with
64 groups empty on every way. They give 0.2807 and 0.7057 (0.7190 in ``make
sim``), so ``FIGURE sorter_out_per_cycle`` falls from 1.0000 to 0.2807. The
workload run still passes, because only its MULTIPLY and MERGE are held to
the target. Its other figures in the sign-off bench check are unchanged
(``workload_start_ns`` 320.7,
``workload_end_ns`` 23568.2, ``sorter_in_per_cycle`` 1.0000,
``merge_in_per_cycle`` 0.9733). ``make sim`` was not run before the change,
so its workload figures have no comparison.

2. Tables and command
=====================

Each table is one MERGE descriptor over a run table in coordinate form,
checked against the reference model like every other descriptor, with the
memory model at one fixed read latency and every channel always ready. The
rate is the growth of CNT_SORTER_OUT over the growth of
CNT_SORTER_OUT_CYCLES. The tables are built as listed in the following
table, at 12 ways.

=====================  =========================================================
Table                  Construction
=====================  =========================================================
Heavy runs             A run of 24, 28, 32, 33, 36 or 39 elements on the heavy
                       way and one element on every other way in each group, in
                       whole groups until at least 1,000 elements (29 groups
                       for 24, 20 for 39). Heavy way 0 (reader A) and way 11
                       (reader B), at 10, 20 and 30 cycles
Long empty stretches   Runs of 14 to 18 elements on every way in whole groups
                       until at least 1,000 elements (1,134 to 1,181), and 64
                       or 100 groups empty on every way before the first group
                       or after half of the groups
Every element on one   7 groups of 150 elements on way 0 or on way 11, every
way                    other way empty (1,050 elements)
Run of 24 rotating     48 groups, one run of 24 elements in group g on way g mod
                       12, every other way empty (1,152 elements)
Short runs             32 groups of runs of 1, 2, 3 or 4 elements on every way
                       (384 to 1,536 elements), packed or on their own beats
=====================  =========================================================

Packed runs are laid as the tile writes a result and its run table
(interface datasheet, section 3.3): the first run starts at element 0, each
run starts where the one before ends, and the entries follow in run order.
Runs on their own beats each start on a 32-byte boundary, with unused random
elements between them. The other tables take the MERGE-rate test's layout,
with an unused element before about every third run. Each table is held to
0.99 up to 30 cycles and to 0.98 at 37, and a table that has not finished
after 20,000 core cycles counts as a miss with a rate of 0.

The figures come from the testbench of commit 812644a on the RTL of release
1.1 (unchanged since commit e6fbca2), with the following two commands, run
one after the other:

::

   signoff run signoff/abacot_smt.toml --only bench -j 4 --out build/signoff/bench_tables
   make sim

The same two commands on commit 18cbd8b, which changes only comments and the
wrapping of the miss message, gave the same rate in every line of both runs
(``--out build/signoff/bench_final``). The sign-off bench check runs
Verilator with ``+verilator+seed+1``, and ``make sim`` runs the simulator
with ``--seed 1``. The two draw different tables from their own random
sequences, so their rates differ a little.

3. Rates
========

The rates of the heavy runs are listed in the following table. A rate marked
with an asterisk misses its bar.

==============================  =========  =======  =======  =======  =======
Table                           Run        10       20       30       37
==============================  =========  =======  =======  =======  =======
Way 0, run of 24                Verilator  1.0000   0.9038*  0.7458*  n/a
                                make sim   1.0000   0.9186*  0.7398*  n/a
Way 0, run of 28                Verilator  1.0000   0.9941   0.7972*  n/a
                                make sim   1.0000   0.9931   0.7664*  n/a
Way 0, run of 32                Verilator  0.9971   0.9399*  0.8746*  n/a
                                make sim   1.0000   0.9297*  0.8746*  n/a
Way 0, run of 33                Verilator  1.0000   1.0000   0.9134*  n/a
                                make sim   1.0000   1.0000   0.9192*  n/a
Way 0, run of 36                Verilator  1.0000   1.0000   0.9829*  n/a
                                make sim   1.0000   1.0000   0.9885*  n/a
Way 0, run of 39                Verilator  1.0000   1.0000   1.0000   n/a
                                make sim   1.0000   1.0000   0.9990   n/a
Way 11, run of 24               Verilator  0.9990   0.8306*  0.7409*  n/a
                                make sim   1.0000   0.8896*  0.7329*  n/a
Way 11, run of 28               Verilator  1.0000   0.9797*  0.8257*  n/a
                                make sim   0.9990   0.9912   0.8264*  n/a
Way 11, run of 32               Verilator  1.0000   0.9365*  0.8709*  n/a
                                make sim   0.9961   0.9214*  0.8197*  n/a
Way 11, run of 33               Verilator  1.0000   1.0000   0.9076*  n/a
                                make sim   1.0000   1.0000   0.9370*  n/a
Way 11, run of 36               Verilator  1.0000   1.0000   0.9646*  n/a
                                make sim   1.0000   1.0000   0.9592*  n/a
Way 11, run of 39               Verilator  1.0000   1.0000   1.0000   n/a
                                make sim   1.0000   1.0000   1.0000   n/a
==============================  =========  =======  =======  =======  =======

The rates of the long empty stretches are listed in the following table.

==============================  =========  =======  =======  =======  =======
Table                           Run        10       20       30       37
==============================  =========  =======  =======  =======  =======
64 groups, start                Verilator  1.0000   1.0000   1.0000   1.0000
                                make sim   1.0000   1.0000   1.0000   1.0000
64 groups, middle               Verilator  0.9011*  0.7649*  0.6474*  0.6025*
                                make sim   0.8664*  0.7590*  0.6640*  0.6121*
100 groups, start               Verilator  1.0000   1.0000   1.0000   1.0000
                                make sim   1.0000   1.0000   1.0000   1.0000
100 groups, middle              Verilator  0.7284*  0.5848*  0.4998*  0.4422*
                                make sim   0.7084*  0.5785*  0.4949*  0.4559*
==============================  =========  =======  =======  =======  =======

The rates of the skip-cell tables are listed in the following table.

==============================  =========  =======  =======  =======  =======
Table                           Run        10       20       30       37
==============================  =========  =======  =======  =======  =======
Every element on way 0          Verilator  0.9786*  0.9786*  0.9786*  0.9686*
                                make sim   0.9786*  0.9786*  0.9786*  0.9704*
Every element on way 11         Verilator  0.9795*  0.9795*  0.9795*  0.9677*
                                make sim   0.9795*  0.9795*  0.9795*  0.9669*
Run of 24 rotating              Verilator  0.7794*  0.5960*  0.4488*  0.3755*
                                make sim   0.7928*  0.5917*  0.4595*  0.3702*
==============================  =========  =======  =======  =======  =======

The rates of the short runs are listed in the following table.

==============================  =========  =======  =======  =======  =======
Table                           Run        10       20       30       37
==============================  =========  =======  =======  =======  =======
Runs of 1, packed               Verilator  0.4017*  0.3150*  0.2479*  0.2222*
                                make sim   0.4059*  0.3072*  0.2523*  0.2183*
Runs of 1, own beats            Verilator  0.3606*  0.2809*  0.2305*  0.2044*
                                make sim   0.3606*  0.2813*  0.2304*  0.2046*
Runs of 2, packed               Verilator  0.7845*  0.5953*  0.4836*  0.4339*
                                make sim   0.8179*  0.6100*  0.4895*  0.4283*
Runs of 2, own beats            Verilator  0.7111*  0.5565*  0.4585*  0.4070*
                                make sim   0.7131*  0.5565*  0.4571*  0.4068*
Runs of 3, packed               Verilator  1.0000   0.8774*  0.7277*  0.6361*
                                make sim   1.0000   0.8571*  0.7085*  0.6237*
Runs of 3, own beats            Verilator  1.0000   0.8306*  0.6825*  0.6060*
                                make sim   1.0000   0.8372*  0.6817*  0.6050*
Runs of 4, packed               Verilator  1.0000   1.0000   0.9004*  0.9014*
                                make sim   1.0000   1.0000   0.9067*  0.8042*
Runs of 4, own beats            Verilator  1.0000   1.0000   0.9041*  0.8046*
                                make sim   1.0000   1.0000   0.9046*  0.8042*
==============================  =========  =======  =======  =======  =======

The packed runs of 4 at 37 cycles gave 0.9014 in Verilator (1,536 elements
in 1,704 cycles), against 0.8042 to 0.8046 in the three other runs of that
length at 37 (1,909 and 1,910 cycles). Why that one draw lost fewer cycles
was not traced.

4. Items and time
=================

The sign-off bench check fails in one item, with 16 of 17 items passed:

::

   fail run/test=kinds,then=merge_tables,timeout_us=500: BENCH FAIL: 61 of 96 MERGE tables
        of the known limits below 0.99 elements a cycle (0.98 beyond 30 cycles): ...

``make sim`` fails in the same run (``sim: FAIL +test=kinds +then=merge_tables
+timeout_us=500``) and passes the eleven others. It took 11.4 s for the twelve
runs.

The run times are listed in the following table. The sign-off report's
``rtl_simulation_s`` sums the Verilator wall time of the runs that pass, so it
leaves out the failing kinds run. That run was timed three times by hand with
the command that the check wrote for it (4.0, 4.7 and 4.6 s). The run before
the change is the same check on commit e6fbca2 (``--out
build/signoff/bench_before``).

==========================================  ===============  ===============
Measure                                     Commit e6fbca2   Commit 812644a
==========================================  ===============  ===============
Kinds run, Verilator wall time              0.26 s           4.0 to 4.7 s
Kinds run, simulated time                   24 us            304 us
Workload run, Verilator wall time           0.39 s           0.31 s
Workload run, simulated time                28 us            34 us
Other ten runs, Verilator wall time         4.70 s           5.04 s
Twelve runs, Verilator wall time            5.34 s           9.4 to 10.1 s
Bench check, including its build            41.6 s           43.3 s
==========================================  ===============  ===============

The twelve runs stay under the 40 s of the bench check. The kinds run's
watchdog is raised from 200 to 500 us for the 280 us of the tables.

5. Against the specification
============================

The tables are shorter than those of the specification, which come from the
merge unit testbench, and only two heavy ways run, so the figures are
compared only where they disagree in kind.

=======================  ======================================================
Section                  Difference
=======================  ======================================================
13.7                     Heavy runs of 24, 28 and 32 elements merge at 0.9961
                         to 1.0000 at 10 cycles, where the section says that
                         a heavy way with runs of 32 or fewer does not reach
                         one element a cycle. At 20 cycles runs of 28 on way
                         0 give 0.9931 and 0.9941, above the section's 0.9852,
                         and runs of 32 give 0.9214 to 0.9399, above its
                         0.9198
13.4                     Every element on one way loses 22 to 23 cycles over
                         7 groups up to 30 cycles (0.9786 and 0.9795), about
                         3.2 a group against the section's 5.5, and 0.9669 to
                         0.9704 at 37 against its 0.939 and 0.945
13.3                     Runs of 4 give 0.9004 to 0.9067 at 30 cycles and
                         0.8042 to 0.8046 at 37 in three of four runs, below
                         the section's 0.923 and 0.849. The section's runs of
                         one and two lie between the packed and the own-beat
                         figures, closer to the latter
13.2                     No difference in kind. A stretch at the start costs
                         no output cycle, and one in the middle stops the
                         output longer at longer latencies
=======================  ======================================================

6. Stalls and other checks
==========================

The stall bound was seen to work on a copy of the testbench with
MERGE_RATE_STALL cut from 20,000 to 1,500 core cycles, built outside the
repository and run with ``+test=merge_tables`` in Verilator. The first table
to stall was the 64-group stretch at the start at 10 cycles. Each stalled
table was ended by a core reset, printed ``rate=0.0000 stalled`` and counted
as a miss, and the remaining tables still ran. All 96 tables printed their
line, and the run ended with one ``BENCH FAIL``, without a watchdog.

``make toggles`` on commit 812644a fails, because it asks every run to end
with ``BENCH PASS`` and the kinds run now fails (``toggles: run 3 FAIL +test=kinds
+then=merge_tables +timeout_us=500``). Its twelve runs took 19 s, four at a
time, and no toggle figure was measured. The target now takes a failing run
that is listed in signoff/pending and ran to its end. With the kinds run so
listed it measured 87.11% of bits rising and falling on release 1.1 with the
tables (runs 4 at a time, 18 s), and without the row it failed on run 3 as
before. The gate-level runs, the mutant
draw and the coverage check of the sign-off command were not run with the new
tables, and neither was the merge unit testbench.

7. With the testbench's own random streams and the readers' change
===================================================================

The testbench of commit 0e1a7d0 draws from its own random streams, so its
tables differ from those of section 3 in their keys, run lengths and
fillers. On the RTL of release 1.1 it gives 60 misses of 96 in the sign-off
bench check (``signoff run signoff/abacot_smt.toml --only design,bench -j 8``,
report folder bench_merge1). The readers' table-entry change
(runs/reader_entries.rst) brings that to 50 (commit 1e90468, report folder
bench_merge2), and the workload's least output rate from 0.2805 to 0.3466.
The rates of both runs are listed in the following table, release 1.1
first and the change second, each the lower of the two heavy ways or of
the two ways that carry every element. The table was taken by a short
script from the MERGE_RATE lines of the two logs. Heavy runs are not run
at 37 cycles.

==================================  ===============  ===============  ===============  ===============
Table                               10 cycles        20 cycles        30 cycles        37 cycles
==================================  ===============  ===============  ===============  ===============
heavy run of 24                     1.0000 1.0000    0.8803 0.9741    0.7371 0.7302    ..
heavy run of 28                     1.0000 1.0000    0.9584 1.0000    0.8041 0.8910    ..
heavy run of 32                     0.9933 1.0000    0.9206 1.0000    0.8672 0.9627    ..
heavy run of 33                     1.0000 1.0000    1.0000 1.0000    0.9293 0.9529    ..
heavy run of 36                     1.0000 1.0000    1.0000 1.0000    0.9801 0.9857    ..
heavy run of 39                     1.0000 1.0000    1.0000 1.0000    1.0000 0.9980    ..
empty groups, 64 at start           1.0000 1.0000    1.0000 1.0000    1.0000 1.0000    1.0000 1.0000
empty groups, 64 at middle          0.8890 0.9113    0.7493 0.7904    0.6771 0.6709    0.5936 0.6337
empty groups, 100 at start          1.0000 1.0000    1.0000 1.0000    1.0000 1.0000    1.0000 1.0000
empty groups, 100 at middle         0.7130 0.7294    0.5910 0.6043    0.4913 0.5017    0.4457 0.4521
every element on one way            0.9786 0.9786    0.9786 0.9786    0.9767 0.9767    0.9651 0.9651
run of 24 rotating                  0.7967 0.8050    0.5815 0.6898    0.4181 0.5517    0.3721 0.4546
runs of 1, packed                   0.4004 0.4898    0.3153 0.3761    0.2479 0.3122    0.2224 0.2518
runs of 1, beats                    0.3602 0.4329    0.2809 0.3485    0.2302 0.2905    0.2046 0.2602
runs of 2, packed                   0.7821 0.8639    0.5953 0.7105    0.4873 0.5926    0.4283 0.5100
runs of 2, beats                    0.7131 0.8303    0.5565 0.6857    0.4582 0.5723    0.4066 0.5134
runs of 3, packed                   1.0000 1.0000    0.8848 1.0000    0.7046 0.8747    0.6288 0.7544
runs of 3, beats                    1.0000 1.0000    0.8288 1.0000    0.6813 0.8584    0.6063 0.7559
runs of 4, packed                   1.0000 1.0000    1.0000 1.0000    0.9783 1.0000    0.8529 0.9935
runs of 4, beats                    1.0000 1.0000    1.0000 1.0000    0.9057 1.0000    0.8046 0.9968
==================================  ===============  ===============  ===============  ===============

The change clears the heavy runs of 28 and 32 at 20 cycles, the runs of 3
up to 20 cycles and of 4 up to 30 cycles, and raises every table of short
runs and the rotating table. It does not reach the stretches in the middle
or the skip cells, and it lowers the heavy runs of 24 at 30 cycles from
0.7371 to 0.7302 and of 39 from 1.0000 to 0.9980 (specification, section
13.7).
