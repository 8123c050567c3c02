..
   ============================================================================
   sorter_empty_runs.rst
   Sorter stall on empty runs in a MERGE run table
   ============================================================================

==============================================
Run record: empty runs in a MERGE run table
==============================================

1. Result
=========

A MERGE run table with four or more empty runs in a row on one way stalled
the sorter, and eight or more merged elements into the wrong group. Both
were reproduced in the merge unit bench (tb/unit/mreader/merge_tb.sv) at
commit 76c1204 on the frozen RTL. The readers now send skip tokens for such
stretches (specification, sections 4.6 and 5.6 to 5.9, commit daa544b), and
the RTL of commit 9e0d27d merges every table of the bench with the expected
result. The design is 1,006 logic cells larger after synthesis, and the
changed paths that were probed keep at least 144 ps of slack at placement.

2. Failing run
==============

The bench was run with ``merge_tb +seed=1 +empty_runs +reset_between`` on
the RTL of the freeze (commit 76c1204). Each table has random runs of 1 to
20 elements and the empty runs listed in its name. Six of the eight tables
ended at the bench's time limit, and the two longest stretches gave a wrong
order, as the following lines of the log show.

::

    empty 4 middle: no end of descriptor, 403 of 1217 elements out
    empty 5 middle: no end of descriptor, 250 of 1224 elements out
    empty 8 middle: output 265 key 000000d3 end 0, expected key 000000ff end 0
    empty 9 middle: output 394 key 00000097 end 0, expected key 000000c5 end 0
    empty 4 first: no end of descriptor, 0 of 1016 elements out
    empty 5 last: no end of descriptor, 410 of 1167 elements out
    empty 6 two ways: no end of descriptor, 240 of 1182 elements out
    empty 4 short runs: no end of descriptor, 54 of 200 elements out

A copy of the bench that prints the state at the time limit gave the
following lines for the first table (way 3 empty in groups 3 to 6) and the
table with way 5 empty in groups 0 to 3.

::

    HANG empty 4 middle: sort_group 3, cell 0 way 3 hole 1 keyed 0 group 3, ...
    HANG reader A way 3: group 7 has_run 1 pending 0 done 0
    HANG empty 4 first: sort_group 0, cell 0 way 5 hole 1 keyed 0 group 0, ...
    HANG reader A way 5: group 4 has_run 1 pending 0 done 0

3. Diagnosis
============

The way's hole stood in cell 0 with the start of the current group as its
bound. Its next run lay four groups ahead, so the reader held it back by
the group lead, and no other token could move the hole. At the first group
the way was never primed, and the start gate stayed shut.

The reader read table entries without any lead. After eight empty runs in a
row the 3-bit group tag of the next run wrapped onto a group within the
lead, and its elements entered the sorter as part of that group.

4. Fix
======

The readers read a way's table entries at most four groups ahead of
sort_group, so the tag cannot wrap. Each way keeps the tag of the last
element or skip token that it sent. When its entries are empty up to
sort_group + 3 and that tag is at most one group ahead of sort_group, the
way sends a skip token tagged sort_group + 3. The token goes through the
request pipeline and segment queue of the reader without a memory read.

The sorter writes a skip token into a run record of its own, without a
window entry or credit. The refill passes the record to the leaf in a read
slot without a macro read. The array takes it as a skip cell keyed at the
start of its group, which leaves cell 0 without a token and leaves the way's
bound at the start of the next group. A skip token also primes its way at
the start gate. The reference model needed no change, because the tile's
expected result does not depend on how the sorter handles empty runs.

5. Runs after the fix
=====================

The runs on commit 9e0d27d and the bench commits after it are listed in the
following table.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``make merge`` in tb/unit/mreader, seeds        pass, 4 of 4 runs, 29 tables each
1 (with and without resets), 2 and 3
``tb/unit/msort/run.sh 12 16 20``, seeds        pass, 12 of 12, with six descriptors of
1 to 4                                          a skip token for every empty run
``signoff run ... --only design,bench``         design 14 of 14, bench 17 of 17 passed
``signoff run ... --only coverage,mutants``     coverage 7 of 7, mutants 2 of 2 passed,
                                                with the new points and survivor below
