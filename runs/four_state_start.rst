..
   ============================================================================
   four_state_start.rst
   Testbench runs from an all-unknown start
   ============================================================================

=============================================
Run record: testbench runs from unknown start
=============================================

1. Failing runs
===============

``make sim`` runs every testbench run of design.json with the simulator in
four states, with every register unknown at time 0. On commit 05129df, with
the assertions already waiting for their reset, ten of the twelve runs failed.
Each run was repeated alone with the command of the make rule (seed 1,
``+period_ns=1.25``), and their first failing lines are the following::

    +test=workload           BENCH FAIL: watchdog: test workload still running after 200 us (at 200000.000 ns)
    +test=idle               BENCH FAIL: before idle: descriptors not finished, CNT_DESC_DONE 0 of 1 (at 125239.475 ns)
    +test=kinds              BENCH FAIL: descriptor queue stays full, STATUS 0000000c, CNT_DESC_DONE expected 5 (at 63073.225 ns)
    +test=groups             BENCH FAIL: runs of one and of 21, skewed keys: descriptors not finished, CNT_DESC_DONE 0 of 4 (at 125499.475 ns)
    +test=fp32               BENCH FAIL: descriptor queue stays full, STATUS 0000000c, CNT_DESC_DONE expected 5 (at 63068.225 ns)
    +test=remote             BENCH FAIL: inbox sort in two passes: descriptors not finished, CNT_DESC_DONE 2 of 4 (at 126319.475 ns)
    +test=reset_cfg          BENCH FAIL: watchdog: test reset_cfg still running after 200 us (at 200000.000 ns)
    +test=errors             BENCH FAIL: valid descriptor after the failures: descriptors not finished, CNT_DESC_DONE 15 of 16 (at 133010.725 ns)
    +test=random +seed=1     BENCH FAIL: random step 6: descriptors not finished, CNT_DESC_DONE 2 of 7 (at 125795.725 ns)
    +test=random +seed=2     BENCH FAIL: random step 4: descriptors not finished, CNT_DESC_DONE 0 of 5 (at 125624.475 ns)

The kinds run passed when every register started at 0 (``--x-initial 0``),
so the cause lies in the start state.

2. Diagnosis
============

A waveform of the kinds run was searched for signals of the tile that are
unknown after the core reset, and for signals that turn from known to
unknown later. The first control signal to stay unknown is the writer's
burst count ``bursts``, which is reset but becomes unknown on the first
clk_core edge out of reset (30.625 ns). It counts
``aux_start | out_start`` up, and ``aux_start`` includes ``aux_pending``,
the flag of an auxiliary beat (run table or row pointers) waiting for the
write channel. That flag had no reset. Only the start of a descriptor cleared
it, so it stayed unknown from power-up until the first descriptor.

The simulator cannot clear the flag on its own. With the flag unknown,
``aux_take`` is unknown, the ``if (aux_take)`` in front of the flag takes its
else arm, and the flag keeps its unknown value. Once ``bursts`` is unknown it
stays so until the next core reset, because every later count adds to it.
Output and auxiliary bursts start only while ``bursts != 31``, so
``out_start`` and ``aux_start`` are unknown in each descriptor. The channel's
``if (inbox_start || aux_start || out_start)`` then leaves m_axi_awvalid at
0, and no output or run-table beat is written. The staging and the sorter
stop behind the first output beat, or the next run closes against a pending
auxiliary beat, and the writer never reaches its finish state. A probe on
the writer showed the same sequence in all ten failing runs. Descriptors
that do not use the writer (remote MULTIPLY and refused descriptors) still
finish, which gives the 2 of 4, 15 of 16 and 2 of 7 above.

The two passing runs are explained by the same probe. reset_core waits up to
100,000 cycles for the first result beat, which never came, and then resets
the core, which clears ``bursts`` while the flag is known. reset_net issues
only remote MULTIPLY descriptors, which do not use the writer, and inbox
beats, which do not wait on ``bursts``.

