..
   ============================================================================
   placement_12_ways.rst
   Placement of the full tile at twelve ways
   ============================================================================

==================================
Run record: placement at 12 ways
==================================

1. Result
=========

The full tile at SORTER_WAYS = 12 with twelve-beat reader buffers (RTL of
commit 19b3db3, 84,395 logic cells after synthesis) was taken through the
layout flow to a placed, scan-stitched and repaired database (``make
place``, four threads). Timing at the slow corner with 5% OCV, 30 ps setup
uncertainty, ideal clocks and wires estimated from placement meets on every
clock, well inside the 5% of the period that this stage allows.

The placed tile is shown in the following picture (signal wires, supply
mesh and region shading left out).

.. image:: abacot_smt_placed.png
   :width: 480

The figures are listed in the following table, from reports/8_place_timing.rpt,
2_floorplan.rpt, 7_scan_stitch.rpt and 9_ir.rpt of that run.

=========================  =====================================
Figure                     Value
=========================  =====================================
Core                       225.288 x 159.840 um
Die                        229.608 x 164.160 um (1.40 to 1)
Utilization                52.0% at floorplan, 54.0% placed
clk_core WNS (scan_en 0)   +47.6 ps, TNS 0
clk_cfg WNS (scan_en 0)    +494.9 ps, TNS 0
clk_net WNS                +27.8 ps, TNS 0
Scan                       12 chains of 2,228 to 2,229 flops,
                           4 lockup latches
scan_en tree               1,494 buffers in 3 levels
Static IR at floorplan     0.93% VDD, 1.53% VSS (estimate)
=========================  =====================================

2. Notes
========

The floorplan is sized from the netlist: every flop at the area of its scan
twin, the ten macros and the taps, over 52% of the core. The three
run-buffer pairs stand west, north and east of the sorter core, at least one
bump pitch apart. Fences hold the register block, the ALU and the network
interface near their pins, because without them the placer pulled them
south, north-east and to the centre. A fence for the readers cost 250 ps and
was dropped.

The static drop is an estimate: the macros draw their specified powers
(38.0 mW) and the cells 51.3 mW at an activity of 0.15 on the floorplan's
grid, fed at three points under each bump of the 40 um grid, with 0.01 ohm/um
given to M8 and M9. It is within the tile's 2.5% share of the 3% limit.

After placement the flow runs a constraint check (unconstrained endpoints,
unclocked or doubly clocked registers, loops) and stops on any finding. It
passed here, and stopped the stage when the link clock was left out of a copy
of the SDC (517 unclocked register pins).

3. Not checked
==============

Clock trees, routing, extraction, hold at the fast corner and sign-off
timing have not been run. The worst functional paths are the writer's
staging drain, the reader's start-up accumulator and the FP32 adder, each
with 30 to 50 ps to spare before clock skew and real wires.
