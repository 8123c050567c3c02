..
   ============================================================================
   gated_idle.rst
   Reader and sorter clocks in the idle window
   ============================================================================

==================================================
Run record: reader and sorter clocks while idle
==================================================

1. Result
=========

Both readers and the sorter sit behind unit gates that close while the
descriptor queue is empty and the tile is idle (specification, section 9).
``make gated-idle POWER_STAGE=final`` held every clocked cell of
u_mreader_a, u_mreader_b and u_msort to that rule in the idle run of the
routed tile of commit c52368e, which has the same design files as the main
branch. No clock pin toggled in the 3,000 ns window, and the queue count
held. The figures are listed in the following table.

==============  ==========  ===================  ============
Unit            Flops       Other clocked cells  Clocked
==============  ==========  ===================  ============
u_mreader_a     6,353       1 clock gate         0
u_mreader_b     6,199       1 clock gate         0
u_msort         5,534       1 clock gate,        0
                            6 macros
Total           18,086      9                    0
==============  ==========  ===================  ============

The flops form 727 registers, named as the netlist names them without bit
and cell suffix. Of these, 101 registers with 8,550 flops, all in the two
readers, have names that the flops of release 1.1's routed netlist
(commit 9610d5d) lack, so they were added or renamed since that release.
That comparison was made once by hand from both netlists, and it is not
part of the check. The sorter has no register of a new name.

2. Check
========

The idle power run already writes the activity of its window for every pin
of the flat netlist (``make idle-power``), so the check reads that file and
needs no simulation of its own. scripts/check_gated_idle.py takes the
clock pins from the Liberty files: the clocked_on pin of a flop, the enable
of a latch, the clock pin of a clock gate and every pin marked as a clock
on a macro. A cell belongs to a unit when its instance name starts with the
unit's name, which holds because synthesis keeps the register names. A
clock pin fails when it toggles, is unknown for any part of the window, or
has no activity. The check also requires the three flops of the queue count
(u_regblk.u_queue.count) to hold their outputs through the window. The
idle run opens the window only once STATUS reads an empty queue and an idle
tile, so a count that holds is zero throughout.

The check exits 1 on a clock pin that toggles, a queue count that moves or
a unit without flops, and 2 on a missing or unreadable file, a line of the
activity file that it can't parse, a cell that no library describes, or an
allow list entry that names no instance. Instances that must run while idle
would be listed with their reasons in scripts/gated_idle_allow.txt. The
list is empty, because no reader or sorter register needs the clock while
idle.

3. Bad case
===========

tests/cases/gated_idle_free_clock.py writes a copy of the netlist in which
the CLK pin of u_mreader_a.park_full, a register added since release 1.1,
takes the clock input of u_rda_gate instead of its gated leaf::

    gated_idle_free_clock: u_mreader_a.park_full$_DFF_P_ moved from clknet_leaf_77__030437_ to clknet_leaf_1_clk_core, the clock input of u_rda_gate.u_icg

The make target reruns the idle window on that copy in the simulator (5 s)
and must see the check fail on that flop alone. It did::

    check_gated_idle: 18086 flops, 0 latches, 3 clock gates and 6 macros checked, 1 clocked in the window, 0 of them allowed
    FAIL u_mreader_a.park_full$_DFF_P_ (flop SDFHx1_ASAP7_75t_L) CLK 4800 toggles
    FAIL

The count is two edges in each of the 2,400 core cycles of the window. The
target also failed as it should when that flop was put on a scratch allow
list, since the bad case then passed. Further inputs were given by hand,
with the following results.

====================================  ====  ==================================
Input                                 Exit  Reported
====================================  ====  ==================================
Routed tile, idle activity            0     18,086 flops, 0 clocked
Bad case, idle activity               1     park_full, 4,800 toggles
Workload activity as the idle one     1     17,977 clocked cells, queue
                                            count bit 0 moved
Missing activity file                 2     cannot read
Activity with one line replaced       2     unparsed line
Unit name that matches no instance    1     u_mreader has no flops
====================================  ====  ==================================

4. Hook
=======

``make gated-idle`` checks the netlist and activity of the power stage
(POWER_STAGE, the placed netlist by default), and ``make own-final`` runs it
with POWER_STAGE=final after the idle power check. On the copied main
build the target took 52 s at two cores from an empty build/gated_idle,
most of it reading the cell libraries twice. ``make own-final THREADS=2``
then passed on the same build in 448 s, with its scan shift run again and
the idle power and gated-idle results current. The table of every checked
register and its clocked bits is written to build/gated_idle/registers.txt.

5. Not checked
==============

- One idle window of 3 µs was checked, with seed 1 and clk_cfg phase 1,
  in a zero-delay run. Glitches on gated clocks can't be seen there.
- The check judges the netlist. A register added to the RTL in another
  branch is checked once that branch's build has run its idle power run.
- The placed stage (the default POWER_STAGE) was not run, and the target
  is not part of ``make test``.
- Inner clock gates that synthesis inferred carry generic names and are
  not counted with a unit, but every flop below them is checked.
- Unit membership rests on instance names. All 29,820 flops of the routed
  netlist carry a unit's name or a spare cell's, which was seen by hand,
  but a flop renamed by a later tool would drop out of the count without a
  failure.
