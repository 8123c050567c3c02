..
   ============================================================================
   integration.rst
   Rules and views for placing the tile on the chip
   ============================================================================

============================
abacot-smt integration notes
============================

1. The block
============

abacot_smt is one flat hard block, placed 64 times on the chip. It has one
supply domain, three clock ports and three reset ports. Its signals are
described in the abacot-smt interface datasheet, and its design in the
abacot-smt specification.

The figures in these notes come from the release build of release 1.1,
built by make from commit 9610d5d in a clean clone, unless a section names
another run. Its main physical figures are listed in the following table,
with the cell counts and the utilization from its check of cell shares.
Section 12 gives the changes of the next release from release 1.1, and
section 13 those of release 1.1 from release 1.0.

=================  ===========================================================
Item               Value
=================  ===========================================================
Die                229.824 µm by 164.160 µm (37,727.9 µm²), fixed at RTL
                   freeze
Core               225.504 µm by 159.840 µm (36,044.6 µm²), 2.16 µm inside
                   the die on every side
Cells              114,657 standard cells, 30,080 of them scan flops, at
                   63.08% utilization of the core (fill, tap and end cap
                   cells not counted)
Macros             10 (section 1.1)
Signal layers      M1 to M7, blocked over the whole tile in the abstract
Power layers       M8 and M9 meshes, supply pins VDD and VSS on M9
Corners            slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C),
                   fast (FF, 0.77 V, 0 C)
Modes              func, shift
=================  ===========================================================

Chip-level signals pass around the tile, in the channels between tiles.

1.1 Macros
----------

The tile contains 10 ASAP7 platform macros at SORTER_WAYS = 12, as listed in
the following table. Origins are the lower-left corners of the placed macros
in the routed DEF, from the die origin. They are those of the closing
layout of release 1.0, built by make from commit 5225231, and the release
build places every macro at the same origin and orientation.

============================================  ==================  ==============  ================  ===========
Instance                                      Macro               Use             Origin (µm)       Orientation
============================================  ==================  ==============  ================  ===========
u_msort.g_macro[0].u_window.u_runbuf.u_macro  fakeregfile_128x64  run buffer      46.224, 60.480    FN
u_msort.g_macro[1].u_window.u_runbuf.u_macro  fakeregfile_128x64  run buffer      78.624, 60.480    N
u_msort.g_macro[2].u_window.u_runbuf.u_macro  fakeregfile_128x64  run buffer      94.176, 99.360    FN
u_msort.g_macro[3].u_window.u_runbuf.u_macro  fakeregfile_128x64  run buffer      126.576, 99.360   N
u_msort.g_macro[4].u_window.u_runbuf.u_macro  fakeregfile_128x64  run buffer      142.128, 60.480   FN
u_msort.g_macro[5].u_window.u_runbuf.u_macro  fakeregfile_128x64  run buffer      174.528, 60.480   N
u_mwriter.g_stage[0].u_stage.u_macro          fakeram_256x64      staging         164.160, 2.160    FN
u_mwriter.g_stage[1].u_stage.u_macro          fakeram_256x64      staging         210.816, 2.160    N
u_netif.u_txq.u_macro                         fakeregfile_64x64   transmit queue  219.024, 90.720   N
u_netif.u_rxq.u_macro                         fakeregfile_64x64   receive queue   219.024, 60.480   N
============================================  ==================  ==============  ================  ===========

The platform gives each macro a typical Liberty view (TT) only, with no slow
or fast view and no layout. Every figure that rests on those views is an
estimate, and is marked so where it appears. These are the power of the
macros and every total that contains it (section 9), and the delay of every
arc that passes a macro at the slow and fast corners, where the typical view
is derated by 10%.

2. Hand-off views
=================

The tile is handed over as GDS, an abstract, timing models of the func and
shift modes at three corners, the routed netlist with its SPEF, and one
resolved SDC for each mode. Section 11 lists the files, how make builds them,
the macros that the chip's GDS merge must supply, and how the timing models
compare with the tile's own timing.

3. Clocks
=========

The clocks that the chip supplies at the tile pins are listed in the
following table.

=========  =========  ========================================================
Clock      Frequency  Source and rule
=========  =========  ========================================================
clk_core   800 MHz    chip PLL
clk_cfg    400 MHz    clk_core divided by two outside the tile. Its rising
                      edges must coincide with clk_core rising edges at the
                      tile pins within 20 ps, at every corner.
clk_net    1.0 GHz    the network router's PLL, asynchronous to the others
=========  =========  ========================================================

The tile's constraints add the 20 ps to the inter-clock uncertainty of every
path between clk_core and clk_cfg (50 ps setup, 28 ps hold), so a chip whose
skew between the two pins exceeds 20 ps is outside the tile's sign-off. The
rule holds at the pins only. Inside the tile each clock has its own tree, and
sign-off times the paths between the two trees with their propagated
latencies. Either phase of clk_cfg is allowed. Every clock carries 30 ps of
setup and 8 ps of hold uncertainty, which must cover the jitter that the chip
delivers at the pins.

The latencies of the routed clock trees, from the clock pin to the clock pins
of the flops, latches and macros, are listed in the following table for the
release build. They were computed by the clock latency report of
``tb/scan/routed_delays.tcl`` on its routed netlist and SPEF, under the
tile's constraints in shift mode with their derates, and are those of rising
edges. The trees are the same in func mode. The chip's clock tree takes
these latencies as the tile's insertion delay.

=========  ===================  ===================
Clock      Slow corner (SS)     Fast corner (FF)
=========  ===================  ===================
clk_core   341.7 to 425.3 ps    190.9 to 238.1 ps
clk_cfg    337.4 to 413.2 ps    195.1 to 238.0 ps
clk_net    156.8 to 208.4 ps    84.1 to 112.2 ps
=========  ===================  ===================

In shift mode the tester drives all three clock pins at 100 MHz, and clk_cfg
is then not divided from clk_core.

4. Resets
=========

4.1 Reset ports
---------------

