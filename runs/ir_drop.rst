..
   ============================================================================
   ir_drop.rst
   Static drop on VSS at the network queues
   ============================================================================

=======================================
Run record: static drop on VSS
=======================================

1. Result
=========

The full sign-off run of the freeze design (commit 0c238c6) failed its ir
check with 3.17% on VSS at the receive queue macro, against the limit of 3%
and the tile's share of 2.5% in the specification's section 10.5. A grid of
M7 straps over each network queue (commit 1b3cac7) brings it to 2.12%, and
the layout still routes and meets timing. Sign-off's ir check passes on it.
The figures before and after are listed in the following table. The layouts
were built with ``make final THREADS=4`` and judged with ``signoff run
signoff/abacot_smt.toml --only power,ir -j 4``. The estimate is the layout
flow's ``flow/ir.tcl`` on the placed database, with the model of commit
ab5fa32.

==============================  ====================  ====================
Figure                          0c238c6 (freeze)      1b3cac7
==============================  ====================  ====================
Sign-off VSS drop               22.2 mV, 3.17%        14.8 mV, 2.12%
Sign-off VDD drop               8.24 mV, 1.18%        8.24 mV, 1.18%
Estimate VSS drop               22.0 mV, 3.14%        14.2 mV, 2.02%
Estimate VDD drop               8.8 mV, 1.25%         8.8 mV, 1.25%
Estimate VSS drop, old model    9.7 mV, 1.39%         not run
Global routing overflow         17 gcell edges        14 gcell edges
Router violations               0                     0
clk_core setup after the ECO    +37.8 ps              +41.1 ps
clk_cfg, clk_net setup          +79.7 ps, +34.5 ps    +87.9 ps, +38.0 ps
Hold after the ECO (worst)      +5.4 ps               +6.0 ps
Design area after the ECO       20,896 µm²            20,938 µm²
==============================  ====================  ====================

The worst VSS point is still the receive queue macro, now 0.6 mV above the
transmit queue (14.2 mV) and 1.0 mV above the east staging macro (13.9 mV).
The VDD figure and its place (run-buffer macro 3) did not change. The
floorplan check passes on the new placement (utilization 54.42%, all nine
rules) and still refuses its bad case, run with the commands of ``make
check-floorplan``.

2. Report lines
===============

Sign-off of the freeze design, from its full run::

    FAIL  ir           1 of 2 items passed, 4611 s
            fail drop/VSS: 3.1711 % (at most 3), 22.2 mV at u_netif.u_rxq.u_macro
    Total power      : 9.39e-02 W
    Worstcase IR drop: 2.22e-02 V

Sign-off of commit 1b3cac7, with the open-items row of the drop still in
place (the item lines are from the run's report)::

    PASS  power        5 of 5 items passed, 1059 s
    FAIL  ir           2 of 3 items passed, 1627 s
            fail pending/drop/VSS: nothing fails under the pending row abacot_smt:ir:drop/VSS: remove the row
    drop/VDD  pass  1.1771 % (at most 3), 8.24 mV at u_msort.g_macro[3].u_window.u_runbuf.u_macro (130.756, 116.304)
    drop/VSS  pass  2.1183 % (at most 3), 14.8 mV at u_netif.u_rxq.u_macro (223.204, 74.4)

The row was then removed (commit 1bfe80f), and the same command on the same
layout passed::

    PASS  power        5 of 5 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1530 s
    figures: power_mw=94.173
    SIGNOFF PARTIAL abacot_smt (not signed off): 2 passed; not run: lock, ...

3. Diagnosis
============

The flow's estimate read 1.39% on VSS where sign-off read 3.17%, for two
reasons. Sign-off's analysis drew 93.9 mW, which is the 55.9 mW of its own
power report (macros at their library power) plus the 38 mW that the
requirements give the macros for IR analysis. The estimate gave the macros
only the 38 mW, so the receive queue drew 2.0 mW in place of 7.0 mW. M8 and
M9 also had a resistance of 10 Ω/µm at their narrowest width, where the
extraction rules give 8.45 and 8.89 Ω/µm. With both taken from sign-off's
counting and the kit, the estimate gave 3.14% on VSS and 1.25% on VDD on the
freeze placement, and its check stopped there (``ir: drop of 3.14 % is over
2.5 %``). On the new placement it passes.

The path of the drop was read from sign-off's VSS.current.csv. Its currents
were multiplied by the resistances that the analysis gives each piece of the
same grid, and every node was given the least sum of current times
resistance from a feed point, which is its potential where currents and
resistances agree. This puts the receive queue's pin node at 20.6 mV against
the 22.2 mV that sign-off reports, and splits the path as listed in the
following table (stripe y = 74.4 µm, M6 strap y = 73.3 µm).

=============================================  ==========  ==========
Node on the path from the bumps at x = 200 µm  0c238c6     1b3cac7
=============================================  ==========  ==========
M8 under the bump column                       3.9 mV      3.8 mV
M8 at the ground strap on M7 that feeds the    8.8 mV      9.7 mV
queue (x = 218.2 µm before, 220.8 µm after)
M6 under that strap                            10.3 mV     10.2 mV
M6 at the macro's west pins (x = 219.8 µm)     14.6 mV     10.4 mV
M6 over the macro's middle (x = 222.5 µm)      18.5 mV     11.1 mV
M4 pin node at the macro's centre              20.6 mV     12.9 mV
Sign-off's figure at that node                 22.2 mV     14.8 mV
=============================================  ==========  ==========

Before the fix the drop built up in two places. About 9 mV lay on M8 and
M9, from the feed points to the bump column's M8 straps and then 18 µm east
to x = 218.2 µm, since the queues stand 19 to 27 µm east of the VSS column
at x = 200 µm. The VDD column at x = 220 µm stands over them, which is why
VDD read only 1.18%. The larger share, about 8 mV, lay on the M6 straps,
because the nearest VSS strap on M7 ran just west of the queue and the next
one lies beyond the core edge. Each of the five M6 VSS straps over the
macro carried about 2 mA from x = 218.2 µm into the macro. That M7 strap and
its vias added 1.5 mV, and the macro straps, vias and M4 pins about 2 mV, so
the earlier reading that most of the drop lay between the macro's own node
and its pins did not hold.

4. Fix
======

Each queue macro has a grid of its own (``flow/pdn.tcl``) with the M5 straps
of the other macros and M7 straps of both nets, 0.544 µm wide and one of
each net every 2.7 µm across the macro, joined down to the core's M6 straps
and up to M8. Three VSS straps now cross each queue, and its current reaches
M6 over the macro with at most a 1.35 µm run along M6. The grid replaces the
core's M7 straps within 1 µm of the queues. The estimate judged it first
(2.02% on VSS), and sign-off ran on that layout only.

The M8 run from the bump column remains, and it is now the largest part of
the drop (about 6 mV along M8 and 4 mV under the bump column). Moving the
queues west under the VSS column would remove it, but this was not tried.

5. Not checked
==============

Sign-off was run with ``--only power,ir`` on the new layout; its other
checks (DRC, LVS, grid, timing at every corner) were not run on it, and the
router's own check and the flow's timing reports stand in for them. The
layout was built from the scripts of commit 1b3cac7 before two comments in
``flow/abacot_smt.cfg`` and ``flow/pdn.tcl`` were reworded, with the same
values. The path figures of section 3 rest on the estimate's resistances,
which put the pin node 7% (before) and 13% (after) below sign-off's figure,
so they show where the drop lies rather than its exact size.
