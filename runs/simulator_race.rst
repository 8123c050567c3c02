..
   ============================================================================
   simulator_race.rst
   MERGE cycle counts of the simulator against Verilator
   ============================================================================

==========================================================
Run record: MERGE cycle counts in the two simulators
==========================================================

1. Two figures
==============

The specification's section 13.5 gives one lost output cycle in the
merge-rate run of ``make sim`` (heavy way 9 at 30 cycles, 0.9995) and none in
the same run on Verilator. On commit e6fbca2 the difference was still there,
but on other tables. The merge-rate run (``+test=fp32 +then=merge_rate
+timeout_us=400``, seed 1, ``+period_ns=1.25``) was run with the command of
the ``make sim`` rule, alone and with three threads, and on Verilator with
``signoff run signoff/abacot_smt.toml --only design,bench -j 3 --out
build/signoff/bench_race``. The table of heavy way 9 at 30 cycles gave
1.0000 in both. The MERGE_RATE lines that differ are listed in the following
table. The other 64 of the 72 lines were equal.

======================================  ===========  ===========
Table                                   Simulator    Verilator
======================================  ===========  ===========
short skew lat=30 heavy=way5 length=63  0.9995       1.0000
short skew lat=30 heavy=way6 length=63  0.9995       1.0000
skew lat=37 heavy=way0                  0.9889       0.9884
skew lat=37 heavy=way3                  0.9913       0.9894
skew lat=37 heavy=way5                  0.9832       0.9918
skew lat=37 heavy=way6                  0.9908       0.9894
skew lat=37 heavy=way9                  0.9913       0.9923
skew lat=37 heavy=way11                 0.9913       0.9846
======================================  ===========  ===========

Each of the two tables at 30 cycles gave 2,072 elements in 2,073 cycles in
the simulator and in 2,072 cycles on Verilator. The simulator gave the same
lines with one thread and with three, in four runs.

2. First difference
===================

A probe bound into the testbench, outside the project, printed the tile's
memory and configuration ports at every falling edge of clk_core in both
runs. Payloads were masked while their valid was low, and unknowns were read
as 0, because Verilator runs in two states. The two records agree in the
first 32 clk_core cycles. In the 33rd, 12 cycles after the core reset is
released, m_axi_wready is 0 in the simulator and 1 on Verilator. In the next cycle
m_axi_arready differs as well. Both are inputs of the tile, driven by the
memory model from a random draw, because the fp32 test keeps the memory at
60% AR ready and 75% W ready. No signal of the tile differs before an input
does.

The first lines of the fp32 test show the same drift in time, for example
``checked directed FP32 pairs`` at 2208.225 ns in the simulator and at
2138.225 ns on Verilator. In the merge-rate tables with groups empty on every
way the element counts differ too (2,113 and 2,146 at 10 cycles with 3 groups
at the start), so the two runs merged different tables. The 0.9995 of
section 1 is a property of the tables and memory timing that the simulator
drew, and not of the simulator.

3. Cause
========

The testbench drew every random number from ``$urandom``, and the two
simulators give different streams for the same seed in three ways, each
shown by a small test outside the project. The generators differ, so after
``$urandom(1)`` the first draw was 5d9320f7 in the simulator and b722072d on
Verilator.
The simulator keeps a stream for every process, as the language standard's
random stability asks, while Verilator shares one stream, so there the
memory model's and the router's draws in every cycle are interleaved with the
sequences' draws, and a table depends on the tile's timing before it. And
several draws in one expression can be taken in other orders, because the
standard leaves the order open. Verilator drew the three arguments of one
``$display`` call from right to left, the simulator from left to right.

No race between processes at one time step, no unknown and no difference of
semantics was involved. Section 5 shows that the tile gives the same
outputs in every cycle once both simulators draw the same numbers.

4. Fix
======