The three resets are active low and may be asserted at any time, alone or
together, in any order. Each is synchronized inside the tile by two flops of
its own clock and acts synchronously. A reset must be held low for at least
four cycles of its own clock, with that clock running.

In func mode each reset port is bounded by 1,000 ps, one clk_net period, to
the first stage of its synchronizer, with clock latency ignored. The bound
counts from the port's input delay and not from the pin. That delay starts
at the mean clock arrival at the tile's registers and adds the port's budget
of section 5, so the path inside the tile gets only what the arrival and the
budget leave of the 1,000 ps. The hold check of each reset port at the first
stage is cut, because a release that comes close to a clock edge is then
taken one cycle earlier or later. In shift mode the three resets are held
high, as section 7 describes.

Each reset must also reset the tile's partner on the same interface, as
listed in the following table. A transfer cut short by the reset is then
dropped on both sides of the port, and no port accepts a transfer while the
logic behind it is in reset.

==========  ===========  =====================================================
Reset       Clock        Also resets
==========  ===========  =====================================================
rst_core_n  clk_core     the memory controller's read and write ports of this
                         tile
rst_cfg_n   clk_cfg      the fabric's AXI4-Lite port of this tile
rst_net_n   clk_net      the network router's port of this tile
==========  ===========  =====================================================

4.2 One reset alone
-------------------

While a domain is in reset, every valid and ready that it drives is low.
What a reset of one domain alone does is listed in the following table. The
interface datasheet, section 7.2, gives the full behaviour at the ports and
registers.

==========  =======================================  ======================================
Reset       Cleared                                  Seen by software and the other ports
==========  =======================================  ======================================
rst_core_n  readers, generator, sorter, ALU,         The running and queued descriptors
            writer, descriptor sequencer, counters,  are discarded. IRQ_STATUS.ABORT and
            inbox index, core sides of both          LAST_STATUS[1] are set if any was
            network queues                           running or queued. STATUS.CORE_RESET
                                                     is 1 and pushes are refused until
                                                     the core leaves reset. Packets in
                                                     the queues and link stages are in
                                                     no count. net_rx_ready stays low
                                                     until both network queues are
                                                     released.
rst_cfg_n   every register of the register map but   A running descriptor runs to its end
            the counters, the descriptor queue       without a completion report.
                                                     CTRL.LINK_EN is 0, so the link stops
                                                     after the packet in flight.
rst_net_n   link registers, network sides of both    Transmit packets not yet taken are
            network queues                           counted in CNT_LOST_TX, and received
                                                     packets in the queue or the link
                                                     stages in CNT_LOST_RX. Either sets
                                                     IRQ_STATUS.DROP. A remote MULTIPLY
                                                     waits and then goes on.
==========  =======================================  ======================================

A reset of either the core or the link domain, however short, resets both
network queues as a unit, and each side is released only when both domain
resets have ended.

4.3 Reset order for software
----------------------------

At power-up the chip and its software follow these steps.

1. Start all three clocks, with clk_cfg divided from clk_core, and hold all
   three resets low for at least four cycles of the slowest clock, clk_cfg.
2. Release the resets, in any order.
3. Wait until STATUS.CORE_RESET reads 0.
4. Write MEM_BASE_HI, INBOX_ADDR, INBOX_LIMIT, IRQ_ENABLE and NODE.
5. Set CTRL.LINK_EN. NODE must be written first, because the link domain
   copies it only while the link is disabled.
6. Push descriptors.

After a reset of one domain alone, software goes on as listed in the
following table.

===========  =================================================================
Reset        Software then
===========  =================================================================
rst_core_n   waits until STATUS.CORE_RESET reads 0 (step 3), clears
             IRQ_STATUS.ABORT, pushes the discarded descriptors again and
             starts its packet totals from zero
rst_cfg_n    writes the registers again (steps 4 and 5) and pushes the queued
             descriptors again
rst_net_n    reads CNT_LOST_TX and CNT_LOST_RX and clears IRQ_STATUS.DROP.
             The registers keep their values, so the link resumes with
             CTRL.LINK_EN still set.
===========  =================================================================

5. Ports
========

The signal pins of the closing layout of release 1.0, built by make from
commit 5225231, are listed by interface in the following table. The release
build keeps every pin of it, and the PINS sections of the two routed DEFs are
equal. Sides, spans and layers are read from the PINS section of its routed
DEF, and a span runs along its edge from the die origin. A budget is the share
of the cycle that the chip takes outside the tile, for inputs and outputs
alike, counted from the mean clock arrival at the registers. The budgets are
those of func mode. In shift mode every port has 30% of 10 ns.

======================  ==========  ========  ======  =====  =================  ======  =====
Interface               Ports       Clock     Budget  Side   Span (µm)          Layers  Pins
======================  ==========  ========  ======  =====  =================  ======  =====
Memory read             m_axi_ar*   clk_core  450 ps  south  x 4.6 to 110.2     M5, M7  319
                        m_axi_r*
Memory write            m_axi_aw*   clk_core  450 ps  south  x 119.5 to 204.3   M5, M7  353
                        m_axi_w*
                        m_axi_b*
Configuration           s_axil_*    clk_cfg   1.3 ns  north  x 57.5 to 172.3    M5, M7  107
                        cfg_irq
Router link             net_tx_*    clk_net   450 ps  east   y 32.8 to 131.2    M4, M6  196
                        net_rx_*
Link clock and reset    clk_net     clk_net   300 ps  east   y 99.9, 123.4      M4, M6  2
                        rst_net_n
Core clocks and resets  clk_core    clk_core  375 ps  west   y 109.1 to 114.8   M4, M6  4
                        clk_cfg
                        rst_core_n
                        rst_cfg_n
Scan                    scan_en     clk_core  375 ps  west   y 49.3 to 113.9    M4, M6  25
                        scan_in*
                        scan_out*
======================  ==========  ========  ======  =====  =================  ======  =====

