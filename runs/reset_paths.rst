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
does. Shift mode still checks hold at the same D pins, because the
library's hold arc on D has no scan_en condition, so the flow keeps that
check for repair. In the flow, rst_cfg_n's minimum input delay is raised
by the 20 ps of clk_cfg lag that shift mode does not have, and every reset
port gives up 10 ps of hold margin.

3. Runs
=======

Each run is ``make final`` at the flow's eight threads in a fresh build
of the branch, then ``signoff run signoff/abacot_smt.toml --only
slack,electrical --out build/so_slack -j 4``. Flow figures are from
reports/13_eco_timing.rpt, and sign-off figures from its report.json and
timing reports. The flow has no typical corner.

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
=============  =========  =========  ===========  ===========  ===========  =========

The release figures of the flow are the new tables run on the release
database and its SPEF. The cells between each reset port and its first
stage are listed in the following table. Names that begin with hold come
from hold repair, and an input buffer given as a delay cell was resized by
it.

==========  ===============================  ================================
Port        Release 1.0                      Run 2
==========  ===============================  ================================
rst_cfg_n   hold27286 HB1xp67, input9555     input9555 HB2xp67,
            BUFx4, hold32180 HB2xp67         hold26820 HB1xp67
rst_core_n  hold28322, hold28049 BUFx3,      hold27759, hold27484 BUFx3,
            hold29404 to 29406 BUFx2         hold28870 to 28873 BUFx2
rst_net_n   input9557 HB1xp67, hold28893,    input9557 HB1xp67, hold28212
            hold31358 HB1xp67                HB2xp67, hold29636 BUFx2
==========  ===============================  ================================

Run 1 had no hold cells on the reset ports, and its bound kept 145.6 ps,
which is what the tile gives without padding.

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

4. Open
=======

The bound keeps 1.2 ps at SS after the fix, less than in release 1.0.
The shift hold of the reset ports needs up to 24 ps at FF (run 1), but
repair left 30.6 to 37.4 ps of shift hold at FF on run 2 (sta on the
final netlist and the flow's SPEF, shift mode), and the delay cells it
used are about 2.7 times slower at SS than at FF. The flow also read this path
8.6 ps better than sign-off. A lasting margin needs the first stages
clocked no later than the mean arrival, or hold repair kept off the
reset ports until the extracted ECO stage.

The ECO stage judges slack against 0 ps, so a path that the flow reads a
few ps better than sign-off, as here, can still pass it.

Not run on either layout: the whole sign-off (its clocks, constrained,
exceptions and record checks), the views, the scan shift on the routed
netlist and the power check. The early sign-off on the placed DEF of
run 2 passed lock, placement, exceptions, constrained and sdc (12
exceptions, 266 excepted endpoints, where runs/signoff.csv holds 11 and
263). The record of release 1.0 therefore no longer matches those two
figures and setup_slack_ns.
