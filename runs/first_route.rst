..
   ============================================================================
   first_route.rst
   Clock trees, routing and the first full sign-off
   ============================================================================

=============================================
Run record: first routed tile and sign-off
=============================================

1. Result
=========

The freeze design (RTL of commit 5718060, flow of commit 0c238c6) was taken
from synthesis to GDS with ``make final`` at eight threads, in 12 minutes,
and its ECO stage was then run again with the port-buffer fix of 0c238c6.
The routed database has no router violation, and timing on extracted
parasitics meets setup and hold at the slow and the fast corner. The figures
are listed in the following table, from the reports of that run
(reports/13_eco_timing.rpt, the stage logs) and the project's own checks.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Die                             229.824 x 164.160 um, core 225.504 x 159.840
Utilization                     57.97% (cells, taps, macros over the core),
                                52% at the floorplan
Standard cells                  107,675 (fill, taps and macros aside)
Clock tree                      1,779 buffers and 3,673 clock gates;
                                clk_core latency 383 to 435 ps on estimated
                                wires
Hold and repair buffers         15,893 buffers and 5,125 inverters of repair
Setup WNS, extracted, slow      +37.8 ps clk_core, +68.4 ps clk_cfg,
                                +23.2 ps clk_net (scan_en free)
Hold WNS, extracted             +5.4 ps clk_core, +7.2 ps clk_cfg,
                                +7.4 ps clk_net
Global routing                  17 gcell edges over by one track
Router violations               0 after detailed routing and after the ECO
Signal wire                     890,442 um on M2 to M7
SLVT share                      4.82% of standard cells
Gated flops                     98.08% of 26,746 flops
Idle power ratio                14.74% (2.70 of 18.31 mW in standard cells)
Withdrawn cells                 none in the routed netlist or DEF
Scan shift                      12 chains of 2,228 to 2,229 flops shift
                                through the routed netlist
==============================  ==============================================

The routed tile is shown in the following picture, with its clock wires
and without the signal wires and the supply mesh.

.. image:: abacot_smt_routed.png
   :width: 480

2. Causes and fixes
===================

The first clock trees had 236 ps of skew in clk_core, because the tree
builder spends skew on setup slack unless it is bounded. Hold repair then
added 13,361 buffers. A skew bound of 30 ps left 48 to 67 ps of tree skew
and 7,600 hold buffers.

The clk_cfg tree is small and reached its registers about 110 ps before
clk_core's, on estimated wires, so every path between the two domains needed
padding (209 endpoints of the descriptor queue alone missed hold by up to
146 ps). A chain of buffers at the clk_cfg pin now delays that tree until
the mean register arrivals meet at the slow corner, and the ECO measures the
gap again on the extracted routes and takes a buffer out or adds one for
each 20 ps. In this run the chain needed no change (0.4 ps apart).

Global routing first overflowed on 892 gcell edges, most on M6 beside the
pin edge of the east staging macro and in the run-buffer channels, with the
upper layers only 21 to 41% used. Layer adjustments falling from 0.25 on M2
and M3 to 0.10 on M6 and M7 left 15 edges. Wider run-buffer channels (24 um)
with the pairs 48 um apart, and 3 um halos, left 4 to 14 edges over by one
or two tracks, at macro corners and along the edge of the ALU fence. The
stage allows 20 such edges and leaves the rest to the router.

Detailed routing then stopped at 1,194 violations, nearly all on M4 and M5
along the pin edges of the three unmirrored run-buffer macros. Their pin
stubs lie under one M5 track, and the router reached all 210 pins of a macro
by vias from it. An M5 blockage 96 nm wide along each pin edge makes it reach
them on M4, and routing closed at 0 in about a minute.

The first timing read after routing missed hold by up to 74 ps, because the
extraction does not reach the timer until its SPEF is written and read back.
Read that way, hold missed by 4.5 ps on three endpoints only, and the ECO
stage pads hold on the extracted routes (2,142 buffers for endpoints inside
the 5 ps margin, after 2,350 at global routing), routes the changed nets again and fills.

Idle standard-cell power was 24.9% of sustained on the routed tile of
commit ea924cc, against the limit of 15%, because the whole clk_core tree
kept toggling up to the leaf clock gates. Unit clock gates in front of both
readers, the sorter and the writer's descriptor path (RTL of commit 5718060)
stop the trees below them while no descriptor runs, which brought it to
14.74%.

