..
   ============================================================================
   mutant_draws.rst
   Mutant draws of seeds 2 and 3 and their survivors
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
