..
   ============================================================================
   area_recovery.rst
   Registers with fixed bits removed outside the readers and sorter
   ============================================================================

=====================================
Run record: fixed register bits
=====================================

1. Result
=========

Synthesis keeps every register, so that sign-off's RTL check can pair them,
and therefore also keeps registers whose value is fixed by the logic in
front of them. A synthesis of the main branch's RTL without the keep policy
(a trial outside the repository) removed 415 such flops. Outside the MERGE
readers and the sorter they lie in the FP32 multipliers and adders, the
writer and the read arbiter, and the RTL of those units now declares only
the bits that can change. The tile synthesizes to 94,624 logic cells and
29,930 flops at commit 6c4a4c7, against 95,737 and 30,288 at commit
24fbb10, which leaves 1,376 cells below the sign-off size limit of 96,000.
No function was removed, and the keep policy is unchanged. The tile
testbench gives the same logs as before. The layout stopped in global
routing with 4 gcell edges more than the flow accepts (section 6).

2. Commands
===========

Every tile figure is from ``make synth SYNTH_THREADS=3``. On commit
24fbb10 the netlist at 3 threads is the same file as at the configured 4
(95,737 logic cells). Unit figures are from ``make synth-unit SYNTH_UNIT=NAME``,
which synthesizes the unit alone with free inputs. Flops by unit are the
registers of the tile netlist counted by the first level of their names.

The checks are listed in the following table with the commit that each
ran on.

=======================================  ====================================
Check                                    Result
=======================================  ====================================
``make build/equiv/synth/passed``        proved equal (6c4a4c7)
``make build/equiv/placed/passed``       proved equal (6c4a4c7)
fp32, ppgen and salu unit benches        pass (bdc9338, 8492ae0)
``make -C tb/unit/mwriter run``          seeds 1 to 4 pass, seed 1 figures
                                         equal to 24fbb10 (245f5fa)
``make -C tb/unit/mreader run``          seeds 1 to 4 pass (6c4a4c7)
``make -C tb/unit/mreader merge``        fails as on 24fbb10, logs equal
                                         (6c4a4c7)
``make units``                           see section 6
``make reset-x``                         pass, bad case refused (6c4a4c7)
``signoff run ... --only bench -j 3``    16 of 17 items pass, kinds run
                                         open as listed (6c4a4c7)
``signoff run ... --only size,rtl,``     all three pass, on the placed
``structure -j 3``                       netlist (6c4a4c7, section 6)
=======================================  ====================================

The twelve bench logs of sign-off's bench check equal those of commit
24fbb10 line by line, apart from the simulator's run times, so the kinds
run keeps its figures (50 of 96 MERGE tables below the bar, 0.2518 at
worst).

3. Causes and fixes
===================

3.1 FP32 multiplier
-------------------

Every operand reaching the partial products has its hidden bit set, so
the six rows that stage 1 registers (``rows_1``) have fixed bits. Of their
288 bits, 108 are always clear and bit 46 of row 2 is always set. The
fixed bits were found by a model of the reduction in Python over 50,000
random mantissa pairs and 625 pairs of zero, all-ones and single-bit
mantissas, and they are exactly the 109 bits that the trial removed. The rows are now six registers over their live ranges (row 0 bits
37 to 0, row 1 32 to 5, row 2 45 to 10, row 3 43 to 15, row 4 44 to 21,
row 5 46 to 23), padded with constants in stage 2. The exponent candidates
``exp_plus_1_2`` and ``exp_plus_2_2`` differ from ``exp_2`` by 1 and 2, so
their lowest bits (one and two) are taken from ``exp_2``. Each of the two
multipliers (``u_salu.u_product``, ``u_ppgen.u_mul``) loses 112 flops.

3.2 FP32 adder
--------------

The exponent candidates are built from an 8-bit exponent in 10 bits. Bit
9 of ``exp_plus_1_2`` and ``exp_plus_2_2`` is always clear, bit 9 of
``exp_minus_1_2`` repeats its bit 8, bit 0 of the three and bit 1 of
``exp_plus_2_2`` follow from ``exp_2``, and bit 1 of ``exp_minus_1_2`` is
the complement of bit 1 of ``exp_plus_1_2``. Each of the four adders
(``u_salu.u_sum``, ``u_first_sum``, ``u_second_sum``, ``u_ppgen.u_add``)
loses 8 flops.

3.3 Writer
----------

Strobes of every source cover whole 32-bit words (lanes of 64 bits for
output and inbox beats, of 32 bits for table beats), so ``m_axi_wstrb`` is
held as eight word strobes. Write addresses are beat aligned, bursts are
at most 16 beats and the three write IDs are 0 to 2 (interface datasheet,
section 2.3), so the address,
length and ID registers keep bits 39 to 5, 3 to 0 and 1 to 0. A block
starts within its first beat, so ``block_first`` and the block queue keep
the word (2 bits). ``burst_len`` is at most ``burst_cap`` (16) and keeps
5 bits. The trial found only bits 7 and 6 of ``m_axi_awlen`` fixed, as
copies of bit 5. Bits 5 and 4 are clear as well, because ``burst_len`` is
never 0 at a start and never above 16, a bound that no single register
bit shows. ``out_left`` (at most 15) keeps 4 bits on the same ground. The
writer loses 60 flops.

