..
   ============================================================================
   repair_cells.rst
   Repair cells of the routed tile, by cause
   ============================================================================

=====================================
Run record: repair cells of the tile
=====================================

1. Result
=========

The routed tile of the freeze (flow of commit 0c238c6) carried 15,890 repair
buffers and 5,125 repair inverters, and 10,757 of the buffers were hold
padding. Most of that padding sat on scan hops between flops of different
clock branches. With the scan chains stitched branch by branch, the routed
tile carries 9,715 repair buffers and 5,647 repair inverters, of which 4,732
buffers are hold padding. Timing, routing and the idle power ratio stay
within their limits, as listed in the following table.

==============================  ===================  ===================
Figure                          Freeze (0c238c6)     Scan by branch
==============================  ===================  ===================
Repair buffers, routed          15,890               9,715
Repair inverters, routed        5,125                5,647
Hold buffers, routed            10,757               4,732
Clock buffers                   1,779                1,518
Standard cells, routed          107,675              102,062
clk_core setup WNS, extracted   +37.8 ps             +27.2 ps
clk_cfg, clk_net setup WNS      +79.7, +34.5 ps      +128.2, +81.7 ps
Hold WNS (core, cfg, net)       +5.4, +7.2, +7.4 ps  +6.6, +6.8, +9.4 ps
Global routing overflow         17 edges             19 edges
Router violations               0                    0
Idle power ratio                14.74%               13.64%
Gated flops                     98.08%               98.08%
SLVT share                      4.82%                5.67%
Utilization, routed             57.97%               56.84%
==============================  ===================  ===================

Slack is read from the ECO stage's reports (reports/13_eco_timing.rpt) on
extracted parasitics, with scan_en free, setup at the slow corner and hold
as the worse of the two corners. The idle ratio comes from ``make
idle-power POWER_STAGE=final`` on the routed netlist and its SPEF (2.43 of
17.81 mW in standard cells, against 2.70 of 18.31 mW at the freeze).

2. Classes
==========

``scripts/repair_cells.tcl`` sorts the buffers and inverters of a stage's
database by the step that made them, which the resizer writes into each
name (hold, rebuffer and remap, input and output, load_slew and max_cap,
clkbuf). It runs in the router's Tcl shell on one stage at a time, with
``REPAIR_STAGE`` naming the database and ``REPAIR_EARLIER`` the stages
already listed, and writes reports/repair_cells_STAGE.rpt and a listing of
every cell. A hold buffer takes the class of the worst hold path through
it, within 200 ps of slack and worst paths first, in this order: a macro
input, a scan hop into SI or a lockup latch, a port at either end, two
clocks, a clock gate enable, and logic inside one clock, split at 20 ps of
clock skew. A hold buffer on no such path is classed by the loads it
reaches through buffers. The stage of a cell is the first stage whose
listing holds it, and parasitics are estimated from placement in every
stage, since only the classes are read.

The counts at the freeze and after the fix are listed in the following
table, by the stage that placed each cell (place, tree, global route, ECO).

======================  ========================  ========================
Class                   Freeze                    Scan by branch
======================  ========================  ========================
Hold, scan hop          8,757 (0, 5464, 1507,     1,747 (0, 765, 548, 434)
                        1786)
Hold, port              708 (0, 680, 17, 11)      1,030 (0, 596, 421, 13)
Hold, inside one clock  663 (0, 321, 210, 132)    534 (0, 248, 201, 85)
with skew over 20 ps
Hold, two clocks        395 (0, 132, 70, 193)     896 (0, 238, 630, 28)
Hold, macro input       210 (0, 148, 30, 32)      419 (0, 177, 224, 18)
Hold, short path        12                        77
inside one clock
Hold, no class          12                        29
Setup buffers and       8,916 (6789, 2127, 0, 0)  9,238 (6175, 3063, 0, 0)
inverters
Setup, of these         5,125                     5,647
inverters
Ports                   959 (959, 0, 0, 0)        962 (959, 0, 0, 3)
Slew and load           383 (356, 24, 3, 0)       430 (396, 33, 1, 0)
Clock tree (not         1,779                     1,518
repair)
======================  ========================  ========================

The clock skew that the hold paths of each class saw at the freeze is
listed in the following table (capture minus launch, slow and fast corners
together, estimated wires).

======================  =======  ============  ============
Class                   Paths    Median        90%
======================  =======  ============  ============
Scan hop                8,108    21.3 ps       33.7 ps
Inside one clock        539      32.7 ps       42.4 ps
Two clocks              256      35.3 ps       42.4 ps
Macro input             149      32.1 ps       37.7 ps
======================  =======  ============  ============

3. Causes and fixes
===================

Scan hops. The chains were walked by location alone, so nearly every hop
joined two flops of different clock gates. Each gate is a branch of its own
in the tree, and the branches arrive 20 to 35 ps apart, which an SI pin
with its short path from QN could not absorb. flow/scan_stitch.tcl now
walks each domain's clock branches by their centres, in the same strips as
before, and takes each branch whole, starting at the end nearer to the last
flop. A chain then changes branch 3,672 times in all, once a branch, and
the other hops stay on one leaf. Scan hop padding fell from 8,757 to 1,747
buffers. The chains keep their lengths (2,228 to 2,229 flops) and their
four lockup latches.