In hardware the flag cannot take a wrong turn. The writer's descriptor clock
runs during reset (unit_enable is high in reset), and from the second reset
cycle on the write channel is free, no output burst is sized, no inbox beat
waits and ``bursts`` is 0. A flag that powered up at 1 therefore starts an auxiliary beat in that
cycle, which clears it, and the channel registers are still held in reset,
so nothing reaches the port. The interface datasheet requires a reset of at
least four cycles. The two-state runs of the sign-off command, from random
and all-ones starts, agree with this. The failure is thus X-pessimism of the
simulator alone, but on a control flag and not on a datapath register, and
no testbench or model value is involved, so it can only be mended in the
RTL.

The four-state reset check passes with the writer of 05129df (its command
run on a file list with that writer), because it samples the tile's outputs,
and the if of the channel kept m_axi_awvalid at 0 with an unknown start.

The other registers that are still unknown after the reset are payload,
each used only with its valid: the token flags beside the sorter and ALU
elements (``desc_end``, ``empty``, ``group_end``, ``run_end``), the window
flags of the sorter, the ALU's sequence state (``held_a``, ``seq_part``),
the result flag of the sequencer (``result_error``, taken only with a
completion) and the staged write data. They became known as the first
descriptor passed and were left without reset.

3. Fix
======

The core reset now clears ``aux_pending`` in rtl/mwriter.sv. The reset is
written at the end of the flag's always block, so that the block and the
other auxiliary registers keep their structure. No other register was
changed.

4. Results
==========

After the fix (commit ddb5eac) ``make sim THREADS=4`` passes all twelve
runs, in 20 s::

    sim: PASS +test=workload
    sim: PASS +test=idle +cfg_phase=1
    sim: PASS +test=kinds
    sim: PASS +test=groups +cfg_phase=1
    sim: PASS +test=fp32
    sim: PASS +test=remote +cfg_phase=1
    sim: PASS +test=reset_core
    sim: PASS +test=reset_cfg +cfg_phase=1
    sim: PASS +test=reset_net
    sim: PASS +test=errors
    sim: PASS +test=random +seed=1
    sim: PASS +test=random +seed=2 +cfg_phase=1

The fix was also merged, without a conflict and without a commit, onto the
main branch at dbd5f0e, whose writer is unchanged. There the twelve runs,
groups and remote with their new ``+then`` parts, pass with ``make sim
THREADS=4`` as well, and the kinds run still fails without the fix.

The probe found ``bursts`` and ``aux_pending`` known in every cycle out of
reset in all twelve runs. reset_core now reaches its first result beat and
ends at 9,071 ns instead of 133,141 ns. ``make reset-x`` passes with its bad
case refused, and the sign-off command's design and bench checks pass
(``signoff run signoff/abacot_smt.toml --only design,bench -j 4 --out
build/signoff/bench``): design 14 of 14, bench 17 of 17. Its coverage and
mutant checks pass as well (``--only lock,mutants,coverage --out
build/signoff/ci``), with 99.80% of lines, 99.83% of branches, 86.7% of all
mutants and 100% of the control mutants caught.

The synthesis counts of commit 05129df and of commit ddb5eac (``make synth
THREADS=4``, build/synth/counts.txt) are listed in the following table.

=============  ========  ========  ======
Count          Before    After     Change
=============  ========  ========  ======
Cells          85,777    85,758    -19
Logic cells    85,690    85,673    -17
Buffers        85        83        -2
Flops          27,187    27,187    0
Clock gates    3,737     3,737     0
SLVT share     2.5%      2.7%
=============  ========  ========  ======

The flag's flop is mapped with a synchronous reset and enable after the fix
(``aux_pending$_SDFFE_PP0P_``) instead of an enable alone. The rest of the
change comes from the timing-driven mapping. Synthesis gives the same counts
twice for the same RTL, but a first version of the fix with the flag in an
always block of its own, which has the same function, gave 86,036 cells
(259 more than before). The synthesis estimate of the clk_core slack went
from 2 ps to 0 ps, still met.

5. Open
=======

The equivalence target of make stops before the proof on 05129df and on ddb5eac alike,
because the reference names an undefined read at rtl/netif_fetch.sv line
113 (``held`` read past entry 2). The equivalence of the new netlist is
therefore unchecked. No layout was run on it.

The wait of reset_core for the first result beat ends without an error after
100,000 cycles, which let that run pass on 05129df with the MULTIPLY stalled
before the core reset. The reset-x check samples outputs only, so an unknown
control register behind an if on the outputs goes unseen by it, as here.
Neither was changed.
