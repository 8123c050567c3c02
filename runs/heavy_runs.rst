..
   ============================================================================
   heavy_runs.rst
   Long empty stretches and heavy runs in the MERGE readers
   ============================================================================

==================================================
Run record: long empty stretches and heavy runs
==================================================

1. Result
=========

The readers now keep up to three sweep requests in flight, fold every
run-less group past the second in a row out of the sweep ring, and select
a way with a run that may step ahead of their other candidates
(specification, sections 5.7 and 5.8). In the tile testbench's kinds run,
40 of the 96 MERGE tables of the known limits miss their bar, against 50 on
commit 24fbb10, and no table misses that passed before. Every table with a
stretch of 64 or 100 groups empty on every way now merges at 1.0000 up to
30 cycles of read latency (0.9835 for 100 groups at 37). Heavy runs of 24
to 32 elements at 30 cycles stay below the bar on both heavy ways, and so
do runs of 33 at 30 cycles and of 24 at 20 cycles (0.9874) on way 0. The
tile synthesizes to 96,113 logic cells, 113 over the sign-off limit of
96,000, and the synthesized netlist is proved equal to the RTL. The change
has not been laid out.

2. Cases and commands
=====================

The merge unit testbench of commit 2599721 carries the bench of commit
3e19815 onto the main branch's readers: stretches of 64 and 100 groups at
the start and in the middle at every fixed latency, a seed of each table's
own name for ``+select=TEXT``, and a FIGURE merge_lost line that sorts each
lost output cycle by the state of cell 0 and of its way. Every rate of the
merge unit testbench below is from ``merge_tb +seed=1 +rate_only`` built
with Verilator from the tree named, and its miss count is the number of
rate errors that the bench raises (tables held to a bar, 0.99 up to 30
cycles). A case run alone with ``+select`` draws its own table but can
give a rate a little apart from the full run, for example 0.9684 against
0.9937 for the stretch of 100 groups at 30 cycles on commit 59cb031, so the
traces were read from ``+select`` runs and every rate in the tables is from
a full run.

The tile testbench was run with the sign-off bench check, each tree with
its own output folder, and the rates were read from the ``MERGE_RATE``
lines of the kinds run's log.

::

   signoff run signoff/abacot_smt.toml --only bench -j 3 --out build/signoff/bench

Commit 24fbb10 was measured in the same worktree with its RTL checked out
(``--out build/signoff/bench_main``). Logic cells are ``make synth``
(synthesis at three threads, ``logic`` of build/synth/counts.txt). Readers
synthesized alone are ``make synth-unit SYNTH_UNIT=mreader``.

3. Causes
=========

**Stretch of 100 groups.** With two sweep requests in flight and the pass
over a stretch (commit 59cb031), the stretch of 100 groups in the middle
still lost 133 cycles at 30 cycles in one stop. The trace of way 0 shows
the sweep pointer standing at ring position 16 from cycle 295 to about
1,000, 8 positions past the slowest way, while the ways stepped to group 5,
the last group with a run before the stretch, at cycles 565 to 908, one
after another. A way whose run has more than four elements left steps
there only through its reader's one slot, so the six ways of a reader
take that step about L + 14 cycles apart. After cycle 1,000 the sweep
needed about 720 cycles for the rest of the stretch and reached group 106
after the array had emitted group 5.

::

    FIGURE merge_lost empty 100 in middle at 30: 133 cycles, 12 hole, entry in leaf,
        8 hole, window refill, 82 hole, data in flight, 7 hole, data not requested,
        24 hole, table entry owed
     295 out=0 sg=0 cell0=w0 g0 | win=21 leaf=1 | sweep=16 ring=3 next=3
    1015 out=1 sg=2 cell0=w9 g2 | win=52 leaf=1 | sweep=21 ring=21 next=6
    1855 out=0 sg=6 cell0=w5 hole unkeyed g6 | win=20 leaf=1 | sweep=20 ring=12 next=0

