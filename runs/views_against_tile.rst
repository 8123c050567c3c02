..
   ============================================================================
   views_against_tile.rst
   Timing models held against the routed tile
   ============================================================================

=============================================
Run record: timing models against the tile
=============================================

1. Result
=========

The timing models of the freeze design's routed database (13_eco.odb and
the final SPEF of the ``make final`` run on flow commit 0c238c6) were
compared with the tile's own timing of the same ports. The models that the
freeze build had written were off by up to 432 ps. After three fixes to the
model build the largest difference on the memory, configuration, router link
and scan ports is 4.1 ps in both modes at the slow and the fast corner.

The freeze build's database, final DEF, netlist, SPEF and GDS were copied
into this worktree's build folder. Its stamps name flow files older than
the current ones (the outline was fixed in the settings afterwards), so the
views were built with those files held, as ``make views THREADS=4 -o
build/place/13_eco.odb -o build/final/abacot_smt.def -o
build/final/abacot_smt.v -o build/final/abacot_smt.gds -o
build/cells/withdrawn.txt``, and the comparison likewise.

The comparison is ``make views-against-tile`` (rules in tools/layout.mk,
scripts/views_against_tile.tcl and scripts/views_against_tile.py). For each
mode and corner it takes the slack of every port twice, with the same clocks,
uncertainties, budgets, driving cells, loads and case analysis.

- Tile: the routed database with the final SPEF and the tile's full SDC,
  derates and exceptions included.
- Model: one instance of the Liberty model behind a wrapper with the tile's
  ports, timed in sta, without derates or exceptions of its own.

Each port budget is counted here from the ideal clock edge at the tile's pin,
because the model has no registers to count from. The clock insertion delay
(300 to 430 ps on clk_core at SS) therefore falls on the output setup and the
input hold slacks, and only the difference between the two columns says
anything. Sign-off counts the budgets from the mean clock arrival, where the
tile meets timing.

The worst port of each check and the largest difference on each interface
are listed in the following table, from build/views_against_tile/report.txt
(slacks in ps, difference is model minus tile, so a positive difference is
optimistic).

