..
   ============================================================================
   spare_cells.rst
   Spare gates on release 1.1's floorplan
   ============================================================================

===============================
Run record: spare gates
===============================

1. Result
=========

The next release places 408 spare cells in 24 clusters over the rows
of release 1.1's floorplan, so that a late logic fix can be made in the
metal layers. Every row lies within 28.8 µm of a cluster. The spares take
32.2 µm² of cell area, 0.09% of the 36,044.6 µm² core, and
the floorplan's utilization with scan rises from 57.17% to 57.29%.
The layout with them meets the flow's timing, routes without a violation,
and passes the sign-off groups that judge placed and routed cells
(section 4).

No spare flop is placed. The first layout held a scan flop in every
cluster with its inputs tied low, and sign-off's constrained check
refused it, because a register that no clock reaches in any mode is
unconstrained::

    fail registers: 24 registers are clocked in no mode: spare_0_0_scanflop_0/CLK, ...

A spare flop on a clock tree would be clocked, but the tree builder would
then take it into its tree, which the spares must stay out of. A fix that
needs a register must therefore change the base layers. Section 7 places
a spare scan flop on the core clock's tree instead, and sign-off passes it.

2. Clusters
===========

flow/spares.tcl, sourced by the floorplan once the taps stand, divides the
core into a grid whose boxes keep every point within 30 µm of their
centre, 6 columns by 4 rows at a pitch of 37.58 by 39.96 µm. Each cell of
a cluster is locked on the free site nearest to its box's centre, off
taps, end caps, placement blockages and the edges of the unit regions, and
joins a region's group where it lands inside one. The stage stops if any
row lies farther than 30 µm from a cluster. With one cluster left out, in
a scratch copy of the script, it stopped as follows::

    spares: a row point at 98.0 66.6 lies 36.0 um from the nearest spare cluster, more than 30.0 um

The mix follows the cell kinds that release 1.1's reader fix added to
release 1.0's synthesized netlist. They were counted in
build/release_1_0/build/synth/abacot_smt.v, made by ``make synth`` in the
tree of commit 5225231 (87,518 cells), and in the synthesized netlist of
release 1.1's build under build/release_1_1 (95,113 cells). The largest
net gains are listed in the following table.

=================  ===========  ===========  ======
Kind               Release 1.0  Release 1.1  Change
=================  ===========  ===========  ======
DFFHQNx1           27,360       30,050       +2,690
OAI22xp5           14,988       16,420       +1,432
INVxp67            10,975       11,471       +496
NAND2xp5           5,953        6,390        +437
OAI21xp5           3,294        3,720        +426
NOR4xp25           598          1,020        +422
ICGx1              3,746        4,118        +372
AOI221xp5          871          1,102        +231
AOI22xp5           858          1,065        +207
OR4x1              577          742          +165
=================  ===========  ===========  ======

By family, AOI gates gained 651 and NOR gates 332. A first count was
taken on the netlist that synthesis made under the new scan_en bound
(95,461 cells), whose gains differ by a few hundred cells in the same
order.

The reduced cell set has no mux cell, and synthesis builds its two-input
muxes from OAI22, so OAI22 stands for the mux. Each cluster holds the
cells listed in the following table, logic in RVT for its leakage and the
clock gate in LVT, as every clock gate is.

=============  ======================  ==========  ======
Kind           Master                  In cluster  Total
=============  ======================  ==========  ======
inverter       INVxp67_ASAP7_75t_R     2           48
buffer         BUFx2_ASAP7_75t_R       1           24
nand           NAND2xp5_ASAP7_75t_R    2           48
nor            NOR2xp67_ASAP7_75t_R    1           24
aoi21          AOI21xp5_ASAP7_75t_R    1           24
oai21          OAI21xp5_ASAP7_75t_R    1           24
aoi22          AOI22xp5_ASAP7_75t_R    1           24
mux            OAI22xp5_ASAP7_75t_R    2           48
xor            XOR2xp5_ASAP7_75t_R     1           24
clockgate      ICGx1_ASAP7_75t_L       1           24
tie            TIELOx1_ASAP7_75t_R     4           96
=============  ======================  ==========  ======

