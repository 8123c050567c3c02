..
   ============================================================================
   short_runs.rst
   Short runs on every way, bounds and request trials
   ============================================================================

=====================================
Run record: short runs on every way
=====================================

1. Result
=========

Tables with runs of one to three elements on every way miss the bar because
every way reads its own run-table entry in a one-beat request and waits for
it before its next step. The read port is not their limit. The
specification now derives the bounds of these tables from the port's
figures, from the sorter's group lead and from the table steps' lead of
four tags (section 13.3), and specifies shared requests for groups of short
runs (section 5.8, commit 9c96092). The RTL described up to section 5 is
that of main, and section 6 records the group steps as they were landed.

Two steps were tried in the RTL and left out for size. Data requests that
continue the reader's request still waiting at the port were joined to it,
which cleared no table and took the tile to 96,182 logic cells, over the
size limit of 96,000. Group steps read the entries of a reader's ways four
to a beat in one request a group. In the tile testbench they cleared nine
tables (41 of 96 missed against 50) with every output checked, and they
took the tile to 103,955 logic cells.

The tile testbench's kinds run misses 50 of its 96 tables, as on main. The
gapped tables of runs of one are now held to 0.792, the port's bound less
1%, and still miss it (0.2602 to 0.4329).

2. Cause
========

The merge unit testbench now runs the tile testbench's short-run tables
(commit c6aefe8, ``+rate_set=short``). In ``short 1 packed at 30`` the
trace of reader A (``+trace="short 1 packed at 30" +trace_way=0``) shows
the following traffic for 32 groups of six runs of one element.

=====================  =========  =======  =============================
Requests               Count      Beats    Note
=====================  =========  =======  =============================
Way steps (entries)    192        192      one a way a group
Sweep                  12         96       eight beats each
Data                   64         64       two a group, beats shared
=====================  =========  =======  =============================

Each table beat that holds the entries of ways 0 to 3 is read four times,
and the beat of ways 4 and 5 twice, besides the sweep. The six ways step
within about 12 cycles of each other, and each waits about L + 18 cycles
from one step to the next. The unpackers of both readers wait for data in
814 and 819 of the 1,226 cycles of the output span.

The bounds that section 13.3 derives are listed in the following table for
k = 12. The port bound is that of a table read once. The lead bound comes
from the data requests of group g + 3, which can be selected only once
sort_group reaches g, and reach the array about L + 15 cycles later.

========================  =======================  ========================
Bound                     Formula                  Runs of one
========================  =======================  ========================
Port, back to back        4R / (R + 1)             2.0
Port, own beats           R / (ceil(R/4) + 1/4)    0.80
Sorter's group lead       3kR / (L + 15)           1.03, 0.80 and 0.69 at
                                                   20, 30 and 37 cycles
Table steps' lead         4kR / (2L + 28)          1.0, 0.71, 0.55 and 0.47
                                                   at 10 to 37 cycles
Per-way steps             kR / (L + 18)            0.43 to 0.22 at 10 to
                                                   37 cycles
========================  =======================  ========================

Runs of two are bound below one element a cycle by the table steps' lead
at 37 cycles (0.94), and runs of two to four otherwise only by the per-way
steps. The workload run reads at 24 cycles, so its table of runs of
one is bound to 0.63 by the table steps' lead and to 0.92 by the sorter's
group lead.

3. Rates
========

The rates of the tile testbench's short-run tables are listed in the
following table. Both columns come from the sign-off bench check, which
runs Verilator with seed 1: before on the RTL of main (commit 24fbb10,
``--out build/signoff/bench_base``), after on commit ae64f0e with the same
RTL (``--out build/signoff/bench``). A rate marked with an asterisk misses
its bar.

==============================  =================  =================  =================  =================
Table                           10                 20                 30                 37
==============================  =================  =================  =================  =================
Runs of 1, packed               0.4898* / 0.4898*  0.3761* / 0.3761*  0.3122* / 0.3122*  0.2518* / 0.2518*
Runs of 1, own beats            0.4329* / 0.4329*  0.3485* / 0.3485*  0.2905* / 0.2905*  0.2602* / 0.2602*
Runs of 2, packed               0.8639* / 0.8639*  0.7105* / 0.7105*  0.5926* / 0.5926*  0.5100* / 0.5100*
Runs of 2, own beats            0.8303* / 0.8303*  0.6857* / 0.6857*  0.5723* / 0.5723*  0.5134* / 0.5134*
Runs of 3, packed               1.0000 / 1.0000    1.0000 / 1.0000    0.8747* / 0.8747*  0.7544* / 0.7544*
Runs of 3, own beats            1.0000 / 1.0000    1.0000 / 1.0000    0.8584* / 0.8584*  0.7559* / 0.7559*
Runs of 4, packed               1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9935 / 0.9935
Runs of 4, own beats            1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9968 / 0.9968
==============================  =================  =================  =================  =================

