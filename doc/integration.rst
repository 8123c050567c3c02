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

The main physical figures are listed in the following table.

=================  ===========================================================
Item               Value
=================  ===========================================================
Outline            229.716 µm by 164.160 µm die, 225.396 µm by 159.840 µm
                   core, as routed. The abstract gives the final size.
Signal layers      M1 to M7, blocked over the whole tile in the abstract
Power layers       M8 and M9 meshes, supply pins VDD and VSS on M9
Corners            slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C),
                   fast (FF, 0.77 V, 0 C)
Modes              func, shift
=================  ===========================================================

Chip-level signals pass around the tile, in the channels between tiles.

2. Hand-off views
=================

Every view is built from the routed database by ``make final`` and ``make
views``, into build/final and build/views. Each corner's timing model is
written by a run of its own that loads only that corner's libraries, so the
fast model carries fast delays. The views are listed in the following table.

=================  =============================  ============================
View               File                           Notes
=================  =============================  ============================
Layout             abacot_smt.gds                 the macros stand as cell
                                                  references (see below)
Abstract           abacot_smt.lef                 pins, M1 to M7 blockage,
                                                  supply pins on M9
Timing model       abacot_smt_slow.lib,           func mode, one file a
                   abacot_smt_typical.lib,        corner
                   abacot_smt_fast.lib
Netlist            abacot_smt.v                   routed, Verilog
Parasitics         abacot_smt.spef                routed, extracted
Constraints        constraints/abacot_smt.sdc     the tile's constraints as
                                                  signed off, read with
                                                  SIGNOFF_MODE set to func or
                                                  shift
=================  =============================  ============================

The 10 macros are ASAP7 platform macros (six fakeregfile_128x64, two
fakeregfile_64x64 and two fakeram_256x64) whose platform has no layout for
them.
The GDS therefore holds them as references to empty cells of those names, and
the chip's GDS merge must accept them in the same way.

The macros have typical Liberty views only. Their timing enters the tile's
slow and fast models derated by 10%, so every arc that passes a macro is an
estimate. The timing models include the tile's own clock insertion delay.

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
skew between the two pins exceeds 20 ps is outside the tile's sign-off. Either
phase of clk_cfg is allowed. Every clock carries 30 ps of setup and 8 ps of
hold uncertainty, which must cover the jitter that the chip delivers at the
pins.

In shift mode the tester drives all three clock pins at 100 MHz, and clk_cfg
is then not divided from clk_core.

4. Resets
=========

The three resets are active low and may be asserted at any time, alone or
together, in any order. Each is synchronized inside the tile by two flops of
its own clock. A reset must be held low for at least four cycles of its own
clock, with that clock running.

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

What the tile does when one domain resets alone is given in the interface
datasheet, section 7.2.

5. Ports
========

The port groups, their budgets and their edges are listed in the following
table. A budget is the share of the cycle that the chip takes outside the
tile, for inputs and outputs alike.

=====================  =========  ========  ======  ============  =====
Interface              Prefix     Clock     Budget  Edge          Pins
=====================  =========  ========  ======  ============  =====
Memory read            m_axi_ar*  clk_core  450 ps  south (west)  319
                       m_axi_r*
Memory write           m_axi_aw*  clk_core  450 ps  south (east)  353
                       m_axi_w*
                       m_axi_b*
Configuration          s_axil_*   clk_cfg   1.3 ns  north         107
                       cfg_irq
Router link            net_tx_*   clk_net   450 ps  east          198
                       net_rx_*
                       clk_net
                       rst_net_n
Clocks, resets, scan   clk_core   tester    3 ns    west          29
                       clk_cfg
                       rst_*_n
                       scan_*
=====================  =========  ========  ======  ============  =====

The memory ports share the south edge, the read port on its west half and
the write port on its east half. The other groups sit at the centre of their
edges.

In shift mode every port has a budget of 30% of 10 ns. The timing models
assume that every input is driven by a BUFx4 cell and that every output
drives 4 fF, except the router link outputs, which drive 10 fF. Every output
is driven from a flop, and every input lands in a flop through at most a few
gates.

The transmit side of the link keeps each packet in its queue until the
router takes it. When the router holds net_tx_ready low, the words already
read from the queue are read again, and each replay costs two link cycles, so
a router that often holds ready low gets fewer packets than its ready rate
would allow.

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
placement run, with every cell at an activity of 0.15, is 0.87% on VDD and
1.27% on VSS.

7. Scan
=======

The tile has 12 scan chains, from scan_in[11:0] to scan_out[11:0], with
scan_en on the west edge beside them. The chains shift at 100 MHz with
scan_en high and all three clocks driven by the tester. Every chain starts
and ends in clk_core, on which the scan ports are timed. In the placement
run the chains hold 2,029 to 2,030 flops each, with 4 lockup latches in all.
Where a chain changes clock domain it passes a lockup latch, which absorbs
the skew between the three clock trees in shift. Every clock gate opens while
scan_en is high. In func mode scan_en must be held low.

8. Sideband rules
=================

The chip and its software must keep the following rules. Rules 1 to 6 come
from the interface datasheet, sections 6 and 7, and rules 7 and 8 from the
abacot-smt specification, section 13.

1. clk_cfg is clk_core divided by two outside the tile, with rising edges
   aligned at the pins within 20 ps. Its phase relative to either reset is
   free.
2. Each domain may be reset alone at any time, with its partner port reset
   on the same wire and the minimum pulse of section 4.
3. A core reset discards the running and queued descriptors and sets
   IRQ_STATUS.ABORT. Pushes are refused until STATUS.CORE_RESET falls, so
   software waits for that before it pushes the discarded work again.
4. A configuration reset lets a running descriptor finish without reporting
   it, and stops the link after the packet in flight.
5. A link reset, or a core reset, resets both network queues as a unit.
   Entries lost by a link reset are counted in CNT_LOST_TX and CNT_LOST_RX,
   which the chip controller includes when it compares packet counts.
6. NODE is written before CTRL.LINK_EN is set, because the link side copies
   the node number only while the link is disabled.
7. When the chip controller compares packet counts across a link reset, it
   allows for up to three received packets that were still in the link
   stages and are lost without being counted.
8. A MERGE run table never gives one way four or more empty runs in a row
   (runs n, n + SORTER_WAYS, n + 2 SORTER_WAYS and n + 3 SORTER_WAYS of
   length zero), because the sorter can stall on such a table.

9. Bump grid and tile placement
===============================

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
