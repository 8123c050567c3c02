..
   ============================================================================
   reset_paths.rst
   Reset ports against their bound, flow and sign-off
   ============================================================================

=========================================
Run record: reset ports against the bound
=========================================

1. Cause
========

On the release 1.0 layout the flow's tables read +62.6 ps of setup on
clk_core at the slow corner, while sign-off's worst setup item read
+6.2 ps. That item is in the path group "path delay", from rst_cfg_n to
u_rst_cfg.stage[0] against the 1,000 ps bound that the specification puts
on asynchronous inputs. The flow's tables listed each clock's path group
only, so no stage showed it.

The bound counts from the port's input delay, which starts at the mean
clock arrival at the registers (388 ps at SS) and adds the 375 ps budget,
so about 200 ps are left inside the tile. Hold repair had spent most of
them on delay cells at the reset ports. Each reset port reaches the D pin
of the first flop of its reset_sync, which has no asynchronous clear, and
its hold check there counted from the same mean arrival with a minimum
input delay of 0.

2. Fix
======

The flow's timing tables now list every path group that sign-off judges
(each clock's, "path delay", "gated clock" and "asynchronous") at the slow
and the fast corner, for setup and hold, with scan_en free and at 0, in
the report of every stage from placement on. The ECO stage fails where
any group at either corner misses the setup margin (0 ps) or zero hold,
and keeps the layout as 13_eco_missed.odb. ``make check-slack-case``
shows the judgement failing on tests/cases/slack_tight_reset_bound.sdc,
which cuts the reset bound to 800 ps.

In func mode the hold check of each reset port at the first stage of its
synchronizer is cut. The stage samples an edge that may come at any time,
and a hold miss there moves the release by one cycle, as a setup miss
does. Shift mode still checked hold at the same D pins, because the
library's hold arc on D has no scan_en condition. In the first round the
flow therefore kept that check for repair. rst_cfg_n's minimum input
delay was raised in the flow by the 20 ps of clk_cfg lag that shift mode
does not have, and every reset port gave up 10 ps of hold margin.

In the second round shift mode sets the three reset ports to 1 by case
analysis. The scan protocol holds the resets inactive through shift, every
first stage takes SI while scan_en is high, and no flop has an
asynchronous clear, so the ports carry no function in shift. The ports
keep their budgets in the SDC of both modes. The flow now cuts the hold
check at the first stage's D pin as func mode does, and drops the
padding.

3. Runs
=======

Each run is ``make final`` at the flow's eight threads in a build of the
branch, then ``signoff run signoff/abacot_smt.toml --only
slack,electrical --out build/so_slack -j 4`` (build/so_slack2 for run
3). Flow figures are from reports/13_eco_timing.rpt, and sign-off
figures from its report.json and timing reports. The flow has no typical
corner.

- Run 1 (commit a634348): hold cut in func mode and in the flow. The
  SDC changed the synthesized netlist (87,674 cells against 87,518), so
  the layout is another draw. Sign-off failed hold/shift at every corner
  on the reset ports::

      FAIL  slack        33 of 36 items passed, 943 s
              fail hold/shift/SS: -0.032309 ns (at least 0), rst_core_n to u_rst_core.stage[0]$_DFF_P_/D; 2 of 58988 endpoints miss, by 0.0489 ns in all
              fail hold/shift/TT: -0.02476 ns (at least 0), rst_core_n to u_rst_core.stage[0]$_DFF_P_/D; 2 of 58988 endpoints miss, by 0.03386 ns in all
              fail hold/shift/FF: -0.023626 ns (at least 0), rst_core_n to u_rst_core.stage[0]$_DFF_P_/D; 3 of 58988 endpoints miss, by 0.03231 ns in all

- Run 2 (commit 004cc39, comments of the SDC edited after the run):
  exception in func mode alone, flow padded for shift. Synthesis gave the
  release 1.0 netlist again (same md5). The ECO stage printed
  ``13_eco: every judged group meets setup 0 ps and hold 0 ps at slow and
  fast``, and sign-off ended::

      PASS  electrical   13 of 13 items passed, 944 s
      PASS  slack        36 of 36 items passed, 947 s
      figures: period_ns=1.25 setup_slack_ns=0.001197 hold_slack_ns=0.007088

- Run 3 (commit babd307): reset ports at 1 in shift mode, hold cut in
  func mode and in the flow, no padding. The flow reads the same SDC as
  in run 1, so synthesis gave run 1's netlist again (87,674 cells) and the
  layout is run 1's draw, with every line of the ECO stage's timing and
  cell reports equal to run 1's. The ECO stage printed ``13_eco: every
  judged group meets setup 0 ps and hold 0 ps at slow and fast``, and
  sign-off ended::

      PASS  electrical   13 of 13 items passed, 1108 s
      PASS  slack        36 of 36 items passed, 1113 s
      figures: period_ns=1.25 setup_slack_ns=0.052833 hold_slack_ns=0.007135

The worst slack of the "path delay" group is listed in the following
table, in ps. The group has no hold paths in any run, because the
constraints set no minimum delay, and the reset ports' hold is timed in
their clocks' groups.

=============  =========  =========  ===========  ===========  ===========  =========
Run            Flow slow  Flow fast  Sign-off SS  Sign-off TT  Sign-off FF  Start
=============  =========  =========  ===========  ===========  ===========  =========
Release 1.0    7.4        294.7      6.2          189.9        291.0        rst_cfg_n
Run 1          147.3      344.7      145.6        273.1        339.2        rst_cfg_n
Run 2          9.8        296.1      1.2          187.4        290.2        rst_cfg_n
Run 3          147.3      344.7      145.6        273.1        339.2        rst_cfg_n
=============  =========  =========  ===========  ===========  ===========  =========

The release figures of the flow are the new tables run on the release
database and its SPEF. The cells between each reset port and its first
stage are listed in the following table. Names that begin with hold come
from hold repair, and an input buffer given as a delay cell was resized by
it.

==========  ===============================  ================================  ======================
Port        Release 1.0                      Run 2                             Run 3
==========  ===============================  ================================  ======================
rst_cfg_n   hold27286 HB1xp67, input9555     input9555 HB2xp67,                input15930 BUFx12f
            BUFx4, hold32180 HB2xp67         hold26820 HB1xp67
rst_core_n  hold28322, hold28049 BUFx3,      hold27759, hold27484 BUFx3,       input15931 BUFx2
            hold29404 to 29406 BUFx2         hold28870 to 28873 BUFx2
rst_net_n   input9557 HB1xp67, hold28893,    input9557 HB1xp67, hold28212      input15932 HB1xp67
            hold31358 HB1xp67                HB2xp67, hold29636 BUFx2
==========  ===============================  ================================  ======================

Run 1 and run 3 have no hold cells on the reset ports, and their bound
keeps 145.6 ps, which is what the tile gives without padding. Each port
then reaches its first stage through its input buffer and one inverter.
The input buffer of rst_net_n is a BUFx2 in the placed netlist and an
HB1xp67 in the routed one. Which repair step resized it was not traced.

Sign-off's worst slack of each clock's group in func mode is listed in the
following table, in ps, for setup at SS and TT and for hold at FF, the
worst corner of each. Run 3's figures equal run 1's, which failed only on
the shift hold of the reset ports.

=============  =========  ========  ========  ========  ========  ========  ========  ========  ========
Run            Setup SS   Setup SS  Setup SS  Setup TT  Setup TT  Setup TT  Hold FF   Hold FF   Hold FF
               clk_core   clk_cfg   clk_net   clk_core  clk_cfg   clk_net   clk_core  clk_cfg   clk_net
=============  =========  ========  ========  ========  ========  ========  ========  ========  ========
Release 1.0    100.4      402.7     110.8     299.3     671.2     232.8     7.6       7.5       7.0
Run 1          52.8       469.1     119.9     302.6     713.7     229.6     7.1       9.2       8.1
Run 2          103.6      520.4     91.3      304.5     749.7     214.0     7.1       8.7       8.2
Run 3          52.8       469.1     119.9     302.6     713.7     229.6     7.1       9.2       8.1
=============  =========  ========  ========  ========  ========  ========  ========  ========  ========

Run 3 moves the worst setup item from the reset bound to clk_core, from
rst_cfg_n (1.2 ps) to the path from u_regblk.inbox_reg[4] to
u_mwriter.u_inbox.beat_addr[26] (52.8 ps at SS). clk_core keeps about 50
ps less at SS than in release 1.0 and run 2, because the netlist and the
layout are another draw. In shift mode every clock's group keeps at
least 7.1 ps of hold at every corner in run 3, where run 1 missed by up
to 32.3 ps at SS on the reset ports.

The flow's table after the ECO stage of run 2 (setup, scan_en free)::

    group          corner   WNS (ps)     TNS (ps)  failing % period
    clk_core       slow         52.7          0.0        0      4.2
    clk_cfg        slow         88.9          0.0        0      3.6
    clk_net        slow         33.2          0.0        0      3.3
    asynchronous   slow     no paths
    path delay     slow          9.8          0.0        0        -
    gated clock    slow     no paths
    every group    slow          9.8
    clk_core       fast        293.8          0.0        0     23.5
    clk_cfg        fast        314.5          0.0        0     12.6
    clk_net        fast        260.7          0.0        0     26.1
    asynchronous   fast     no paths
    path delay     fast        296.1          0.0        0        -
    gated clock    fast     no paths
    every group    fast        260.7

The same table of run 3, equal to run 1's::

    group          corner   WNS (ps)     TNS (ps)  failing % period
    clk_core       slow         19.2          0.0        0      1.5
    clk_cfg        slow         54.5          0.0        0      2.2
    clk_net        slow         53.4          0.0        0      5.3
    asynchronous   slow     no paths
    path delay     slow        147.3          0.0        0        -
    gated clock    slow     no paths
    every group    slow         19.2
    clk_core       fast        279.7          0.0        0     22.4
    clk_cfg        fast        291.1          0.0        0     11.6
    clk_net        fast        258.5          0.0        0     25.9
    asynchronous   fast     no paths
    path delay     fast        344.7          0.0        0        -
    gated clock    fast     no paths
    every group    fast        258.5

The flow reads clk_core at the slow corner 33.6 ps below sign-off on run
3 (19.2 against 52.8 ps), with scan_en free and at 0 alike. The cause of
that difference was not traced.

The project's checks of the constraints and of the judgement ran on the
build of run 2 (``make check-constraints``, then ``make
check-slack-case``, which synthesized again after the comment edit and
gave the same netlist)::

    constraints: func: PASS slacks: all 1426 lines equal to build/check/constraints/func/project.txt
    constraints: shift: PASS slacks: all 1381 lines equal to build/check/constraints/shift/project.txt
    constraints: tests/cases/constraints_bad_budget.sed refused as expected
    check-slack-case: bad case: FAIL scan_en free setup slow path delay: -190.2 ps, under 0.0
    check-slack-case: bad case: FAIL scan_en at 0 setup slow path delay: -190.2 ps, under 0.0
    check-slack-case: tests/cases/slack_tight_reset_bound.sdc refused as expected

Before the layout of run 3, the early sign-off ran with the new
constraints on the placed DEF of run 2 (``signoff run
signoff/abacot_smt.toml --early build/place/abacot_smt_placed.def -j 4
--out build/so_early2``). It accepted the constant on the reset ports in
shift mode, with one note::

    PASS  exceptions   3 of 3 items passed, 243 s
    PASS  constrained  19 of 19 items passed, 243 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_net_n
    PASS  sdc          24 of 24 items passed, 244 s
    figures: timed_endpoints=1.1913e+05 exceptions=13 excepted_endpoints=266 max_delays_ns=1

Its constrained item "0 resets or [[inserted]] enables keep one value in
every mode" passed, because the resets are free in func mode. The
project's check of the constraints ran on the build of run 3 (``make
check-constraints LAYOUT_THREADS=4``)::

    constraints: func: PASS slacks: all 1426 lines equal to build/check/constraints/func/project.txt
    constraints: shift: PASS slacks: all 1381 lines equal to build/check/constraints/shift/project.txt
    constraints: tests/cases/constraints_bad_budget.sed refused as expected