The bench check ends as before::

   fail run/test=kinds,then=merge_tables,timeout_us=500: BENCH FAIL: 50 of 96 MERGE tables of the
        known limits below 0.99 elements a cycle (0.98 beyond 30 cycles, 0.792 for runs of one on own
        beats): ...

The rates of the merge unit testbench (commit c6aefe8, seed 1, ``+rate_only
+rate_set=short``) on main's RTL and with the joined requests of section 4
are listed in the following table.

==============================  =================  =================  =================  =================
Table                           10                 20                 30                 37
==============================  =================  =================  =================  =================
Runs of 1, packed               0.4892 / 0.4892    0.3817 / 0.3825    0.3132 / 0.3140    0.2787 / 0.2787
Runs of 1, own beats            0.4206 / 0.4460    0.3491 / 0.3714    0.2907 / 0.2986    0.2607 / 0.2555
Runs of 2, packed               0.8961 / 0.9121    0.7328 / 0.7349    0.5885 / 0.5958    0.5007 / 0.5079
Runs of 2, own beats            0.8384 / 0.8477    0.6845 / 0.7280    0.5727 / 0.5863    0.5137 / 0.5130
Runs of 3, packed               1.0000 / 1.0000    0.9991 / 1.0000    0.8458 / 0.8662    0.7639 / 0.7495
Runs of 3, own beats            1.0000 / 1.0000    1.0000 / 1.0000    0.8571 / 0.8714    0.7534 / 0.7466
Runs of 4, packed               1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9955 / 0.9974
Runs of 4, own beats            1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9808 / 0.9815
==============================  =================  =================  =================  =================

4. Trials that did not stand
============================

Joined data requests. A data request whose first new beat follows the last
beat of the reader's request still waiting at the port was added to that
request, within its 4 KB page and up to eight beats, and the issue pipeline
did not wait for the port. The beats, the beat claims and the queue of
table entries were unchanged, only the number of requests. Tables on their
own beats gained most, because a reader's runs of one group lie on
consecutive beats there. The first version allowed 16 beats, and ``make
merge`` stopped in seeds 1 and 3 with ``no end of descriptor``, because a
request of 16 beats wrapped the four-bit beat count of the reader's
in-flight beats. With eight beats the four runs of ``make merge`` show no
error other than the rate misses, which are 40, 34, 37 and 37 against 41,
37, 41 and 40 on main. Its cost is listed in the following table, from
``make synth`` and ``make synth-unit SYNTH_UNIT=mreader
SYNTH_UNIT_PARAMETER=READER=N``, with registers by unit counted from the
tile's netlist.

=========================  ===========  ===========  ========
Count                      Main         Trial        Change
=========================  ===========  ===========  ========
Tile, logic cells          95,737       96,182       +445
mreader, READER=0, logic   17,028       17,066       +38
mreader, READER=1, logic   16,442       16,550       +108
u_mreader_a, registers     6,350        6,358        +8
u_mreader_b, registers     6,256        6,264        +8
Other units, registers     no change    no change    0
=========================  ===========  ===========  ========

Synthesis does not name the logic of a unit in the tile's netlist, so the
tile's logic is split by unit only through the unit runs. The tile grows
three times as much as the two units, and synthesis's own slack estimate
falls from +5 ps to +2 ps, with the latest path in reader B's queue of
table entries. The trial is kept as a patch outside the repository.

Group steps. Each reader reads its ways' entries of one group in one
request of two or three beats, split in two where the beats cross a 4 KB
page, while every way is at that group, into one of two group records. A
group whose runs all hold one to four elements is written to its six ways,
each way as soon as its own run has been requested, and every way then
requests its run as before, so adjacent runs still share their beats. Any
other group, or the end of the table, hands the ways their own steps from
that group on. The steps keep the lead of four tags. The rates of the merge
unit testbench (commit c6aefe8, seed 1, ``+rate_only +rate_set=short``) on
main's RTL and with the group steps are listed in the following table.