``make sim``                                    10 of 12 runs fail, the same 10 with
                                                the same last lines as on main
``make run`` in tb/unit/mreader                 fails at its first table, as on main
==============================================  ==========================================

In the run with seed 1 and resets the merge bench sent 81 skip tokens for a
table in which eleven ways are empty in groups 2 to 21, and 52 for a random
table with 70% empty runs and no limit on runs in a row. Three tables with
runs of up to 150 elements, empty runs in a row on one or two ways and a
memory without stalls merged at 0.999 to 1.000 elements a cycle in all four
runs, with up to 6 skip tokens a table. The rate counts from the first to the
last element out. The workload figures of the sign-off bench are unchanged
(sorter input and output 1, MERGE input 0.992).

The top-level bench has no table with empty runs in a row yet, so coverage
lists 8 new points as not reached (the skip branches in mreader.sv,
msort_window.sv and msort_array.sv), and mutant 96 survives there (the
record select of run_skip inverted, msort_window.sv line 178). Both unit
benches fail on that mutant, so a top-level run with such a table is the
test that it still needs.

The new cases were seen to fail on changed copies of the RTL. With the
fetch lead removed from the reader, five tables of the merge bench failed,
and with skip cells giving tokens, the sorter bench failed at the first
skip descriptor.

6. Size and timing
==================

Synthesis (``make synth``) and placement (``make place``, four threads) of
commit 9e0d27d are compared with the freeze build (RTL of commit 5718060) in
the following table. Placement slack is at the slow corner with ideal clocks
and scan_en at 0, from reports/8_place_timing.rpt and from path reports of
the placed databases.

======================================  ==============  ==============
Figure                                  Freeze          Skip tokens
======================================  ==============  ==============
Logic cells                             85,063          86,069
Flops                                   26,746          26,912
Cell area after synthesis (um2)         16,604          16,714
clk_core WNS at placement (ps)          +54.3           +35.5
Insertion loop, to the cells (ps)       +156.2          +216.0
Next-x candidates (ps)                  +185.9          +144.3
Reader request select (ps)              +216.6          +146.2
Run-buffer macro inputs (ps)            +119.2          +341.7
Reader A, worst path (ps)               +99.6           +56.0
======================================  ==============  ==============

The worst clk_core path at placement lies in the ALU's second adder in both
runs (+35.5 ps against +54.3 ps), in logic that the change does not touch,
so the difference there is placement noise. The candidate path now starts at
the window's run-read pointer, which reaches the end push through the skip
flag of the record, in 19 levels. The reader's select path now starts at
sort_group, through the skip condition. Neither is near the clock. The
reader's worst path in the new placement is the subtraction of the cursor
from the run count in its request pipeline (from the descriptor to
s2_value), which the change leaves as it was.

7. Not checked
==============

The clock trees, routing, sign-off timing and equivalence were not run for
this change. The top-level bench has no run with
empty runs in a row yet, and its runs in the team's simulator fail on main
as well, so only the sign-off bench and the unit benches cover the tile
here. The reader unit bench fails on main at its first table (emul odd: way
0 got 1 elements, expected 131), and its skip-token checks have not run to
the end. Each skip token costs the array one cycle in cell 0. With short
runs and a slow memory, the first element after a long stretch of empty
runs can still arrive after its group has begun, because the reader
requests it only three groups ahead, and the array then waits for it. The
interface datasheet, the integration notes, the design review and the README
still list empty runs as a limit or a software rule.

8. Design review of the skip tokens
===================================

A design review of the specification's skip-token sections gave five
findings on this change, numbered C1 to C5 here. Each of C1 to C4 was
written as a unit bench case and run on the RTL of commit dbd5f0e, which
this review leaves unchanged. The results are listed in the following table.

======  ==========================================  ====================================  ==========================================
ID      Before                                      Change                                Test now
======  ==========================================  ====================================  ==========================================
C1      groups 11 to 13 empty on every way at 12    text: 5.9 and 13.2 state up to one    ``make merge``, cases C1, limit 3 and 12
        ways and 40 cycles of latency: 105 to 116   table read (latency plus 14 cycles)   table reads, pass
        cycles without output against 12 allowed    a group of the stretch
        by 5.9; groups 11 to 22: 615 to 629
        against 48
