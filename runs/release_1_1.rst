..
   ============================================================================
   release_1_1.rst
   Release build and sign-off runs of release 1.1
   ============================================================================

===============================
Run record: release 1.1 build
===============================

1. Result
=========

Release 1.1 was built by make from a clean clone of commit 9610d5d on
release 1.0's floorplan, laid out again from synthesis (``make final``, 11
minutes, and ``make release-1.0`` beside it). The full sign-off run with
``--record`` (71 minutes at ten cores, beside ``make views`` and ``make
own-final``) ended::

    SIGNOFF PASS abacot_smt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv (commit 6a81c1f). The project's own
checks of the routed tile (``make own-final``) passed on the same build.
The release run, ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` on the
same build with the record in place (67 minutes at ten cores), ended
as follows, and ``make own-final`` passed after it::

    SIGNOFF PASS abacot_smt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run's figures were compared with those of the record run and
of section 1: of the 121 figures that both sign-off runs report, 120 are
equal, and the one that differs is the simulator's run time of the bench
(15.9 s against 12.9 s). The record check passed with every recorded
figure within its tolerance.

An earlier candidate, the build of commit 1105ede, passed its record run
and its release run but was refused by CI (section 5); its figures are
given beside this build's below.

The tile was laid out again from synthesis rather than placed into release
1.0's routed database, because the reader fix adds about 7,800 logic cells
spread over both readers, the arbiter and the sorter, and its 16 beats a reader
add 2,048 flops, which an incremental placement into a routed tile at 58%
utilization would have had to squeeze between routed cells. The floorplan
scripts are release 1.0's, with the port shapes taken from its routed DEF.

2. Two builds that did not stand
================================

The first release build, of commit 5562877, would have failed its sign-off
run in two checks. The structure check failed on the list of unread inputs:

::

    fail listed: 1 [[allow]] names that match no finding: unread_input m_axi_rlast

The readers now read m_axi_rlast to find the last beat of a table-entry or
sweep request, so the name was taken off the list. The frozen check then
failed on the pins:

::

    FAIL  frozen       2 of 4 items passed, 747 s
        fail pins: 978 changes: cfg_irq (was M5 140.832 164.076 140.856 164.16, is M5 145.152 164.076 145.176 164.16), ...
        fail pin_order: 915 changes: ...

The flow had placed the pins again for the new netlist within the edges of
each interface, as release 1.0's flow did. Every signal port now takes its
shape from release 1.0's routed DEF (flow/pins_release_1_0.tcl, written by
scripts/pins_from_def.py). A first version placed the pins with place_pin,
which centres a pin and made the 69 nm pins 70 nm. The shapes are now made
directly, and the PINS section of the routed DEF is identical to release
1.0's.

The same layout also carried the smaller buffers above the clock gates,
which brought the idle ratio from 14.99% on the first build to 13.13%
(runs/idle_power.rst). With them, one path of the flow's own setup table
with scan_en free, scan_en into a clk_net clock gate's SE pin, missed the
flow's bound of 1,000 ps by 7.8 ps at the slow corner, and the ECO stage
stopped:

::

    13_eco: FAIL scan_en free setup slow clk_net: -7.8 ps, under 0.0

Sign-off holds scan_en constant in both modes and times no such path, so
the flow now judges setup with scan_en at 0 and hold with scan_en free and
at 0, and still reports the tables with scan_en free.

3. Frozen check
===============

The frozen check compared the routed DEF with release 1.0's, which make
rebuilds from commit 5225231 (``make release-1.0``). Its items and figures
are listed in the following table.

================  ==================  ============================
Item or figure    Release 1.1         Candidate, commit 1105ede
================  ==================  ============================
ports             0 changes           0 changes
pins              0 changes           0 changes
pin_order         0 changes           0 changes
outline           0 changes           0 changes
cells_added       33,933              32,826
cells_removed     23,278              24,615
cells_resized     45,248              44,324
cells_moved       80,723              79,386
nets_rerouted     126,129             125,105
================  ==================  ============================

The cell figures count a layout made again from synthesis, so they measure
how much of the tile moved, not a change of its abstract.

4. Figures against release 1.0
==============================

The following table gives the sign-off figures of the record runs and the
project's own checks of release 1.0, of release 1.1 and of the candidate
build of commit 1105ede.

==========================  ====================  ====================  ====================
Figure                      Release 1.0           Release 1.1           Candidate, 1105ede
==========================  ====================  ====================  ====================
Worst setup, func SS        +6.2 ps (rst_cfg_n)   +82.3 ps              +61.4 ps
Worst hold, func FF         +7.0 ps               +7.4 ps               +4.4 ps
Reset bound, rst_cfg_n SS   +6.2 ps               +120.7 ps (flow)      +129.1 ps (flow)
Static IR drop, VSS         2.11% (14.8 mV)       2.11% (14.8 mV)       2.11% (14.8 mV)
Static IR drop, VDD         1.17% (8.2 mV)        1.16% (8.1 mV)        1.16% (8.1 mV)
Logic cells (synthesis)     87,409                95,021                95,184
Placed cells                104,002               114,657               112,213
Flops                       27,385                30,080                30,080
Utilization                 57.99%                63.08%                62.09%
SLVT share                  6.04%                 5.74%                 4.50%
Gated flops                 98.02%                98.20%                98.20%
Idle power ratio            14.93%                12.72%                13.13%
Global-route overflow       13 edges              22 edges              33 edges
Router violations           0                     0                     0
Mutants, all and control    29/30, 20/20          29/30, 20/20          29/30, 20/20
Lines and branches          100%, 100%            99.85%, 99.85%        99.85%, 99.85%
Sorter output, workload     1.0                   1.0 (skewed MERGE     1.0 (skewed MERGE
                                                  too)                  too)
==========================  ====================  ====================  ====================

The worst setup item of release 1.1 is u_mwriter.u_inbox.index[0] to
u_mwriter.u_inbox.beat_addr[26] (the candidate's was u_regblk.inbox_reg[4]
to u_mwriter.u_inbox.beat_addr[23]). The reset ports get no hold cells:
rst_cfg_n reaches the first stage of its synchronizer through one buffer
and one inverter, and keeps 120.7 ps of the 1,000 ps bound at the slow
corner in the flow's table (runs/reset_paths.rst). The worst hold item is
in the shift paths of the ALU (u_salu.u_first_sum.result[15] to
u_salu.t_pass[3][16]/SI). The bench's MERGE rates of the release build's
record run (test fp32 with merge_rate) equal the candidate's: 1.0000 for
every table at 10, 20 and 30 cycles of read latency, 1.0000 for the empty
stretches at 37, and 0.9846 to 0.9923 for the skewed tables at 37.

.. image:: abacot_smt_routed.png
   :width: 480

5. Refused by CI
================

CI ran ``make test`` on a clean clone of the commit that held the candidate
build's documents and refused it in two of the project's own checks:

::

    equiv: reference x Const in abacot_smt
    equiv: the RTL leaves values undefined (see build/equiv/synth/in/findings.txt)
    FAIL utilization: 59.67 % of a 36044.6 um2 core (start 52.0 %)
         59.67 % is outside 51.0 to 58.0 %

The reference of the equivalence job held selects with an undefined
default for five new registers of the reader (the next-run slot's two
flags and each way's table position), whose if-else chains have exclusive
conditions. Commit 138343f writes them as expressions of the same function,
and the reference of the reader then names no undefined value. The
floorplan check compared the placed utilization with the 52% that sized
release 1.0's core, while release 1.1's netlist fills 57.2% of that frozen
core before placement. Commit 996be6d takes the start from the floorplan
report of the candidate build. The RTL change gives another netlist, so the
candidate is not release 1.1; the release build's record replaced its
figures in runs/signoff.csv.

6. Not run or left open
=======================

The timing models were not compared with the tile again (the comparison of
integration notes section 11.3 is release 1.0's). The flow constraint on
scan_en into the clock gates that would remove the cause of the idle rise
was tried on a layout of its own and is not in this release.