The fold (commit c94d565) takes the run-less groups out of the ring, so the
sweep no longer waits for the slowest way. In the merge unit testbench that
cleared the stretch at every latency. The tile testbench's table has only
three groups of about 190 elements ahead of its stretch, and there the sweep
rate was the limit. Two requests of eight beats a round trip read the 300
beats of the stretch in about 790 cycles at 30 cycles, and the table gave
0.9617, 0.8562 and 0.7973 at 20, 30 and 37 cycles. A third request in
flight (commit f288a8d) gives 1.0000, 1.0000 and 0.9991, and 1.0000, 1.0000
and 0.9835 once the pass is removed (commit 49a2e29).

**Heavy runs.** In ``heavy 24 way 0 at 30`` of commit 59cb031 the heavy
way's run of group 5 was written at cycle 351 and requested whole at 368,
and its slot step for group 6 was selected at 361, after five steps of the
light ways of reader A at 351 to 359. The slot's entry was written at 404,
53 cycles after the run before it, where a group holds 35 output cycles.
The first stage that leaves the sorter without an element is therefore the
heavy way's table entry, one entry ahead, at about L + 14 cycles a group at
best (design review, finding F1). Behind it the light ways' elements wait
in the reader's unpacker behind the heavy way's beats, and the merge_lost
line counts most lost cycles there.

::

    FIGURE merge_lost heavy 24 way 0 at 30: 156 cycles, 28 hole, entry in leaf,
        35 hole, window refill, 59 hole, skip or end in reader, 34 hole, data in flight
     351 ... A fire=1 op=2 w=1 | ... way has_run=1 pend=0 rem=24 credit=25 group=5
     361 ... A fire=1 op=2 w=0 | ... way has_run=1 pend=0 rem=24 credit=31 group=5
     404 ... A fire=1 op=2 w=2 | ... way has_run=1 pend=0 rem=24 credit=30 group=6

The slot step's priority (commit 2e198d7) brings the heavy way's groups to
about L + 14 cycles. That clears runs of 24 at 20 cycles in the merge unit
testbench and most runs of 32 to 36 at 30, and leaves runs of 24 and 28 at
30 cycles at the bound (R + 11) / (L + 14), 0.795 and 0.886.

4. Fix
======

The changes are listed in the following table in the order of their
commits. Each changes rtl/mreader.sv, with its ports in rtl/abacot_smt.sv
and the unit testbenches, and the third request adds SWEEP_DEPTH to the
package.