==============================  =================  =================  =================  =================
Table                           10                 20                 30                 37
==============================  =================  =================  =================  =================
Runs of 1, packed               0.4892 / 0.7983    0.3817 / 0.6542    0.3132 / 0.5393    0.2787 / 0.4842
Runs of 1, own beats            0.4206 / 0.6400    0.3491 / 0.5590    0.2907 / 0.4571    0.2607 / 0.4389
Runs of 2, packed               0.8961 / 0.9987    0.7328 / 0.9974    0.5885 / 0.9143    0.5007 / 0.8403
Runs of 2, own beats            0.8384 / 0.9948    0.6845 / 0.9759    0.5727 / 0.8817    0.5137 / 0.8153
Runs of 3, packed               1.0000 / 1.0000    0.9991 / 1.0000    0.8458 / 0.9991    0.7639 / 0.9983
Runs of 3, own beats            1.0000 / 1.0000    1.0000 / 1.0000    0.8571 / 0.9983    0.7534 / 0.9991
Runs of 4, packed               1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9955 / 1.0000
Runs of 4, own beats            1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9808 / 1.0000
==============================  =================  =================  =================  =================

The four runs of ``make merge`` (seeds 1 to 3, and seed 1 with a reset
between tables) checked every output against the reference and found no
error. They missed the rate bar in 39, 41, 38 and 40 tables against 41, 37,
41 and 40 on main: heavy runs of 24 at 20 cycles lose a little more (0.9756
against 0.9947 on way 11), because their first group hands the ways their
own steps after one group round trip. The directed check of the park
failed in each run, because the table ``park by empty groups`` is now read
in group steps and no way steps over an empty group while owing an entry.
Four records gave the same rates as two. With group steps up to six tags
ahead, runs of 2 reached 0.9734 and 0.9540 at 30 and 37 cycles, but ``empty
4 short runs`` gave 190 of 205 elements in seed 1, so that lead was not
pursued.

The tile testbench found two faults that the merge unit testbench had not.
A group step taken in the cycle that handed the ways their own steps kept
its record live, and the ways were later placed one group too far, which
lost group 1 of ``three empty runs on way 4`` (run groups, descriptor d14,
a wrong word at element 18). No group step is now taken in that cycle.
Tables that cross a 4 KB page handed the ways their own steps at the page
for the rest of the table, which left most short-run tables of the tile
testbench at their old rates. The group step is now split at the page.
The merge unit testbench now runs tables that start at every word of a
beat, with empty runs on one way, and short-run tables across a page
(``+rate_only +rate_set=layouts``, commit 75b114f). They pass on main's RTL
in seeds 1 to 8, lose elements with the first fault in seeds 1 and 4 (``empty
way 4 from word 2: 129 elements out, expected 143``), and pass with the
trial after both fixes in seeds 1 to 8.

The rates of the sign-off bench check with the group steps (``--out
build/signoff/bench_trial_groups4``) are listed in the following table for
the short runs, beside main's.

==============================  =================  =================  =================  =================
Table                           10                 20                 30                 37
==============================  =================  =================  =================  =================
Runs of 1, packed               0.4898 / 0.8033    0.3761 / 0.6337    0.3122 / 0.5210    0.2518 / 0.4712
Runs of 1, own beats            0.4329 / 0.6295    0.3485 / 0.5740    0.2905 / 0.4770    0.2602 / 0.4439
Runs of 2, packed               0.8639 / 0.9974    0.7105 / 0.9961    0.5926 / 0.8899    0.5100 / 0.8258
Runs of 2, own beats            0.8303 / 1.0000    0.6857 / 0.9759    0.5723 / 0.8707    0.5134 / 0.7909
Runs of 3, packed               1.0000 / 1.0000    1.0000 / 1.0000    0.8747 / 0.9991    0.7544 / 1.0000
Runs of 3, own beats            1.0000 / 1.0000    1.0000 / 1.0000    0.8584 / 0.9983    0.7559 / 0.9965
Runs of 4, packed               1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9935 / 1.0000
Runs of 4, own beats            1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9968 / 1.0000
==============================  =================  =================  =================  =================

Besides these, heavy runs of 33 and 36 on way 0 at 30 cycles cleared the
bar (0.9941 and 1.0000), and no table that passed on main missed. Heavy
runs of 24 on way 11 fell from 0.9854 to 0.9495 at 20 cycles and from
0.8192 to 0.7193 at 30, and stay misses. The bench check ends with 16 of 17
items passed:

::

   fail run/test=kinds,then=merge_tables,timeout_us=500: BENCH FAIL: 41 of 96 MERGE tables of the
        known limits below 0.99 elements a cycle (0.98 beyond 30 cycles, 0.792 for runs of one on own
        beats): ...
   figures: ... bench_sorter_out_per_cycle=0.5872 ...

The cost of two records is listed in the following table. Synthesis's own
slack estimate is +4 ps, against +5 ps on main.

