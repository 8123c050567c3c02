..
   ============================================================================
   mutant_draws.rst
   Mutant draws and their survivors
   ============================================================================

==============================
Run record: three mutant draws
==============================

1. Result
=========

The sign-off mutant check was run with its own draw and with the draws of
seeds 2 and 3, on the bench of main branch commit f0f0546 and again on the
bench of commit 85eeed1. The RTL was the same in both. Four control mutants
of seed 3 are now caught by three new checks, and seed 3 passes its control
bar with 17 of 20 where it had 13. The other ten survivors of seeds 2 and 3
were traced by reading the RTL, and no input sequence that the interface
allows was found that shows them. They were not proved equivalent. The
twelve runs take 3.97 s together in the sign-off bench check, against
3.39 s before.

Section 7 repeats the three draws on the RTL of release 1.1 (main branch
commit 227b0a3). Every draw passes both bars there. A control survivor of
the own draw in the new reader logic is now caught by skewed tables with
shorter heavy runs, and two survivors of seed 2 in the new logic are listed
with their reasons. Skewed tables whose heavy runs hold 39 elements or fewer
fall below the rate bar on that RTL at 30 cycles of read latency, and those
of 32 or fewer also at 20 (section 7.3).

2. Draws
========

Each draw was run with ``signoff run signoff/abacot_smt.toml --only mutants
-j 4`` and ``--seed 2`` or ``--seed 3`` where named. The bench of f0f0546 ran
from an export of that commit. The results are listed in the following
table, with the bars of 26 of 30 and 14 of 20.

======  ================  ================  ================  ================
Draw    All, f0f0546      All, 85eeed1      Control, f0f0546  Control, 85eeed1
======  ================  ================  ================  ================
Own     29 of 30          29 of 30          20 of 20          20 of 20
Seed 2  28 of 30          28 of 30          16 of 20          16 of 20
Seed 3  29 of 30          29 of 30          13 of 20 (fail)   17 of 20
======  ================  ================  ================  ================

The check proved one mutant equivalent in its own draw and in seed 2, and
two in seed 3, and replaced each by another. Its lines for seed 3 were,
before and after::

    FAIL  mutants      1 of 2 items passed, 615 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 538 s

and the second run's report gives ``85 % (at least 70), 17 of 20 caught (0
others proved equivalent)`` for the control draw.

3. Survivors caught
===================

The survivors of the following table now fail a run. Each new check compares
the tile's ports with the reference model or with a target of the
specification. Before the runs, each was tried by hand on the bench built
against the check's mutated netlist, with the mutant selected by its number.

=====  ======================  =====================================  ==============================
Seed   Mutant                  Change                                 Caught by
=====  ======================  =====================================  ==============================
3      95, fp32_add.sv 98      The second final sum of the ALU loads  fp32 run, keys of three
                               its infinity flag only in cycles       partial sums with an infinity
                               without a valid input                  among finite ones
3      100, msort_window.sv    Group-tag bit 2 of run record 0 of     empty-runs run, four empty
       151                     one way of the window of ways 6 and    runs between runs whose keys
                               7 written at every run start           keep the leaf full
3      102, msort.sv 485       The start gate of MERGE, ADD and EMUL  workload run, throughput
                               is open at once                        target
3      105, msort.sv 494       The count of seeded cells stays at 0,  workload run, throughput
                               so the start gate has no effect        target
=====  ======================  =====================================  ==============================

Mutant 95 takes the flag from the operands of the previous cycle, that is
from the key before. The fp32 run had keys of three elements with an
infinity only where a NaN also came out, and NaN wins over the flag. The new
keys alternate finite sums with sums of an infinity and a finite operand, in
a run whose memory is steady so that no output stall holds the adder inputs.
The first failure was::

    BENCH FAIL: d15 MERGE sr=0 fmt=0 fixed=1 a=0010ece0/21 b=00000000/21 out=0010ee08
    aux=0010ef30 rows=0 elements: word at 000000000010ee10 is 0008000173800000,
    expected 000800017f800000 (at 6383.125 ns)

which is the infinity minus the largest finite value, added without the
flag.

Mutants 102 and 105 leave every result right, because the start holes keep
the order, but the sorter output then waits on refills. The workload run
printed its rates without a check. It now fails when the MULTIPLY's sorter
input or either descriptor's sorter output is below the target of 1.0
element a cycle. Mutant 102 gave a MERGE output of 0.9915 and mutant 105 a
MULTIPLY output of 0.9920, where the RTL gives 8,192 elements in 8,192
cycles in both.