The 1,006 signal pins sit on the die edge, on the horizontal layers (M4, M6)
at the east and west edges and on the vertical layers (M5, M7) at the north
and south edges. The reset ports are asynchronous. In func mode their setup
check gives way to a bound of 1 ns from the port's input delay and their hold
check at the first stage of the synchronizer is cut, and in shift mode they
are held at 1, so their budgets are timed in neither mode (section 4.1).
clk_core (M6, y = 114.4 µm) and clk_cfg (M4, y = 114.8 µm) sit 0.4 µm apart on
the west edge, so the chip can bring both clocks to the tile along one route
for the 20 ps rule of section 3.

The timing models assume that every input is driven by a BUFx4 cell and
that every output drives 4 fF, except the router link outputs, which drive
10 fF. Every output is driven from a flop, and every input lands in a flop
through at most a few gates.

The transmit side of the link keeps each packet in its queue until the
router takes it. With packets queued, every link cycle in which net_tx_ready
is high carries a packet, whatever the router's pattern of ready.

6. Power
========

The tile has one supply domain (VDD, VSS) with no power switch. Its supply
pins are the M9 straps of its mesh, 1.6 µm wide at an 8 µm pitch. The chip
feeds each rail through bumps on a 40 µm grid from the die origin, VDD at
(20, 20) µm and VSS at (0, 0) µm, which puts every bump on an M9 strap of its
own net. The tile's analysis feeds each bump at three points, 6 µm apart,
on that strap under the middle of the pad.

The drops of the chip and of the tile add, so the static IR limit of 3% per
rail is shared as follows. The chip keeps its drop from the package down to
the bump feed points on the tile's M9 straps within 0.5% of the supply
(3.5 mV at 0.70 V). The tile keeps its drop from those points to every cell
and macro supply pin within 2.5% (17.5 mV). The tile's analysis takes the
macro powers as 4 mW per fakeregfile_128x64, 2 mW per fakeregfile_64x64 and
5 mW per fakeram_256x64, 38 mW in all. The static IR estimate of the
placement of the closing layout, built by make from commit 5225231, with
every cell at an activity of 0.15 and each macro at its library power plus
these figures, is 8.8 mV (1.25%) on VDD and 14.3 mV (2.04%) on VSS. It comes
from the script of the layout flow's IR step (flow/ir.tcl, which ``make ir``
runs) on that placement, whose DEF is identical to that of commit 5a37332.

7. Scan
=======

The tile has 12 scan chains, from scan_in[11:0] to scan_out[11:0], with
scan_en on the west edge beside them. In shift mode scan_en is high, the
tester holds rst_core_n, rst_cfg_n and rst_net_n high and drives all three
clock pins from one 100 MHz clock. Every clock gate opens while scan_en is
high. In func mode scan_en must be held low.

The shift constraints set the three reset ports to 1, so shift mode times no
path from them. While scan_en is high every first stage of a reset
synchronizer takes its scan input, and no flop has an asynchronous clear, so
the resets carry nothing in shift. The tester must also hold the three
resets high through capture, and the test patterns must be generated with
them at 1. Capture runs with scan_en low and has no mode of its own. The
func constraints, which cut each reset port's hold check at the first stage,
are the only ones that cover it, so a reset that changed during capture
could be taken one cycle early or late.

The chains of the release build are listed in the following table, from the
chain file of its scan stitch stage (build/place/abacot_smt_scan_chains.txt).
Every chain starts and ends in clk_core, on which the scan ports are timed,
and passes a lockup latch wherever it enters or leaves another clock domain.
The latches take up the difference between the clock trees of section 3. The
stitch stage inserts them as DLLx1, and all four are DLLx1 in the routed
netlist. The flops of a domain are counted in the order in which the chain
passes them.

=====  =====  ==========================================  ==============
Chain  Flops  Domains from scan_in to scan_out            Lockup latches
=====  =====  ==========================================  ==============
0      2,507  clk_core                                    0
1      2,506  clk_core                                    0
2      2,507  clk_core                                    0
3      2,507  clk_core                                    0
4      2,506  clk_core                                    0
5      2,507  clk_core                                    0
6      2,507  clk_core                                    0
7      2,506  clk_core                                    0
8      2,507  clk_core                                    0
9      2,507  clk_core 29, clk_cfg 1,410, clk_core 186,   4
              clk_net 757, clk_core 125
10     2,506  clk_core                                    0
11     2,507  clk_core                                    0
=====  =====  ==========================================  ==============

The chains hold 30,080 scan flops and 4 lockup latches in all. The eight
chains of 2,507 flops end in an inverter that restores the polarity of their
odd length, and the four of 2,506 end in a flop, so every chain gives back
at scan_out the bits that entered at scan_in. The routed netlist holds six
of the eight end inverters that the chain file names. Repair removed those
of chains 3 and 8 and drives their scan outputs through other inverters,
and the shift simulation below shows both chains giving back their bits.
One load or unload takes 2,507 cycles, or 25.07 µs at 100 MHz.

The shift was simulated through every chain of the release build's routed
netlist with the routed delays, by ``make scan-shift-final`` (part of ``make
own-final``), as listed in the following table. The SDF of each corner was
written by ``tb/scan/routed_delays.tcl`` from the routed netlist and SPEF.
Each run shifts a random stream through all 12 chains at once for 5,078
cycles, and any timing check that fires fails the run.

=====  ======  ========  ==================  ==========  =============
Run    Corner  Delays    Annotated cells     Violations  Chains passed
=====  ======  ========  ==================  ==========  =============
Slow   SS      maximum   111,430 of 111,430  0           12 of 12
Fast   FF      minimum   111,430 of 111,430  0           12 of 12
=====  ======  ========  ==================  ==========  =============

The simulator applied every cell delay and timing check of the SDF, and
331,761 of its 332,311 wire delays in both runs. It could model the
negative setup and hold limits only in part (30,057 check offsets
infeasible at SS and 30,031 at FF, and more loosened), so some checks were
looser than their SDF limits. Capture is not simulated.

8. Sideband rules
=================

