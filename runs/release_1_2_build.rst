..
   ============================================================================
   release_1_2_build.rst
   Layout and sign-off of the release 1.2 candidate
   ============================================================================

===============================================
Run record: layout of the release 1.2 candidate
===============================================

1. Result
=========

The RTL of commit 06e04cb (group steps in the readers, resting cells in the
sorter and the readers' round robin) was laid out by ``make final`` on
release 1.1's floorplan, with the spare cells, in about seven minutes at
eight threads. The record run of sign-off on that layout stopped on the
crossing check::

    fail synchroniser/u_netif.u_core.request*: u_netif.u_net.tx_sent_gray[3] to u_netif.u_sync_tx_sent.meta[3]: stage 1 of 2 (u_netif.u_sync_tx_sent.meta[3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_8_0, u_netif.u_sync_tx_sent.stable[3]

The scan stitch kept first stages off the chains' ends, but here a clk_net
segment was spliced into chain 8 right behind the first stage, so its
lockup latch hung on the synchronizer. The stitch now moves the nearest
flop of the domain ahead of its first stages behind them at each change of
domain (commit 14d1e8f, stable[3] launches in this case), and ``make
final`` redid the stages from the stitch on. Of the groups that had run on the
first layout, every one other than crossings passed or missed as listed
(bench, coverage and mutants), and the run was stopped there.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` then ran on a clean
checkout of commit 14d1e8f, with release 1.1's routed build copied into its
folder for the frozen check, and wrote runs/signoff.csv::

    SIGNOFF OPEN abacot_smt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

The open checks are those of signoff/pending. The kinds run misses 23 of
its 96 MERGE tables, against 40 on the build of commit c52368e, and the
workload's least output rate is 0.7205. The project's own checks, which
the same make target ran after sign-off, stopped in the gated-idle check's
bad case, whose flop synthesis now names park_full$_SDFF_PP0_ where the case
looked for park_full$_DFF_P_ (section 4).

A trial layout of the RTL before the round robin's change (commit 12d221c)
gave +53.6 ps setup with scan_en at 0 and +6.4 ps hold with scan_en free
for clk_core in the flow, with one edge of overflow, so the corrected
planned size fits the frozen outline. The first layout of commit 06e04cb
gave +12.1 ps and +7.1 ps with two edges, and the layout of commit 14d1e8f
+40.4 ps and +6.4 ps with four.

2. Figures
==========

The figures of this build, of the build of commit c52368e and of release
1.1 are listed in the following table. The flow's figures are those of
13_eco_timing.rpt with scan_en at 0, and the sign-off figures those of
runs/signoff.csv.

===============================  ============  ============  ============
Figure                           Release 1.1   c52368e       This build
===============================  ============  ============  ============
Logic cells, synthesis           95,021        94,172        103,123
Flops                            30,080        29,796        30,674
Setup, sign-off (SS)             +82.3 ps      +44.3 ps      +54.6 ps
Hold, sign-off (FF)              +7.4 ps       +5.2 ps       +6.6 ps
clk_core in the flow (ECO)       +40.4/+7.4    +23.7/+6.2    +40.4/+6.4
Overflow before routing          22 edges      10 edges      4 edges
Router violations                0             0             0
Design area after the ECO        22,411 µm²    22,350 µm²    23,180 µm²
Utilization, routed              63.08%        62.01%        64.31%
Static IR drop, VSS              2.11%         2.11%         2.11%
Idle share                       12.72%        14.84%        13.64%
===============================  ============  ============  ============

The cells of the changed units, each synthesized alone with the tile's
settings (``make synth-unit``), are listed in the following table. The
other units are unchanged.

==================  ============  ============
Unit                c52368e       This build
==================  ============  ============
mreader, reader A   17,516        20,640
mreader, reader B   16,775        19,719
msort               18,636        21,263
==================  ============  ============

The frozen check against release 1.1's routed DEF reported 0 changes of
ports, pins, pin order and outline, with 44,127 cells added, 37,957
removed, 48,236 resized and 76,699 moved, and 133,589 nets rerouted.

The picture runs/abacot_smt_main_routed.png is the final stage's picture of
this build, as the layout flow drew it from the routed layout.

3. Metal-only trial
===================

``make metal-trial-frozen THREADS=4`` ran on a copy of this build in a
folder of its own. The stage inverted the D input of cfg_irq's register
through spare_3_3_inverter_1, 19.3 µm away, and the router ended with no
violation. Sign-off's frozen check of the trial passed 3 of 3 items (base
layers, pins and outline: 0 changes), with 0 cells added, removed, resized
or moved and 3 nets rerouted.

4. Rebuild and own checks
=========================

Commit d482dae lets the gated-idle case name the register and find its one
flop. ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` then rebuilt the
design files from a clean checkout of that commit, in a build folder of its
own, from synthesis through release 1.1's build, in about 15 minutes to the
routed tile. Its sign-off run printed the same figures as runs/signoff.csv
to the printed digits, so the layout was reproduced. Its record check
compared them with the record that commit d482dae holds, that of the build
of commit c52368e, and failed on four figures (sorter_out_per_cycle, cell
area, synthesized cells and timed endpoints), because the record of this
build was not yet committed. That run is therefore not the release run.

The project's own checks of that build (``make own-final``) all passed:

- no withdrawn cell among 494,178 cell references of the routed netlist
  and DEF;
- 6.38% SLVT of 120,827 standard-cell instances, 98.16% of 30,698 flops
  behind a clock gate, and 64.31% utilization of the 36,044.6 µm² core;
- 12 chains of 2,556 and 2,557 flops shift 5,178 cycles with routed delays
  at SS and FF;
- an idle share of 13.64% (2.591 of 18.995 mW in cells, routed netlist and
  SPEF);
- no clock pin of the readers' and the sorter's 18,964 flops, 3 clock
  gates and 6 macros toggles in the 3,000 ns idle window, and the
  descriptor queue's count holds. The bad case moves
  u_mreader_a.park_full$_SDFF_PP0_ to the clock input of the reader's unit
  gate, and the check refuses it alone (4,800 toggles).

``make handoff THREADS=8`` then ran through on the same build as one
target. It built release 1.1's timing models from that release's own tree,
and ``make views-against-tile`` compared the views with the routed tile in
both modes at SS, TT and FF::

    largest difference outside the resets: 1.2 ps (limit 5 ps)
    PASS every port outside the resets within 5 ps in 6 runs

``make model-arcs`` wrote doc/model_arcs.rst, equal to the committed table
but for the commit that its banner names. The comparison's report puts the
largest clock-to-output rise against release 1.1 at m_axi_araddr[37]
(+158.65 ps at SS, zero input slew, 23.04 fF). Each bad case of the steps
was refused as expected.

With the record committed, ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` ran on the same build, in the worktree of the rebuild checked
out at commit 6bf947a, whose make found every stage up to date, into a
report folder of its own (62 minutes at eight threads). Its last line was::

    SIGNOFF FAIL abacot_smt (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults

The release bars count each open row of signoff/pending as failed, so the
five checks of the record run's OPEN verdict fail here, and nothing else
does. The record check passed 22 of 22 items, and the run's 20 figures
equal runs/signoff.csv to the printed digits. Its IR drop (VDD 1.14%,
VSS 2.11%) and its frozen figures equal those of section 2, and the own
checks that the same target ran were up to date and passed.

The groups of the release run, in the order in which they ended, were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    ERROR coverage     1 of 2 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  grid         7 of 7 items passed, 102 s
    FAIL  bench        16 of 17 items passed, 143 s
    PASS  design       14 of 14 items passed, 196 s
    ERROR mutants      0 of 1 items passed, 281 s
    PASS  frozen       4 of 4 items passed, 365 s
    PASS  crossings    6 of 6 items passed, 501 s
    PASS  lvs          7 of 7 items passed, 587 s
    PASS  electrical   13 of 13 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 612 s
    PASS  slack        36 of 36 items passed, 620 s
    PASS  corners      11 of 11 items passed, 620 s
    PASS  equiv        6 of 6 items passed, 1516 s
    PASS  exceptions   3 of 3 items passed, 2048 s
    PASS  constrained  19 of 19 items passed, 2049 s
    PASS  clocks       22 of 22 items passed, 2049 s
    PASS  sdc          24 of 24 items passed, 2050 s
    PASS  power        5 of 5 items passed, 2245 s
    PASS  ir           2 of 2 items passed, 2595 s
    PASS  macros       15 of 15 items passed, 2687 s
    PASS  routing      6 of 6 items passed, 2891 s
    PASS  drc          3 of 3 items passed, 3103 s
    FAIL  gatesim      22 of 24 items passed, 3258 s
    PASS  rtl          7 of 7 items passed, 3715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s

The first run of the rebuild, on commit d482dae before the record was
committed, had failed its record check on four figures, against the
earlier build's record.

5. Not checked
==============

What was not run or not traced on this build:

- The kinds run of the tile testbench fails on its 23 listed table misses
  on the RTL and on both netlists, so sign-off's coverage and mutant checks
  could not judge this RTL, and the gate-level check judged the other runs
  only.
- The merge unit testbench (``make merge``) was run on the merged RTL and
  misses its rate bar in 77, 77 and 80 tables in seeds 1 to 3 and 75 with
  a reset between tables, as signoff/pending lists. The sorter unit
  testbench ran at 12 ways in seeds 1 and 2 only.
- The five tables that merge lower than on the RTL of commit b223057
  (runs/merge_tables_1_2.rst, section 3) and the rise of the models'
  clock-to-output delays against release 1.1's (integration notes, section
  12.4) were not traced.
- Scan capture is not simulated, only the shift through every chain.
