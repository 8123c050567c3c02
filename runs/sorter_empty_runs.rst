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