Besides the clock rule of section 3 and the reset rules and order of
section 4, the chip and its software must keep the following rules, which
come from the interface datasheet, section 6.1.

1. The chip controller compares packet totals only after the packets in
   flight have arrived, that is after the write responses of the inbox
   beats have returned and with every transmit queue empty.
2. Totals that span a core reset of any tile do not add up, so the chip
   controller starts its comparison again from zero after one.
3. CMD.CLEAR is written while no packet is in flight, because a packet in
   flight at the clear is counted only where it arrives. Software knows
   this when no descriptor is running or queued on any tile (STATUS.BUSY
   and STATUS.QUEUE at 0) and the totals match over all tiles.

Once the packets in flight have arrived, each tile's counters satisfy the
totals listed in the following table.

==========  ==================================================================
Side        Total
==========  ==================================================================
Transmit    CNT_PKT_SENT = packets taken by the router + CNT_LOST_TX
Receive     packets accepted = CNT_PKT_RECV + CNT_DROP_ECC + CNT_DROP_DEST +
            CNT_DROP_OVERFLOW + CNT_DROP_WRITE + CNT_LOST_RX
==========  ==================================================================

CNT_DROP_WRITE counts the accepted packets whose inbox beat got an error
write response from the memory. When the router loses no packet, the chip
controller can wait until, over all tiles, the packets sent less CNT_LOST_TX
equal the packets received, dropped and lost, and then knows that the data
is in memory.

9. Power consumption
====================

The power of the release build at the typical corner is listed in the
following table. It comes from ``make idle-power POWER_STAGE=final`` on the
routed netlist and SPEF of the release build, with the
activity of the testbench's workload run (sustained load, one element a
cycle through the sorter) and of its idle run (descriptor queue empty, all
clocks running), annotated on every pin. The macro power, and so the total,
is an estimate (section 1.1).

==========  ===========  ==================  ===============  ==================
Run         Window       Standard cells      Macros           Total
==========  ===========  ==================  ===============  ==================
Workload    23,197.4 ns  19.05 mW            39.40 mW         58.45 mW
                                             (estimate)       (estimate)
Idle        3,000.0 ns   2.42 mW             10.97 mW         13.40 mW
                                             (estimate)       (estimate)
==========  ===========  ==================  ===============  ==================

The standard-cell power of the idle run is 12.72% of the workload run's,
against the limit of 15% in the abacot-smt specification, section 12. Of
the workload's standard-cell power, 10.23 mW is internal, 8.62 mW switching
and 0.20 mW leakage.

10. Bump grid and tile placement
================================

The tile's static IR analysis holds only with the chip's bumps at fixed
places on the tile. Every tile must therefore be placed unrotated and
unmirrored (R0), with the lower-left corner of its die on a VSS bump of the
chip's 40 µm grid. The bumps then stand on the tile as listed in the
following table, each on an M9 strap of its own net. Bumps on the die edge
or beyond it feed nothing in the analysis.

=====  ===========================  =============================  =====
Rail   Bump centres, tile origin    On the die                     Bumps
=====  ===========================  =============================  =====
VDD    (20 + 40 i, 20 + 40 j) µm    x = 20 to 220, y = 20 to 140   24
VSS    (40 i, 40 j) µm              x = 40 to 200, y = 40 to 160   20
=====  ===========================  =============================  =====

The die is 229.824 µm by 164.160 µm, so the tile pitch on the chip is a whole
number of bump pitches, at least 240 µm across and 200 µm up. This leaves a
channel of 10.176 µm between tiles east to west, which the router link
crosses, and of 35.840 µm north to south. The VSS column at x = 240 µm falls
in the east channel, so the queue macros on the east edge draw their VSS
current from the column at x = 200 µm. The specification's section 10.5
gives the grid that carries it and the drop figures. A tile placed off the
grid, rotated or mirrored meets other bumps, and its drop must then be
analysed again.

11. Views
=========

The hand-off views are built by ``make views`` from the routed database and
its final SPEF, into build/views, beside the GDS, netlist and SPEF that
``make final`` writes into build/final. They are listed in the following
table, with the names of the closing layout, built by make from commit
5225231.

=====================  ===============================  =======================
View                   File                             Content
=====================  ===============================  =======================
Layout                 abacot_smt.gds                   the routed tile, the
                                                        macros as empty cells
Abstract               abacot_smt.lef                   pins, obstructions,
                                                        supply straps
Timing model, func     abacot_smt_slow.lib,             one corner a file
                       abacot_smt_typical.lib,
                       abacot_smt_fast.lib
Timing model, shift    abacot_smt_shift_slow.lib,       one corner a file
                       abacot_smt_shift_typical.lib,
                       abacot_smt_shift_fast.lib
Constraints            abacot_smt_func.sdc,             one mode a file, values
                       abacot_smt_shift.sdc             resolved
Netlist                abacot_smt.v                     routed, Verilog
Parasitics             abacot_smt.spef                  routed, extracted
=====================  ===============================  =======================

The figures of this section come from the views of the release build and
from its checks of the abstract and the constraints. The
comparison of the models with the tile (section 11.3) was not run on that
build, and its figures are those of the closing layout of release 1.0,
built by make from commit 5225231.

11.1 Layout and macros
----------------------

The ASAP7 platform has no layout for its memory macros, so the GDS holds
each macro as a reference to an empty cell of the macro's name. The chip's
merge must supply each of these cells from the macro's own layout, under the
same name and with its origin at the lower-left corner of the macro's LEF
outline, because the tile places the references by that outline. The cells
in the GDS of the release build are listed in the following table.

==================  =====  ============  ==================================================
Cell                Count  Outline (µm)  Instances
==================  =====  ============  ==================================================
fakeregfile_128x64  6      8.36 x 33.6   u_msort.g_macro[0] to [5].u_window.u_runbuf.u_macro
fakeregfile_64x64   2      8.36 x 28.0   u_netif.u_txq.u_macro, u_netif.u_rxq.u_macro
fakeram_256x64      2      16.72 x 42.0  u_mwriter.g_stage[0] and [1].u_stage.u_macro
==================  =====  ============  ==================================================