================  =========  ================  ======  ======  ====  =====================
Interface         Check      Worst port          Tile   Model  Diff  Largest diff
================  =========  ================  ======  ======  ====  =====================
func, slow (SS)
------------------------------------------------------------------------------------------
Memory            in setup   m_axi_wready       516.2   517.0  +0.8  m_axi_rdata[121] +1.0
Memory            in hold    m_axi_awready     -287.5  -283.4  +4.1  m_axi_awready +4.1
Memory            out setup  m_axi_araddr[35]   -78.3   -78.7  -0.4  m_axi_awaddr[9] -0.9
Memory            out hold   m_axi_araddr[4]    469.8   470.6  +0.8  m_axi_araddr[13] +0.9
Configuration     in setup   s_axil_bready     1196.1  1196.2  +0.1  s_axil_araddr[6] +0.2
Configuration     in hold    s_axil_arvalid    -290.7  -290.6  +0.1  s_axil_wdata[29] +0.2
Configuration     out setup  s_axil_rdata[18]   586.8   586.3  -0.5  cfg_irq -0.6
Configuration     out hold   s_axil_awready     467.1   466.9  -0.2  s_axil_rdata[13] -0.3
Router link       in setup   net_tx_ready       353.4   355.2  +1.8  net_rx_data[46] +2.0
Router link       in hold    net_rx_data[22]   -108.6  -107.9  +0.7  net_rx_valid +1.5
Router link       out setup  net_rx_ready       100.4    99.9  -0.5  net_tx_data[69] -0.7
Router link       out hold   net_tx_data[75]    255.3   257.2  +1.9  net_tx_data[44] +1.9
Scan              in setup   scan_in[8]         857.9   858.6  +0.7  scan_in[9] +0.9
Scan              in hold    scan_in[5]        -295.2  -294.2  +1.0  scan_in[5] +1.1
Scan              out setup  scan_out[2]         28.4    28.0  -0.4  scan_out[10] -1.0
Scan              out hold   scan_out[11]       500.3   500.9  +0.6  scan_out[0] +0.9
func, fast (FF)
------------------------------------------------------------------------------------------
Memory            in setup   m_axi_wready       641.7   642.0  +0.3  m_axi_awready -1.5
Memory            in hold    m_axi_rresp[0]    -188.3  -188.6  -0.3  m_axi_awready +3.0
Memory            out setup  m_axi_araddr[35]   327.1   326.7  -0.4  m_axi_awaddr[9] -0.8
Memory            out hold   m_axi_araddr[4]    264.5   265.0  +0.5  m_axi_wdata[134] +0.6
Configuration     in setup   s_axil_bready     1228.1  1228.2  +0.1  s_axil_awaddr[2] +0.1
Configuration     in hold    s_axil_wdata[15]  -184.5  -184.5  +0.0  s_axil_wdata[29] +0.1
Configuration     out setup  s_axil_rdata[18]   845.5   845.1  -0.4  s_axil_rdata[15] -0.3
Configuration     out hold   s_axil_awready     261.6   261.3  -0.3  s_axil_arready -0.3
Router link       in setup   net_tx_ready       438.8   440.2  +1.4  net_tx_ready +1.4
Router link       in hold    net_rx_data[22]    -72.5   -72.7  -0.2  net_tx_ready -0.6
Router link       out setup  net_rx_ready       305.4   304.5  -0.9  net_tx_data[24] -1.0
Router link       out hold   net_tx_data[75]    133.9   135.4  +1.5  net_tx_data[23] +1.5
Scan              in setup   scan_in[8]         897.1   897.7  +0.6  scan_in[9] +0.6
Scan              in hold    scan_in[5]        -190.9  -190.4  +0.5  scan_in[5] +0.5
Scan              out setup  scan_out[2]        409.9   409.5  -0.4  scan_out[0] -0.7
Scan              out hold   scan_out[0]        281.4   282.0  +0.6  scan_out[0] +0.7
shift, slow (SS)
------------------------------------------------------------------------------------------
Scan              in setup   scan_in[8]        6982.9  6983.6  +0.7  scan_in[0] +0.9
Scan              in hold    scan_in[5]        -295.2  -294.2  +1.0  scan_in[5] +1.1
Scan              out setup  scan_out[2]       6153.4  6153.0  -0.4  scan_out[10] -0.9
Scan              out hold   scan_out[11]       500.3   500.9  +0.6  scan_out[0] +0.9
shift, fast (FF)
------------------------------------------------------------------------------------------
Scan              in setup   scan_in[8]        7022.1  7022.7  +0.6  scan_in[9] +0.6
Scan              in hold    scan_in[5]        -190.9  -190.4  +0.5  scan_in[5] +0.5
Scan              out setup  scan_out[2]       6534.9  6534.5  -0.4  scan_out[0] -0.7
Scan              out hold   scan_out[0]        281.4   282.0  +0.6  scan_out[0] +0.7
================  =========  ================  ======  ======  ====  =====================

In shift the other interfaces agree as closely as in func (within 4.1 ps at
SS and 3.0 ps at FF), and the report lists them too.

2. Causes and fixes
===================

The freeze build's models were compared first, and their largest differences
are listed in the following table against those of the fixed build (func
mode, ps).

==============  ====================  ====================  =========  =========
Interface       Freeze models, SS     Freeze models, FF     Fixed, SS  Fixed, FF
==============  ====================  ====================  =========  =========
Memory          +431.8                +220.6                4.1        3.0
Configuration   +154.3                +92.2                 0.6        0.3
Router link     +177.5                +92.7                 2.0        1.5
Scan            +423.3                +225.3                1.1        0.7
==============  ====================  ====================  =========  =========

Three faults in flow/views.tcl caused them.

