..
   ============================================================================
   far_lead_build.rst
   Far data requests that yield while beats are short, and their sign-off
   ============================================================================

======================================================================
Run record: far data requests that yield while beats are short
======================================================================

1. Result
=========

Heavy runs of 48 with one element on every other way lost up to 23 output
cycles at 30 cycles of read latency, since the lead of five groups and the
start gate's wait for the third run. The readers' data requests more than
three groups ahead now yield to the other ways' near data requests while
fewer than half of a reader's 16 beats are free (specification, section
4.6). The tile was laid out again from synthesis on release 1.1's
floorplan and judged by the record run of sign-off (section 5).

==============================  ========================================  =====================================
Fault                           Mend                                      Test, before and after
==============================  ========================================  =====================================
Heavy runs of 48 with one       While fewer than 8 of a reader's 16       fp32 run, seed 1: 6 of 111 tables
element on every other way      beats are free, a data request more       miss, five of them heavy runs of 48
merge below 0.99 at 30 cycles   than three groups ahead of sort_group     with repeated keys (0.9890 to
in some tables                  yields to the data requests of the        0.9899); 0 of 111 (0.9985 or more)
                                reader's other ways within three groups
==============================  ========================================  =====================================

The test is the MERGE-rate run's last ten tables (tb/README.rst, section
3). It fails on the RTL of commit 691541a, the tree of commit 8d15d6a, and
passes on that of commit db07a3a.

2. Cause
========

An instrumented copy of the reader, outside the repository, printed reader
B's state every cycle for draw 4245 of the test's kind (heavy way 6, runs
on beats of their own, 0.9909 behind draw 4244). In the heavy way's groups
the reader's 16 beats were all held in 519 of 2,610 cycles while the heavy
way had credits and elements left to request. Of every 59 elements a group
reader B unpacks 53, so its beats are the heavy way's limit. The five light
ways of that reader hold one element a group. Their last element sent lies
in the group right before their next run, so under the lead of five they
requested that run four groups ahead of sort_group, and the window-space
priority of the refill (specification, section 5.8) ranks their empty
windows, with 63 or 64 credits, above the heavy way's, with 10 to 30. Each
beat that freed went to a light way's one-element request for a group that
the sorter needed three to four groups later, and the heavy way's next run
was requested a beat at a time. The table lost 19 output cycles (2,065
elements in 2,084 cycles). The output's holes themselves were not traced
in this copy; the trace that the fault was reported with put them at the
heavy way's changes of group, 2 to 5 cycles each.

3. Trials
=========

Each trial was judged on the tile testbench's MERGE-rate, tables and
one-way runs with seeds 1 to 6, the kinds and fp32 runs with seed 1, and
the merge unit testbench's rate, short, heavy, alone, review and stretch
sets with seed 1 (``+rate_only``), in Verilator. The following table gives
the tables that decided, each as the lowest over those seeds; the heavy
runs of 48 are the ten tables of the test.

=============================================  ===========  ===========  ===========  ===========  ===========
Readers                                        Heavy 48,    One way,     Runs of 2,   Kinds,       fp32,
                                               30 cycles    12 at 37     30 cycles    heavy 24 at  heavy 24 on
                                                                                      20, seed 1   way 6 at 20
=============================================  ===========  ===========  ===========  ===========  ===========
Commit 691541a                                 0.9890       1.0000       1.0000       0.9912       0.9790
Lead of three for every way                    0.9952       0.7559       0.9734       not run      not run
Far requests only with 2 beats free            0.9895       1.0000       1.0000       not run      not run
Far requests below every other candidate       1.0000       0.9897       0.9987       not run      not run
Far requests yield to near data requests       0.9985       1.0000       0.9987       0.9797       0.9773
Same, while fewer than 4 beats are free        0.9957       1.0000       0.9987       0.9883       0.9890
Same, while fewer than 8 beats are free        0.9985       1.0000       0.9987       0.9941       0.9933
=============================================  ===========  ===========  ===========  ===========  ===========

The lead of three mends the heavy tables but takes back what the lead of
five gained for a way alone and for short runs. A reserve of beats for near
requests leaves the light ways ahead of the heavy way whenever two beats are
free. Ranking far requests below every other candidate also puts them
behind the table steps of the empty ways, which costs the lone way at 37
cycles. Yielding only to near data requests keeps the lone way, but at 20
cycles, where the heavy way's table entries set the rate and beats are not
short, it holds back the light ways' requests, and with them their table
steps, behind the heavy way's: the kinds run's heavy runs of 24 on way 0
fell to 0.9797. Bounded to cycles with fewer than half the beats free, the
yield keeps them (0.9941) and mends the heavy tables. The merge unit
testbench's skewed tables at 40 cycles rose from 0.9795 to 0.9836 to
0.9870 to 0.9934, and its count of rate misses stayed at 93 over those
sets.