These three are the only empty cells among the 335 cells of the GDS, as its
reading with KLayout's Python module shows (326 in release 1.0). A merge that leaves them empty
gives a chip without memory layout.

11.2 Abstract
-------------

The abstract of the release build gives every signal pin the layer, shape
and edge that it has in the routed DEF, 29 pins on the west edge, 198 on the
east, 672 on the south and 107 on the north. M1 to M9 are obstructed over
the whole tile. VDD and VSS are pins of 28 straps each on M9, the straps of
section 6, which the chip reaches from above.

``make check-abstract`` compares the abstract with the routed DEF for its
size, pins and directions, layers, edges, pin shapes, the obstruction of M1
to M7 over the whole tile and the supply pins on M9. Every rule passes on the
abstract of the release build, and a bad abstract that breaks each rule
once is refused.

11.3 Timing models
------------------

Each model is written from the routed database and the final SPEF in a run
of its own, with one mode and one corner's libraries. The models hold the
following.

- Arcs from the pins without a driving cell, so the chip's timer adds the
  driver of each input once.
- The tile's clock insertion delay, in every arc and as clock-tree arcs.
- The tile's own derates (5% on cells and wires, 10% on the macros). The
  chip must not derate the tile's instance again.

The insertion delays of the clock-tree arcs at an ideal clock edge, in the
func models of the release build, are listed in the following table
(shortest and longest branch of a rising edge, ps). The shift models carry
the same arcs.

=========  ==============  ===========  ===========
Clock      Pin at SS (fF)  SS           FF
=========  ==============  ===========  ===========
clk_core   5.3             301 to 421   175 to 246
clk_cfg    0.7             327 to 417   189 to 241
clk_net    7.7             128 to 198   72 to 112
=========  ==============  ===========  ===========

The models leave out the tile's path exceptions. In the func models the
reset ports are therefore timed as setup and hold checks against their
clocks, where the tile bounds each by 1,000 ps from the port's input delay
with clock latency ignored and cuts its hold check, and the chip must keep
that bound itself. The shift models have no arcs on the reset ports, which
shift mode holds at 1. The unread inputs (net_rx_data[95:80], and bits 1 and
0 of s_axil_awaddr and s_axil_araddr) have no arcs, and neither has scan_en,
which each mode's case analysis holds constant. m_axi_rlast, which the
readers of release 1.0 did not use, ends each run-table and sweep burst in
release 1.1 and has setup and hold arcs.

In shift the scan ports are timed on clk_core at 100 MHz with a budget of
3 ns, and the shift models give their arcs. The other ports but the resets
keep arcs in the shift models too, for the tester's 100 MHz on every clock
pin.

The models are compared with the tile's own timing of the same ports on the
routed database, with the same budgets, drivers and loads, in func and shift
at SS and FF. The largest differences of port slack on each interface are
listed in the following table, from the steps of ``make views-against-tile``
run by hand with two threads on the closing layout, built by make from
commit 5225231.

=============  ============  ===============  ============
Interface      Largest (ps)  Port             Check
=============  ============  ===============  ============
Memory         1.1           m_axi_awready    input setup
Configuration  0.6           s_axil_awready   output setup
Router link    1.6           net_rx_data[61]  input hold
Scan           1.0           scan_out[5]      output hold
=============  ============  ===============  ============

Each of these is at SS in func mode, and shift mode gives the same figures.
The comparison's limit is 5 ps. The reset ports differ by up to 566 ps in
the setup check of func mode, because the model times them against their
clocks where the tile bounds them from the port's input delay, as described
above.

11.4 Constraints
----------------

The tile's SDC takes its port budgets from procedures of the sign-off command.
The delivered SDC of each mode is that SDC as sign-off reads it, written out
by sta on the routed netlist and SPEF with every value resolved, so a chip's
timer reads it alone. Times are in ps and capacitances in fF.

Each port budget counts from the clock arrival at one register, given as
the reference pin of the port's delay. It is the register whose arrival lies
nearest the clock's mean at all three corners together, where sign-off
chooses it at each corner alone. The reference registers of the func SDC of
the release build are listed in the following table.

=========  =============================================  =====
Clock      Reference register                             Ports
=========  =============================================  =====
clk_core   u_ppgen.u_mul.rows_1[2][3]$_DFFE_PP_           699
clk_cfg    u_regblk.u_axil.write_data[13]$_DFFE_PP_       107
clk_net    u_netif.u_net.check_data[43]$_DFFE_PP_         197
=========  =============================================  =====

``make check-constraints`` reads each delivered SDC alone in sta on the
routed netlist and SPEF at SS, TT and FF, and requires the slacks of the
tile's own SDC at the 20 worst endpoints of every path group and at every
port. On the release build both delivered SDCs pass (1,426 slack lines in
func and 1,381 in shift), and a copy of the func SDC with the m_axi_rvalid
budget lowered by 100 ps is refused.

12. Changes from release 1.1
============================

The next release changes how the readers take the run table's entries and
sweep the run table in a MERGE, adds group steps for tables of short runs,
an entry queue and a token lane to the readers and resting cells to the
sorter (abacot-smt specification, sections 4.6 and 5.4 to 5.9), packs the
generator's B rows into one store, removes registers that held a constant
or a copy, and adds spare cells to the base layers, on the floorplan of
release 1.1. It is not made, and release 1.1 stays the released tile. The
figures of this section come from the build of commit db07a3a, laid out by
``make final`` and judged by ``make signoff SIGNOFF_FLAGS=--record``, unless
a figure names another run. The views, the comparisons of its models and the tables of section
12.4 were written on that build by the steps of ``make handoff``. A release
build must take every figure again, and ``make handoff`` writes the tables
of section 12.4 again on it.

12.1 What the chip must redo
----------------------------

The items that a chip team must take up again are listed in the following
table.

