..
   ============================================================================
   main_layout.rst
   Layout of the main branch with spares and the readers' change
   ============================================================================

==========================================
Run record: layout of the main branch
==========================================

1. Result
=========

The main branch's design files of commit 682cbbb (the readers' table-entry
change, the spare gates and the flow's scan_en bound of 1,000 ps) were laid
out by ``make final THREADS=8`` on release 1.1's floorplan in about seven
minutes. Sign-off ran every layout and structure group on that build
(``signoff run signoff/abacot_smt.toml --only size,equiv,rtl,structure,
crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,rebuilt -j 12``, 32 minutes) and ended with 22 groups passed and
antenna, rebuilt and levels not applicable::

    SIGNOFF PARTIAL abacot_smt (not signed off): 22 passed; not applicable: antenna, rebuilt, levels; not run: lock, design, bench, coverage, mutants, gatesim, goals, faults, record

The bench, coverage, mutant and gate-level groups were left out, because
the kinds run fails on its listed MERGE-table misses. The hand-off views
were not written, and the project's own checks of the routed tile (``make
own-final``) were not run on this build.

2. Figures
==========

The figures of this build and of release 1.1 are listed in the following
table.

===============================  ==================  ==================
Figure                           Release 1.1         This build
===============================  ==================  ==================
Logic cells, synthesis           95,021              95,948
Setup, sign-off (SS)             +82.3 ps            +95.7 ps
Hold, sign-off (FF)              +7.4 ps             +4.7 ps
clk_core in the flow (ECO)       +40.4 / +7.4 ps     +32.4 / +7.9 ps
Overflow before routing          22 edges            8 edges
Router violations                0                   0
Placed cells                     114,657             113,939
Utilization                      63.08%              62.54%
Static IR drop, VSS and VDD      2.11%, 1.16%        2.11%, 1.13%
===============================  ==================  ==================

The frozen check against release 1.1's routed DEF, which ``make
release-1.1`` rebuilt from commit 9610d5d, reported 0 changes of ports,
pins, pin order and outline, with 21,166 cells added, 21,884 removed,
52,277 resized and 92,770 moved, and 126,898 nets rerouted. The tile was
laid out again from synthesis, so every cell may move.

The picture runs/abacot_smt_main_routed.png is the final stage's picture of
this build (flow/picture.tcl). The spare gates are too small to show in it.

3. Rebuild with the reader's queue reads padded
================================================

Commit 61e0684 writes the reader's request queue reads and floor so that
the equivalence reference holds no undefined value (95,737 logic cells).
``make idle-power POWER_STAGE=final THREADS=8`` rebuilt the layout from
synthesis for it, and the ECO stage stopped on the flow's own judgement::

    13_eco: FAIL scan_en at 0 setup slow clk_core: -4.3 ps, under 0.0

The path ran from u_regblk.inbox_reg[3] to u_mwriter.u_inbox.beat_addr[26],
the writer's inbox path that was already the worst of release 1.1 (+82.3
ps at sign-off), and not through the reader. The ECO stage repaired hold
and slews on the extracted wires but not setup, so a path that met at
global route on estimated wires could miss by a few picoseconds once
extracted. The stage now runs a setup repair on the extracted wires ahead
of the hold repair (commit 7fb5311). ``make final THREADS=8`` then redid only the ECO
stage and those after it (1.2 minutes), and the flow read clk_core setup
+2.6 ps at SS and hold +20.4 ps at SS and +8.5 ps at FF (13_eco_timing.rpt).

Sign-off's slack, electrical, routing, equivalence and size groups passed
on that build (``signoff run signoff/abacot_smt.toml --only
slack,electrical,routing,equiv,rtl,size -j 8``), with setup +37.7 ps at SS
(m_axi_awready into the writer) and hold +7.9 ps at FF. ``make idle-power
POWER_STAGE=final`` gave an idle ratio of 13.34% (2.459 of 18.425 mW in
standard cells), against 12.72% in release 1.1, with the limit at 15%.

4. Merged design with spare flops
=================================

The design files of commit c52368e (the readers' sweep, fold and priority
change, the area recovery, the sorter's recovery, the ALU's region at 0.56
and the spare flops) were laid out by ``make final`` on release 1.1's
floorplan from a worktree with an empty build folder, apart from release
1.1's build, which was copied in. The first layout of the same RTL, on the
flow of commit 991bcfe, met hold in the flow while sign-off found one path
4.2 ps short::

    fail hold/func/FF: -0.004188 ns (at least 0), scan_in[10] to u_mreader_a.way_addr[0][6]$_DFFE_PP_/SI

Port budgets count from the register nearest the mean clock arrival, and
the ECO stage had chosen that register on estimated wires. The stage now
reads the constraints again once the routes are extracted (commit 6fc2465),
and redid only that stage and those after it. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` then ran every check of sign-off on the
build (69 minutes with the views) and wrote runs/signoff.csv::

    SIGNOFF OPEN abacot_smt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

The open checks are those of signoff/pending. The kinds run misses 40 of
its 96 MERGE tables, on the RTL, the synthesized netlist and the routed
netlist alike, and the workload's least output rate is 0.3466.

The figures of this build are listed in the following table.

===============================  ==================  ==================
Figure                           Release 1.1         This build
===============================  ==================  ==================
Logic cells, synthesis           95,021              94,172
Registers                        30,080              29,796
Setup, sign-off (SS)             +82.3 ps            +44.3 ps
Hold, sign-off (FF)              +7.4 ps             +5.2 ps
clk_core in the flow (ECO)       +40.4 / +7.4 ps     +23.7 / +6.2 ps
Overflow before routing          22 edges            10 edges
Router violations                0                   0
Placed cells                     114,657 (shares)    112,125 (sign-off)
Utilization                      63.08%              62.01%
Static IR drop, VSS              2.11%               2.11%
Power, workload (sign-off)       not compared        91.6 mW
===============================  ==================  ==================

The frozen check against release 1.1's routed DEF reported 0 changes of
ports, pins, pin order and outline, with 29,764 cells added, 32,296
removed, 53,851 resized and 82,361 moved, and 125,808 nets rerouted. The
flow's figures are those of 13_eco_timing.rpt with scan_en at 0, and the
sign-off figures are those of runs/signoff.csv. The picture
runs/abacot_smt_main_routed.png was the final stage's picture of this
build until that of the release 1.2 candidate replaced it
(runs/release_1_2_build.rst).

5. Not checked
==============

On the rebuild of section 3 the other sign-off groups were not run again,
the project's own checks of the routed tile other than the idle ratio were
not run, and the hand-off views were not written. On the merged design of
section 4 every sign-off group ran and the own checks passed (idle share
14.84%). The steps of ``make handoff`` ran on a copy of that build: the
comparison of the models with the routed tile failed on the input hold of
m_axi_bresp[1] (6.5 ps at SS against a limit of 5 ps), which was not
traced, and the model tables were then written by ``make model-arcs`` on
their own. No release run was made, because checks are open.
