..
   ============================================================================
   repairs_build.rst
   Layout and sign-off of the RTL repairs
   ============================================================================

=========================================
Run record: layout of the RTL repairs
=========================================

1. Result
=========

Four faults of the RTL of commit 456023d, each seen at the tile's ports
with legal input, were mended, and the tile was laid out once for all of
them, from synthesis on release 1.1's floorplan. Each fault has a test of
the tile testbench that fails on the RTL of commit 456023d and passes on
the repaired RTL (tb/README.rst).

==============================  ========================================  =====================================
Fault                           Mend                                      Test, before and after
==============================  ========================================  =====================================
Configuration reset moves a     The descriptor sequencer takes             reset_cfg_merge: read address
running descriptor to window    MEM_BASE_HI with the descriptor, and the   outside MEM_BASE_HI 5a; passes at
0                               readers and the writer's descriptor        four reset points
                                bursts use that copy
MERGE never emits an element    A way without a run at the sweep pointer   empty_groups: 9 of 12 tables stall;
with empty ways behind a way    sends its skip token once the sorter       all 12 complete with the model's
out of credit                   reaches its bound                          result
MULTIPLY at about half a        B rows packed four segments deep in one    multiply_rate: 0.5312 and 0.8333;
product a cycle on short        32-entry store, issuing while a segment    1.0000 and 1.0000
inner indices                   loads; every MULTIPLY starts with reader
                                A at the read arbiter
Heavy way with empty light      Own bits of each way in the sweep ring,    merge_rate: 29 of 29 heavy-way
ways merges below the bar       an entry queue of four for a way alone     tables miss; 10 of 29 miss
                                on its reader, and a token lane for skip
                                tokens
==============================  ========================================  =====================================

Before the repairs, on the RTL of commit 456023d, the first two mixes of
specification section 5.9 gave 0.531 and 0.833 in the generator's unit
testbench, and none of the run-less tables of specification section 13.2
put out an element in the merge unit testbench. The same shape after six
groups of short runs, whose last group holds runs of one, stopped after
about 170 elements at 30 cycles, because the array reached the pattern's
first group while the empty ways knew no tag more than two groups ahead of
it.

