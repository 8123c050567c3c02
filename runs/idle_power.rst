..
   ============================================================================
   idle_power.rst
   Where the tile's idle power goes
   ============================================================================

=====================================
Run record: idle power of the tile
=====================================

1. Result
=========

The release build of release 1.1 (commit 1105ede, built from a clean clone
with the port shapes of release 1.0 and the smaller buffers above the clock
gates of commits 6e01fa0 and fb7f39a) draws 2.438 mW in standard cells in
idle and 18.564 mW in the workload run, a ratio of 13.13% against the
specification's limit of 15% and release 1.0's 14.93% (``make idle-power
POWER_STAGE=final`` on that build, as ``make own-final`` runs it). A first
release build without the smaller buffers (commit 5562877) gave 14.99%
(2.828 of 18.860 mW). Its layout was not kept, because its pins had moved
(runs/release_1_1.rst).

The release build of commit 9610d5d, on which release 1.1 was signed off,
gives 12.72% (2.423 of 19.051 mW, ``make own-final`` on that build), with
the same flow and the reader's RTL written differently for the same
function (runs/release_1_1.rst).

The smaller buffers treat the effect. The cause, described below for the
first layout of the reader fix, stays in release 1.1: the flow's setup
repair rebuilds the free-running clock trees to meet its own bound of
1,000 ps on scan_en into the clock gates' SE pins, which sign-off does not
time. A flow constraint of 7,000 ps on those pins (the 10 ns shift period
less the tester's 30%), tried on a layout of its own without the smaller
buffers, kept the clk_net tree at release 1.0's 34 buffers and gave 13.94%
(2.615 of 18.752 mW), with sign-off's slack and electrical groups passing.
It is not part of release 1.1.

The constraints derive the flow's bound on scan_en from the shift protocol,
7,000 ps from the port (section 4.3). With that bound the smaller buffers
still lower the idle ratio from 14.19% to 13.08%, but the ratio lies above
release 1.1's 12.72%, and synthesis gives 314 more logic cells, which takes
the tile with the readers' table-entry change over the size limit. The flow
therefore keeps 1,000 ps, and the derivation stands in the constraints'
comment.

The first layout of the reader fix (commit 98a6b87) draws 2.858 mW in standard cells in
idle and 18.562 mW in the workload run, a ratio of 15.39% against the
specification's limit of 15%. Idle power rose by 0.159 mW over release 1.0.
The rise is in the free-running part of the clk_net tree of the network
interface, which grew from 34 to 123 buffers (0.473 to 0.644 mW), and to a
small part in that of clk_cfg (64 to 78 buffers, 0.284 to 0.304 mW). No
flop or clock gate was added to the sinks that run in idle. The new
registers of both readers and the arbiter's spare request register are
clocked from the readers' gated clock and add leakage only.

The tree grew in the setup repair that follows the clock trees. That repair
starts from the scan_en paths into the SE pins of the clock gates, which
miss by 110 to 145 ps at this stage, and rebuilds the upper trees so that
most netif clock gates get a leaf buffer of their own. Release 1.0 started
from the same kind of paths and kept its trees as built.

A fix in the flow makes the buffers above every clock gate smaller once
the trees stand. It was tried in two layouts outside release 1.1. The first swaps BUFx12f for BUFx6f (commit
c79f221) and reaches 14.78%. The second also swaps BUFx8 for BUFx4 on
every clock and BUFx6f for BUFx4 on clk_cfg and clk_net (commit fa952cc)
and reaches 14.62%, at 2.689 mW in idle and 18.398 mW in the workload run.
Both are under the limit, but neither leaves the 0.5 points that the second
round of the reader fix is to have. The second layout misses 14.5% by 0.022 mW
of idle power, because the repair after the trees placed BUFx6f buffers
again. Returning the clk_net tree to release 1.0's would save up to about
0.17 mW, which needs a change of the constraints or of the repairs
(section 3.3).

2. Release 1.1 runs
===================

The layout of commit 98a6b87 was read as it was built, with its idle
activity file. Its workload activity was not written, because the full
workload run of the power flow fails the MERGE rate check of the testbench
(sorter output 0.9976 elements a cycle at 27,373 ns). The window of the
workload run ends at 23,375.7 ns, before that check, so the second run of
the power flow, which records activity from the window's start and is cut
at its end, was started by hand with the same options in a folder outside
the repository. It covered 23,044,925 ps of the 23,045,000 ps window. The
workload figure was then taken with scripts/activity_power.tcl, as the
Makefile's rule does, and the tables of section 3 with ``make
power-breakdown BREAKDOWN_FROM=DIR``, where DIR holds links to that layout
and both activity files (scripts of commit 7c61e98). Both new
layouts were built with ``make final`` at the thread counts of the layout
settings, and their activity was taken in the same way, because their
workload runs fail the same check. The ratios were checked with
scripts/check_idle_power.py. The figures are listed in the following
table, in mW.

=======================  ======  ========  =====  =================
Layout                   Idle    Workload  Ratio  Worst setup, hold
=======================  ======  ========  =====  =================
Release 1.0 (5225231)    2.699   18.075    14.93  not read
98a6b87                  2.858   18.562    15.39  52.1 ps, 6.3 ps
c79f221, BUFx12f swap    2.723   18.423    14.78  45.5 ps, 6.4 ps
fa952cc, three swaps     2.689   18.398    14.62  42.5 ps, 7.6 ps
=======================  ======  ========  =====  =================

The worst slacks are the figures of ``signoff run signoff/abacot_smt.toml
--only slack,electrical -j 4`` on each layout. For 98a6b87 they were read
from that layout's own run, which was not repeated. Every item of both
groups passed on all three layouts.

3. What rose
============

3.1 By unit and class
---------------------

Idle power by unit of release 1.0 and of commit 98a6b87 is listed in the
following table, in mW. The network interface's share rose by 0.235 mW, of
which 0.259 mW is its clock tree, and the other units moved by less than
0.04 mW each.

=================  ===========  =====  ======
Unit               Release 1.0  1.1    Change
=================  ===========  =====  ======
u_netif            1.057        1.292  +0.235
shared clock tree  0.611        0.572  -0.039
u_regblk           0.340        0.349  +0.009
u_mwriter          0.282        0.248  -0.034
u_dseq             0.188        0.173  -0.015
u_axi_rd_arb       0.049        0.038  -0.011
u_msort            0.042        0.037  -0.005
u_mreader_a        0.029        0.036  +0.007
u_mreader_b        0.029        0.032  +0.003
top                0.019        0.029  +0.010
u_salu             0.031        0.029  -0.002
u_ppgen            0.022        0.022  0.000
Total              2.699        2.858  +0.159
=================  ===========  =====  ======

By class, the clock tree buffers rose from 1.808 to 1.997 mW and the
repair buffers from 0.048 to 0.067 mW. Flops, inferred clock gates, logic
and the scan buffers fell by 0.008 to 0.017 mW each.

3.2 Free-running trees
----------------------

The buffers above every gate and their idle power in mW are listed by
clock in the following table. The sinks that run in idle are the same 157 gates and
365 flops of clk_core, 99 and 94 of clk_cfg and 105 and 84 of clk_net in
both releases.

========  ===========  ===========  ========  ========
Clock     Buffers 1.0  Buffers 1.1  Idle 1.0  Idle 1.1
========  ===========  ===========  ========  ========
clk_core  193          196          1.054     1.051
clk_cfg   64           78           0.284     0.304
clk_net   34           123          0.473     0.644
========  ===========  ===========  ========  ========

In release 1.0 the third level of clk_net holds 17 buffers, which drive
the 105 gates of clk_net and three of which have a single load. In 1.1 the
same level holds 98 buffers, mostly BUFx4, and 77 of them drive a single
gate.

3.3 Where the trees changed
---------------------------

The buffers above every gate were counted in the databases of commit
98a6b87 after each stage. The database of the clock tree stage held
149, 105 and 65 buffers on clk_core, clk_cfg and clk_net, and after the
repair on global routes 196, 79 and 123. Release 1.0 held 193, 64 and 34 at
both stages. A run of the tree builder alone on the placed database of
98a6b87 gave the same 149, 105 and 65. In the layout of commit c79f221 the
final trees were already in place after the clock tree stage, whose setup
repair started at -128.7 ps on 686 endpoints, the worst at
clockgate$_2205/SE. Its worst ends were the SE pins of clock gates and of
netif's scan flops, which scan_en must reach within its bound. The repair
of release 1.0 started at -112.1 ps on 644 such endpoints.

The repair thus closes scan_en paths by delaying the clocks of single
gates. These paths exist in the flow alone, which leaves scan_en free with
a bound of one clk_net period (1,000 ps) from the port, while the
functional mode of sign-off holds scan_en at 0. Two ways to keep the
trees as built were not tried. The constraints could time scan_en into the
clock gates at the shift clock only, or the setup repairs after the trees
could be kept from changing them. Both touch the constraints or the repair of every stage after the
trees, and both change the timing closure of scan_en.

4. Fix in the flow
==================

4.1 Buffer swaps
----------------

After the trees are built, flow/cts.tcl walks from each clock port through
buffers to the first gate or register and swaps each buffer for the
smaller one that ``free_tree_swaps`` in flow/abacot_smt.cfg names for its
clock. The clk_cfg delay and the repairs follow the swap, so they see the
slower trees. The swaps that were made are listed in the following table.

=======  ===========================================  ====================
Commit   Swap                                         Buffers swapped
=======  ===========================================  ====================
c79f221  BUFx12f to BUFx6f                            65
fa952cc  BUFx12f to BUFx6f and BUFx8 to BUFx4, and    26 on clk_core, 68 on
         BUFx6f to BUFx4 on clk_cfg and clk_net       clk_cfg, 42 on clk_net
=======  ===========================================  ====================

The repair after the trees still rebuilt the upper trees in both layouts,
which again hold 196, 79 and 123 buffers above every gate. Some of the
buffers that the repair places are BUFx6f again, 35 on clk_cfg and 7 on
clk_net in fa952cc.

4.2 Swaps measured on the first layout
--------------------------------------

Before the second layout, further swaps were made in memory on the routed
tile of commit c79f221, with its wires and idle activity, and read at the
typical corner as in section 10. They are listed in the following table.

====================================  =====  ======  =============  ===========
Swap on the free-running trees        Cells  Idle    clk_core skew  Worst setup
====================================  =====  ======  =============  ===========
none                                  0      2.723   227.3 ps       212.2 ps
BUFx8 to BUFx4                        31     2.671   235.5 ps       212.2 ps
BUFx6f to BUFx4                       225    2.542   294.4 ps       134.3 ps
BUFx6f and BUFx8 to BUFx4             256    2.487   302.2 ps       134.5 ps
====================================  =====  ======  =============  ===========

No pin went over its slew limit. The BUFx6f swap raised the skew of
clk_core by 67 ps, so clk_core keeps BUFx6f in the second layout.

On the routed tile of commit fa952cc, the same kind of swap of the 42
BUFx6f buffers that the repair placed above every gate of clk_cfg and
clk_net takes idle power from 2.689 to 2.667 mW, with 8 ps more skew on
clk_cfg and 10 ps less on clk_net. At an equal fall of the workload's power
that is a ratio of 14.51%, still above 14.5%. Such a swap would have to be
made after the last repair that changes the trees, and it was not made in
the flow.

4.3 scan_en bound from the shift protocol
-----------------------------------------

scan_en switches only between shift and capture, while the clocks are
stopped or run at the 100 MHz shift rate, and must settle before the next
capture edge or the first shift edge. That edge comes one shift period
(10 ns) after the tester's edge, and the tester takes 30% of the period,
as the shift mode's port budget gives it. The flow's bound from the scan_en
port is therefore 70% of the shift period, 7,000 ps, in place of one
clk_net period (commit 12bbf25). Sign-off holds scan_en constant in both
modes, so the bound exists in the flow alone.

Two layouts were built with that bound by ``make final THREADS=8`` on the
release 1.1 build, one with the smaller buffers above the clock gates and
one with ``free_tree_swaps`` emptied in flow/abacot_smt.cfg (not
committed), and each was measured with ``make idle-power
POWER_STAGE=final``. Their figures and those of release 1.1 are listed in
the following table. Power is in mW, slack in ps at the ECO stage with
extracted wires (clk_core, slow corner for setup, the worse corner for
hold), and the buffer counts are every buffer from each clock port down to
the first gate or register, counted in the final DEF.

==============================  =====  ========  =====  ======  =====  ============
Layout                          Idle   Workload  Ratio  Setup   Hold   Buffers
                                                                       core/cfg/net
==============================  =====  ========  =====  ======  =====  ============
Release 1.1 (9610d5d), 1,000    2.423  19.051    12.72  +40.4   +7.4   130/70/64
ps, smaller buffers
7,000 ps, smaller buffers       2.433  18.598    13.08  +84.3   +7.1   178/70/52
7,000 ps, tree builder's        2.692  18.966    14.19  +105.8  +7.1   178/69/52
buffers
==============================  =====  ========  =====  ======  =====  ============

With the bound of 7,000 ps the scan_en paths no longer bind the repair: the
setup table with scan_en free equals the one with scan_en at 0 (+84.3 ps
on clk_core), where release 1.1's flow read +28.4 ps with scan_en free. The
clk_net tree shrank from 64 to 52 buffers, but the clk_core tree grew from
130 to 178, and the idle ratio of the layout with the smaller buffers is
0.36 points above release 1.1's. Where the clk_core buffers went was not
traced. The smaller buffers save 0.259 mW of idle power (1.11 points) on
the new bound, so they stay in the flow. Setup reads 21.5 ps better
without them. Overflow after global routing was 9 gcell edges with the
smaller buffers and 24 without, and the router left no violation in either.
Each layout took 4.3 to 4.4 minutes and each power run 5.5 minutes.

Synthesis reads the same constraints, and under the new bound it made a
larger netlist from the same RTL: 95,461 cells and 95,335 logic cells,
against release 1.1's 95,113 and 95,021, with the same 30,080 flops
(build/synth/counts.txt). Its estimate ended with 0 ps to spare, where
release 1.1's had 1 ps. The margin to the sign-off size limit of 96,000
logic cells falls from 979 to 665. The cause was not traced. Sign-off's
size and lock checks passed on this build (``signoff run
signoff/abacot_smt.toml --only size,lock -j 4 --out
build/signoff/size_lock``, synth_cells 95,461).

With the readers' table-entry change of the main branch (commit fe146ed),
the same bound gave 96,372 logic cells in ``make synth THREADS=8``, 372
over the size limit, where the bound of 1,000 ps gives 95,948 (commit
682cbbb). The flow's bound went back to 1,000 ps for that
reason and for the idle ratio above.

5. Release 1.0 result
=====================

The idle run of the release 1.0 tile draws 2.699 mW in standard cells, which
is 14.93% of the workload run's 18.075 mW against the specification's limit
of 15%. Two thirds of it (1.811 mW) is spent in the clock buffers above every
clock gate, which run at full rate in both runs. A further 0.678 mW is
drawn by the 543 flops and 361 clock gates that hang directly on those
trees, with their leakage. The remaining 0.210 mW is almost all leakage of
cells that do not switch, and data nets that toggle in idle take 0.016 mW of
it. Every gated unit (both readers, the sorter, the product generator and
the ALU) costs little more than its leakage in idle.

The free-running trees are large because 908 sinks are spread over the die
and the trees are balanced against the deep gated branches. Most of these
sinks belong to the network interface, the register block, the writer's
inbox and the descriptor sequencer, and most of them could move behind a
gate without a change of function. The larger fixes of section 9 are
estimated at 0.2 to 0.8 mW each, or 1 to 4 points of the ratio, against a
margin of 0.07 points today. None of them was applied or verified.

One point of the ratio is 0.181 mW of idle power at the present workload.
With idle power unchanged, the ratio reaches 15% when the workload's
standard-cell power falls to 17.99 mW, which is 0.08 mW (0.5%) below the
release 1.0 figure.

6. Release 1.0 run
==================

The inputs are those of ``make own-final`` on the release 1.0 build (commit
5225231): the routed DEF and its SPEF, the idle and workload activity files
of the gate-level runs, and the typical-corner libraries. Every standard
cell's power was taken from the same power engine and the same reading of
the activity as scripts/activity_power.tcl uses, and summed by
scripts/power_breakdown.py. The idle window is 3,000 ns and the workload's
22,995 ns. The tables in sections 7 to 9 were generated by these scripts
(commit b9d2ed9) with the command::

    make -j2 power-breakdown BREAKDOWN_FROM=/var/cache/abacot/closing_build

and copied here, some of them cut to their first rows or with shorter
titles. The sums over cells match the flow's results, as the following table
shows.

========  ========  =========  =======  ======  =============
Run       Internal  Switching  Leakage  Total   Flow's result
========  ========  =========  =======  ======  =============
idle      1.422     1.073      0.205    2.699   2.699
workload  9.850     8.030      0.195    18.075  18.074
========  ========  =========  =======  ======  =============

All figures are in mW. Switching power is booked to the cell that drives the
net. Only flops, the instantiated clock gates and the reset synchronizers
keep their RTL path in the netlist, so every other cell is given the unit of
the cells it drives, and then of the cells that drive it. A clock buffer
whose sinks belong to more than one unit is listed as the shared clock
tree. A cell is live in idle when its clock pin toggles at more than half of
its clock's rate, and a sink is a clock pin of a flop, gate or macro.

7. Release 1.0 breakdown
========================

7.1 By unit
-----------

Idle power by unit, with the workload run's for comparison, is listed in the
following table, without the script's count of cells that keep an RTL path.
Points are shares of the workload's total.

=================  =====  ========  =======  =========  =====  ======  ========
Unit               Cells  Idle int  Idle sw  Idle leak  Idle   Points  Workload
=================  =====  ========  =======  =========  =====  ======  ========
u_netif            7088   0.577     0.459    0.021      1.057  5.85    1.128
shared clock tree  100    0.263     0.348    0.000      0.611  3.38    0.611
u_regblk           4593   0.173     0.156    0.010      0.340  1.88    0.343
u_mwriter          9734   0.203     0.057    0.023      0.282  1.56    2.965
u_dseq             2945   0.153     0.031    0.004      0.188  1.04    0.242
u_axi_rd_arb       1417   0.034     0.014    0.001      0.049  0.27    0.152
u_msort            23573  0.000     0.000    0.042      0.042  0.23    4.835
u_salu             13320  0.004     0.003    0.024      0.031  0.17    3.790
u_mreader_b        14040  0.000     0.000    0.029      0.029  0.16    1.248
u_mreader_a        14224  0.000     0.000    0.029      0.029  0.16    1.202
u_ppgen            12890  0.000     0.000    0.022      0.022  0.12    1.516
top                78     0.015     0.004    0.000      0.019  0.10    0.043
=================  =====  ========  =======  =========  =====  ======  ========

The network interface draws nearly as much in idle as in the workload,
because its clk_net tree and its gates run in both. The same holds for the
register block, whose clk_cfg tree is never stopped.

The same idle power is split by unit and kind of cell in the following
table.

=================  ==========  ===========  =====  =====  =====
Unit               Clock tree  Clock gates  Flops  Other  Idle
=================  ==========  ===========  =====  =====  =====
u_netif            0.722       0.093        0.231  0.012  1.057
shared clock tree  0.611       0.000        0.000  0.000  0.611
u_regblk           0.257       0.026        0.052  0.005  0.340
u_mwriter          0.112       0.017        0.136  0.017  0.282
u_dseq             0.057       0.004        0.119  0.008  0.188
u_axi_rd_arb       0.037       0.003        0.008  0.000  0.049
u_msort            0.001       0.003        0.016  0.022  0.042
u_salu             0.007       0.002        0.006  0.015  0.031
u_mreader_b        0.001       0.002        0.014  0.012  0.029
u_mreader_a        0.001       0.002        0.014  0.012  0.029
u_ppgen            0.001       0.002        0.009  0.010  0.022
top                0.010       0.002        0.007  0.000  0.019
=================  ==========  ===========  =====  =====  =====

7.2 By class of cell
--------------------

Repair buffers are those of the placement and routing repair, scan buffers
those of the scan_en tree and the scan outputs, and a repair buffer on a
clock net is one that the tree builder did not place there (the clk_cfg
delay buffers). The split is listed in the following table.

==========================  =====  ========  =======  =========  =====  ========
Class                       Cells  Idle int  Idle sw  Idle leak  Idle   Workload
==========================  =====  ========  =======  =========  =====  ========
clock tree buffer           1543   0.738     1.064    0.006      1.808  7.281
flop                        27385  0.532     0.001    0.080      0.612  5.636
clock gate, inferred        3732   0.137     0.000    0.014      0.151  2.180
repair buffer               13559  0.001     0.003    0.044      0.048  1.152
logic                       50923  0.002     0.003    0.028      0.034  1.582
scan buffer                 1274   0.000     0.000    0.032      0.032  0.032
repair buffer on clock net  8      0.007     0.002    0.000      0.008  0.008
clock gate, instantiated    14     0.005     0.000    0.000      0.005  0.060
hold buffer                 4774   0.001     0.000    0.001      0.002  0.144
latch                       4      0.001     0.000    0.000      0.001  0.001
tie                         786    0.000     0.000    0.000      0.000  0.000
==========================  =====  ========  =======  =========  =====  ========

Hold and repair buffers cost almost nothing in idle. The only buffers on
clock nets outside the tree builder's are the eight clk_cfg delay buffers
at the clk_cfg pin (0.008 mW), which are there on purpose.

7.3 By clock
------------

The trees, gates and flops of each clock are listed in the following table.
The tree above every gate is the free-running part. No clock gate output
toggles in idle, so nothing below a gate is live.

========  =====================  =====  ====  =====  =========  ========
Clock     Cells                  Count  Live  Idle   Idle live  Workload
========  =====================  =====  ====  =====  =========  ========
clk_core  tree above every gate  193    193   1.054  1.054      1.054
clk_core  tree below a gate      1202   0     0.005  0.000      5.478
clk_core  clock gates            3542   157   0.077  0.065      2.158
clk_core  flops                  25220  365   0.444  0.372      5.463
clk_cfg   tree above every gate  64     64    0.284  0.284      0.284
clk_cfg   tree below a gate      56     0     0.000  0.000      0.000
clk_cfg   clock gates            99     99    0.026  0.026      0.027
clk_cfg   flops                  1411   94    0.052  0.048      0.053
clk_net   tree above every gate  34     34    0.473  0.473      0.473
clk_net   tree below a gate      2      0     0.000  0.000      0.000
clk_net   clock gates            105    105   0.053  0.053      0.055
clk_net   flops                  758    84    0.117  0.114      0.121
========  =====================  =====  ====  =====  =========  ========

8. What runs in idle
====================

8.1 Free-running trees
----------------------

The buffers above every gate are listed by level from the clock port in the
following table. Buffer loads are inputs of other tree buffers, and sink
loads are clock pins.

========  =====  =======  ========  ============  ==========  ========  =======  =====
Clock     Level  Buffers  Fanout 1  Buffer loads  Sink loads  Idle int  Idle sw  Idle
========  =====  =======  ========  ============  ==========  ========  =======  =====
clk_core  1      1        1         1             0           0.005     0.008    0.013
clk_core  2      1        0         2             0           0.003     0.008    0.011
clk_core  3      2        0         8             1           0.010     0.027    0.037
clk_core  4      8        2         11            4           0.028     0.030    0.058
clk_core  5      11       10        11            1           0.029     0.007    0.036
clk_core  6      11       10        11            1           0.022     0.009    0.031
clk_core  7      11       9         12            1           0.022     0.015    0.037
clk_core  8      12       10        13            1           0.031     0.013    0.044
clk_core  9      13       7         27            5           0.041     0.052    0.093
clk_core  10     27       1         54            68          0.086     0.179    0.265
clk_core  11     54       5         41            251         0.120     0.173    0.293
clk_core  12     41       5         1             186         0.070     0.064    0.134
clk_core  13     1        0         0             5           0.002     0.002    0.003
clk_cfg   1      1        1         1             0           0.001     0.000    0.001
clk_cfg   2      1        1         1             0           0.001     0.000    0.001
clk_cfg   3      1        1         1             0           0.001     0.000    0.001
clk_cfg   4      1        1         1             0           0.001     0.000    0.001
clk_cfg   5      1        1         1             0           0.001     0.000    0.001
clk_cfg   6      1        1         1             0           0.001     0.000    0.001
clk_cfg   7      1        1         1             0           0.001     0.000    0.001
clk_cfg   8      1        1         1             0           0.001     0.001    0.001
clk_cfg   9      1        1         1             0           0.002     0.003    0.006
clk_cfg   10     1        0         8             1           0.002     0.005    0.008
clk_cfg   11     8        0         40            0           0.006     0.022    0.028
clk_cfg   12     40       7         6             98          0.084     0.125    0.209
clk_cfg   13     6        0         0             94          0.013     0.013    0.025
clk_net   1      1        0         4             0           0.006     0.013    0.019
clk_net   2      4        0         17            1           0.021     0.030    0.051
clk_net   3      17       3         12            104         0.086     0.204    0.291
clk_net   4      12       3         0             86          0.050     0.062    0.113
========  =====  =======  ========  ============  ==========  ========  =======  =====

clk_core reaches its free sinks at levels 10 to 12. Levels 5 to 8 hold
about ten parallel chains of single buffers. They delay the free sinks
towards the latency of the gated branches, which pass a unit gate, its tree,
an inner gate and the tree below that. Buffers that drive exactly one other
buffer cost 0.141 mW on clk_core, 0.019 mW on clk_cfg (its delay chain at
the pin included) and 0.007 mW on clk_net. The masters are listed in the
following table.

========  ===================  =====  ========  =====
Clock     Master               Count  Levels    Idle
========  ===================  =====  ========  =====
clk_net   BUFx12f_ASAP7_75t_L  22     1 to 4    0.402
clk_core  BUFx6f_ASAP7_75t_L   68     2 to 12   0.396
clk_core  BUFx12f_ASAP7_75t_L  31     1 to 12   0.374
clk_core  BUFx4_ASAP7_75t_L    87     5 to 13   0.245
clk_cfg   BUFx12f_ASAP7_75t_L  38     9 to 13   0.227
clk_net   BUFx6f_ASAP7_75t_L   9      2 to 4    0.058
clk_core  BUFx8_ASAP7_75t_L    7      4 to 11   0.040
clk_cfg   BUFx4_ASAP7_75t_L    18     1 to 12   0.039
clk_cfg   BUFx6f_ASAP7_75t_L   7      12 to 13  0.015
clk_net   BUFx4_ASAP7_75t_L    2      3 to 3    0.007
clk_net   BUFx8_ASAP7_75t_L    1      3 to 3    0.006
clk_cfg   BUFx8_ASAP7_75t_L    1      12 to 12  0.003
========  ===================  =====  ========  =====

The largest buffer drives the leaves of clk_net (22 of 34 buffers for 191
sinks) and of clk_cfg (38 of 64 buffers for 193 sinks).

8.2 Sinks on the free-running trees
-----------------------------------

The sinks of each free-running tree and their cost in idle are listed in
the following table, in µW. A sink's share of the tree is the tree's power
over its sinks, and the leaf share counts only the buffers that drive sinks
alone. The pin figures are a live gate's or flop's own internal and
switching power.

========  =====  =====  =====  =======  =========  =========  ========  ========
Clock     Sinks  Gates  Flops  Tree mW  Tree/sink  Leaf/sink  Gate pin  Flop pin
========  =====  =====  =====  =======  =========  =========  ========  ========
clk_core  524    157    365    1.054    2.01       1.00       0.41      1.02
clk_cfg   193    99     94     0.284    1.47       1.17       0.25      0.51
clk_net   191    105    84     0.473    2.47       1.85       0.50      1.36
========  =====  =====  =====  =======  =========  =========  ========  ========

The flops and gates live in idle are counted by unit in the following
table. None sits behind a gate that is open in idle, so every one of them
is on a free-running tree.

============  =============  ===============  =============  ===============  =====
Unit          Flops ungated  Flops open gate  Gates ungated  Gates open gate  Idle
============  =============  ===============  =============  ===============  =====
u_netif       195            0                193            0                0.317
u_mwriter     127            0                43             0                0.146
u_dseq        115            0                11             0                0.122
u_regblk      93             0                99             0                0.074
u_axi_rd_arb  7              0                9              0                0.010
top           6              0                4              0                0.009
u_salu        0              0                1              0                0.000
u_ppgen       0              0                1              0                0.000
============  =============  ===============  =============  ===============  =====

The four top gates are the unit gates, and the gates of u_salu and u_ppgen
are their coarse gates. The registers with the most live flops are listed
in the following table, with the kind that synthesis gave them (DFFE and
SDFFE have a load enable, SDFF has a synchronous reset only, DFF neither).
In all, 135 registers are live.

===============================  =====  =====  =====
Register                         Flops  Kind   Idle
===============================  =====  =====  =====
u_mwriter.u_inbox.beat_addr      35     DFFE   0.035
u_dseq.desc_done                 32     SDFFE  0.033
u_dseq.result_elements           32     DFFE   0.032
u_dseq.result_runs               32     DFFE   0.032
u_mwriter.u_inbox.drop_overflow  32     SDFFE  0.033
u_mwriter.u_inbox.index          32     SDFFE  0.033
u_regblk.last_elements           32     DFFE   0.016
u_regblk.last_runs               32     DFFE   0.016
u_netif.u_sync_events.meta       16     DFF    0.016
u_netif.u_sync_events.stable     16     DFF    0.016
u_netif.u_net.header_first       8      DFFE   0.010
u_netif.u_net.header_second      8      DFF    0.010
u_netif.u_sync_rx_done.meta      7      DFF    0.013
u_netif.u_sync_rx_done.stable    7      DFF    0.010
===============================  =====  =====  =====

The other live flops are mainly the rest of the netif synchronizers (98
flops in all), the netif event counts and fetch state, and single flags and
handshake flops of regblk, mwriter and dseq.

Synthesis gave the registers with load enables no gate. Its log counts
1,682 register bits with an enable but no gate, 287 of them in small sets
and 1,395 with a late or untimed enable. Of these, 323 are live in idle, and
the rest sit behind the instantiated gates.

8.3 Data nets
-------------

Only 19 data nets toggle in idle, with 0.016 mW of internal and switching
power in their drivers. The largest are listed in the following table.

================  ===========================  ========  =========  ============
Net               Driver                       Unit      Mtoggle/s  Switching µW
================  ===========================  ========  =========  ============
port_buffer26846  port_buffer32181             mwriter   388.7      1.63
_061794_          _118147_                     dseq      800.0      1.20
net9472           input9472                    mwriter   325.7      1.03
_036671_          _092663_                     dseq      800.0      0.61
_071570_          _127922_                     dseq      800.0      0.54
_003992_          u_dseq.second_half$_DFF_P_   dseq      800.0      0.29
_003990_          u_regblk.cfg_toggle$_DFF_P_  regblk    400.0      0.22
_003991_          u_dseq.toggle_seen$_DFF_P_   dseq      400.0      0.17
================  ===========================  ========  =========  ============

The first and third are the buffers of m_axi_awready and m_axi_wready,
which the testbench's memory model moves in idle. The others are the
tracking of the clk_cfg phase (cfg_toggle, toggle_seen, second_half and the
gates they drive), which the descriptor handshake needs in every cycle. No
counter runs free in idle.

9. Causes and fixes
===================

9.1 Ranked list
---------------

The fixes that can remove idle power without a change of function are
ranked in the following table, flow changes ahead of RTL changes of the
same size. Savings from the sink model take the tree power of a removed
sink to lie between its leaf share and its share of the whole tree. The
whole-tree share assumes that a tree shrinks in proportion to its sinks,
which the delay chains and the top levels will not do, so the lower figure
is the safer one. Savings are in mW, and points are at an unchanged
workload. Fixes 1 and 4 are alternatives for the same gates. The swaps of
fixes 2, 5 and 7 were applied in memory to the routed netlist with its
wires and activity unchanged, and measured.

===  ==============================================  ==============  ==========  =======================
No.  Fix                                             Idle saving     Points      Cost
===  ==============================================  ==============  ==========  =======================
1    One gate for each enable on the free-running    0.43 to 0.61    2.4 to 3.4  synthesis setting only,
     trees (355 inner gates share 110 enables)                                   deeper gated trees
2    Smaller leaf buffers on the free-running trees  0.194 measured  0.92 (a)    new trees, skew and
     (91 BUFx12f as BUFx6f)                                                      timing to be closed
3    Gateable enables for the 323 live flops that    0.58 to 0.81    3.2 to 4.5  RTL, enable timing,
     have load enables (inbox, dseq, regblk, netif)                              equivalence again
4    Coarse gates over the inner gates of netif      0.37 to 0.52    2.0 to 2.9  RTL, ORs of 19 and 18
     (both clocks), as an alternative to 1                                       enables in front of
                                                                                 gates near the root
     The same for regblk and mwriter                 0.20 to 0.27    1.1 to 1.5  as above
5    scan_en buffers from SLVT to RVT (1,021 cells)  0.031 measured  0.14 (a)    scan_en timing in the
                                                                                 functional mode
6    Enables for the 116 live flops without one      0.25 to 0.35    1.4 to 1.9  RTL, case by case,
     (netif, regblk, mwriter, dseq, arbiter)         if all gated                some must stay
7    Every flop from LVT to RVT (27,385 cells)       0.088 measured  0.22 (a)    setup on the critical
                                                                                 loops, only a part
                                                                                 is possible
8    Fewer delay chains on the free-running trees    up to 0.17      up to 0.9   tree balancing across
                                                                                 gates, skew and hold
9    One gate for the four unit gates, which share   about 0.007     0.04        RTL at the top
     unit_enable
===  ==============================================  ==============  ==========  =======================

(a) The measured swaps lower the workload's power as well, since the trees
run in both runs and leakage is the same. The points given are those of the
new ratio, 2.505 of 17.881 mW (14.01%) for fix 2, 2.668 of 18.044 mW
(14.79%) for fix 5 and 2.612 of 17.750 mW (14.71%) for fix 7.

The model's estimates by unit and clock, from which fixes 1, 3, 4 and 6
are summed, are listed in the following table. The last column takes the
lower saving off the workload as well, which is the worst case for a fix
whose gates stay shut for a part of the workload.

============  ========  ======================================  =====  ==============  ============  ============
Unit          Clock     Change                                  Sinks  Saving mW       Points        Points, both
============  ========  ======================================  =====  ==============  ============  ============
u_mwriter     clk_core  gates for enabled flops (12 registers)  113    0.211 to 0.313  1.17 to 1.73  1.01
u_netif       clk_net   coarse gate over inner gates            105    0.244 to 0.309  1.35 to 1.71  1.17
u_dseq        clk_core  gates for enabled flops (14 registers)  107    0.196 to 0.290  1.09 to 1.61  0.93
u_netif       clk_net   one gate an enable (19 enables)         105    0.202 to 0.256  1.12 to 1.41  0.96
u_netif       clk_core  coarse gate over inner gates            88     0.123 to 0.211  0.68 to 1.17  0.58
u_netif       clk_core  one gate an enable (18 enables)         88     0.099 to 0.169  0.55 to 0.94  0.47
u_regblk      clk_cfg   coarse gate over inner gates            99     0.139 to 0.169  0.77 to 0.93  0.66
u_netif       clk_core  enables for plain flops                 43     0.087 to 0.130  0.48 to 0.72  0.41
u_regblk      clk_cfg   gates for enabled flops (6 registers)   70     0.109 to 0.128  0.60 to 0.71  0.52
u_mwriter     clk_core  coarse gate over inner gates            43     0.059 to 0.102  0.33 to 0.56  0.28
u_regblk      clk_cfg   one gate an enable (49 enables)         99     0.071 to 0.086  0.39 to 0.48  0.34
u_netif       clk_net   enables for plain flops                 22     0.071 to 0.084  0.39 to 0.47  0.33
u_netif       clk_net   gates for enabled flops (8 registers)   24     0.058 to 0.068  0.32 to 0.38  0.28
u_mwriter     clk_core  one gate an enable (15 enables)         43     0.040 to 0.068  0.22 to 0.38  0.19
u_regblk      clk_cfg   enables for plain flops                 22     0.037 to 0.044  0.20 to 0.24  0.17
u_mwriter     clk_core  enables for plain flops                 14     0.028 to 0.042  0.16 to 0.23  0.13
u_dseq        clk_core  enables for plain flops                 8      0.016 to 0.024  0.09 to 0.13  0.08
u_dseq        clk_core  coarse gate over inner gates            11     0.014 to 0.024  0.08 to 0.13  0.07
u_axi_rd_arb  clk_core  coarse gate over inner gates            9      0.011 to 0.019  0.06 to 0.11  0.05
u_axi_rd_arb  clk_core  enables for plain flops                 6      0.012 to 0.018  0.07 to 0.10  0.06
u_dseq        clk_core  one gate an enable (4 enables)          11     0.010 to 0.017  0.05 to 0.09  0.05
u_netif       clk_core  gates for enabled flops (6 registers)   8      0.008 to 0.010  0.04 to 0.05  0.04
u_axi_rd_arb  clk_core  one gate an enable (5 enables)          9      0.006 to 0.010  0.03 to 0.05  0.03
============  ========  ======================================  =====  ==============  ============  ============

The 98 synchronizer and reset-stage flops of netif and the top (0.1 mW with
their share of the trees) are left out, because they must sample every
edge.

9.2 Lines each fix touches
--------------------------

1. The clock-gating line of the synthesis script in tools/, which today
   splits one enable over several gates (105 gates on 19 enables in netif's
   clk_net domain). With one gate an enable, the tree builder puts a tree
   below each gate, and that tree stops in idle.
2. The tree builder's buffer list and root buffer in flow/abacot_smt.cfg
   (``cts_root_buffer`` and ``cts_buffers``, section "Clock trees and
   repair"), or a downsizing pass on the free-running buffers after the
   tree in flow/cts.tcl. The swap was measured for power, and for skew and
   slack only at the typical corner (section 10).
3. The registers with load enables that synthesis left ungated, among
   them rtl/dseq.sv lines 249 to 265 (result_elements, result_runs) and
   317 to 329 (desc_done), rtl/mwriter_inbox.sv lines 101 to 107 (index),
   128 to 132 (beat_addr) and 193 to 199 (drop_overflow), and rtl/regblk.sv
   lines 267 to 283 (last_elements, last_runs). Each would get an explicit
   clock_gate with its enable, or an enable that synthesis can time. The
   timing of each enable must be checked and the equivalence run again.
4. rtl/netif.sv, rtl/regblk.sv and rtl/mwriter.sv would each instantiate
   clock_gate on the clock of their gated registers, as rtl/abacot_smt.sv
   does for u_wr_gate, with an enable that is the OR of the unit's register
   enables in that domain, so that function is unchanged. The
   synchronizers stay on the free clock. The OR arrives later than each
   single enable, at a gate that sits nearer the root, and clk_net runs at
   1 GHz.
5. The scan_en tree is built in RVT (``scan_enable_tree`` in
   flow/abacot_smt.cfg), and the repair after placement turned 1,021 of its
   buffers into SLVT, because scan_en is timed at the functional clock with
   scan_en free. The tree would be kept from repair (a dont_touch in
   flow/scan_stitch.tcl after it is built), and shift timing checked at the
   shift clock.
6. The plain flops are the AXI-Lite handshake flops of regblk_axil, the
   step and previous registers of netif_event_count, the fetch valid flags
   of netif_fetch and the irq_status and seen flags of rtl/regblk.sv. An
   edge detector that compares a synchronized input with its previous
   value must sample every cycle, so only a part of these 116 flops can be
   gated, and the saving is an upper bound.
7. The dont-use lines ``*/SDF*_R`` in ``dont_use_cells`` of
   flow/abacot_smt.cfg and the LVT-only sequential list of the synthesis
   script. RVT flops only off the critical loops (sorter cells, FP32
   accumulate), so the saving is a part of 0.088 mW.
8. ``-balance_levels`` in flow/cts.tcl, which balances the free sinks
   against the deep gated branches. After fixes 1, 3 and 4 few free sinks
   are left, and the chains matter less.
9. rtl/abacot_smt.sv, the u_rda_gate, u_rdb_gate, u_sort_gate and
   u_wr_gate instances. The saving is three free sinks and is too small to
   pay for the change.

10. Clock tree swap at the typical corner
=========================================

Fix 2 was applied in memory to the routed netlist, with the SPEF and the
activity unchanged, and the clock figures were read before and after at the
typical corner. They are listed in the following table, from the
power_swap lines of the same make run.

==========================  =========  =========
Figure (typical corner)     Before     After
==========================  =========  =========
clk_core setup skew         205.8 ps   209.1 ps
clk_cfg setup skew          112.6 ps   117.9 ps
clk_net setup skew          78.5 ps    86.6 ps
Pins over their slew limit  0          0
Worst setup slack           173.3 ps   153.8 ps
Worst hold slack            -224.5 ps  -231.5 ps
Idle cells                  2.699 mW   2.505 mW
Workload cells              18.074 mW  17.881 mW
==========================  =========  =========

The constraints were read without the port budgets that the flow sets once
the trees stand. A one-off report of the worst hold paths in the same setup
(not kept) showed port paths with no budget, s_axil_arvalid into a clock
gate enable and scan_in into a scan input, so the worst slacks are not
sign-off figures and only their change means something. Skew grows by 3 to
8 ps and setup slack falls by about 20 ps, so the swap would have to be made
by the tree builder and closed at the slow and fast corners like any new
tree. The routed wires were not changed, although smaller buffers would
be placed and routed differently.

11. Rise after the freeze
=========================

The layout of the freeze RTL with the scan chains ordered by clock branch
drew 2.43 mW in idle (repair-cell record), and release 1.0 draws 2.70 mW.
The cell tables of that layout no longer exist, so the rise can't be split
by the tables above. Of the registers clocked in idle in release 1.0, the
following were added after the freeze: the lost-packet event count of the
network interface (u_netif.u_core.u_lost, 8 flops), four more bits of
u_netif.u_sync_events (8 flops) and the held counts of both fetch buffers
(4 flops). At 2 to 4 µW a sink with its share of the tree these 20 flops
explain about 0.06 mW. The rest of the 0.26 mW is not explained here. The
trees were rebuilt for the new netlist, and the two layouts' trees can't be
compared from what is left.

12. Not checked
===============

- Of the sign-off groups, only slack and electrical were run on the
  release 1.1 layouts. The clock, power, equivalence and RTL checks, among
  others, were not run on them.
- The workload figures of release 1.1 come from the cut activity run alone,
  because the full workload run fails the MERGE rate check. The Makefile's
  idle-power target was therefore not run to its end on any 1.1 layout.
- The cell tables of section 3 were made for commit 98a6b87 only, not for
  the layouts with the swaps.
- The second round of the reader fix is in none of these layouts. Its
  2,048 flops behind the readers' gates would add about 0.006 mW of flop
  leakage in idle at 2.9 nW a flop, plus their logic, and their workload
  power was not measured.
- The rebuild of the trees by the repair (section 3.3) was not changed,
  and the two ways named there were not tried.
- In release 1.0 no fix was applied. Savings from the sink model are
  estimates, and the measured swaps kept the routed wires. Only fix 2 was
  looked at for timing, and only at the typical corner.
- The unit of a cell without an RTL path is inferred from its loads, so
  the split of logic, repair buffers and shared clock buffers by unit is
  approximate. The class and clock tables do not depend on it.
- The macros' power (10.97 mW in idle) is outside the ratio and was not
  analysed.
