..
   ============================================================================
   design_review.rst
   Review findings on the plan and their fixes
   ============================================================================

========================
abacot-smt design review
========================

1. Scope
========

The plan of the tile was reviewed against the requirements before any design
work. Each finding came with a concrete case, worked step by step through
the plan, that shows the fault. The plan was changed for every finding, no
finding was set aside, and no requirement was eased. The changed plan was
reviewed again in the same way, and the cases of that second review (S1 to
S5) held as well, so the plan carries their fixes too. A later change to the
architecture gets the same review.

The RTL refined several fixes, and the fix column gives them as built. The
design itself is described in the abacot-smt specification.

2. Findings
===========

The findings are listed in the following table. The last column names the
testbench run or flow run that must show the fix. Testbench runs are named
by their +test value, as in the testbench's own README. The flow runs are the
first synthesis, the placement run at 12 ways with its floorplan check, the
static IR estimate of that run, and the routed tile with its full sign-off
run, whose figures the README's targets table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A leaf was refilled only when its way was popped. At the start of a
       descriptor nothing has been popped, so no read is ever issued, and a
       way whose window is empty at its last pop drops out of the array. The
       sorter hangs or loses a run.
     - A leaf is refilled whenever it has room and its window holds data, the
       popped way first. A way whose next element has not arrived stands in
       the array as a hole, a lower bound of that element, so it never drops
       out and holds back only the elements that could depend on it.
     - groups (runs of one element, runs of exactly 21 products, one way
       holding every smallest key)
   * - R2
     - high
     - With runs of 32 and the generator one group ahead, way 15 ends its run
       at cycle 31 while its next run lands at cycle 480. The array stalls
       (0.53 elements a cycle) or inserts placeholders (0.985).
     - Generator runs are cut at 21, so three runs fit a 64-entry window, and
       the MULTIPLY start gate opens only once the generator has reached
       group 2, which keeps it two groups ahead.
     - workload (FIGURE sorter_in_per_cycle and sorter_out_per_cycle at
       1.0), groups (skewed MULTIPLY keys)
   * - R3
     - high
     - The sorter loop took 22 LVT levels (46 ps each at the slow corner,
       78 ps clock-to-output, 25 ps setup), leaving about 8 ps for wire,
       and its 16-to-1 leaf-head select crossed 40 µm twice. SLVT within the
       32% limit could not recover it.
     - The next element is chosen from two registered candidates, which
       brings the loop to about 16 levels. FP32 add has three stages. Flops
       are LVT, and SLVT is budgeted at about 15%.
     - placement run (slow-corner timing after placement), first synthesis
       record (SLVT share 2.7% at 12 ways), sign-off slack of the routed
       tile (met in both modes at every corner) and the SLVT share of the
       routed netlist (4.8%)
   * - R4
     - high
     - A bank of eight run-buffer macros put about 11 mW in each 40 µm bump
       cell, about 7% static drop with bumps fed at one point.
     - At most one macro pair in any bump cell, bumps fed at three points
       under their pads, IR analysed at the first floorplan.
     - floorplan check of the placement run (bump cells), IR estimate of the
       placement run with the queue grids (1.25% VDD, 2.04% VSS on the
       closing layout of commit 5225231), sign-off IR of the routed tile with
       the queue grids (1.18% VDD, 2.12% VSS at the receive queue macro, on
       the layout of commit 1b3cac7), as the abacot-smt specification,
       section 10.5, gives them
   * - R5
     - high
     - A core reset alone moved the transmit write pointer from 47 to 0,
       changing three Gray bits at once. The link side saw 91 entries and
       sent 81 stale packets. A cfg reset changed the node number under a
       running link.
     - Each queue is reset as a unit through both synchronized resets, and
       lost entries are counted. The link side copies the node number only
       while its synchronized link enable is low.
     - reset_core, reset_cfg and reset_net (each reset alone in mid-traffic,
       an access in the first cycle after it), remote (NODE copy of the link)
   * - R6
     - high
     - MERGE assumed runs of fixed length, but combining equal keys shortens
       them. A 15-element run read as 16 takes the next run's first key and
       breaks the order.
     - The writer records each run's start and length in a run table, and
       MERGE takes its runs from it.
     - remote (inbox sorted in two MERGE passes), random (chained MERGE)
   * - R7
     - high
     - A one-cycle core strobe fell between two clk_cfg edges and was lost,
       and a clk_cfg strobe was taken twice, depending on the phase after
       reset.
     - The core tracks the phase of clk_cfg, holds each event across a
       clk_cfg edge and takes each strobe once a clk_cfg cycle. Counters
       stay on clk_core.
     - reset_core, reset_cfg (a second reset released on the other phase),
       random with seeds 1 and 2 (both phases of clk_cfg)
   * - R8
     - medium
     - The 64-bit macro word had no room for a last-of-run flag, so the next
       group's first key left as part of the current group.
     - Each way keeps four run records in flops beside its macro, with the
       group tag and the end address of each run. They replace the per-entry
       run marks and the group parity of the first fix.
     - groups (short runs with several groups in one window)
   * - R9
     - medium
     - The received count matched the sent count while the last element was
       still in the receive queue, in an unfinished beat or in an unanswered
       write, so the following MERGE read stale memory.
     - A packet is counted at the write response of its inbox beat, a
       partial beat is written when the receive queue runs empty, drops are
       counted apart with the interrupt, and a descriptor that reads memory
       starts only after earlier write responses.
     - remote (loopback of 37 damaged packets, then the inbox sorted as soon
       as the counts match)
   * - R10
     - medium
     - Stalled readers held RREADY low. A memory controller that orders
       reads and writes then blocked the inbox writes, and two tiles sending
       to each other deadlocked.
     - A reader requests a burst only with buffer space reserved, so RREADY
       never waits on the units behind it.
     - errors (queue full with the transmit link stalled, inbox writes going
       on while the memory holds writes behind reads)
   * - R11
     - medium
     - The ALU released a key only when the next key arrived, so the last
       key of a descriptor was held back or combined with the next
       descriptor's first key.
     - Run and descriptor marks travel with the stream. The ALU releases at
       a mark and never combines across it, and the writer flushes.
     - kinds (equal keys across back-to-back descriptors), groups (equal
       keys across groups)
   * - R12
     - medium
     - The area added to 14,317 µm², not 13,500, so the outline started at
       55%. About 944 macro inputs need hold buffers for 50 ps of hold, and
       the cell count stands at 60,000 to 63,000, not 48,000.
     - The outline is sized from the synthesized netlist, hold buffers are
       counted with room at the pin edges, SORTER_WAYS is set to 12 at the
       first synthesis, and the planned size is corrected to the measured
       count.
     - first synthesis record (79,362 logic cells at 12 ways), floorplan
       check of the placement run (52.17% at the floorplan, 54.03% placed)
   * - R13
     - medium
     - The single-port staging carries one word a cycle, but output, inbox
       elements and row pointers together needed 1.31.
     - Only merged output uses the staging macros. Inbox elements and row
       pointers have 256-bit beats of flops and share the write channel by
       burst.
     - workload (MERGE while 200 packets arrive for the inbox, throughput
       figures unchanged)
   * - S1
     - high
     - An empty descriptor or a partly filled MULTIPLY group had no end
       mark. The tile could wait forever for a run that never comes, or sort
       the next group's elements into the current one.
     - Runs carry group tags, each source sends end tokens for its ways
       (one way, or all that it owns), and empty tokens carry the marks
       through the ALU to the writer.
     - kinds (empty inputs of every kind, a run table of empty runs, a last
       group of SORTER_WAYS + 5 runs followed by an ADD)
   * - S2
     - high
     - A short reset of one domain cleared one side of a network queue only,
       and old packets were sent again.
     - The queues use a reset handshake with acknowledgement through
       synchronizers, and both sides leave reset together.
     - reset_net (link resets of one clk_net cycle and of 3 ns with both
       queue pointers at 47, and in mid-traffic), reset_core
   * - S3
     - medium
     - Skew between the clk_core and clk_cfg pins was unconstrained, so the
       timed paths between the two clocks could fail on the chip.
     - Integration rule of at most 20 ps between the two pins, and the same
       20 ps added as inter-clock uncertainty (50 ps setup, 28 ps hold) on
       every path between them.
     - placement run (timed with the inter-clock uncertainty), sign-off
       slack of the routed tile in func mode at every corner (met)
   * - S4
     - high
     - After a core reset alone, queued descriptors could run on results
       that had never been written.
     - The register block discards the running and queued descriptors with
       ABORT and refuses pushes while the core is in reset.
     - reset_core (a MERGE queued behind the MULTIPLY, a refused push, a
       push in the first cycle out of reset)
   * - S5
     - medium
     - Two drops in back-to-back clk_net cycles could be missed when passed
       as toggles.
     - Drops are counted on clk_net and passed to the core as Gray-coded
       counts.
     - remote (drops in consecutive link cycles)