Every input is tied low, three ties serving the 29 logic inputs and one
the three inputs of the clock gate, at most 12 pins a tie.
Outputs are open. Instances are named spare_<column>_<row>_<kind>_<index>.

A first placement left the tie nets of the flop and the clock gate free,
and the placement stage's repair split them into a tie cell for every pin
(96 more TIELO cells, placed by the placer). Every tie cell and tie net is
now dont_touch, and so are the logic spares. The clock gate stays free, so
that the tree builder never meets a kept cell. A first version
also set the spares FIRM, which the power grid generator took as blocks:
the rails broke at every cluster and the grid check failed with 29 pieces
of VDD cut off. They are now locked, as the taps are.

3. Scan, clock trees and counts
===============================

The scan stitch skips spare cells by name, and the floorplan check's flop
count does too, so the chains hold the 30,080 synthesized flops (12 chains
of 2,506 to 2,507). The tree builder starts from the clock ports and never
reaches a spare clock gate, whose clock pin is tied low.

Sign-off's size check reads the synthesized netlist (files.synth), which
holds no spare, so the spares never reach the synthesized and logic cell
counts. These counts did change in this build, from release 1.1's 95,113
and 95,021 to 95,461 and 95,335 (build/synth/counts.txt), because
synthesis reads the constraints and the new scan_en bound
(runs/idle_power.rst, section 4.3). The size check passed on this build.
The placement check counts every placed instance other than fill, decap
and taps, so its placed_cells and cell_area_um2 include the spares.

Sign-off's structure check took the tied clock pins of the spare clock
gates as undriven (and those of the spare flops in the first layout), and
passed once they were listed under an [[allow]] entry with its reason. The
tied data inputs and the open outputs raised nothing.

4. Runs
=======

Both layouts with spares were built by ``make final THREADS=8`` on the
build of the new scan_en bound, the first with a scan flop in every
cluster (commit db29e49, 5.4 minutes) and the second without (commit
2b7a162). Their flow figures against the layout without spares are listed
in the following table. Slack is at the ECO stage on extracted wires,
clk_core setup at the slow corner and the worst hold at the fast one.

=============================  ==========  ===========  ===========
Figure                         No spares   With flops   Final
=============================  ==========  ===========  ===========
Spare cells                    0           432          408
clk_core setup                 +84.3 ps    +18.3 ps     +13.7 ps
Worst hold                     +7.1 ps     +7.0 ps      +7.0 ps
Overflow after global route    9           14           13
Router violations              0           0            0
Design area after routing      22,356 µm²  22,387 µm²   22,464 µm²
Idle ratio                     13.08%      12.49%       13.32%
=============================  ==========  ===========  ===========

The worst setup path of the final layout runs from u_regblk.inbox_reg[3]
(clk_cfg) to u_mwriter.u_inbox.beat_addr[25] (+13.7 ps), and that of the
first from u_mwriter.u_inbox.index[0] to beat_addr[24] (+18.3 ps). The
spares stand where no other cell may, so global placement starts from
another layout and every path moves. The fall of 66 to 71 ps on clk_core
was not traced further, and every group still meets the flow's target of
0 ps. The final layout's idle run draws 2.498 mW
in standard cells and the workload 18.748 mW (``make idle-power
POWER_STAGE=final``, 6.1 minutes), and its free-running trees hold 184,
111 and 61 buffers on clk_core, clk_cfg and clk_net, counted as in
runs/idle_power.rst. The ratio moved by about a point between layouts of
the same flow (12.49% and 13.32% with spares, 13.08% without), whose
free-running trees were built again for each placement. The spares' own
leakage was not split out.

The sign-off groups were run on the final layout with::

    signoff run signoff/abacot_smt.toml --only slack,electrical,placement,routing,grid,power,ir,drc,lvs,structure,constrained,clocks,frozen -j 8 --out build/signoff/spares

The results are listed in the following table, beside those of the same
run on the first layout, in which structure failed on the 48 tied clock
pins (before the [[allow]] entry) and constrained on the 24 spare flops.