=====================  ========================================================
Item                   Change from release 1.1
=====================  ========================================================
Floorplan              None. The frozen check on this build against release
                       1.1's routed DEF (``signoff run signoff/abacot_smt.toml
                       --only frozen``) found 0 changes of the ports, the pin
                       shapes and layers, the pin order along each edge and
                       the die and core outlines. The bump rule (section 10),
                       the layers and the port budgets (section 5) are those
                       of release 1.1.
Views                  Every view of section 11 is new, because the tile was
                       built again from synthesis. The chip is timed again
                       with the new models and clock latencies (section
                       12.4).
Test program           The 31,865 scan flops form 12 chains of 2,655 and
                       2,656 flops, where release 1.1 had 30,080 in chains
                       of 2,506 and 2,507. One load or unload takes 2,656
                       cycles (26.56 µs at 100 MHz). The patterns must be
                       generated again.
Ports and protocol     A descriptor keeps the MEM_BASE_HI value that the
                       register held when it started, also across a
                       configuration reset (interface datasheet, section
                       3.4). Its other new sentences state outcomes
                       that it left open before. 23 outputs whose
                       value the protocol fixes are now driven by tie cells
                       and have no timing arc in the models: m_axi_araddr
                       and m_axi_awaddr bits 4 to 0 (bursts are 32-byte
                       aligned), m_axi_arlen and m_axi_awlen bits 7 to 4
                       (at most 16 beats), m_axi_arid bits 3 to 1 and
                       m_axi_awid bits 3 and 2 (IDs 0 and 1 for reads, 0 to
                       2 for writes).
=====================  ========================================================

The chains were read from the chain file of this build's scan stitch, and
``make scan-shift-final`` shifted every chain of its routed netlist with the
routed delays at SS and FF without a timing violation.

12.2 MERGE readers
------------------

A way of a reader now takes its next table entry into the slot for any run
with more than four elements left, where release 1.1 took only runs of more
than 32, and a light way may owe two entries while it holds the park. The
readers keep up to three sweep requests in flight, fold a stretch of
run-less groups out of the ring, select a way's slot step ahead of the
other requests of its reader, and read the entries of a group of short
runs in one request into a group record. The sorter takes further skip
tokens of an empty way as bounds outside its insertion array. A way's
data may go up to five groups ahead of the sorter, with six run records a
way, and a way alone on its reader reads its entries up to ten groups
ahead. While fewer than half of a reader's beats are free, a data request
more than three groups ahead yields to the other ways' data requests
within three. A way with short first runs opens the sorter's start gate with the
fourth or last element of its third run. Every result run that a MERGE writes now ends at its group's end,
where the sorter had joined two groups into one run-table entry when a
group's only element ended its way's run (abacot-smt specification,
sections 4.7, 5.4 to 5.8 and 13). The lowest rates of the MERGE
tables of the known limits, in elements a cycle, are listed in the
following table for release 1.1 and for this build. Release 1.1's rates
are those of the run record of the MERGE tables (section 7), and this
build's are those of the record run's bench check with seed 1.

==============================  ===========  ===========  ===========  ===========
Table                           1.1, 20      Next, 20     1.1, 30      Next, 30
==============================  ===========  ===========  ===========  ===========
heavy runs of 24                0.8803       0.9941       0.7371       0.8388
heavy runs of 28                0.9584       1.0000       0.8041       0.9433
heavy runs of 32                0.9206       1.0000       0.8672       0.9914
heavy runs of 33 to 39          1.0000       1.0000       0.9293       1.0000
64 groups empty, middle         0.7493       1.0000       0.6771       1.0000
100 groups empty, middle        0.5910       1.0000       0.4913       1.0000
every element on one way        0.9786       1.0000       0.9767       0.9981
run of 24 rotating              0.5815       0.8642       0.4181       0.7831
runs of 1                       0.2809       0.6869       0.2302       0.6224
runs of 2                       0.5565       1.0000       0.4582       1.0000
runs of 3                       0.8288       1.0000       0.6813       1.0000
runs of 4                       1.0000       1.0000       0.9057       1.0000
==============================  ===========  ===========  ===========  ===========

Of the 96 tables at 10, 20, 30 and 37 cycles, 60 miss the bar of 0.99
(0.98 at 37 cycles) on release 1.1 and 15 on this build: runs of one at
every latency, the rotating run at 20, 30 and 37 cycles and heavy runs of
24 and 28 at 30 cycles. The tables of runs of one
on beats of their own are held to 0.792, the read port's bound less 1%.
Stretches of groups empty on every way at the start merge at 1.0000 in
both. The read latency that the MERGE refill is sized for is 30 cycles.

12.3 Spare cells
----------------

The tile holds 432 spare cells in 24 clusters, so that a late fix of a few
gates or a register can be made in the metal layers alone. The clusters stand on a grid of
6 columns by 4 rows over the core, at a pitch of 37.584 µm by 39.96 µm, and
every point of every row lies within 28.8 µm of a cluster. Each cell is
locked on the free site nearest its cluster's centre, off the taps,
blockages and macros. Every cluster holds the cells listed in the following
table.

=============  ======================  ===========  ======
Kind           Master                  In cluster   Total
=============  ======================  ===========  ======
inverter       INVxp67_ASAP7_75t_R     2            48
buffer         BUFx2_ASAP7_75t_R       1            24
nand           NAND2xp5_ASAP7_75t_R    2            48
nor            NOR2xp67_ASAP7_75t_R    1            24
aoi21          AOI21xp5_ASAP7_75t_R    1            24
oai21          OAI21xp5_ASAP7_75t_R    1            24
aoi22          AOI22xp5_ASAP7_75t_R    1            24
mux            OAI22xp5_ASAP7_75t_R    2            48
xor            XOR2xp5_ASAP7_75t_R     1            24
clockgate      ICGx1_ASAP7_75t_L       1            24
scanflop       SDFHx1_ASAP7_75t_L      1            24
tie            TIELOx1_ASAP7_75t_R     4            96
=============  ======================  ===========  ======