A first sign-off run on the same flow without port buffers and with the old
macro straps found 17 ports meeting logic without a buffer, and 25 mV of
drop on VSS (3.57%) at the receive queue macro. The placement stage now
buffers every switching port, and the M5 straps over the macros are 0.216 um
wide at a 1.35 um pitch in place of 0.12 um at 2.7 um. The drop fell only to
3.17%, because most of it lies between the macro's own supply node and its
M4 pins, which read 8 to 9 mV like the cells beside them. Later runs found
setup repair removing two port buffers and hold delay cells over the slew
limit, which the ECO stage now mends.

The stages before and after these fixes compare as listed in the following
table (clk_core at the slow corner).

=============================  ==================  ==================
Stage figure                   First run           This run
=============================  ==================  ==================
clk_core tree skew (builder)   236 ps              48 ps
Hold buffers at the tree       13,361              6,062
Global routing overflow        892 edges           5 edges
Router violations              1,194               0
Setup WNS after routing        not reached         +43.4 ps
=============================  ==================  ==================

3. Sign-off runs
================

The full sign-off command ran four times on routed layouts, each in both
modes at the SS, TT and FF corners. The first, on a layout without port
buffers and with the first macro straps, is described above. The second ran
on commit ea924cc, before the unit clock gates, the third on commit d877a84
with the frozen RTL (commit 5718060), and the fourth on commit 0c238c6, whose
ECO restores lost port buffers and repairs slews after the hold padding.
Their results are listed in the following table.

===========  ======================  ======================  ======================
Check        ea924cc                 d877a84                 0c238c6 (freeze)
===========  ======================  ======================  ======================
slack        36 of 36 passed         36 of 36 passed         36 of 36 passed
electrical   1 slew 3 ps over        2 slews over (407 ps),  13 of 13 passed
                                     2 ports unbuffered
ir           VSS 3.17%               VSS 3.17%, VDD 1.18%    VSS 3.17%, VDD 1.18%
gatesim      not finished            0 of 24 passed          0 of 24, old router
drc          not finished            passed, 0 violations    passed, 0 violations
lvs, equiv,  passed                  passed                  passed
crossings
mutants      not finished            29 of 30, 20 of 20      29 of 30, 20 of 20
record       not finished            no recorded figures     no recorded figures
verdict      stopped                 SIGNOFF FAIL            SIGNOFF FAIL
===========  ======================  ======================  ======================

Every gate-level failure was the same: the router model counted one packet
at the first clock edges after power-up, before its own reset and the
tile's had acted, because its ready and the tile's net_tx_valid still held
random start values. The testbench's router now counts handshakes only from
the second edge out of its first reset (commit 8e58d6c). A sign-off run of
the design, bench and gatesim checks with that testbench then passed all 24
gate-level runs, on the synthesized netlist of the frozen RTL and on the
routed netlist of d877a84, which has the same RTL.

The ea924cc run was stopped after its timing, power and drop checks, once
the freeze design was routed. The DRC deck ran on 79 of the die's 391
windows, as the command draws them. Lines from the freeze run's report
follow.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  grid         7 of 7 items passed, 306 s
    PASS  placement    4 of 4 items passed, 322 s
    PASS  crossings    6 of 6 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 985 s
    PASS  equiv        6 of 6 items passed, 1180 s
    PASS  bench        17 of 17 items passed, 1778 s
    PASS  electrical   13 of 13 items passed, 2003 s
    PASS  parasitics   3 of 3 items passed, 2007 s
    PASS  slack        36 of 36 items passed, 2016 s
    PASS  corners      11 of 11 items passed, 2017 s
    PASS  coverage     7 of 7 items passed, 2026 s
    PASS  power        5 of 5 items passed, 2134 s
    PASS  macros       15 of 15 items passed, 4035 s
    PASS  rtl          7 of 7 items passed, 4314 s
    PASS  exceptions   3 of 3 items passed, 4496 s
    PASS  constrained  19 of 19 items passed, 4497 s
    PASS  clocks       22 of 22 items passed, 4497 s
    PASS  sdc          24 of 24 items passed, 4499 s
    FAIL  ir           1 of 2 items passed, 4611 s
            fail drop/VSS: 3.1711 % (at most 3), 22.2 mV at u_netif.u_rxq.u_macro 
    PASS  routing      6 of 6 items passed, 4898 s
    FAIL  gatesim      0 of 24 items passed, 5485 s
    PASS  drc          3 of 3 items passed, 6078 s
    PASS  mutants      2 of 2 items passed, 6256 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for abacot_smt: run once with -
    SIGNOFF FAIL abacot_smt (not signed off): 26 passed; failed: gatesim, ir, reco

4. Not checked
==============

The scan shift simulation has no delays and does not check capture. The
idle power ratio rests on the project's own power runs with the typical
corner's libraries and the flow's extracted parasitics. The drop inside the
macros follows the sign-off command's model of their supply pins.