=============  ===============  ===============  ==================================
Check          With flops       Final            Final figures
=============  ===============  ===============  ==================================
placement      pass, 4 of 4     pass, 4 of 4     113,525 placed cells, 18,789.5 µm²,
                                                 62.41% utilization
structure      fail, 6 of 7     pass, 7 of 7     24 tied clock pins listed
frozen         pass, 4 of 4     pass, 4 of 4     0 changes of ports, pins, pin
                                                 order and outline
grid           pass, 7 of 7     pass, 7 of 7
lvs            pass, 7 of 7     pass, 7 of 7
electrical     pass, 13 of 13   pass, 13 of 13
slack          pass, 36 of 36   pass, 36 of 36   setup +48.1 ps, hold +6.2 ps
power          pass, 5 of 5     pass, 5 of 5     93.27 mW
ir             pass, 2 of 2     pass, 2 of 2     VSS 2.11% (14.8 mV), VDD 1.16%
routing        pass, 6 of 6     pass, 6 of 6     0 router violations
drc            pass, 3 of 3     pass, 3 of 3
constrained    fail, 16 of 19   pass, 19 of 19
clocks         pass, 22 of 22   pass, 22 of 22   skew 63.9 ps, clock slew 32.9 ps
=============  ===============  ===============  ==================================

The final run took 27 minutes. Release 1.1's record gives setup +82.3 ps
and hold +7.4 ps (runs/signoff.csv). The spares are 0.17% of the placed
cell area.

5. Frozen start
===============

The frozen check starts from release 1.1's routed DEF, which ``make
release-1.1`` builds under build/release_1_1. Its ports, pins and outline
equal those of the copied release 1.1 build (the same file, md5
e4846c8b68b864c47385478d74b0ad34). On that copy the check could not run,
because the start and the final DEF are the same file::

    ERROR frozen       0 of 1 items passed, 18 s
            error run: frozen.start is the final layout itself

On the final layout with spares it passed in 249 s, with 0 changes of
ports, pins, pin order and outline. Its other figures count the new
layout against release 1.1's: 20,138 cells added, 21,270 removed, 53,268
resized and 93,384 moved, and 126,215 nets routed again.

6. Not checked
==============

- Function, gate-level, equivalence, RTL, crossings, timing corners,
  parasitics, SDC, exceptions and antenna checks of sign-off were not run
  on the layouts with spares. On the final layout ``make check-floorplan
  shares scan-shift equiv THREADS=8`` passed, with each bad case refused:
  60.13% placed utilization, 12 chains of 2,506 to 2,507 flops shifting,
  98.20% of 30,080 flops gated, and the placed netlist proved equal to the
  RTL.
- The scan stitch and the floorplan check skip spare cells by name, which
  keeps the spare flops of section 7 out of the chains and the flop count.
- No spare was used for a fix in the released flow. The metal-only trial
  (runs/metal_only_trial.rst) used one inverter.

7. Spare flops on the clock tree
================================

A spare scan flop now joins each of the 24 clusters. flow/spare_flops.tcl,
sourced by the global placement stage once the cells are placed, locks an
SDFHx1_ASAP7_75t_L on the free site nearest each cluster's centre (0.7 to
1.0 µm from it), counting only cells that the placers cannot move, so that
detailed placement moves the others off it. The site search is the one of
the spare gates, now shared in flow/spare_sites.tcl, and the 408 gate
spares stand exactly where they stood (their DEF lines are equal). Each
flop is named spare_<column>_<row>_scanflop_0. Its clock pin is on the
clk_core port net, D, SI and SE join the tie net of the cluster's clock
gate, and QN is open. The flop is not kept from repair, because a kept flop
stops the tree builder, and the scan stitch skips it by name. The chains
hold the same 30,288 flops.

The layout was built by ``make final THREADS=4`` on commit 3343801's flow
(9.4 minutes, held to four cores). The tree builder took the 24 flops as
sinks of clk_core without a message, and in the routed DEF each hangs on a
leaf buffer of clk_core (BUFx4 on 18, BUFx6f on 6), twelve of them on a
leaf of their own. clk_core's leaf buffers rose from 1,129 to 1,163 and
clk_cfg's from 110 to 127, because the tree was built again for the new
placement. No entry of the sign-off configuration was added. Sign-off judged
the layout with::

    signoff run signoff/abacot_smt.toml --only timing,structure,power -j 4 --out build/signoff/spare_flop