=========  ==========================================================================
Commit     Change
=========  ==========================================================================
59cb031    two sweep requests in flight, the gap count, the pass over the stretch
           that ends at the sweep (commit 141c550 on the main branch's readers)
c94d565    the fold record and the fold step
2e198d7    a way with a run that may step is selected first
30838e1    registers kept constant or equal removed at their cause
f92afaa    the beat buffer holds the beats inverted
f288a8d    a third sweep request, the room by requests in flight, the fold after
           two run-less groups
e44773d    the fold record's flops written as expressions for the equivalence
           reference
49a2e29    the one-step pass over a stretch removed, which the fold had made
           redundant, and the gap count kept in reader A alone
=========  ==========================================================================

The kept registers were s1_any to s3_any (equal to the read flags),
s3_offset (the address bits), prev_last_beat (the next beat less one), the
five low address bits and four high length bits of each request, the way
bits of ld_way that the reader's offset fixes, and reader B's rewind_at and
rewind_pending. The beat buffer's flops and the read arbiter's data
register give only inverted outputs, so a buffer of true data needed an
inverter on each of the 256 data bits of each reader.

5. Trials
=========

The trials are listed in the following table with the misses of the merge
unit testbench (tables below their bar), the misses of the tile
testbench's kinds run (of 96) where it was run, and the logic cells of the
tile.

===================================================  =======  =======  ===========
Trial                                                Merge    Kinds    Logic cells
===================================================  =======  =======  ===========
commit 24fbb10                                       48       50       95,737
two sweep requests and the pass (59cb031)            41       not run  96,548
fold with the skip added at the read, not kept       41       not run  97,021
fold step (c94d565)                                  41       not run  96,956
slot step's priority (2e198d7)                       35       not run  96,959
heavy way's second entry through the park, not kept  38       not run  not run
kept registers removed (30838e1)                     35       not run  96,472
inverted beat buffer (f92afaa)                       35       44       96,320
third sweep request (f288a8d)                        39       41       97,211
fold record as expressions (e44773d)                 39       41       96,694
one-step pass removed (49a2e29)                      39       40       96,113
a park of its own for the heavy way, not kept        70       not run  not run
third request only while a fold is open, not kept    36       42       not run
===================================================  =======  =======  ===========

The fold first added the record's skip to the cursor ahead of the entry's
address, which put a 32-bit adder in front of both address adders of each
reader, and the fold step gave a tile of 65 cells fewer. The fold step's
first build also moved a way's tag, which the merge unit testbench caught as
data out of order in the stretch tables of 8 and 64 groups. The heavy way's
second entry through the park let the heavy way step again while it owed
its slot's entry, and the light ways of its reader lost the park. With the
third request only while a fold is open the merge unit testbench gave back
runs of 24 at 20 cycles, but the tile testbench's stretch of 100 groups fell
to 0.9688 at 37 cycles, so the request is sent whenever the ring has room.
A park of its own for the heavy way, which the slot's way takes while it
owes the slot's entry and has no run left to request, leaves the shared
park to the light ways. On commit e44773d it lowered heavy runs of 32 to 39
at 30 cycles to 0.8923 to 0.9780 and runs of 32 to 39 at 20 cycles below
the bar, 70 misses in all. The heavy way that holds that park may not take
the slot, so its next slot step waits until the park's run is written,
which is the likely cause. It was not traced further, and it would cost
about 64 flops a reader.
With the fold after two run-less groups in a row a way steps over at most
two run-less positions and the fold step, so the one-step pass over a
stretch was tried out of the design. The merge unit testbench gave the same
rate in every table, the tile testbench 40 misses against 41, and the tile
lost 581 cells, so the pass was removed.

6. Rates
========

The rates of the tile testbench's kinds run that changed are listed in the
following table, commit 24fbb10 first and commit 49a2e29 second. A rate
marked with an asterisk misses its bar.

===================================  ==================  ==================  ==================  ==================
Table                                10                  20                  30                  37
===================================  ==================  ==================  ==================  ==================
heavy way0, run of 24                1.0000 / 1.0000     0.9741* / 0.9874*   0.7302* / 0.7955*   n/a
heavy way0, run of 28                1.0000 / 1.0000     1.0000 / 1.0000     0.8910* / 0.8794*   n/a
heavy way0, run of 32                1.0000 / 1.0000     1.0000 / 1.0000     0.9627* / 0.9810*   n/a
heavy way0, run of 33                1.0000 / 1.0000     1.0000 / 1.0000     0.9529* / 0.9778*   n/a
heavy way0, run of 36                1.0000 / 1.0000     1.0000 / 1.0000     0.9857* / 1.0000    n/a
heavy way0, run of 39                1.0000 / 1.0000     1.0000 / 1.0000     0.9980 / 1.0000     n/a
heavy way11, run of 24               1.0000 / 0.9990     0.9854* / 0.9951    0.8192* / 0.8299*   n/a
heavy way11, run of 28               1.0000 / 1.0000     1.0000 / 1.0000     0.9135* / 0.8810*   n/a
heavy way11, run of 32               1.0000 / 1.0000     1.0000 / 1.0000     0.9699* / 0.9895*   n/a
heavy way11, run of 33               1.0000 / 1.0000     1.0000 / 1.0000     0.9970 / 0.9951     n/a
empty 64, middle                     0.9113* / 1.0000    0.7904* / 1.0000    0.6709* / 1.0000    0.6337* / 1.0000
empty 100, middle                    0.7294* / 1.0000    0.6043* / 1.0000    0.5017* / 1.0000    0.4521* / 0.9835
one way, way 0                       0.9786* / 0.9786*   0.9786* / 0.9786*   0.9767* / 0.9786*   0.9660* / 0.9677*
one way, way 11                      0.9795* / 0.9795*   0.9795* / 0.9795*   0.9767* / 0.9795*   0.9651* / 0.9651*
rotating run of 24                   0.8050* / 0.7983*   0.6898* / 0.7259*   0.5517* / 0.5661*   0.4546* / 0.4612*
runs of 1, packed                    0.4898* / 0.4747*   0.3761* / 0.3754*   0.3122* / 0.3124*   0.2518* / 0.2777*
runs of 1, beats                     0.4329* / 0.4496*   0.3485* / 0.3488*   0.2905* / 0.2907*   0.2602* / 0.2541*
runs of 2, packed                    0.8639* / 0.8717*   0.7105* / 0.7442*   0.5926* / 0.5872*   0.5100* / 0.5172*
runs of 2, beats                     0.8303* / 0.8533*   0.6857* / 0.6839*   0.5723* / 0.5719*   0.5134* / 0.5130*
runs of 3, packed                    1.0000 / 1.0000     1.0000 / 1.0000     0.8747* / 0.8694*   0.7544* / 0.7539*
runs of 3, beats                     1.0000 / 1.0000     1.0000 / 1.0000     0.8584* / 0.8754*   0.7559* / 0.7569*
runs of 4, packed                    1.0000 / 1.0000     1.0000 / 1.0000     1.0000 / 1.0000     0.9935 / 0.9846
runs of 4, beats                     1.0000 / 1.0000     1.0000 / 1.0000     1.0000 / 1.0000     0.9968 / 0.9922
===================================  ==================  ==================  ==================  ==================

The stretches of 64 and 100 groups at the start merged at 1.0000 before
and after. The merge unit testbench's stretch tables are in the
specification, section 13.2, and its heavy runs in section 13.7.

No table misses on commit 49a2e29 that passed on commit 24fbb10. Ten tables
pass that missed before: the stretches of 64 and 100 groups in the middle
at 10 to 37 cycles, heavy way 0 with runs of 36 at 30 cycles and heavy way
11 with runs of 24 at 20 cycles. The short-run tables move by up to 0.03
either way, because the sweep's further requests share the read port and
the request queue with their table entries, and the runs of the tile
testbench draw their memory timing in table order, so a table after a
changed one can move by a few cycles. Neither was traced further. On commit
f288a8d, with the pass, the packed runs of 4 at 37 cycles missed at 0.9777.

7. Size
=======

``make synth`` gave the counts of the following table. The count by unit
was taken from the synthesized netlist by a script outside the repository,
in the way of the run record of the long empty stretches (section 6), and
its totals include buffers, ties and the ten macros. Units outside the
readers move by up to 80 cells, which is the noise of synthesis.

================  ==============  ==============
Unit              Commit 24fbb10  Commit 49a2e29
================  ==============  ==============
u_msort           18,706          18,628
u_mreader_a       16,744          17,267
u_mreader_b       16,137          16,046
u_salu            11,701          11,728
u_ppgen           11,304          11,300
u_mwriter         6,928           6,917
u_regblk          5,353           5,394
u_netif           5,307           5,282
u_dseq            1,846           1,861
top level         1,220           1,222
u_axi_rd_arb      567             548
other             17              17
Cells             95,830          96,210
Logic cells       95,737          96,113
Flops             30,288          30,236
================  ==============  ==============

The readers synthesized alone, which move less with unrelated changes,
are listed in the following table by commit.

=========  ===========  ===========
Commit     Reader A     Reader B
=========  ===========  ===========
24fbb10    17,028       16,442
59cb031    17,112       16,496
c94d565    17,426       16,707
2e198d7    17,566       16,783
30838e1    17,437       16,589
f92afaa    17,676       16,735
f288a8d    17,762       16,876
e44773d    17,559       16,876
49a2e29    17,516       16,775
=========  ===========  ===========

The tile count moves by up to about 500 cells between builds of the same
function. Commits f288a8d and e44773d differ only in how three flops of
reader A are written and gave 97,211 and 96,694. The inverted beat buffer
costs cells in a reader synthesized alone, where the read data comes from
an input port, and saved 152 in the tile, where it comes from the
arbiter's register.

In the tile, the two sweep requests and the pass took 811 cells, the fold
408, the priority 3 and the third request 891 (much of it noise, 227 in
the readers alone). The removed registers, the inverted buffer and the
removed pass gave back 1,220, and writing the fold record as expressions
517 more (tile counts of the trials table). None of the
parts that add cells fits alone beside commit 24fbb10, which leaves 263
cells below the limit. The whole change needs 113 cells from the recovery
outside the readers and the sorter.

8. Runs and what was not run
============================

The following runs were made on commit 49a2e29.

=============================================  ===========================================
Command                                        Result
=============================================  ===========================================
``make units``                                 8 of 9 benches pass, merge fails with rate
                                               misses only (39, 40, 35 and 39 in its four
                                               runs) and no data, slot or park error
merge bench with ``+rate_set=entries``         BENCH PASS (slot and park checks)
sign-off bench check (section 2)               bench 16 of 17 items, the kinds run fails
                                               with 40 of 96 tables, the other runs pass,
                                               workload figures as on commit 24fbb10
``make synth``                                 96,113 logic cells, the clock met with 4 ps
                                               by synthesis's estimate of the layout,
                                               worst slack before repair -378 ps
                                               (into reader A's way_addr)
``make build/equiv/synth/passed``              synthesized netlist proved equal to the
                                               RTL
``make build/equiv/undefined/refused``         the undefined read of the test case is
                                               refused
sign-off lock, design and size groups          lock 2 of 2 and design 14 of 14 pass on
                                               commit e44773d, size fails at 96,113 cells
                                               against 96,000
=============================================  ===========================================

The workload run's figures did not move (``sorter_in_per_cycle`` 1,
``sorter_out_per_cycle`` 0.3466, ``merge_in_per_cycle`` 0.9909). The
change was not placed or routed, so timing after routing, the gate-level
runs, coverage, the mutants and the equivalence of a placed netlist were not
run. The simulator's own
runs (``make sim``) were not run, and the readers were run only at
k = 12.

9. Later entry of the slot
==========================

9.1 Cause and fix
-----------------

With one entry ahead the heavy way's next slot step is selected in the
cycle after its run is written, and its entry is written about L + 14
cycles later, so the heavy way passes one group in L + 14 cycles against a
group of R + 11 output cycles. With D entries ahead it passes D groups in
that time, and one element a cycle needs D (R + 11) >= L + 14. Two entries
cover runs of 11 or more at 30 cycles (specification, section 13.7). The
slot therefore holds a later entry of its own way (commit 6210b4d), which
the way reads while it has a run with more than four elements left, and
which moves into the slot in the cycle that the slot frees.

The later entry alone raised no table. In ``heavy 24 way 0 at 30`` the
heavy way's current run was then three groups ahead of sort_group with its
credits spent, and 110 of the 123 lost cycles were holes of the light ways
of reader A, 86 of them of way 5. In ``heavy 33 way 0 at 30`` 55 of 67
lost cycles were holes of way 5, which owed one entry while ways 1 and 2
took the park in turn. The
heavy way, which now always has a run, sends a data request every few
cycles as the only candidate, and each of them moved the round robin back
to way 1. From commit 0a930d7 only a choice among two or more candidates
moves it.

::

   HOLD 59751 way 5 run=0 owed=1 | park wsfd=0000 w1 | slot wsfd=0010 w0 later wsf=100 | ... fire=1/2 park_fire=1
   HOLD 59779 way 5 run=1 owed=0 | park wsfd=1100 w2 | slot wsfd=0010 w0 later wsf=110 | ...

9.2 Rates
---------

The heavy tables of the tile testbench at 30 cycles are listed in the
following table for commit 7215216, the round robin alone on it (not
kept), the later entry alone (commit 6210b4d) and both (commit 0a930d7).
Each figure is the MERGE_RATE line of the kinds run of the sign-off bench
check, each tree with its own output folder.

===================  ==============  ==============  ==============  ==============
Heavy way, run       Commit 7215216  Round robin     Later entry     Both
===================  ==============  ==============  ==============  ==============
way 0, 24            0.7955          0.8354          0.8088          0.8306
way 0, 28            0.8794          0.9269          0.8756          0.9111
way 0, 32            0.9810          0.9745          0.9699          0.9857
way 0, 33            0.9778          0.9931          0.9816          0.9990
way 11, 24           0.8299          0.8279          0.8225          0.8451
way 11, 28           0.8810          0.9433          0.9102          0.9021
way 11, 32           0.9895          0.9923          0.9819          0.9981
way 11, 33           0.9951          0.9980          0.9970          1.0000
Tables missing       40 of 96        38 of 96        40 of 96        38 of 96
===================  ==============  ==============  ==============  ==============

On commit 0a930d7 heavy way 0 with runs of 33 and heavy way 11 with runs
of 32 pass at 30 cycles, and no table that passed on commit 7215216
misses. Runs of 24 at 20 cycles give 0.9854 on heavy way 0 (0.9874 before).
Tables of 16 groups include the heavy way's head start of about two groups,
so the merge unit testbench gained heavy tables of 64 groups at 30 cycles
(commit 74b764d, ``merge_tb +seed=1 +rate_set=heavy_long``). Their rates
are listed in the following table, heavy way 0 first and heavy way 11
second.

==========  ===============  ===============  ===============  ===============
Heavy run   Commit 7215216   Round robin      Later entry      Both
==========  ===============  ===============  ===============  ===============
24          0.7862 / 0.8040  0.8072 / 0.8238  0.7818 / 0.7832  0.7932 / 0.8272
28          0.8604 / 0.8610  0.8829 / 0.9083  0.8661 / 0.8694  0.8631 / 0.9073
32          0.9412 / 0.9690  0.9663 / 0.9728  0.9519 / 0.9513  0.9663 / 0.9748
33          0.9539 / 0.9754  0.9741 / 0.9802  0.9523 / 0.9802  0.9751 / 0.9929
==========  ===============  ===============  ===============  ===============

In ``long heavy 24 way 0 at 30`` with both, 510 of the 584 lost cycles are
holes of light ways 2, 3 and 5 of reader A. The light ways of the heavy
way's reader are the limit once the heavy way reads two entries ahead, and
they stay 0.04 to 0.10 below the estimate of section 13.7 for runs of 24
and 28. In that table light way 3 owed one entry in 1,958 cycles, and the
park was free in 74 of them, so the way read a second entry in only a few
groups of the 64. Between its data request and its next step it spent 193
cycles in which nothing was selected, about three a group, which matches
its own data request passing the three stages of the issue pipeline, and
lost 102 selects to other ways. Why the light ways fall below the estimate was not traced
further.

``make -C tb/unit/mreader merge`` gave the rate misses of the following
table. Every other error of the four runs lies in the last case, the core
reset with the memory keeping its reads, as on commit 7215216.

==========================  ==============  ==============
Run                         Commit 7215216  Commit 99b6ac7
==========================  ==============  ==============
seed 1                      84              85
seed 1, +reset_between      84              82
seed 2                      78              83
seed 3                      84              78
==========================  ==============  ==============

In seed 1, 95 tables rise by more than 0.005 and 25 fall. Those that fall
are heavy tables at 37 cycles (0.9817 to 0.9377 for runs of 36 on way 3),
heavy runs of 32 and 33 on way 3 and way 0 at 30, the slot and park end
cases (0.8408 to 0.8175) and runs of 2 back to back at 10 cycles (0.8610 to
0.8179). The round robin alone gave 78 misses at seed 1. Seed 1 with
``+rate_set=entries`` moved 38 later entries into the slot and made 3 later
steps at the end of the table (FIGURE merge_later), with no data, slot or
park error before the reset case. Reader A queued at most 11 of its 11
table requests.

9.3 Stretches behind a short head
---------------------------------

No change was tried for stretches of 64 or 100 groups behind a head of one
or two short groups (design review, T4). The output stops while the sweep
crosses the stretch at about 96 / (k (L + 12)) groups a cycle, 525 cycles
for 100 groups at 30 cycles, and the longest gaps of seed 1 are 487 and 521
cycles there. These tables give 0.8483 to 0.9449 at 20 to 37 cycles in
seed 1 (0.8504 to 0.9422 before). More sweep requests in flight, or longer
ones, are held by the ring of 16 groups, because a request of 16 beats can
close 7 groups at k = 12 and the ring then admits only two requests. A
fourth request of 8 beats would need the slowest way at the sweep pointer,
or a ring of 32 groups. Even at the read port's bound of one beat a cycle
the sweep needs 300 cycles for 100 groups at k = 12, so the output would
still stop for that long and these tables would stay below the bar.

9.4 Size
--------

``make synth SYNTH_THREADS=2`` and ``make synth-unit SYNTH_UNIT=mreader``
gave the counts of the following table.

======================  ==============  ===========  ===========  ===========
Count                   Commit 7215216  Round robin  Later entry  Both
======================  ==============  ===========  ===========  ===========
Tile, logic cells       94,172          94,721       94,911       94,723
Tile, flops             29,796          29,798       29,930       29,932
Tile, gated flops       29,254          29,256       29,388       29,390
Tile, clock gates       4,112           4,112        4,132        4,132
Reader A alone          17,516          17,539       17,645       17,846
Reader B alone          16,775          16,658       16,966       16,792
======================  ==============  ===========  ===========  ===========

The later entry adds 67 flops a reader (three flags, address, length and
tag), every one of them behind an inferred clock gate, ten more gates a
reader. Both changes together add 551 logic cells to the tile, within the
planned 110,000. The clock was met by synthesis's estimate of the layout
with 4 ps (6 ps on commit 7215216), and the synthesized netlist of commit
0a930d7 was proved equal to the RTL (``make build/equiv/synth/passed``).

9.5 Not run
-----------

The sign-off lock, design and size groups pass on commit 878a960 (2 of 2,
14 of 14 and 2 of 2 items, 94,850 synthesized cells). The change was not
placed or routed, so timing after routing, the gate-level runs, coverage
and the mutants were not run.
``make units`` other than the merge bench, ``make sim`` and the readers at
k other than 12 were not run. The light ways' loss in the tables of 64
groups and the heavy tables that fall at 37 cycles were not traced.

10. Later figures and the later entry's removal
===============================================

The merge unit testbench's heavy tables at 20 and 30 cycles gave the rates
of the following table, the least and greatest over the six heavy ways,
commit 24fbb10 first and commit f288a8d second (commit 49a2e29 repeats
f288a8d, seed 1, +rate_only, the testbench of commit 2599721).

==========  =====================================  =====================================
Heavy run   20 cycles                              30 cycles
==========  =====================================  =====================================
24          0.9739 to 0.9964 / 0.9722 to 0.9982    0.7778 to 0.8723 / 0.8116 to 0.8889
28          0.9984 to 1.0000 / 1.0000              0.8501 to 0.9313 / 0.9017 to 0.9300
32          1.0000 / 1.0000                        0.9636 to 0.9928 / 0.9787 to 0.9957
33          1.0000 / 1.0000                        0.9565 to 0.9986 / 0.9805 to 1.0000
36          0.9973 to 1.0000 / 1.0000              0.9895 to 1.0000 / 0.9895 to 1.0000
39          1.0000 / 1.0000                        0.9864 to 1.0000 / 1.0000
==========  =====================================  =====================================

The slot step's priority alone (commit 2e198d7) gave 0.9912 to 0.9964 for
runs of 24 at 20 cycles. The third sweep request takes the port from reader
A's heavy way in some groups and lowered heavy way 0 to 0.9722 there. On the
RTL of commit d4d66a6 (testbench of commit 5829aac, +rate_set=heavy) the
heavy tables at 37 cycles gave 0.7368 to 0.7789, 0.7889 to 0.8560, 0.8643
to 0.9077, 0.8991 to 0.9227, 0.9137 to 0.9817 and 0.9674 to 0.9852 for runs
of 24, 28, 32, 33, 36 and 39, and 33 of the 36 missed. Runs of 33 at 30
cycles gave 0.9805 to 1.0000. In ``heavy 24 way 0 at 30`` of that RTL the
heavy way's runs were written 42 to 56 cycles apart from its fourth run on,
52 to 56 in eight of twelve, and each slot step's entry 38 to 43 cycles
after the step, but the step was selected 10 to 14 cycles after the run was
written in ten of fifteen runs, behind the steps of the reader's light
ways.

With runs of 32 on way 0 and 5 on way 1, before the priority, way 1 took
the slot in 1 to 10 of the 16 groups in the four runs of ``make units`` on
commit 07be3b0, and the table merged at 0.9987 where it took 1 and at
0.9093 where it took 10. On the RTL of commit d4d66a6 (+rate_set=entries,
seeds 1 to 3) way 1 took it 4 to 8 times and the table merged at 0.9908 to
1.0000.

With the group steps and the resting cells in the design, the round robin
alone left 23 of the tile testbench's 96 tables below the bar and the round
robin with the later entry 24 (sign-off bench check on the RTL of commit
06e04cb and of its parent). The later entry cost 134 flops a tile and
raised no further table, so it was taken out again. A park for every way
would need about 72 flops an entry at k = 12 (address 29 bits, length 32,
tag 3, way 4 and four flags), which the planned size did not leave.