Mutant 100 shows only when run record 0 holds a group whose bit 2 differs
from that of a later record written beside it. Without empty runs a way's
record r always holds groups 4k + r, and the records written while it waits
share its bit 2. A skip token takes a record of its own and shifts that
order, and the leaf must stay full so that several records wait in the
window. The empty-run tables had runs of one to four elements with random
keys. The new tables give one way runs of six elements whose keys lie above
those of the other ways, with four empty runs from group ``way % 4``. The
run then wrote past the run table of the descriptor::

    BENCH FAIL: write id 1 to byte 00000000001ff058 outside every region of that id,
    nearby: d36 runs (id 1, 00000000001ff000 to 00000000001ff058) (at 56479.375 ns)

4. Survivors without a test
===========================

The survivors of the following table fail no run. Each was also run on 40
further random streams (``+test=random``, seeds 3 to 22 in both clk_cfg
phases, from all ones), and none failed. The reasons come from reading the
RTL, not from a proof.

=====  ======================  =========================================================
Seed   Mutant                  Why no run shows it
=====  ======================  =========================================================
2      23, sram_runbuf.sv 35   Bit 25 of the run buffer's output register toggles in
                               cycles without a read. The register is loaded after
                               every read, and the leaf takes it without a read only
                               for skip and end entries, whose values the array never
                               emits
2      29, clock_gate.sv 13    The header queue's gate gets the inverted clock, so
                               entries are written on the falling edge with the same
                               enable, address and data. The link side reads an entry
                               only after its write pointer has crossed, so only the
                               timing of the write changes
2      100, ppgen.sv 586       The product pipeline of the generator is not cleared on
                               reset and start. A reset of at least four cycles, as the
                               interface datasheet requires (section 2.1), empties it
                               through the cleared stages before, and a descriptor
                               never starts with products in it
2      105, salu.sv 274        The ALU's adder also adds in MERGE and ADD with min-plus
                               and or-and. Its result is used only for writes of
                               plus-times and of min-plus EMUL, so nothing reads it
2      106, ppgen.sv 73        The generator's running flag stays set, which keeps its
                               clock gate open. Outside a MULTIPLY the sorter does not
                               take its output and the readers offer nothing, and a
                               start clears all that it could change
2      107, msort_window.sv    The group tag of the window output follows the read
       209                     pipeline in every cycle. It differs only in cycles
                               without data, where the leaf takes it only for end
                               entries, whose group the array ignores
3      16, netif_fetch.sv 42   ``words <= 3`` depends on bit 2 of ``words`` alone, so
                               bit 0 stuck at 0 changes nothing
3      97, salu.sv 331         ``held_a`` is set too early only after two B elements of
                               one key with no A element before them. The sorter puts
                               A (way 0) ahead of B (way 6) on equal keys, so no A
                               element can follow
3      103, msort_window.sv    The skip flag of run record 2 of ways 4 and 5 takes the
       178                     kind of every record written. A reader sends a skip
                               token only once the sorter has reached the first empty
                               group, when that way's earlier records are read, and the
                               next run arrives only after the token has left the
                               window. The new tables did not show it either
3      109, mwriter.sv 464     The drain word of the writer steps by one instead of to
                               the next beat after the last word of a block. Every
                               block loads the drain word before its first read
=====  ======================  =========================================================

The default draw's survivor (20, ``sram_stage.sv`` line 28) holds
``read_pending`` of a writer staging memory at 1, as listed in the testbench
README. No legal sequence of the writer shows it.

The RTL of the sorter and of the memory readers (``msort*.sv``,
``mreader.sv``) is being changed for the MERGE rate at the time of these
runs. Mutants 100, 102, 103 and 105 of seed 3 and mutant 107 of seed 2 lie
in ``msort.sv`` and ``msort_window.sv``, and no survivor lies in
``mreader.sv``. Since the draw comes from each expression's text, a change to
those expressions can move these mutants or replace them.

5. Bench time
=============

The sign-off bench check was run on both benches with ``signoff run
signoff/abacot_smt.toml --only bench -j 4``, and passed 17 of 17 items on
each. The following table gives the simulator's wall time of each run from
its log. The machine was shared with other jobs, so differences of a few
hundredths of a second are noise.