C2      skip tokens into an empty window with the   text: 5.3 makes a closed skip record  ``run.sh 12 16 20``, cases C2_way2 and
        read pointer at 0 and at 40 pass, 3 a way   a refill condition and states the     C2_way3, pass
        in every seed                               pointer and the two-stage register
C3      no skip token claims a beat (0 in every     text: 5.8 states that a skip token    ``make merge``, beat check on every table
        table); one-way rate at 37 cycles 0.53 to   claims no beat                        and case C3, pass
        0.63, and 0.70 without skip tokens
C4      first four groups empty on every way: the   text: 5.7 states that the first       ``make merge``, case C4, limit 4 table
        first element 156 to 165 cycles after the   element then follows by up to four    reads, pass
        gate against 1                              table reads
C5      2.5 and 13 read consistently on main: 2.5   nothing                               none, a text check
        refers to 8.7, and 13 no longer holds the
        network sections
======  ==========================================  ====================================  ==========================================

C1 was not fixed in the RTL. A way reads one table entry at a time, and the
data of the run after the stretch waits for the three-group lead, so the
cost cannot reach one cycle per skip token without a wider group tag or
table reads in flight for several groups of one way. The workload run has no
group empty on every way, and the requirement of one element a cycle in and
out is not affected. Its before lines from seed 1 were the following.

::

    C1 empty 11 to 13 every way: 107 cycles without output, limit 12
    C1 empty 11 to 22 every way: 615 cycles without output, limit 48
    C4 empty 0 to 3 every way: first element 163 cycles after the start gate opened, limit 1

The checks were seen to fail on changed copies of the RTL. Without the skip
record in the refill condition of msort_window.sv, C2_way2 stopped with 192
of 975 elements out, and the first skip table (skip_0) hung as well. With
skip tokens claiming a beat in mreader.sv, the beat check failed at the first
empty-run table.

The reader unit bench (``make run``) failed at emul odd because its sorter
stand-in lost entries. Its windows were arrays of queues, and the simulator
dropped entries that the stand-in had pushed, so way 0 showed 1 of the 131
elements that the reader had sent, and add long then ran out of credits with
every window empty. The stand-in now keeps circular buffers and flat queues,
with the same checks, and passes seeds 1 to 4.

One weakness was seen and left. In case C3 and in a control table without
skip tokens (way 0 with runs of 150, the other ways with one element), one
way carries nearly all elements, and the output rate is 0.88 at 10 cycles of
fixed latency and 0.67 to 0.70 at 37 to 40. Section 5.8 expects twelve beats
to keep one way at an element a cycle up to about 37 cycles. Tables with
runs on every way merge at 1.000 at every latency from 10 to 40. The cause
was not found.

The runs after these changes are listed in the following table. The RTL is
that of commit dbd5f0e in every run. Sign-off ran at commit 55c8be4, and the
later commits change only text and a bench comment.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``make merge`` in tb/unit/mreader               pass, 4 of 4 runs
``make run`` in tb/unit/mreader                 pass, seeds 1 to 4
``SEEDS="1 2 3" tb/unit/msort/run.sh``          pass, 9 of 9 at 12, 16 and 20 ways
``make synth THREADS=4``                        88,017 logic cells before and after, no
                                                RTL change
``signoff run ... --only design,bench,``        design 14 of 14, coverage 7 of 7, bench
``coverage,mutants -j 4``                       17 of 17, mutants 2 of 2 passed
==============================================  ==========================================

The workload figures of the sign-off bench are unchanged (sorter input and
output 1, MERGE input 0.992). Three mutants survive the sign-off bench.
Mutant 96 (the record select of run_skip inverted, msort_window.sv line 178)
is killed by the sorter unit bench at its first skip table. The sign-off
bench's empty-run tables do not reach it, and the test that it still needs
is a top-level MERGE table whose groups are empty on every way for many
groups, as in C1, so that skip records are read from empty windows. Mutants
19 (netif_fetch.sv line 42) and 20 (sram_stage.sv line 28) lie outside the
sorter and were not looked at. The top-level simulator runs, placement and
timing were not run for this review, because it changes no RTL.