=========================  ===========  ===========  ========
Count                      Main         Trial        Change
=========================  ===========  ===========  ========
Tile, logic cells          95,737       103,955      +8,218
Tile, registers            30,288       31,396       +1,108
u_mreader_a, registers     6,350        6,904        +554
u_mreader_b, registers     6,256        6,810        +554
mreader, READER=0, logic   17,028       20,337       +3,309
mreader, READER=1, logic   16,442       19,833       +3,391
=========================  ===========  ===========  ========

Taking each word of a beat once and adding the array's base at the write
into the way saved 432 cells in reader B against the first version. The
rest is spread over the records, the group pointer's adders and the ways'
added write inputs, and was not broken down further. The trial is kept as a
patch outside the repository.

Indexed element select. Writing the unpacker's 64-way select as one index
of beat and word, in place of the loop of exclusive conditions, was tried
as area recovery for the trial. Reader B gave 16,566 logic cells against
16,550, so the select was already mapped as well, and it was dropped.

5. What remains
===============

The group steps work but do not fit. To land, they need their cost cut
(the start and a five-bit offset a way in place of six starts, and the
placement of the ways without an adder a way), area recovered in the
readers or elsewhere for what remains, a directed table that still takes
the park over empty groups, and the design review of section 5.8 with the
trial's differences (records written to the ways, data requested way by
way, the split at a page). The shared data request with its unpack records,
which section 5.8 gives, was not tried. Runs of 2 at 30 and 37 cycles and
runs of 1 at every latency stay below the bar with group steps, because
entries are read under the step lead of four tags. Entries read further
ahead would need the lead reviewed, since the trial with six lost elements.

The following was not run: ``make equiv``, because the RTL is main's;
``make sim``; sign-off groups other than the bench; the design review of
the specification change. Synthesis was confined to three cores with
taskset, while its script keeps its own four threads.

6. Group steps landed
=====================

The group steps now stand in the readers as section 5.8 of the
specification describes them. Each record holds the start of the first
way's run and a five-bit offset and a three-bit length a way, in place of a
full address a way, and the ways are placed from it with one shared
increment of the upper address bits and of the cursor's upper bits. The
sweep marks, in a second ring bit, each group whose entries all hold one to
four elements, and a group step is taken only there. Group steps run up to
six tags ahead of sort_group.

The second ring bit came from the heavy tables. A table whose first group
is not short first cost one group round trip to find out, and in the merge
unit testbench 55 of the 108 heavy tables moved by up to 0.04 from main's
rates. With the ring bit the group pointer hands the ways their own steps
without a read. Held for one cycle in that hand-over, the ways still
stepped a cycle later than on main and the tables still moved, so a first
group that is not short lets the ways step in the same cycle. The 108
heavy tables then merge exactly as on main (seed 1, ``+rate_only
+rate_set=heavy``).

The lead of six was traced as far as the first build allows. Its binary of
four records and six tags (kept from that run) still gives ``empty 4 short
runs: 190 elements out, expected 205`` in seed 1. Its trace gives 9
elements in group 4, the first group after the group with the empty runs,
against 17 in each of groups 5 to 7, which hold the same empty ways. Group
4's record would be one that the hand-over at group 3 drops. The RTL of
that binary is not at hand, so the fault was not traced to a line. The
first build also counted the sweep's room from the oldest record while
dropped records were still held, ahead of the ways, which the landed RTL
does not do. Putting that rule back into the landed RTL lost no element,
so it is not shown to be the cause. In the landed design the group with
the empty runs is not short by the sweep, so that table drops no record,
and the drop path runs only where a group's runs lie more than 31 words
apart. With a lead of six the group pointer's tag is at most
sort_group + 7 after a step and never wraps, and the data requests keep
their lead of three. With two records, and with four, the full runs of the
merge unit testbench lose no element (seeds 1 to 3, and seed 1 with
``+reset_between`` for two records), and the layout tables pass in seeds 1
to 8. The lead of six was kept because it raised runs of 2 packed at 30
cycles from 0.9209 to 0.9948 and runs of 1 packed at 30 from 0.5371 to
0.6164 in the merge unit testbench. Four records raised runs of 1 packed
at 30 cycles further to 0.6655 and runs of 2 on own beats at 37 from
0.9298 to 0.9564, and were left out for their registers, about 240 a
reader.

The cost of the landed RTL against main (commit 7215216) is listed in the
following table, from ``make synth`` and ``make synth-unit SYNTH_UNIT=mreader
SYNTH_UNIT_PARAMETER=READER=N``, with the readers' registers counted from
the tile's netlist for reader A and from the unit run for reader B on main.