3.4 Read arbiter
----------------

The readers request 32-byte aligned bursts of at most 16 beats
(specification, section 4.4, and interface datasheet, section 2.2), and
their IDs are 0 and 1. The
port and spare request registers keep address bits 39 to 5, length bits 3
to 0 and ID bit 0. The arbiter loses 24 flops. The readers' own
``ar_addr[4:0]`` and ``ar_len[7:4]`` (9 flops in each reader) then have no
load, and synthesis drops them, although the readers' RTL still declares
them.

3.5 Constant outputs
--------------------

The tile's ports that the fixed bits drive are now tied, as listed in the
following table, and each is named in sign-off's structure allowances with
its reason.

==================  ==================
Port bits           Value
==================  ==================
m_axi_awid[3:2]     0
m_axi_awaddr[4:0]   0
m_axi_awlen[7:4]    0
m_axi_arid[3:1]     0
m_axi_araddr[4:0]   0
m_axi_arlen[7:4]    0
==================  ==================

4. Cells before and after
=========================

The tile's counts after each commit are listed in the following table.

=========  ===========================  ===========  =======  ======
Commit     Change                       Logic cells  Change   Flops
=========  ===========================  ===========  =======  ======
24fbb10    start                        95,737                30,288
bdc9338    FP32 multiplier              94,862       -875     30,064
8492ae0    FP32 adder                   94,739       -123     30,032
245f5fa    Writer                       94,567       -172     29,972
6c4a4c7    Read arbiter                 94,624       +57      29,930
=========  ===========================  ===========  =======  ======

The arbiter's commit removes 24 flops, their selects and 18 readers'
flops, yet the tile count rises by 57. Synthesis restructures logic around
its critical path, which runs in the readers, and the count moves by more
than 150 cells between builds of near equal RTL (specification, section
3). The unit alone falls by 78 cells.

The counts of each changed unit synthesized alone are listed in the
following table.

============  ============  ===========  ============  ===========
Unit          Cells before  Cells after  Flops before  Flops after
============  ============  ===========  ============  ===========
fp32_mul      4,230         3,682        397           285
fp32_add      1,413         1,408        206           198
salu          11,624        10,999       2,275         2,139
ppgen         11,174        10,565       3,216         3,096
mwriter       8,664         8,393        2,442         2,382
axi_rd_arb    921           843          371           347
============  ============  ===========  ============  ===========

The flops of each unit in the tile netlist are listed in the following
table.

==============  ======  ======
Instance        Before  After
==============  ======  ======
u_salu          2,275   2,139
u_ppgen         3,216   3,096
u_mwriter       2,442   2,382
u_axi_rd_arb    371     347
u_mreader_a     6,349   6,340
u_mreader_b     6,255   6,246
==============  ======  ======

5. Registers left
=================

``m_axi_rready`` and the writer's ``m_axi_bready`` are set together one
cycle out of core reset, on the same clock, so the trial joined them.
Joining them in the RTL makes the arbiter's ``m_axi_rready`` an input fed
from the writer, which the reader and merge unit benches leave undriven
(the reader bench failed with "read data not accepted after reset"). The
flop stays, at a cost of one cell.

The trial's list also names ``u_mwriter.u_inbox.resp_wr`` and
``resp_rd``. Both registers are in both netlists, mapped once with and
once without an enable, so nothing is to be removed there.

The readers' and the sorter's registers of the trial were not touched,
and the readers' ``ar_addr[4:0]`` and ``ar_len[7:4]`` stay declared in
their RTL (section 3.4).

6. Layout and what was not checked
==================================

``make build/final/abacot_smt.def`` on commit 6c4a4c7 placed the tile and
built its clock trees, and then stopped in global routing with 44 gcell
edges over capacity, where the flow accepts 40 (main branch's layout: 5)::

    global_route: 44 gcell edges overflow in build/place/reports/11_congestion.rpt

Of the 44 edges, 42 lie on the line x = 131.67 um between y = 32 and 64
um, all horizontal. That is the west edge of the ALU's region, which the
floorplan sizes from the ALU's cells at a density of 0.60, so the region
shrank with the ALU (on the main branch's netlist it spans 49.4 um from x
= 130.8 um). ``make global-route`` on the netlist of commit 24fbb10 left 5
edges, as the main branch's layout record gives.

The routing settings were not changed, so the tile has no routed layout
at this commit, and its timing, drop and sign-off's layout groups were not
judged. Sign-off's size, structure and RTL checks read the final DEF, and
were run with the placed DEF copied to that path. The size check counts
94,755 cells with buffers and ties. The structure check matched all 43
listed constant outputs. The RTL check proved 538 of 538 outputs and
29,909 of 29,931 registers' next states, and the other 22 (the parity
and syndrome checks and the fetch registers of ``u_netif.u_net``) showed
no difference in 64 random runs of 20,000 cycles. It took 745 s.

``make units`` passes 8 of 9 benches. The merge bench fails as on commit
24fbb10, with equal logs. The bad case of ``make equiv`` was not run.