- The run extracted the parasitics but never read them back, and the timer
  sees an extraction only through a SPEF that is read, as the run's log
  noted. Every arc was therefore timed without wires, and the clock to
  output arcs came out up to 432 ps fast. The run now reads the final SPEF,
  the same one that the tile's own timing reads.
- ``set_drive 0`` did not remove the SDC's BUFx4 driving cell, which the
  log warned of, so the driver's delay into each input,
  the clock ports included, stood in every arc and would be counted again by
  the chip's own driver. The driving cells are now skipped while the SDC is
  read for the model.
- The model writer keeps the SDC's 5% cell and wire derates in the setup and
  hold checks, but leaves them out of the clock-to-output and clock-tree
  arcs. With the first two faults fixed, the outputs still differed by up to
  39.2 ps at SS (m_axi_araddr[35], tile 848.0 ps against model 808.8 ps from
  the clock edge, a ratio of 1.05) and hold on the outputs by up to 37.5 ps.
  flow/views.tcl now notes the global derates as the SDC sets them, and
  scripts/derate_model.py multiplies the late and the early group of every
  clock-to-output arc, and the max and min clock-tree arcs, by 1.05 and 0.95.
  The run stops if cells and wires are derated differently, because one
  factor can then not stand for a whole arc.

Because the models now carry the tile's derates, the chip must not derate
the tile's cell again.

3. Differences left
===================

- The resets differ by up to 590 ps in func. The tile bounds each reset
  port by ``set_max_delay 1000 -ignore_clock_latency``, and the model writer
  leaves out such exceptions, so the model times the reset ports as
  plain setup checks against their clocks and is optimistic. The chip must
  keep that bound on the reset ports itself. In shift, where the bound does
  not apply, the resets agree within 1.8 ps.
- The largest difference on a functional interface is m_axi_awready hold at
  SS, where the model is 4.1 ps optimistic. The port's net carries 14.8 fF,
  which the chip's driver sees as a lumped pin load in the model and as the
  routed wire in the tile.
- The unread inputs (m_axi_rlast, net_rx_data[95:80] and bits 1 to 0 of
  both configuration addresses), and scan_en in func, reach no endpoint and
  have no arcs on either side.

The tile side was first timed in sta on the routed netlist with the same
SPEF. In func that agreed with the numbers above within 2 ps, except hold on
the write-response inputs (m_axi_bvalid and m_axi_bid), which sta read up to
6.7 ps better at SS and 3.8 ps better at FF than both the model and the
layout tool's own timing. Its worst hold path from m_axi_bvalid ends at
u_mwriter.u_inbox.resp_count[0], so the two timers differ on the tile
itself there. In shift, sta times no register behind a clock gate whose
test enable is held at 1, so it left most scan ports untimed on the tile,
and the shift comparison therefore uses the layout tool's timing of the
routed database.

4. Unchecked
============

- The typical models are built but not compared.
- Input transitions are compared only at the BUFx4 drive of the SDC. Other
  drivers use other points of the models' tables.
- The models come from the freeze design's database of flow commit 0c238c6.
  The released views will be rebuilt by make from the final database, and
  this comparison must then be run again.

5. Input hold of m_axi_bresp[1]
===============================

On the build of commit c52368e the comparison failed on one port. The
model's input hold of m_axi_bresp[1] was 6.5 ps looser than the tile's at
SS, 6.1 ps at TT and 4.8 ps at FF. A copy of that build was taken into
this worktree's build folder. Its comparison folder was five minutes older
than its final ECO database, so the comparison was run again on the copy
first, and it gave the same figures for this port.

5.1 Cause
---------

The worst hold path of the port at SS was reported in both sessions with
the same SDC, SPEF and corner (``report_checks -from m_axi_bresp[1]
-path_delay min``). Behind the pin the two agree. Counted from the pin, the
tile needs the data 306.6 ps after the clock edge and so does the model.
The difference lies in the SDC's BUFx4 driving cell, whose figures are
listed in the following table (fall at the pin, ps and fF).