Every group passed in 29 minutes, as listed in the following table. The
constrained check, which refused the tied spare flops of section 1, found
no register without a clock::

    PASS  constrained  19 of 19 items passed, 1759 s
    constrained registers pass 0 registers are clocked in no mode

=============  ================  ==================================
Check          Result            Figures
=============  ================  ==================================
structure      pass, 7 of 7      no new listed item
electrical     pass, 13 of 13
parasitics     pass, 3 of 3
slack          pass, 36 of 36    setup +36.4 ps at SS, hold +6.5 ps
                                 at FF
corners        pass, 11 of 11
power          pass, 5 of 5      91.68 mW on the workload at TT
exceptions     pass, 3 of 3
clocks         pass, 22 of 22    skew 82.4 ps, clock slew 33.8 ps,
                                 30,326 clock pins
constrained    pass, 19 of 19    0 registers clocked in no mode
sdc            pass, 24 of 24
=============  ================  ==================================

The flow and sign-off figures of the layout without and with the spare
flops are listed in the following table. The layout without them is the
main build of commit 7fb5311 (design files of commit 61e0684), whose
sign-off slack comes from the run record of the main branch's layout. Its
ECO timing report gives clk_core setup +2.6 ps and hold +20.4 ps at SS and
+8.5 ps at FF, where that record reads +20.4 ps as setup.

=============================  ==============  ==============
Figure                         Without flops   With flops
=============================  ==============  ==============
Spare cells                    408             432
Spare cell area                32.2 µm²        40.9 µm²
clk_core setup, flow (SS)      +2.6 ps         +0.3 ps
clk_core hold, flow (FF)       +8.5 ps         +7.2 ps
Overflow after global route    5               8
Router violations              0               0
Design area after the ECO      22,615 µm²      22,665 µm²
Setup, sign-off (SS)           +37.7 ps        +36.4 ps
Hold, sign-off (FF)            +7.9 ps         +6.5 ps
Idle ratio                     13.34%          14.61%
=============================  ==============  ==============

``make handoff THREADS=4`` on the layout (commit 9682c7e) ran the own
checks, and the idle power check passed at 14.61% (2.752 of 18.840 mW in
standard cells), against the limit of 15%. The spare flops draw 0.024 mW in
the idle run and the twelve leaf buffers that serve them alone 0.023 mW,
as read per instance from the routed netlist's SAIF, the SPEF and the
typical corner by a copy of the breakdown script's set-up outside the
project. A second ``make handoff`` simulated both runs again on the routed
netlist and gave 14.61% again. Without those 0.047 mW the
ratio would be 14.39%, so the spares cost about 0.2 points, and the other
1.05 points come from the layout built again. The SLVT share rose from
4.26% to 7.06%, clk_cfg's leaf buffers from 110 to 127, and the ratio has
moved by about a point between layouts of one flow before (section 4).
``make power-breakdown`` was run without POWER_STAGE=final, so its SAIF
rule simulated the idle run again on the placed netlist, and the script
then stopped on the routed DEF, with the cause not traced. Its per-cell
table reached spare_0_0_aoi21_0 before the failure::

    [ERROR STA-2204] get_property NULL is not an object.
    Error: power_cells.tcl, 90 STA-2204

The frozen check against release 1.1's routed DEF passed on the layout
(``signoff run signoff/abacot_smt.toml --only frozen -j 4 --out
build/signoff/frozen_spare_flop``, 154 s) with 0 changes of ports, pins,
pin order and outline.

The spare flop is kept in the flow. A late fix can now take a register in
the metal layers by moving the flop's D and Q to its logic, since the clock
already reaches it. Neither the equivalence checks nor the RTL check were
run on this layout, and sign-off's layout and decks groups other than the
power and frozen checks were not run on it either.