The fourth fault is mended in part. Runs of 12 on one heavy way miss at
every latency, runs of 24 on reader B at 37 cycles, and runs of 24 on way
6 with one element on every other way at 20 cycles. They are listed misses
of the fp32 run (specification, section 13.8).

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` ran on a clean checkout
of commit b0fd31c, in the build folder of the first record run (section 2),
which held release 1.1's routed build for the frozen check. The changed
layout settings made every layout stage run again there, while synthesis,
whose inputs had not changed, was kept. The run wrote runs/signoff.csv::

    SIGNOFF OPEN abacot_smt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

The open checks are those of signoff/pending. The gate-level check passed
20 of its 24 items, and its four failures are the kinds and fp32 runs on
the synthesized and the routed netlist, each of which misses its MERGE
tables as on the RTL. The coverage check's pragmas item passed and its run
item was not judged, since those runs fail. Setup is met by +58.6 ps at SS
and hold by +6.6 ps at FF, the static IR drop is 2.11% on VSS and 1.12% on
VDD, and the workload's power is 92.18 mW. The workload's least output
rate stays 0.7205.

The run's group lines, sorted by verdict, were::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    OPEN  bench        15 of 17 items passed, 145 s
    OPEN  coverage     1 of 2 items passed, 72 s
    OPEN  gatesim      20 of 24 items passed, 3521 s
    OPEN  goals        2 of 3 items passed, 0 s
    OPEN  mutants      0 of 1 items passed, 258 s
    PASS  clocks       22 of 22 items passed, 2784 s
    PASS  constrained  19 of 19 items passed, 2783 s
    PASS  corners      11 of 11 items passed, 744 s
    PASS  crossings    6 of 6 items passed, 367 s
    PASS  design       14 of 14 items passed, 210 s
    PASS  drc          3 of 3 items passed, 2773 s
    PASS  electrical   13 of 13 items passed, 716 s
    PASS  equiv        6 of 6 items passed, 930 s
    PASS  exceptions   3 of 3 items passed, 2781 s
    PASS  frozen       4 of 4 items passed, 518 s
    PASS  grid         7 of 7 items passed, 313 s
    PASS  ir           2 of 2 items passed, 2326 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 817 s
    PASS  macros       15 of 15 items passed, 1236 s
    PASS  parasitics   3 of 3 items passed, 722 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  power        5 of 5 items passed, 2041 s
    PASS  routing      6 of 6 items passed, 2669 s
    PASS  rtl          7 of 7 items passed, 2801 s
    PASS  sdc          24 of 24 items passed, 2785 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  slack        36 of 36 items passed, 743 s
    PASS  structure    7 of 7 items passed, 119 s

2. First record run
===================

The first record run, on a clean checkout of commit 45370a6 with eight
threads, ended::

    SIGNOFF FAIL abacot_smt (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants, goals; not applicable: antenna, rebuilt, levels, faults, record

The fp32 run, whose MERGE-rate test now simulates about 335 µs with the
heavy-way tables, found no verdict within the gate-level time-out of 20
minutes on the routed netlist, and the two random runs on that netlist
were then not run::

    fail final/test=fp32,then=merge_rate,timeout_us=500: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    fail final/test=random,seed=1: fails from seed1, seed2, seed3, ones: not run, since test=fp32,then=merge_rate,timeout_us=500.seed2 had timed out

Its log had reached 89 of the 101 tables after about 30 minutes. Commit
b0fd31c sets sign-off's patience to 2, which doubles every time-out, and
commit 9b0e046 moves the floorplan check's starting utilization from
release 1.1's 57.2% to this netlist's 61.5%, because CI's placed tile
(64.34%) had fallen outside its window. Both commits leave the design as
it was: the second record run's synthesized netlist and routed DEF have
the same MD5 sums as the first's, and so does the DEF of a third build
from a clean checkout of commit b0fd31c, on which the own checks of
section 4 ran.

3. Figures
==========

The figures of this build and of the build of commit 14d1e8f are listed in
the following table. The flow's figures are those of 13_eco_timing.rpt
(setup with scan_en at 0, hold with scan_en free), and the sign-off
figures those of runs/signoff.csv.

===============================  ============  ============
Figure                           14d1e8f       This build
===============================  ============  ============
Logic cells, synthesis           103,123       109,306
Flops                            30,674        31,577
Setup, sign-off (SS)             +54.6 ps      +58.6 ps
Hold, sign-off (FF)              +6.6 ps       +6.6 ps
clk_core in the flow (ECO)       +40.4/+6.4    +46.8/+7.6
Overflow before routing          4 edges       13 edges
Router violations                0             0
Design area after the ECO        23,180 µm²    24,356 µm²
Utilization, routed              64.31%        67.57%
Static IR drop, VSS              2.11%         2.11%
Power, workload                  91.85 mW      92.18 mW
Idle share                       13.64%        13.26%
===============================  ============  ============

The cells of the changed units, each synthesized alone with the tile's
settings (``make synth-unit``), are listed in the following table. The
other units are unchanged but for the descriptor sequencer's copy of
MEM_BASE_HI (eight registers) and the arbiter's start of a MULTIPLY.

==================  ============  ============
Unit                456023d       This build
==================  ============  ============
mreader, reader A   20,640        23,573
mreader, reader B   19,719        21,892
msort               21,263        21,389
ppgen               10,565        10,900
==================  ============  ============

The frozen check against release 1.1's routed DEF reported 0 changes of
ports, pins, pin order and outline, with 62,037 cells added, 45,657
removed, 44,057 resized and 68,998 moved, and 143,928 nets rerouted (first
record run). Overflow before detailed routing rose from 4 to 13 gcell edges
with the larger netlist, and the router still ended with no violation.

The picture runs/abacot_smt_main_routed.png is the final stage's picture of
this build, as the layout flow drew it from the routed layout.

4. Own checks and hand-off
==========================

``make handoff THREADS=4`` ran through on a third build of the same
design files, from a clean checkout of commit b0fd31c with release 1.1's
build copied in. Its routed DEF and synthesized netlist have the MD5 sums
of the record runs'. It built release 1.1's timing models from that
release's own tree, and ``make views-against-tile`` compared the views with
the routed tile in both modes at SS, TT and FF::

    largest difference outside the resets: 0.8 ps (limit 5 ps)
    PASS every port outside the resets within 5 ps in 6 runs

``make model-arcs`` wrote doc/model_arcs.rst from these views. The largest
rises of a clock-to-output delay at SS from release 1.1 are +289.3 ps on
the scan interface and +178.8 ps on the memory read interface, and their
cause was not traced. The target then ran ``make own-final``, and every
check passed:

- no withdrawn cell among 463,810 cell references of the routed netlist
  and DEF;
- 8.19% SLVT of 131,037 standard-cell instances, 98.21% of 31,601 flops
  behind a clock gate, and 67.57% utilization of the 36,044.6 µm² core;
- 12 chains of 2,631 and 2,632 flops shift 5,328 cycles with routed delays
  at SS and FF;
- an idle share of 13.26% (2.744 of 20.701 mW in cells, routed netlist and
  SPEF), against 13.64% on the build of commit 14d1e8f;
- no clock pin of the readers' and the sorter's 19,790 flops, 3 clock
  gates and 6 macros toggles in the 3,000 ns idle window. The bad case
  moves u_mreader_a.park_full$_SDFF_PP0_ to the clock input of the
  reader's unit gate, and the check refuses it alone (4,800 toggles).

5. Not run
==========

The metal-only trial was not repeated on this build. Its scripts stay in
the tree, outside make signoff and CI, and ran last on the build of commit
14d1e8f (runs/release_1_2_build.rst, section 3). No release run was made,
since the open rows of signoff/pending would fail it.