Macro inputs. The tree builder gives each macro clock pin a leaf buffer of
its own, which reached the macros about 32 ps after the registers that feed
them, on top of the macros' 50 ps hold. A trial took the macro clock pins
off before the trees and joined each to the nearest register leaf of its
own clock net after. At the tree stage this made the macros later still
(median 63 ps) and took 808 buffers in place of 177, so it was not kept.
The leaves near a macro carry registers of the sorter core, not the window
registers that feed the macro, and the macro's own leaf is the one that the
builder balanced.

Two clocks. clk_cfg and clk_core paths carry 28 ps of hold uncertainty,
the 20 ps by which the clk_cfg pin may lag under the integration rules. That
padding is inherent. After the fix, though, global routing added 630 such
buffers. Before its repair, 118 clk_core endpoints missed hold by up to
17.4 ps, nearly all of them u_dseq.desc registers behind the descriptor
queue of the register block, and on the routed tile the same paths hold 58
to 71 ps of slack. The mean arrivals of the two trees were only 13 ps apart
on the global routes, so balancing the clk_cfg pin there would not remove
the excess. The cause lies in the global-route estimate of these paths and
is left open.

Ports. Input ports are timed with a minimum delay of 0 from the mean clock
arrival of the registers, so a register whose clock arrives late in the
tree needs padding behind its input buffer. The placement stage also gives
every switching port a buffer of its own. Both follow from the port
budgets and are inherent.

Inside one clock. The paths with more than 20 ps of skew run between
registers of different gated branches (the readers' rewind index, the
writer's token and staging registers, the ALU's pipeline). The tree is
bounded to 30 ps of skew, and the timer reads up to 115 ps between
registers of clk_core once the gated branches are counted. These remain.

Setup. The rebuffer, remap and split cells of setup repair follow from the
depth of the logic without adder cells, and stay.

4. Clock gate granularity
=========================

Synthesis infers 3,659 clock gates for 23,723 register bits, and with the
drive of its ICGx1 cell it put six or seven registers behind each (2,444
gates of seven, 885 of six), so most enables were split into several gates,
each a branch of the tree. Of the 3,673 gates, 3,381 sit behind a unit gate
and clock 22,624 flops.

A trial let a gate take up to 24 registers, the leaf size of the tree
(``-max_bits 24`` in the synthesis script). Synthesis then made 1,348 gates
with the same 26,233 gated flops (98.1%), and 82,561 cells in place of
85,169. At the tree stage hold buffers fell from 2,039 to 1,798 and clk_core
setup rose from +14.7 to +24.4 ps, but the tree builder put 3,293 buffers
behind the gates in place of 1,773. Global routing then left 36 gcell edges
over capacity by one track, at x = 131 to 141 um along the ALU region's
west edge and in the sorter, against the stage's bound of 20, and the stage
stopped. The change was not kept, and its idle power was not measured. A
bound between 7 and 24 registers is untried.

The idle ratio fell from 14.74% to 13.64% with the scan fix alone, which
leaves 1.36 points to the limit. Idle standard-cell power fell from 2.70 to
2.43 mW, because the hold buffers on the SI paths toggled with every flop
that changes, in idle as in the workload.

5. Runs and checks
==================

The runs behind these figures are listed in the following table.

==========================================  ==================================
Run                                         Result
==========================================  ==================================
``make final`` from scan stitching,         routed, 0 violations, overflow 19
four cores                                  edges, setup and hold met
``make idle-power POWER_STAGE=final``       PASS, 13.64%, bad case refused
Share check on the routed netlist and DEF   PASS, 98.08% gated, 5.67% SLVT
Sign-off, slack, electrical and clocks      slack PASS (36 of 36), electrical
only                                        PASS (13 of 13), clocks PASS (22
                                            of 22), setup +29.4 ps, hold
                                            +6.5 ps
Scan shift of the routed netlist            PASS, 12 chains of 2,228 to
                                            2,229 flops
Tree stage with the macro clock trial       808 macro-input buffers, dropped
Final layout with gates of up to 24         stopped at global routing (36
registers                                   edges), dropped
==========================================  ==================================

The scan shift ran with the chain listing of a later rerun of placement and
stitching from the same netlist, since the first listing was overwritten. Not
run on the new layout: equivalence of the placed and routed netlists, the
floorplan check and the full sign-off. Parasitics in the classes are estimated from placement at
every stage, so a hold buffer classed by a path within 200 ps of slack may
serve a tighter path on the routed wires. Classes of the freeze and of the
new layout were both taken with the same script and bounds.

6. Inherent
===========

What stays after the fix follows from the design and its constraints: the
50 ps hold of the macros, the 28 ps hold uncertainty between clk_cfg and
clk_core, the input budgets that count from the mean clock arrival, the
port buffers, setup repair of the deep logic, and the one hop a branch in
every scan chain.