===========================================  ===========  ===========
Run                                          f0f0546, s   85eeed1, s
===========================================  ===========  ===========
``test=workload``                            0.597        0.663
``test=idle,cfg_phase=1``                    0.051        0.045
``test=kinds``                               0.612        0.344
``test=groups,cfg_phase=1,then=empty_runs``  1.007        1.638
``test=fp32``                                0.124        0.148
``test=remote,cfg_phase=1,then=tx_rate``     0.185        0.178
``test=reset_core``                          0.138        0.086
``test=reset_cfg,cfg_phase=1``               0.044        0.058
``test=reset_net``                           0.203        0.233
``test=errors``                              0.154        0.212
``test=random,seed=1``                       0.131        0.168
``test=random,seed=2,cfg_phase=1``           0.145        0.194
Total                                        3.391        3.967
===========================================  ===========  ===========

The twelve runs stay far under the limit of 40 s. The mutant check took 479,
501 and 615 s for the own draw and seeds 2 and 3 on the bench of f0f0546,
and 456, 501 and 538 s on that of 85eeed1.

6. Other checks and what was not run
=====================================

The sign-off coverage check on the bench of 85eeed1 (``signoff run
signoff/abacot_smt.toml --only coverage -j 4``) passed with lines at 100%
(2,513 of 2,513) and branches at 100% (1,240 of 1,240).

No gate-level run and no full sign-off was run for this record, so the new
stimulus has not run on a netlist. The reasons of section 4 were not checked
by a proof of equivalence. Those of mutants 29 and 100 hold only under the
clock and reset rules of the interface datasheet, not for every input.

7. Draws on the release 1.1 RTL
===============================

The three draws were run again on main branch commit 227b0a3, whose readers,
read arbiter and sorter carry the changes for the MERGE rate: 16 beats a
reader, the run table sweep, the slot for a way's next run, the second
request register of the arbiter, and the start gate's depth of 48 entries
with its wait of 6 cycles. They were then run on the bench of commit
544d344 of this branch, which adds the short skewed tables of section 7.2.
The RTL is the same in both. Each draw was run with ``signoff run
signoff/abacot_smt.toml --only mutants -j 4``, with ``--seed 2`` or
``--seed 3`` where named. The results are listed in the following table.

======  ================  ================  ================  ================
Draw    All, 227b0a3      All, 544d344      Control, 227b0a3  Control, 544d344
======  ================  ================  ================  ================
Own     29 of 30          29 of 30          19 of 20          20 of 20
Seed 2  27 of 30          27 of 30          15 of 20          15 of 20
Seed 3  29 of 30          29 of 30          17 of 20          17 of 20
======  ================  ================  ================  ================

Every draw passes both bars, 26 of 30 and 14 of 20, before and after, and
the draws of seeds 2 and 3 leave the same survivors after as before. The
check proved one mutant equivalent in the own draw and in seed 2 and two in
seed 3, and replaced each. The lines of the own draw were, before and
after::

    PASS  mutants      2 of 2 items passed, 527 s
            note: survivor 20 (all): rtl/sram_stage.sv:28: u_mwriter.g_stage[1].u_stage.read_pending stuck at 1
            note: survivor 107 (control): rtl/mreader.sv:406: '|way_rem[j][4:0]' inverted, in the logic of u_mreader_b.run_long
    PASS  mutants      2 of 2 items passed, 512 s
            note: survivor 20 (all): rtl/sram_stage.sv:28: u_mwriter.g_stage[1].u_stage.read_pending stuck at 1

The draw of 227b0a3 places 7 mutants of the own draw, 8 of seed 2 and 4 of
seed 3 in ``mreader.sv``, ``axi_rd_arb.sv`` and the start gate of
``msort.sv`` (lines 445 to 535). Of these, three survive and one is proved
equivalent. The draws of seeds 2 and 3 on 227b0a3 were run with ``-j 3``,
so that one thread stayed free for the simulator runs by hand. The number
of threads changes no verdict.

7.1 Survivors in the new logic
------------------------------

The survivors of the following table lie in the logic that release 1.1
changed.

=====  ======================  =====================================  ==============================
Draw   Mutant                  Change                                 Result
=====  ======================  =====================================  ==============================
Own    107, mreader.sv 406     ``run_long`` of reader B's way 9 is    Caught by the short skewed
                               true for 32 remaining elements and     tables of the MERGE-rate test
                               false for 33 to 63                     (section 7.2)
2      5, msort.sv 479         The lane-0 term of ``entry_loaded``    No test, see below
                               for way 9 inverted
2      97, mreader.sv 1061     One bit of the sweep ring is never     No test, see below
                               written
=====  ======================  =====================================  ==============================