The testbench draws from streams of its own, in ``tb/abacot_random_pkg.sv``
(commit fc1637b). Each is a SplitMix64 generator. The sequences, the memory
model and the router draw from one stream each, seeded from ``+seed``, so no
process draws from another's stream. Every expression that drew more than
once is written as one statement a draw. The bench checks the first three
words of seed 1 against a reference SplitMix64 at the start of every run.
With one multiplier constant changed by one, the idle run failed with
``BENCH FAIL: random stream differs from its known answer`` (exit 1), and it
passes with the right constant. The RTL was not changed.

5. Figures after the fix
========================

The same two commands were run on commit fc1637b, the sign-off one as
``signoff run signoff/abacot_smt.toml --only design,bench,coverage,mutants
-j 3 --out build/signoff/bench_race_fix2``. Every MERGE_RATE line is equal
in both. Every table at 10, 20 and 30 cycles and every table with groups
empty on every way gives 1.0000, and the skewed tables at 37 cycles give
the rates of the following table, above that latency's bar of 0.98.

=======  ======  ======  ======  ======  ======  =======
Latency  Way 0   Way 3   Way 5   Way 6   Way 9   Way 11
=======  ======  ======  ======  ======  ======  =======
37       0.9856  0.9889  0.9899  0.9894  0.9880  0.9908
=======  ======  ======  ======  ======  ======  =======

Each of the twelve runs of design.json was run in the simulator with the
``make sim`` rule's command and three threads, and its log was compared
with that of the sign-off bench check. The logs are equal line for line in
every run, after leaving out the simulators' own messages, and every run
ends with BENCH PASS. The port probe of section 2 gives equal records in all
222,204 clk_core cycles of the merge-rate run.

The merge-rate run was also made with ``+seed=2``, ``3`` and ``4`` in both
simulators, with the same commands and the Verilator model of that sign-off
run. Every MERGE_RATE line is equal in the two for each seed, and each run
passes. A loss of one cycle at 30 cycles remains a property of the drawn
table. Seed 2 gives 0.9995 for the short skewed table of heavy way 0 with
runs of 63, and seed 3 for that of heavy way 3, in both simulators. Where
the cycle is lost in those tables was not traced.

The sign-off run passes its coverage and mutant groups as well. Lines reach
99.853% (2,719 of 2,723) and branches 99.852% (1,348 of 1,350). The mutants
are caught 29 of 30 over all modules, the survivor being the writer staging
flag ``read_pending`` that the testbench README lists, and 20 of 20 in
control logic. The draws of seeds 2 and 3 (``signoff run
signoff/abacot_smt.toml --only mutants --seed 2 -j 3``, and ``--seed 3``,
each with its own ``--out`` folder) catch 27 of 30 and 15 of 20, and 29 of
30 and 17 of 20, the counts that the top-level README gives for them.
``make toggles THREADS=3`` passes with 86.52% of bits rising and falling,
against 86.47% in that README. The stand-alone model self-test passes.

The new draws move the bench's other figures, in both simulators alike. The
figures of the sign-off bench check are listed in the following table.

============================  ===============  ===============
Figure                        Commit e6fbca2   Commit fc1637b
============================  ===============  ===============
bench_sorter_in_per_cycle     1                1
bench_sorter_out_per_cycle    1                1
bench_merge_in_per_cycle      0.9733           0.9904
bench_workload_start_ns       320.7            318.2
bench_workload_end_ns         23568            23546
bench_idle_start_ns           1027             1044.5
bench_idle_end_ns             4027             4044.5
============================  ===============  ===============

6. Not checked
==============

``make sim`` itself was not run, because its rule leaves the simulator's
thread count at its default. Its twelve runs were repeated one by one with
the same command and three threads. The sign-off gate-level runs, the power
runs and the unit benches were not made, because this build folder holds no
netlist, and the
benches under ``tb/unit``, ``tb/reset`` and ``tb/scan`` still draw from
``$urandom``. The specification's sections 5.9 and 13.5 still give the
figures of the testbench of commit bc6290b.
