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

9. Views
========

The hand-off views are built by ``make views`` from the routed database and
its final SPEF, into build/views, beside the GDS, netlist and SPEF that
``make final`` writes into build/final. They are listed in the following
table.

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

The figures of this section come from views that ``make views`` built from
the freeze design's routed database (flow commit 0c238c6), as the run record
Timing models against the tile describes. The released views are built again
by make from the final database.

9.1 Layout and macros
---------------------

The ASAP7 platform has no layout for its memory macros, so the GDS holds
each macro as a reference to an empty cell of the macro's name. The chip's
merge must supply each of these cells from the macro's own layout, under the
same name and with its origin at the lower-left corner of the macro's LEF
outline, because the tile places the references by that outline. The cells
are listed in the following table.

==================  =====  ============  ==================================================
Cell                Count  Outline (µm)  Instances
==================  =====  ============  ==================================================
fakeregfile_128x64  6      8.36 x 33.6   u_msort.g_macro[0] to [5].u_window.u_runbuf.u_macro
fakeregfile_64x64   2      8.36 x 28.0   u_netif.u_txq.u_macro, u_netif.u_rxq.u_macro
fakeram_256x64      2      16.72 x 42.0  u_mwriter.g_stage[0] and [1].u_stage.u_macro
==================  =====  ============  ==================================================

These three are the only empty cells among the 334 cells of the GDS, as its
reading with KLayout's Python module shows. A merge that leaves them empty
gives a chip without memory layout.

9.2 Abstract
------------

The abstract gives every signal pin the layer, shape and edge that it has in
the routed DEF, 29 pins on the west edge, 198 on the east, 672 on the south
and 107 on the north. M1 to M9 are obstructed over the whole tile. VDD and
VSS are pins of 28 straps each on M9, the straps of section 6, which the
chip reaches from above.

``make check-abstract`` compares the abstract with the routed DEF for its
size, pins and directions, layers, edges, pin shapes, the obstruction of M1
to M7 over the whole tile and the supply pins on M9. Every rule passes on the
views of this section, and a bad abstract that breaks each rule once is
refused.

9.3 Timing models
-----------------

Each model is written from the routed database and the final SPEF in a run
of its own, with one mode and one corner's libraries. The models hold the
following.

- Arcs from the pins without a driving cell, so the chip's timer adds the
  driver of each input once.
- The tile's clock insertion delay, in every arc and as clock-tree arcs.
- The tile's own derates (5% on cells and wires, 10% on the macros). The
  chip must not derate the tile's instance again.

The insertion delays of the clock-tree arcs at an ideal clock edge are listed
in the following table (shortest and longest branch, ps).

=========  ==============  ===========  ===========
Clock      Pin at SS (fF)  SS           FF
=========  ==============  ===========  ===========
clk_core   5.4             308 to 429   189 to 259
clk_cfg    0.9             325 to 400   191 to 239
clk_net    10.1            105 to 159   63 to 102
=========  ==============  ===========  ===========

The models leave out the tile's path exceptions. The reset ports are
therefore timed as setup checks against their clocks, where the tile bounds
each by 1,000 ps from the pin with clock latency ignored, and the chip must
keep that bound itself. The unread inputs (m_axi_rlast, net_rx_data[95:80],
and bits 1 and 0 of s_axil_awaddr and s_axil_araddr) have no arcs.

In shift the scan ports are timed on clk_core at 100 MHz with a budget of
3 ns, and the shift models give their arcs. The other ports keep arcs in the
shift models too, for the tester's 100 MHz on every clock pin.

Against the tile's own timing of the same ports on the routed database,
with the same budgets, drivers and loads, the models agree within 4.1 ps on
the memory, configuration, router link and scan ports, in func and shift at
SS and FF. The comparison is ``make views-against-tile``, and its figures
are in the run record Timing models against the tile.

9.4 Constraints
---------------

The tile's SDC takes its port budgets from procedures of the sign-off command.
The delivered SDC of each mode is that SDC as sign-off reads it, written out
by sta on the routed netlist and SPEF with every value resolved, so a chip's
timer reads it alone. Times are in ps and capacitances in fF.

Each port budget counts from the clock arrival at one register, given as
the reference pin of the port's delay. It is the register whose arrival lies
nearest the clock's mean at all three corners together, where sign-off
chooses it at each corner alone. The reference registers of the func SDC are
listed in the following table.

=========  ===========================================  =====
Clock      Reference register                           Ports
=========  ===========================================  =====
clk_core   u_msort.u_array.cells[788]$_SDFFE_PP0P_      699
clk_cfg    u_regblk.u_axil.s_axil_rvalid$_DFF_P_        107
clk_net    u_netif.u_net.check_data[62]$_DFFE_PP_       197
=========  ===========================================  =====

``make check-constraints`` reads each delivered SDC alone in sta on the
routed netlist and SPEF at SS, TT and FF, and requires the slacks of the
tile's own SDC at the 20 worst endpoints of every path group and at every
port. A copy of the func SDC with the m_axi_rvalid budget lowered by 100 ps
is refused.