3. Review of the changes after freeze
=====================================

Three defects that the first layout left as known limits were fixed after
the RTL freeze: a sorter stall on empty runs in a MERGE run table, the
transmit side's replay at low router ready, and received packets lost
uncounted at a link reset. Each fix rests on a testbench run that failed on
the frozen RTL (groups with its empty-run tables, remote with its transmit
rates, reset_net with its link-reset sweep). The two changes of the
architecture (skip tokens in the sorter, and prefetching queue readers with
exact packet totals) were reviewed in the same way as the plan. The
reviewer saw only the requirements and the changed sections of the
specification and the interface datasheet, and worked concrete cases
through them. The findings are listed in the following table. Each was
decided by a unit testbench case on the RTL before any change, and the last
column names that case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - medium
     - Groups 11 to 13 empty on every way at 12 ways cost 105 to 116
       cycles without output at a read latency of 40 cycles, where the
       text claimed one cycle for each skip token. Groups 11 to 22 cost
       615 to 629.
     - Text only. A way reads one table entry at a time, so a stretch of n
       groups empty on every way costs up to n table reads. The
       specification states the cost in its throughput section and lists
       it as a known limit. The workload has no group empty on every way.
     - merge unit testbench, tables with groups empty on every way (limits
       162 and 648 cycles)
   * - C2
     - low
     - The refill rule read as if a skip record that reaches an empty
       window would never pass, and the array would hang.
     - Text only. The RTL passed the case on an even and an odd way. A
       closed skip record is a refill condition, and its flags travel in a
       two-stage register.
     - sorter unit testbench, skip into an empty window
   * - C3
     - low
     - A skip token that claimed a reader beat would lower the read
       latency that the twelve beats cover from 37 to 33 cycles.
     - Text only. No skip token claims a beat, checked on every table.
     - merge unit testbench, beat check on every empty-run table
   * - C4
     - low
     - With the first groups empty on every way, the first element left
       156 to 165 cycles after the start gate opened, where the text said
       one cycle.
     - Text only. The first element can follow the gate by up to four
       table reads.
     - merge unit testbench (limit 216 cycles)
   * - C5
     - low
     - The two changes carried different versions of the completion
       section and the known limits.
     - Merged into one text.
     - none (text)
   * - C6
     - high
     - A link reset of one link cycle, with the receive reader mid-queue,
       would let the core see its write pointer jump to zero and deliver
       stale entries.
     - Text only. The RTL held (all 21 entries delivered, none stale). A
       reset keeps the crossing pointers and counts, and only the reset
       exchange zeroes them.
     - network interface unit testbench, case C6, and a monitor in every
       phase that no side sees a crossing pointer jump
   * - C7
     - high
     - A packet taken, written or dropped at the reset edge would be
       counted twice or not at all.
     - Text only. The RTL held (30 one-cycle resets, totals exact). Every
       update at the reset edge takes effect.
     - network interface unit testbench, case C7
   * - C8
     - medium
     - Clearing the Gray drop counts at a link reset would add phantom
       drops, and the pending loss count had no defined start.
     - Text only. The RTL held. The text lists the registers that neither
       reset clears.
     - network interface unit testbench, case C8, also from a random and a
       four-state start
   * - C9
     - medium
     - A side released on seeing zero pointers would leave reset on a
       pointer that had wrapped to zero.
     - Text only. The RTL held. Each side releases on the other's
       acknowledge, never on pointer values.
     - network interface unit testbench, case C9
   * - C10
     - medium
     - The reader's restart after a queue reset read as if a lost entry
       could be sent again.
     - Text only. The RTL held. The reader starts from entry 0 of the
       emptied queue.
     - network interface unit testbench, case C10
   * - C11
     - high
     - The packets of an inbox beat that got a write error response were
       in no count, so the totals that software waits on never matched.
     - CNT_DROP_WRITE counts them and sets IRQ_STATUS.DROP. The receive
       total of the interface datasheet includes it.
     - writer and register block unit testbenches (inbox error case)
   * - C12
     - medium
     - With a core reset and a link reset overlapping, one packet accepted
       after the core reset was not counted (seed 4), and the link took
       packets in the sixth link cycle of a core reset (seed 5), against
       the stated bound of four.
     - Text. Counting after a core reset starts where the reset exchange
       ends, as the RTL does, and the bound is six link cycles, with its
       derivation.
     - network interface unit testbench, case C12, seeds 1 to 13
   * - C13
     - low
     - Software could not check the rule that no packet be in flight at
       CMD.CLEAR.
     - Text. CMD.CLEAR is written when no descriptor is running or queued
       on any tile and the totals match over all tiles.
     - network interface unit testbench, case C13
   * - C14
     - low
     - The order of the last loss step against the hold was not
       guaranteed across the synchronizers.
     - Text. The loss steps only have to reach the core before the link
       leaves the queue reset, which the RTL meets.
     - network interface unit testbench, case C14

The run records on the empty runs and on the network queues give the
failing lines of each case and the fixes of the RTL.

4. Open limits
==============

The design as built has the limits listed in the following table. The
abacot-smt specification, section 13, gives their causes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Limit
     - Effect
     - Handling
   * - MERGE input span includes the priming of the windows and the tail
     - 0.992 elements a cycle in, 1.0 out (workload run)
     - The output rate, which the targets name, is not affected.
   * - Groups empty on every way of a MERGE run table
     - A stretch of n such groups costs up to n table reads without output.
     - Stated in the specification. The workload has no such group.
   * - One way carrying nearly every element of a MERGE
     - The output rate falls to 0.88 at 10 cycles of read latency and to
       0.67 to 0.70 at 37 to 40 cycles, with or without skip tokens.
     - Found in the merge unit testbench. The cause is not found yet. A
       weakness to fix.

