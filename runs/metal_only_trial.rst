..
   ============================================================================
   metal_only_trial.rst
   Metal-only change on the spare gates
   ============================================================================

==================================
Run record: metal-only trial
==================================

1. Result
=========

A small logic change was mapped onto the spare gates of the routed tile by
routing alone, and the sign-off command's frozen check found the base
layers, the pin shapes and the outline unchanged. The trial is not
released, and the tile's function changes with it.

The change inverts the D input of cfg_irq's register
(``u_regblk.cfg_irq$_DFF_P_``) through the spare inverter nearest to it,
spare_3_3_inverter_1, 26.1 µm away. The inverter's input leaves its tie
net for the register's old D net, and its output drives the D pin on a
new net. No cell is added, moved or resized.

2. Run
======

The stage is flow/eco_metal.tcl (commit cf390c2), which ``make
metal-trial`` runs on build/place/13_eco.odb of the final spare-gate
layout of commit 2b7a162 (runs/spare_cells.rst) and writes to
build/metal_trial. A first run on the layout with spare flops (commit
db29e49) took 39 s, used the same inverter at 17.2 µm and passed the same
check with the same figures. The routed
database and build/final stay as they are. The stage clears the spare's
and the tie net's dont_touch, reconnects the pins, destroys the wires of
the old D net and of the tie net, routes them again with an incremental
global route and the detailed router, and extracts, times and judges the
result as the ECO stage does. It took 29 s at eight threads, and the
router ended with no violation.

The frozen check ran with its own configuration,
signoff/abacot_smt_metal_trial.toml, which includes the settings shared
with the tile and starts from build/final/abacot_smt.def::

    signoff run signoff/abacot_smt_metal_trial.toml --only frozen -j 4 --out build/signoff/abacot_smt_metal_trial

It passed (``make metal-trial-frozen`` runs the same command). Its
figures are listed in the following table.

=============  ==========  ==============
Item           Result      Figure
=============  ==========  ==============
base_layers    pass        0 changes
pins           pass        0 changes
outline        pass        0 changes
cells_added                0
cells_removed              0
cells_resized              0
cells_moved                0
nets_rerouted              3
=============  ==========  ==============

The changed path's slack after extraction is listed in the following
table, from build/metal_trial/reports/14_metal_changed_path.rpt. The
flow's tables of every group are those of the routed tile (clk_core setup
+13.7 ps, hold +7.0 ps at the fast corner), and the stage's judgement
passed.

=====================================  ======  =======  ========
Path through spare_3_3_inverter_1      Check   Corner   Slack
=====================================  ======  =======  ========
u_dseq.done_event to cfg_irq register  hold    fast     +86.2 ps
u_rst_core.stage[1] to cfg_irq         setup   slow     +471.5 ps
register
=====================================  ======  =======  ========

3. What it took
===============

The spares must be placed before the routed tile is made, with inputs on
tie nets of a few pins each, so that the change is a pin swap on nets
that the router can take again. A dont_touch cell takes no new net
(ODB-0369 when the floorplan connected a spare that was already kept), so
the stage frees the spare and its tie net before it reconnects them, and
keeps them again after.

4. Not checked
==============

- The trial's function was not simulated, and neither equivalence nor the
  RTL check was run, because no RTL holds the inverted interrupt.
- Only the frozen check was run on the trial's DEF. Its GDS was not
  written, and DRC, LVS, slack, electrical and the other groups were not
  run on it.
- The router may move wires of neighbouring nets on the layers that it
  routes. The check held the base layers only, not the wires of the
  untouched nets, so how far other wires moved was not measured.
