..
   ============================================================================
   handoff_views.rst
   Hand-off views and own checks of the main build
   ============================================================================

======================================
Run record: hand-off of the main build
======================================

1. Result
=========

The hand-off views of the main branch's routed tile (design files of commit
61e0684, flow of commit 7fb5311, run record of the main branch's layout)
were written, held against the routed tile and against release 1.1's models,
and the project's own checks of the routed tile were run on the same build.
Every check passed. The comparison with the tile gave no verdict of its own,
and now fails beyond its limit of 5 ps (section 3). One command repeats all
of it on a new build::

    make handoff THREADS=4

It builds release 1.1's models if they are missing, then runs ``make
views``, ``make views-against-tile``, ``make model-arcs`` with MODELS_BEFORE
set to release 1.1's views, and ``make own-final``. On this build it took
1.6 minutes once the views and checks stood (commit 8cb6187).

The build was a copy of the main build without its sign-off folders.
``make -n final`` lists every stage, because the stamp rules always run and
make cannot tell under -n that they leave the stamps as they are. Instead,
every stamp of the copy was checked against its inputs with ``md5sum -c``,
the tool versions were compared with the version stamps, and ``make final
THREADS=4`` then redid nothing in 5.6 s. The layout tools take eight
threads from the layout settings, so every layout and views run was held to
four cores with ``taskset -c 0-3``, and the router then reported four threads.

2. Views
========

``make views THREADS=4`` wrote the six models, the abstract and the two
delivered SDCs in 11.6 minutes, most of it in the delivered-constraints
check. Each model came from a run of the router of its own (about 20 s each). A
probe in the same tool read the FF libraries, then the routed database, and
found the same 15 libraries loaded after read_db as before, so no other
corner enters a view's session. A second probe replaced set_driving_cell as
flow/views.tcl does and read the tile's SDC. The replacement was called
once, and the SDC written after it held no set_driving_cell. The delivered
SDCs name the driving cell BUFx4_ASAP7_75t_R without a library, and no line
of either names the slow library.

The checks of the views gave the following lines::

    PASS sides: 29 west, 198 east, 672 south, 107 north
    PASS supply: VDD (POWER) with 28 straps on M9, VSS (GROUND) with 28 straps on M9
    constraints: func: PASS slacks: all 1426 lines equal to build/check/constraints/func/project.txt
    constraints: shift: PASS slacks: all 1381 lines equal to build/check/constraints/shift/project.txt
    constraints: tests/cases/constraints_bad_budget.sed refused as expected

Every rule of the abstract check passed, and its bad case was refused for
all six rules.

3. Models against the tile
==========================

``make views-against-tile`` compared the func and shift models at SS and
FF with the routed database and printed the largest difference, 2.1 ps
(net_rx_data[67], input hold, func at SS). The report had no verdict and
always ended with exit 0, so a model off by any amount passed. It now ends
in PASS, or in FAIL with exit 1 where a port outside the resets differs by
more than 5 ps or is timed on one side only. The typical models, which
were built and never compared, are compared too. A bad case of two hand
edited slack tables (tests/cases/views_against_tile_bad) must be refused,
and was::

    views-against-tile: bad case: FAIL func_slow in setup: m_axi_arready differs by +25.7 ps
    views-against-tile: bad case: FAIL func_slow ou hold: timed on one side only: net_tx_valid

The comparison before and after the change is listed in the following
table.

==========================  ====================  ======================
Figure                      Before                After
==========================  ====================  ======================
Runs                        func, shift at SS     func, shift at SS, TT
                            and FF                and FF
Verdict                     none, exit 0          PASS, exit 1 on a miss
Bad case                    none                  refused
Largest, resets aside       2.1 ps                2.1 ps
Largest at TT               not run               1.5 ps
Resets, func setup          601.4 ps              601.4 ps
==========================  ====================  ======================

The resets differ because the models leave out the tile's 1,000 ps bound on
them, as the run record of the models against the tile found for the
freeze design. Their hold
checks are timed on the model's side only, because the tile cuts them.

4. Models against release 1.1
=============================