4. Test and draws
=================

The test's tables are heavy runs of 48 with repeated keys (one key in three
repeats an earlier key of its run), one element on every other way, 35
groups of 12 runs, at 30 cycles, laid with gaps of 1 to 6 words or each run
on a beat of its own, on heavy ways 0, 3, 5, 6, 9 and 11 in turn. A draw's
table and layout follow from its number alone. Its rate did not: it moved
by up to about 0.01 with the tile's state after the table before it, also
across a core reset, an aligned reset and restarted memory draws. Draw
4245 merged at 0.9909 behind draw 4244 and at 1.0000 as a run's first
table. What state carries over was not traced; the run buffers keep their
contents through a core reset. The test therefore holds five pairs, each
failing draw behind the draw that ran before it when it was found, and
the pairs gave the same rates in the merge_rate run with seeds 1 and 7 and
in the fp32 run with seed 1.

Over draws 0 to 9,599, each run behind the draw before it in chunks of
200, the RTL of commit 691541a merged 5 tables below the bar (0.9890 to
0.9899, heavy ways 3, 6, 9 and 11) with a mean of 0.99904, and the RTL of
commit db07a3a none, with a lowest rate of 0.9923 and a mean of 0.99997.
The floors of the listed misses were drawn again on the new RTL
(runs/listed_miss_figures.rst): four fall by 0.01 and four rise by 0.01,
and every drawn table meets the earlier floors.

5. Layout and sign-off
======================

make laid the tile out from synthesis on release 1.1's floorplan, with the
RTL of commit db07a3a, and the record run of sign-off, ``make signoff
SIGNOFF_FLAGS=--record THREADS=12`` on a clean checkout of commit ba9082c,
which changes only signoff/pending, judged it (80 minutes, the layout
taken from the build of the stopped run below). It wrote runs/signoff.csv
and ended::

    SIGNOFF OPEN abacot_smt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

A first record run, on commit db07a3a, was stopped after its bench group
failed on the pending row of the fp32 run, under which nothing failed any
more. The open groups of the record run, in excerpt::

    OPEN  bench        16 of 17 items passed, 139 s
            fail run/test=kinds,then=merge_tables,timeout_us=500: BENCH FAIL: 15 of 96 MERGE tables of the known limits ...
    OPEN  coverage     1 of 2 items passed, 61 s
    OPEN  mutants      0 of 1 items passed, 231 s
    OPEN  gatesim      22 of 24 items passed, 3224 s
            fail synth/test=kinds,then=merge_tables,timeout_us=500: fails from seed1, seed2, seed3, ones: BENCH FAIL: 15 of 96 ...
            fail final/test=kinds,then=merge_tables,timeout_us=500: fails from seed1, seed2, seed3, ones: BENCH FAIL: 15 of 96 ...
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_sorter_out_per_cycle: 0.7413 (at least 1)

Each open item is a row of signoff/pending. The fp32 run and its two
gate-level runs pass. The figures of the build are listed in the following
table beside those of the build of commit 283c972 (runs/third_run_build.rst).

==================================  ==================  ==================
Figure                              283c972             db07a3a
==================================  ==================  ==================
Logic cells, synthesis              110,680             111,048
Flops                               31,865              31,865
Setup slack, sign-off, SS           +101.9 ps           +48.6 ps
Hold slack, sign-off, FF            +7.2 ps             +2.5 ps
Flow ECO, clk_core setup and hold   +74.3, +7.3 ps      +22.2, +4.0 ps
Global-route overflow               1 edge              2 edges
Router violations                   0                   0
Static IR drop, VSS                 2.11%               2.11%
Power, sign-off                     90.95 mW            91.40 mW
SLVT share, routed                  8.61% of 129,661    8.43% of 130,383
Gated flops                         98.23% of 31,889    98.23% of 31,889
Utilization of the core             67.47%              67.92%
Idle share, cells                   13.30%              12.68%
==================================  ==================  ==================

The project's own checks of the same layout, which the target runs after
sign-off, all passed: no withdrawn cell, the shares above, 12 chains of
2,655 and 2,656 flops shift with routed delays at SS and FF, an idle share
of 12.68% (2.510 of 19.793 mW in cells), and no clock pin of the readers'
and the sorter's flops, clock gates and macros toggles in the idle window.
The views steps of ``make handoff`` ran on the same build:
``make views-against-tile`` found every port outside the resets within
1.3 ps of the tile in the six runs, and ``make model-arcs`` wrote
doc/model_arcs.rst against release 1.1's views. Setup slack fell by 53 ps
against the build of commit 283c972 and hold slack by 4.7 ps; the worst
paths were not compared between the builds.