=====================  =================  =================
Figure                 Tile               Model
=====================  =================  =================
Driven load            routed wire, 15.5  lumped pin, 15.5
Driving cell delay     18.8               25.4
Slew at the pin        59.4               51.2
Hold slack             -287.7             -281.3
=====================  =================  =================

The port's first cell (rebuffer7420) stands 76 um from the pin. The pin
capacitance of 15.65 fF is more than twice that of any other input, and
15.1 fF of it is wire. The model writer lumps that wire into the pin, so
the chip's driver sees all of it, whereas on the routed wire its
resistance shields the far end. Of the 6.5 ps, 5.5 ps come from the
lumped capacitance. The other 1.0 ps come from the router, which derates
the driving cell by the SDC's 0.95 on the tile's side, while the timer on
the model's side leaves driving cells without derate. The same effect runs
through every input. Over the 429 data inputs the hold difference at SS
follows the pin capacitance with a correlation of 0.97, so m_axi_bresp[1]
is only its largest case. No hold buffer stands on the port's worst hold
path.

5.2 Fix
-------

flow/views.tcl keeps the SDC's driving cells aside while the model is
written and then times the hold of every data input twice on the routed
tile. The first run gives the input the slew that its driving cell would
give into the model's lumped capacitance and adds that cell's delay into
it. Both come from the cell's tables at the low end of the pin's
capacitance range and with the SDC's early derate (scripts/port_wires.py).
The second run puts the driving cell back on the routed wire. The hold
tables of the input are raised by the difference, edge by edge. At SS
m_axi_bresp[1] rises by 5.67 ps (fall) and 4.82 ps (rise), and every other
input by 0.02 to 1.40 ps. The setup tables are left as written, because
the lumped capacitance only makes setup pessimistic. The correction added
about 3 s to each model at two cores.

The comparison before and after the fix is listed in the following table
(``make views THREADS=2`` and ``make views-against-tile THREADS=2`` on the
copy, differences model minus tile in ps).

=============================  ======================  ======================
Figure                         Before                  After
=============================  ======================  ======================
m_axi_bresp[1] hold, SS        +6.5                    +0.8
m_axi_bresp[1] hold, TT        +6.1                    +0.8
m_axi_bresp[1] hold, FF        +4.8                    +0.5
Other inputs' hold, SS         +2.0 (net_rx_data[65])  +0.8 (net_rx_data[62])
Largest outside the resets     6.5 (hold, SS)          4.7 (setup, TT)
Verdict                        FAIL in 4 of 6 runs     PASS in 6 runs
=============================  ======================  ======================

Most of the hold difference left is the driving cell's derate, which the
model's side of the comparison does not apply (5% of 25.4 ps at
m_axi_bresp[1]). The generated
model tables of the integration notes were written again from these views
(``make model-arcs`` with MODELS_BEFORE at a copy of release 1.1's views).

5.3 Not checked
---------------

- The hold tables are right at the SDC's BUFx4 drive. A weaker driver on
  the chip is slowed more by the lumped capacitance, and the model stays
  optimistic there by the part that the correction does not cover.
- The clock ports (0.8 to 4.2 fF) are not corrected. The outputs, whose
  arcs start at the clocks, agree within 0.8 ps.
- At the same input slew, the model writer's setup arcs lie 0.1 to 5.4 ps
  (0.75 ps on average) below the router's own setup timing of the same
  inputs, most at m_axi_bresp[1], whose worst setup path ends on the
  clock gate clockgate$_40. The lumped capacitance hides this, and
  m_axi_bresp[1] setup is 4.7 ps pessimistic at TT, 0.3 ps inside the
  limit. The cause was not traced.
- A buffer beside the pin would leave the model a pin of about 0.5 fF and
  no correction to make. The ECO stage gives a port its buffer back only
  where the port meets logic directly, and rebuffer7420 counts as that
  buffer. This was not tried, because it changes the routed tile.
- ``make handoff`` was not run whole, since release 1.1's tree was not in
  the copy, and sign-off and the own checks were not run again. The
  routed tile is unchanged.