Mutant 5 changes the term only where lane 0 holds way 9 without a valid
entry. The start gate uses ``primed`` only outside MULTIPLY, and in MERGE,
ADD and EMUL lane 0 carries reader A, whose ways are 0 to 5, so the way
field can read 9 only while it still holds a value from before the
descriptor. The generator's end token leaves way 0 there, so that takes
a MULTIPLY cut by a core reset just after a product of way 9, followed by a
MERGE in which reader B loads the whole first run of way 9 before reader A
loads anything. Way 9 is then primed without waiting for its next entry.
The gate still waits for reader A's ways, which only lane 0 can prime, and
an early prime of way 9 can at most open it before way 9's next entry is in
its leaf. That is the hole at the first change of group which the 6-cycle
wait removes (specification, section 5.7). No run sets up that sequence,
and the bench cannot choose through the tile's ports the way of the product
that a reset cuts.

Mutant 97 leaves one bit of reader A's sweep ring at its power-up value,
which is all ones in the check's runs (``+verilator+rand+reset+1``). A
group with runs is marked as such anyway. A group empty on every way at
that ring position takes a tag, as every group did in release 1.0, and
every way reads its entry and finds an empty run. Results stay right. Its
cost was measured by hand on the check's mutated netlist with tables of 1,
2, 5, 9, 12, 15 and 16 groups empty on every way, first and after half the
groups, at 10, 20 and 30 cycles of read latency. All 42 tables gave 1.0000
with and without the mutant. A stretch of 16 groups covers every ring
position, so the extra tag costs no cycle of output at any of them. From a power-up value of 0 the mutant would
drop the runs of every group at that position, which the result check shows,
but the check does not start from zeros or from a random state.

7.2 Short skewed tables
-----------------------

The reader takes a way's next table entry ahead, into its slot, while the way
still has a run with more than 32 elements to request. Mutant 107 changes
that test for way 9 alone. The skewed tables of the MERGE-rate test have
heavy runs of 160 elements, whose next entry is taken ahead while more than
63 elements remain, where the mutant changes nothing. The test now also runs
skewed tables whose heavy runs hold 48 and 63 elements, at 20 and 30 cycles,
on the same six heavy ways, and holds them to the bar of 0.99. The check's
run of mutant 107 in the draw on 544d344 failed with::

    BENCH FAIL: 3 of 72 MERGE tables below 0.99 elements a cycle (0.98 beyond 30 cycles):
    short skew lat=20 heavy=way9 length=63 rate=0.9593; short skew lat=30 heavy=way9
    length=48 rate=0.8901; short skew lat=30 heavy=way9 length=63 rate=0.8416 (at 278185.725 ns)

The RTL gives 1.0000 in all 24 tables with the bench's own seed, and 0.9986
or more with ``+seed=7`` and ``+seed=8``. The simulator of ``make sim``, run
by hand with its files and seed but ``+test=merge_rate`` alone, passed with
0.9981 to 1.0000 on them. Heavy runs of 40 elements were
tried first (commit e6b07be). They caught the mutant as well, but the RTL
gave 0.9919 on one of them with ``+seed=8``, too close to the bar for the
runs that reseed the bench.

7.3 Weakness of the RTL
-----------------------

While the lengths were chosen, skewed tables with shorter heavy runs were
run by hand on the RTL, with one heavy way on every group and one element on
every other way, at the heavy ways of the MERGE-rate test. Their rates are
listed in the following table, as the least and greatest of the six heavy
ways. The rows of 48 and 63 come from the new tables of the test, with the
bench's own seed and with ``+seed=7`` and ``+seed=8``.

============  ================  ================
Heavy run     20 cycles         30 cycles
============  ================  ================
24            0.8746 to 0.9057  0.6967 to 0.7198
28            0.8822 to 0.9852  0.7910 to 0.8055
32            0.9109 to 0.9198  0.8088 to 0.8746
33            0.9995 to 1.0000  0.8845 to 0.9499
36            1.0000            0.9486 to 0.9952
39            1.0000            0.9818 to 1.0000
48            1.0000            1.0000
63            1.0000            0.9986 to 1.0000
============  ================  ================

A heavy run of 32 elements or fewer is never taken ahead (``run_long``), so
its next entry is read only after its last data request. The loss of runs of
33 to 39 elements at 30 cycles was not traced. These tables lie below the
0.99 that the specification's throughput target gives up to 30 cycles, and
section 13.3 of the specification covers only short runs on every way. They
are not in the bench, because they would fail it on the RTL of release 1.1,
and they are reported here as an open limit.

7.4 Survivors outside the new logic
-----------------------------------

The other survivors are the ones of section 4 under new numbers, with the
same change at the same line, and their reasons stand. They are listed in
the following table.