The instances are named spare_<column>_<row>_<kind>_<index>, with column 0
at the west and row 0 at the south (spare_3_3_inverter_1, for example).
Every data input is tied low and every output is open. The reduced cell set
has no mux cell, so OAI22 stands for the mux, as it does in the synthesized
netlist. The scan flop is placed after global placement, within 1.0 µm of
its cluster's centre, and its clock pin is on a leaf of the clk_core tree,
because sign-off refuses a register that no clock reaches. The spares take
40.9 µm² of cell area, 0.11% of the core.

The spares are supplied from the rails like every other cell, and sign-off's
grid, power and IR drop checks, and the fill of the final stage, include
them. Sign-off passed those groups on the main branch's layout of commit
682cbbb, which holds the same spare gates (static IR drop 2.11% on VSS),
and its power and timing groups on this build with the spare flops. Every
spare is out of the scan chains, which hold the 31,865 synthesized flops.
The spare gates are out of the clock trees, because the clock pin of each
spare clock gate is tied low, and a fix that uses one connects it to a
clock net.

12.4 Timing models
------------------

The six timing models of this build were compared arc by arc with those of
release 1.1 by ``make compare-models``, with MODELS_BEFORE set to release
1.1's views, which ``make release-1.1-views`` writes in release 1.1's own
tree from its routed database. ``make views-against-tile`` timed every port
of the routed database and of the models with the same budgets, drivers
and loads, in both modes at SS, TT and FF. Outside the resets every port
agrees within 1.3 ps. The models
give each input's port wire as a lumped pin capacitance, which slows the
chip's driver more than the routed wire does. The hold constraints of the
inputs are therefore raised by that difference, measured at the SDC's
BUFx4 drive, by up to 5.7 ps at m_axi_bresp[1], whose first cell stands
76 um from its pin. A driver weaker than BUFx4 is slowed more by the lumped
capacitance, and a hold path into an input with a large pin capacitance
(m_axi_bresp[1] has 15.65 fF) must then be checked against the tile. Setup
is left pessimistic by the lumped capacitance, by up to 4.7 ps at
m_axi_bresp[1] on the build of commit c52368e. The reset ports differ by more, because the models leave
out the 1,000 ps bound of section 4.1, which the chip must keep itself.

The tables below are written by ``make handoff`` (scripts/model_arcs.py)
and are not edited by hand.

.. include:: model_arcs.rst

The largest rises of a clock-to-output delay at SS in the first table are
+225.6 ps on the scan interface and +136.4 ps on the router link, and
their cause was not traced. Every output still meets its
budget in the tile's own sign-off timing, which counts from the mean clock
arrival (the record run of this build, worst setup slack +48.6 ps at SS and
worst hold slack +2.5 ps at FF). With 2.5 ps of hold inside the tile, the
chip must time the tile's hold paths with its own clock tree and
parasitics, where flat timing can read a block's hold a few ps worse than
the block alone.

12.5 Metal-only changes
-----------------------

A fix that the spares can carry changes only the metal layers and vias of
the tile. Its abstract, ports and base layers then stay, and the chip takes
a new GDS, netlist, SPEF and timing models of the tile. ``make
metal-trial-frozen`` tried the path on a copy of the build of commit
14d1e8f, in a folder of its own, and was not repeated on this build. It inverted the D input of cfg_irq's register through
spare_3_3_inverter_1, 19.3 µm away, by reconnecting its pins and routing
three nets again with no router violation, and sign-off's frozen check
found 0 changes of the base layers, the pins and the outline, with no cell
added, removed, resized or moved. The same trial on the spare-gate layout
of commit 2b7a162 used the same inverter at 26.1 µm. The trial is not part of any release,
and its function was not simulated.

12.6 Size and power
-------------------

The size and power of release 1.1 and of this build are listed in the
following table. The cell counts come from synthesis and from the check of
cell shares on the routed netlist, and the power from ``make idle-power
POWER_STAGE=final`` at the typical corner (section 9).

==========================  ===========  ==========
Figure                      Release 1.1  This build
==========================  ===========  ==========
Logic cells, synthesis      95,021       111,048
Flops                       30,080       31,865
Standard cells, routed      114,657      130,383
SLVT share, routed          5.74%        8.43%
Utilization of the core     63.08%       67.92%
Workload run, cells         19.051 mW    19.793 mW
Idle run, cells             2.423 mW     2.510 mW
Idle share                  12.72%       12.68%
==========================  ===========  ==========

The specification's limits are 110,000 logic cells planned (the size check
allows 1.5 times that) and an idle share of 15%.
The idle share of this build is within 2.4 points of its limit, and must be
checked again on the release build.

13. Changes from release 1.0
============================

Release 1.1 changes the readers' MERGE refill and the sorter's start gate
(abacot-smt specification, sections 5.7 to 5.9) on the floorplan of release
1.0. The figures of this section compare the release build of commit
9610d5d, built by make in a clean clone, with the closing layout of release
1.0, built by make from commit 5225231. The sign-off record run on the
release build (``signoff run signoff/abacot_smt.toml --record``) passes all
29 groups that apply, with a worst setup slack of 82.3 ps and a worst hold
slack of 7.4 ps.

13.1 What the chip must redo
----------------------------

The items that a chip team must take up again are listed in the following
table.

=====================  ========================================================
Item                   Change for release 1.1
=====================  ========================================================
Floorplan              None. The frozen check of the sign-off record run on
                       the release build passes (4 of 4 items), so the ports,
                       the pin shapes and layers, the pin order along each
                       edge and the die and core outlines are those of release
                       1.0's routed DEF. The layers, the bump rule (section
                       10) and the port budgets (section 5) are unchanged.
Test program           The tester holds rst_core_n, rst_cfg_n and rst_net_n
                       high through shift and capture, and the patterns are
                       generated with them at 1 (section 7). Release 1.0 asked
                       for this in shift only.
Memory read port       m_axi_rlast is now used, so the memory controller must
                       mark the last beat of every read burst as AXI4 requires
                       (section 11.3).
