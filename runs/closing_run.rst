..
   ============================================================================
   closing_run.rst
   Closing run of the tile and its burn-down
   ============================================================================

======================================
Run record: closing run of the tile
======================================

1. Result
=========

The tile was built by make from a clean clone of commit 5225231 (``make
final`` at the flow's eight threads, then ``make views``), and the full
sign-off run ``signoff run signoff/abacot_smt.toml -j 6 --record`` judged
the result in 68 minutes. Its last line was::

    SIGNOFF PASS abacot_smt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the routed tile (``make own-final``) ran on the
same build. The flow's figures of the closing layout are listed in the
following table, from its stage reports (reports/13_eco_timing.rpt, the
stage logs).

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Synthesized cells               87,518 (87,409 logic), 27,385 flops, 3,746
                                clock gates
Setup WNS, extracted, slow      +62.6 ps clk_core, +91.8 ps clk_cfg,
                                +50.2 ps clk_net (scan_en free)
Hold WNS, extracted             +7.7 ps clk_core, +6.8 ps clk_cfg,
                                +7.1 ps clk_net
Global routing                  13 gcell edges over by one track
Router violations               0 after detailed routing and after the ECO
Repair cells                    9,766 buffers and 5,095 inverters
==============================  ==============================================

The routed tile of the closing layout is shown in the following picture,
with its clock wires and without the signal wires and the supply mesh.

.. image:: abacot_smt_routed.png
   :width: 480

Excerpts of the reports follow. The flow's timing after the ECO stage, on
extracted parasitics at the slow corner (reports/13_eco_timing.rpt)::

    setup, scan_en free
    clock        WNS (ps)     TNS (ps)    failing % period
    clk_core         62.6          0.0          0      5.0
    clk_cfg          91.8          0.0          0      3.7
    clk_net          50.2          0.0          0      5.0

    hold, scan_en free
    clock        WNS (ps)     TNS (ps)    failing % period
    clk_core          7.7          0.0          0      0.6
    clk_cfg           6.8          0.0          0      0.3
    clk_net           7.1          0.0          0      0.7

The sign-off checks of the ``--record`` run, from its log::

    PASS  slack        36 of 36 items passed, 1178 s
    PASS  electrical   13 of 13 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 2300 s
    PASS  routing      6 of 6 items passed, 3212 s
    PASS  constrained  19 of 19 items passed, 3317 s
    PASS  clocks       22 of 22 items passed, 3318 s
    PASS  gatesim      24 of 24 items passed, 3404 s
    PASS  drc          3 of 3 items passed, 3825 s
    PASS  mutants      2 of 2 items passed, 3868 s
    PASS  rtl          7 of 7 items passed, 4035 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.006185 hold_slack_ns=0.007024 ...

The static drop of each rail, from the release run's IR logs on the same
build::

    VDD  Worstcase IR drop: 8.17e-03 V   Percentage drop  : 1.17 %
    VSS  Worstcase IR drop: 1.48e-02 V   Percentage drop  : 2.11 %

The project's own checks (``make own-final``)::

    PASS slvt_share: 6.04 % SLVT of 104002 standard-cell instances, at most 32 %
    PASS gated_flops: 98.02 % of 27385 flops behind a clock gate, at least 90 %
    INFO utilization: 57.99 % of a 36044.6 um2 core
    scan-shift: PASS on build/final/abacot_smt.v max:build/check/scan/sdf/SS.sdf
    scan-shift: PASS on build/final/abacot_smt.v min:build/check/scan/sdf/FF.sdf
    idle standard-cell power is 14.93% of sustained, limit 15%

2. Misses of the freeze design, by class
========================================

The freeze design (flow of commit 0c238c6) ended SIGNOFF FAIL on the drop
on VSS, the gate-level runs and the record, and its specification listed
three defects of the design as known limits. Each class was fixed at its
cause, as listed in the following table. The record named in the last
column gives the report lines, the diagnosis and the figures before and
after.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 16 14

   * - Class
     - Freeze
     - Cause and fix
     - Closing run
     - Record
   * - Static drop on VSS
     - 3.17% (22.2 mV) at the receive queue macro
     - Five M6 straps carried about 10 mA east into the queue macros, fed
       along M8 from the VSS bump column at x = 200 µm (the column at
       240 µm falls off the die). Each network queue now has its own M7
       straps of both nets every 2.7 µm, so its current comes down from
       M8 over the macro. The flow's estimate was brought to sign-off's
       resistances, M8 and M9 included.
     - 2.11% (14.8 mV) on VSS, 1.17% (8.2 mV) on VDD, in the release
       run on the same build
     - IR drop
   * - Gate-level runs
     - failed from random starts
     - The testbench's router model counted a handshake at the first edges
       after power-up, before its reset had acted (commit 8e58d6c).
     - 24 of 24 passed
     - First route, section 3
   * - Record
     - runs/signoff.csv missing
     - No full run had been made with --record. The closing run was.
     - written
     - this record
   * - Unbounded scan path (found while closing)
     - not seen, the lockup latches drove their SI pins directly
     - After the chains were ordered by clock branch, placement repair
       put a slew buffer between a lockup latch and the next SI pin, and
       the bound on the lockup paths, set on the latch's loads, no longer
       reached the pin. The early check failed ``constrained`` on it in
       CI. The bound is now set through the latch outputs (commit
       5225231).
     - constrained passed
     - this record
   * - Sorter stall on empty runs
     - four or more empty runs in a row on one way hung the sorter, and
       eight merged out of group order
     - Skip tokens for empty runs, read at most four groups ahead.
     - groups run passes
     - Empty runs
   * - Transmit replay
     - 0.61 to 0.67 packets per ready cycle at 50% and 25% ready
     - Queue readers prefetch into a three-word buffer.
     - 1.0 at every pattern
     - Network queues
   * - Packets lost at a link reset
     - up to three received packets a reset uncounted
     - The link counts the packets cleared from its receive stages into
       CNT_LOST_RX, and CNT_DROP_WRITE counts the packets of an inbox beat
       with a write error (review finding C11).
     - exact totals in reset_net and errors
     - Network queues
   * - Assertions before reset
     - fired from a random start
     - Each assertion waits for its domain's reset to have been applied.
     - runs pass from random and all-ones starts
     - tb/README.rst, section 3
   * - Four-state runs
     - ten of twelve hung from an unknown start
     - The writer's aux_pending flag had no reset, and the simulator's
       X-pessimism spread it into the burst count.
     - twelve of twelve pass (``make sim``)
     - Four-state start

3. Repair cells
===============

The repair buffers and inverters of the freeze layout and of the closing
layout are listed in the following table, by the class that
scripts/repair_cells.tcl gives them (run on each stage database of the
closing build in turn). The freeze column is from the repair-cell record.

======================================  ========  ========
Class                                   Freeze    Closing
======================================  ========  ========
Hold, scan hop                          8,757     1,827
Hold, port                              708       750
Hold, between clk_cfg and clk_core      395       974
Hold, inside one clock, skew over 20    663       804
ps
Hold, macro input                       210       348
Hold, short path inside one clock       12        44
Hold, no class                          12        27
Setup buffers                           3,791     3,729
Setup inverters                         5,125     5,095
Ports                                   959       962
Slew and load                           383       301
Total buffers                           15,890    9,766
======================================  ========  ========

Hold padding fell from 10,757 to 4,774 buffers, because the scan chains are
now ordered by clock branch and a scan hop stays on one leaf of the tree.
The classes that grew are inherent or were left: the macros' 50 ps hold at
every input, the 28 ps hold uncertainty between clk_cfg and clk_core, the
port budgets counted from the mean clock arrival, and the setup repair of
the deep logic. Hanging the macro clock pins on the register tree and
coarser clock gates were tried and dropped (repair-cell record). The
gated-flop share is 98.02%.

4. Idle power
=============

The idle run's standard-cell power is 14.93% of the workload run's (2.70 of
18.07 mW, ``make own-final`` on the closing build), against the limit of
15%. At the freeze it was 14.74% (2.70 of 18.31 mW), and the scan chains
ordered by clock branch alone brought it to 13.64% on the freeze RTL (the
repair-cell record). The RTL changes after the freeze raised the idle power
again by about 0.26 mW and lowered the workload's, so the margin is now 0.07
points. Where that idle power goes was not analysed, and no margin was
recovered.

5. Not checked or left
======================

- The full run with ``--record`` wrote the record, so its record check had
  nothing to compare. The release run on the same build (``make signoff
  SIGNOFF_FLAGS=--release``, 74 minutes) compared with it and ended
  ``SIGNOFF PASS abacot_smt: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with record 22 of 22.
- The mutant check passes with the default draw (29 of 30, 20 of 20; the
  survivor is the staging macro's output-register load enable, which no
  legal sequence exposes). Other draws (--seed 2 and 3) leave survivors in
  the ALU, the product generator, the sorter and the queue reader, and the
  draw of seed 3 catches 13 of 20 control mutants, under the bar of 14.
- The macros have typical timing views only, so every figure of a path
  through a macro is an estimate, as are the macros' power and the drop.
- The report of the ``--record`` run was overwritten by the release run,
  which writes to the same folder. The verdict and check lines above are
  from its log.