In the shift mode list of that check, the three reset ports read a setup
slack of -3382.78 ps (rst_cfg_n, rst_core_n) and -3168.18 ps (rst_net_n)
and a hold slack of 187.2 and 77.07 ps. Sign-off's shift reports of run
3 list no path from these ports and its shift items pass, so the figures
are read as the timer's port properties under the constant and not as
misses. This was not traced further. The
check compares the figures of two SDCs and does not judge them.

4. Open
=======

Run 3 keeps 145.6 ps of the reset bound at SS, against 6.2 ps in release
1.0 and 1.2 ps in run 2, and sign-off's worst setup of the tile rises
from 1.2 to 52.8 ps. The cost is the clk_core group at SS, which keeps
52.8 ps against 103.6 ps in run 2, on a netlist and layout that differ
from release 1.0's.

The budgets of the reset ports are now timed in neither mode. In func
mode the bound replaces their setup check, and in shift mode the constant
removes it, which the early sign-off notes. Before this change shift mode
timed them against 30% of 10 ns.

The exception rests on the tester holding the three resets high through
shift and capture, which the integration notes now state. No simulation
run here checks it. The scan shift on the routed netlist was not run on
run 3, and capture is not simulated.

The ECO stage judges slack against 0 ps, so a path that the flow reads a
few ps better than sign-off can still pass it. On run 3 the flow read the
reset bound 1.7 ps better than sign-off at the slow corner.

Not run on any layout: the whole sign-off (its clocks, crossings,
constrained, exceptions and record checks on the routed design), the
views, the scan shift on the routed netlist, the power check and ``make
check-slack-case`` on the new constraints. The early sign-off of run 3's
constraints counts 13 exceptions and 266 excepted endpoints, where
runs/signoff.csv holds 11 and 263, so the record of release 1.0 no longer
matches those two figures and setup_slack_ns.

The first round (run 2) is kept above. Its bound kept 1.2 ps at SS, less
than in release 1.0. The shift hold of the reset ports needed up to 24 ps
at FF (run 1), but repair left 30.6 to 37.4 ps of shift hold at FF on run
2 (sta on the final netlist and the flow's SPEF, shift mode), and the
delay cells it used are about 2.7 times slower at SS than at FF. The flow
also read that path 8.6 ps better than sign-off.