Views                  Every view of section 11 is new and replaces release
                       1.0's. The chip is timed again with the new models and
                       clock latencies (sections 3 and 13.2).
=====================  ========================================================

13.2 Timing models
------------------

The six timing models were compared arc by arc with those of release 1.0 by
``make compare-models``, with MODELS_BEFORE set to the views of the closing
layout and MODELS_AFTER to those of the release build. The counts below
are those of the release build of commit 9610d5d (scripts/compare_models.py
on the views of both builds); the interface table further down was made on
the candidate build of commit 1105ede and was not made again. Each table is compared at every characterised point
of either release that lies inside both tables. Nearly every table is
characterised at other slews and loads than before, so one of the two is
interpolated there.

No pin was added or removed. Every model gained the setup and hold arcs of
m_axi_rlast, and the shift models lost the six arcs of the reset ports. Of
the 1,934 arcs that both func models hold, 1,932 moved by more than 1 ps at
SS, 1,932 at TT and 1,925 at FF. The shift models give 1,926, 1,926 and
1,919 of 1,928. The changes follow from the new placement, clock trees and
repair of a tile that was built again from synthesis.

The largest changes at a named point (slew 20 ps, load 4 fF) of the func
model at SS are listed in the following table by interface, in ps. They
come from the same script with ``--slew 20 --load 4``. Output delays are
those of the late groups, and a positive change of a setup or hold
constraint asks more of the chip.

=============  =================  ===============  ===============
Interface      Clock to output    Input setup      Input hold
=============  =================  ===============  ===============
Memory read    -177.1 to +186.4   -43.6 to +239.7  -40.2 to +48.9
Memory write   -189.1 to +157.5   -110.3 to +49.5  -57.2 to +114.3
Configuration  -18.8 to +35.8     -67.3 to +5.8    -5.7 to +57.7
Router link    -18.4 to +146.3    -85.2 to +17.1   -14.5 to +84.0
Scan           -181.0 to +131.7   -73.0 to +66.6   -57.7 to +60.9
Resets                            -128.9 to -93.8  +90.4 to +113.8
=============  =================  ===============  ===============

At FF the changes run from -99.5 to +78.5 ps on the outputs and from -56.7
to +120.9 ps on the input constraints. The largest rise of a setup
constraint is that of m_axi_arready. The longest clock-tree branch of a
rising edge at an ideal clock edge is 14 to 43 ps longer at SS than in
release 1.0, the most on clk_net (section 11.3). Sign-off judges the tile's
own timing of its ports against their budgets, and the models were not
compared with the routed tile of the release build (section 11.3).

13.3 Size
---------

The cell counts of the two releases are listed in the following table. The
synthesis figures come from synth/counts.txt of each build, and the routed
ones from its check of cell shares.

==========================  ===========  ===========
Figure                      Release 1.0  Release 1.1
==========================  ===========  ===========
Cells, synthesis            87,518       95,113
Logic cells, synthesis      87,409       95,021
Flops                       27,385       30,080
Gated flops                 26,843       29,538
Clock gates, synthesis      3,746        4,118
Standard cells, routed      104,002      114,657
SLVT share, routed          6.04%        5.74%
Utilization of the core     57.99%       63.08%
==========================  ===========  ===========

The 2,695 new flops are mostly the four further beats of each reader's
buffer (2,048), and every one of them is behind a clock gate. The
specification's size limit was then 96,000 logic cells, and its planned
size is now 110,000 at 12 ways.

13.4 Power
----------

The standard-cell power of both releases at the typical corner is listed in
the following table, in mW, from the idle power check of each build (``make
idle-power POWER_STAGE=final``, section 9).

=====================  ===========  ===========
Figure                 Release 1.0  Release 1.1
=====================  ===========  ===========
Workload run           18.074       19.051
Idle run               2.699        2.423
Idle share             14.93%       12.72%
=====================  ===========  ===========

Both pass the specification's limit of 15%. The idle run draws 0.276 mW
less and the workload run 0.977 mW more. The run record of the idle power
puts the fall of the idle run on the smaller buffers of the free-running
clock trees above the clock gates in release 1.1. The macro estimate of the workload run
moves from 39.37 to 39.40 mW.

13.5 MERGE rates
----------------

The sorter's output rates of MERGE run tables at fixed read latencies are
listed in the following table, in elements a cycle. Release 1.0's figures
come from the run record of the merge rate (section 5), and release 1.1's
from the abacot-smt specification (section 5.9), both from the merge unit
testbench with seed 1. The skewed tables carry 93% of their elements on one way, and
the stretches are 3, 4 or 8 groups empty on every way, after group 5.

==================  =======  ==============  ==============  ==============  ==============  ==============
Table               Release  10 cycles       20 cycles       30 cycles       37 cycles       40 cycles
==================  =======  ==============  ==============  ==============  ==============  ==============
Skewed, heavy way   1.0      0.876 to 0.886  0.829 to 0.838  0.748 to 0.764  0.692 to 0.703  0.658 to 0.671
on either reader    1.1      1.000           1.000           1.000           0.982 to 0.989  0.966 to 0.976
Groups empty on     1.0      0.946 to 0.980  0.937 to 0.978  0.916 to 0.972  0.906 to 0.968  0.910 to 0.972
every way           1.1      1.000           1.000           1.000           1.000           1.000
==================  =======  ==============  ==============  ==============  ==============  ==============

A stretch of 8 groups empty on every way stopped the output of release 1.0
for up to 403 cycles at 40 cycles of read latency, and costs no cycle in
release 1.1. The read latency that the MERGE refill is sized for is 30
cycles. Heavy ways whose runs hold 32 elements or fewer still fall below one
element a cycle (abacot-smt specification, section 13.7). The tile
testbench's workload run gives 1.0000 for the MULTIPLY, the MERGE and the
skewed MERGE on release 1.1, where release 1.0 gave 0.8427 for the skewed
MERGE, and every table of its MERGE-rate test meets its bar (abacot-smt
testbench, section 5).