=====  ========================  ===========================
Draw   Mutant on 227b0a3         Section 4
=====  ========================  ===========================
Own    20, sram_stage.sv 28      default draw, mutant 20
2      23, sram_runbuf.sv 35     seed 2, mutant 23
2      29, clock_gate.sv 13      seed 2, mutant 29
2      101, ppgen.sv 586         seed 2, mutant 100
2      106, salu.sv 274          seed 2, mutant 105
2      107, ppgen.sv 73          seed 2, mutant 106
2      108, msort_window.sv 209  seed 2, mutant 107
3      16, netif_fetch.sv 42     seed 3, mutant 16
3      98, salu.sv 331           seed 3, mutant 97
3      103, msort_window.sv 178  seed 3, mutant 103
3      109, mwriter.sv 464       seed 3, mutant 109
=====  ========================  ===========================

In the new draw of seed 3, mutants 95 and 100 lie at ``fp32_add.sv`` line
98, where section 3's mutant 95 lay, and are caught by the fp32 and
configuration-reset runs. Mutant 101 changes a group-tag bit at
``msort_window.sv`` line 151 and is caught by the groups run. No mutant of
seed 3 lies in the start gate's new lines, and mutant 105, in the count of
seeded cells, is caught by the workload run.

7.5 Bench time, coverage and toggles
------------------------------------

The sign-off bench check (``signoff run signoff/abacot_smt.toml --only
bench -j 4``) passed 17 of 17 items on the bench of 544d344, with the figures
``bench_sorter_in_per_cycle=1``, ``bench_sorter_out_per_cycle=1`` and
``bench_merge_in_per_cycle=0.9733``. The following table gives the
simulator's wall time of each run from the logs of the mutant check's runs
without a mutant, on the bench of 227b0a3 and on that of 544d344, and from the
bench check. The machine was shared with a release run and other jobs.

============================================  ===========  ===========  ============
Run                                           227b0a3, s   544d344, s   Bench check
============================================  ===========  ===========  ============
``test=workload``                             0.767        0.896        0.511
``test=idle,cfg_phase=1``                     0.094        0.064        0.057
``test=kinds``                                0.526        0.674        0.397
``test=groups,cfg_phase=1,then=empty_runs``   1.524        1.081        1.038
``test=fp32,then=merge_rate,timeout_us=400``  6.537        8.863        8.946
``test=remote,cfg_phase=1,then=tx_rate``      0.153        0.211        0.093
``test=reset_core``                           0.158        0.220        0.116
``test=reset_cfg,cfg_phase=1``                0.060        0.049        0.083
``test=reset_net``                            0.167        0.280        0.227
``test=errors``                               0.361        0.270        0.134
``test=random,seed=1``                        0.267        0.221        0.127
``test=random,seed=2,cfg_phase=1``            0.210        0.155        0.177
Total                                         10.824       12.984       11.906
============================================  ===========  ===========  ============

The 24 new tables add about 2.3 s to the fp32 run, and its simulated time
goes from 188 us to 277 us, under its watchdog of 400 us. The twelve runs
stay under the limit of 40 s.

The sign-off coverage check (``--only coverage -j 4``) on the bench of
544d344 passed with lines at 99.85% (2,728 of 2,732) and branches at 99.85%
(1,354 of 1,356), against 100% of 2,513 and 1,240 on the RTL of release 1.0.
The points not reached are lines 779, 780, 807 and 808 of ``mreader.sv``,
the stale flag of a read request that a rewind finds still waiting and the
drop of its beats. The groups run reached them on the RTL of release 1.0
through its rewinds with ARREADY at 5%. On the RTL of release 1.1 no rewind
of the twelve runs finds a request still waiting. The cause was not traced,
and no test was added for them.

``make toggles`` on the bench of 544d344 refused both of its bad cases and
passed, with 49,419 of 57,155 bits rising and falling (86.46%, against the
bar of 85%) and 99,523 of 114,310 transitions seen (87.06%). Its twelve
runs took 33 s, four at a time. The two readers leave 918 (reader A) and 945
(reader B) of their bits uncovered, against 828 and 852 on the RTL of
release 1.0. Coverage and toggles were not measured on the bench of
227b0a3.

7.6 What was not run
--------------------

No gate-level run and no full sign-off was run for this record. The reasons
of section 7.1 come from reading the RTL and from the runs by hand named
there, not from a proof. ``make sim`` was not run as a whole, and of its
runs only the MERGE-rate test was run by hand. The tables of section 7.3
were not added to any run.