Release 1.1's build under build/release_1_1 held no views. ``make
release-1.1-views`` wrote its six models in its own tree, from commit
9610d5d's routed database, in 1.8 minutes, and that tree's make redid
nothing of its layout. ``make compare-models
MODELS_BEFORE=build/release_1_1/build/views`` then gave::

    compare_models: func slow: 1931 of 1936 arcs moved by more than 1 ps, 0 arcs added and 0 removed, 0 pins added and 0 removed, 5986 tables with other indices
    compare_models: shift fast: 1899 of 1930 arcs moved by more than 1 ps, 0 arcs added and 0 removed, 0 pins added and 0 removed, 5974 tables with other indices

Both bad cases of the comparison were refused. Every arc moved, because the
tile was built again from synthesis. At a slew of 20 ps and a load of 4 fF
the largest changes of the func model at SS were those of
m_axi_araddr[37:34], whose clock-to-output delay rose by 257 to 273 ps (to
877 ps at most), and of scan_in[9], whose setup constraint fell by 142 ps
and hold constraint rose by 127 ps. The clock-tree arcs of clk_cfg grew by
21 to 39 ps at SS. The tables by interface are generated into the
integration notes (section 12.4) by scripts/model_arcs.py, whose bad case,
a model output of no interface, is refused.

5. Own checks of the routed tile
================================

``make own-final THREADS=4`` passed in 8.7 minutes, and its figures are
listed in the following table.

==========================  ===================================================
Check                       Result
==========================  ===================================================
Withdrawn cells             none among 506,420 cell references of the routed
                            netlist and DEF
SLVT share                  4.26% of 114,000 standard cells (limit 32%)
Gated flops                 98.21% of 30,288 flops (at least 90%)
Utilization                 62.74% of the core
Scan shift, SS and FF       12 chains of 2,524 flops, 5,112 cycles, 0 timing
                            violations, every chain passed
Idle power                  13.34% (2.459 of 18.425 mW in standard cells,
                            limit 15%)
==========================  ===================================================

Each bad case of these checks was refused. The idle figures equal those of the
run record of the main branch's layout, because the power results of the copied build were
current and only the check ran again. The routed clock latencies at SS were
373.3 to 462.1 ps on clk_core, 353.1 to 432.5 ps on clk_cfg and 149.3 to
206.4 ps on clk_net.

Sign-off's frozen check ran on the same build (``signoff run
signoff/abacot_smt.toml --only frozen -j 4 --out build/signoff/frozen``, 200
s) and passed 4 of 4 items with 0 changes of ports, pins, pin order and
outline against release 1.1's routed DEF. It counted 18,889 cells added,
19,546 removed, 53,707 resized and 95,107 moved, and 127,502 nets routed
again.

6. The same command on the spare-flop build
===========================================

The layout with spare flops (flow of commit 3343801, run record of the
spare gates, section 7) is a new build, and ``make handoff THREADS=4`` ran
on it unchanged in 27.8 minutes and passed. Its figures beside those of
the main build are listed in the following table. The model tables of the
integration notes now come from this build (commit 9682c7e).

====================================  ==============  ==============
Figure                                Main build      Spare flops
====================================  ==============  ==============
Models against tile, resets aside     2.1 ps          1.8 ps
Resets, func setup                    601.4 ps        588.7 ps
Arcs moved, func SS, of 1,936         1,931           1,933
Largest clock-to-output rise, SS      +273.2 ps       +231.0 ps
Delivered SDC lines, func and shift   1,426, 1,381    1,426, 1,381
SLVT share                            4.26%           7.06%
Gated flops                           98.21%          98.13%
Scan shift, SS and FF                 pass            pass
Idle ratio                            13.34%          14.61%
====================================  ==============  ==============

7. Not checked
==============

- The models were compared with the tile only at the BUFx4 drive and the
  loads of the SDC.
- No chip-level timer read the models or the delivered SDCs.
- The cause of the slower m_axi_araddr[37:34] outputs was not traced.
- The other sign-off groups were not run on this build beyond those of
  the run record of the main branch's layout.