=========================  ===========  ===========  ========
Count                      Main         Landed       Change
=========================  ===========  ===========  ========
Tile, logic cells          94,172       100,871      +6,699
Tile, registers            29,796       30,503       +707
u_mreader_a, registers     6,353        6,715        +362
u_mreader_b, registers     6,200        6,544        +344
mreader, READER=0, logic   17,516       20,463       +2,947
mreader, READER=1, logic   16,775       19,789       +3,014
Slack estimate, tile       +6 ps        +3 ps        -3 ps
=========================  ===========  ===========  ========

The first build added 8,218 logic cells and 554 registers a reader to an
older main. The records and the placement from them take about 1,200 of the
logic cells of reader A, measured by removing the placement, and the group
pointer, its adders and the changed selects most of the rest. Every new
register is in the readers and clocked by their unit clock gates, which
stop while no descriptor is queued. Their toggling was not measured.

Placing the ways one a cycle through the write port, in place of all at
once, was tried to recover area. Readers A and B gave 20,037 and 19,204
logic cells (20,536 and 19,839 placing all at once, lead of four), but
with the lead of four the tile testbench lost runs of 2 on own beats at 20
cycles (0.9974 to 0.9529) and missed 33 tables against 32. Letting the
placement take the write port from the commit of a run's last request
raised the packed tables and lowered those on own beats further (runs of 1
at 20 cycles 0.5630 to 0.4419), and neither was kept.

The rates of the short-run tables in the tile testbench's kinds run are
listed in the following table, before on main's RTL (``--out
build/signoff/bench_main``), after on commit 21967f8 (``--out
build/signoff/bench_group_final``). A rate marked with an asterisk misses
its bar.

==============================  =================  =================  =================  =================
Table                           10                 20                 30                 37
==============================  =================  =================  =================  =================
Runs of 1, packed               0.4747* / 0.8707*  0.3754* / 0.7589*  0.3124* / 0.6497*  0.2777* / 0.5356*
Runs of 1, own beats            0.4496* / 0.6164*  0.3488* / 0.6784*  0.2907* / 0.5801*  0.2541* / 0.5134*
Runs of 2, packed               0.8717* / 1.0000   0.7442* / 1.0000   0.5872* / 0.9821*  0.5172* / 0.9470*
Runs of 2, own beats            0.8533* / 1.0000   0.6839* / 0.9987   0.5719* / 0.9783*  0.5130* / 0.9389*
Runs of 3, packed               1.0000 / 1.0000    1.0000 / 1.0000    0.8694* / 1.0000   0.7539* / 1.0000
Runs of 3, own beats            1.0000 / 1.0000    1.0000 / 1.0000    0.8754* / 1.0000   0.7569* / 1.0000
Runs of 4, packed               1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9846 / 1.0000
Runs of 4, own beats            1.0000 / 1.0000    1.0000 / 1.0000    1.0000 / 1.0000    0.9922 / 1.0000
==============================  =================  =================  =================  =================

The bench check ends with 16 of 17 items passed, every output checked:

::

   fail run/test=kinds,then=merge_tables,timeout_us=500: BENCH FAIL: 33 of 96 MERGE tables of the
        known limits below 0.99 elements a cycle (0.98 beyond 30 cycles, 0.792 for runs of one on own
        beats): ...
   figures: ... bench_sorter_out_per_cycle=0.7098 ...

Against main's 40 misses, eight short-run tables clear and one table
misses that passed on main, ``heavy run lat=20 heavy=way11 reader=B
length=24`` (0.9951 to 0.9685). That table takes no group step, and in the
merge unit testbench, which draws each table from its own seed, the heavy
tables merge as on main. In the tile testbench every table after the first
short groups starts at another cycle, and this one sits near the bar on
main too. Run alone (``+test=merge_tables`` on the same binaries), it
gives 0.9893 on main and 0.9845 with the group steps, both misses. The
cause of the 0.005 between those two was not traced.

``make merge`` (seeds 1 to 3, and seed 1 with ``+reset_between``) misses
the same 84, 84, 78 and 84 rate tables as main and gives no other error
before the listed reset with the memory keeping its reads, whose errors
remain. The entry cases' table ``park by empty groups`` is now read in
group steps, so a table with a run of eight on each reader's first way in
group 0 was added, which hands the ways their own steps and takes the park
next to empty groups (12 such steps, seed 1). ``make equiv``'s proof of
the synthesized netlist passed (EQUIVALENT, exit 0).

The following was not run: the layout, and with it the placed netlist's
proof and the changed-gate case of ``make equiv``; sign-off groups other
than the bench; ``make sim`` and gate-level simulation; the design review
of the changed sections 5.8 and 13.3. Timing was checked only by the
synthesis estimate. Synthesis was confined to three cores with taskset.
