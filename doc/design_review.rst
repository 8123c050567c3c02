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

4. Review of release 1.1
========================

Release 1.1 changed the MERGE refill of the readers and the sorter's groups
(the run table sweep, table entries taken from the read data, the next-run
slot and the second request register of the read arbiter). The changed
sections of the specification were reviewed in the same way as before,
against the requirements, with cases worked through the text. Each finding
was then measured in the merge unit testbench at fixed read latencies, and
the last column names that case. Rates are elements a cycle out of the
sorter at k = 12, from seed 1 of the testbench at commit 98023ad. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - high
     - The credit was sized for a read latency of 40 cycles and the twelve
       beats of a reader for about 37. A way streaming alone needs 12.75
       beats at 40 cycles, and the skewed tables merged at 0.849 to 0.858
       there.
     - 16 beats a reader (2,048 flops, behind the beat buffer's clock
       gate, 94,832 logic cells at commit 1b7c3a5 and 95,021 in the release
       build of commit 9610d5d). The skewed tables merge at 1.000 up to 30
       cycles, 0.981 to 0.989 at 37 and 0.962 to 0.977 at 40. The 64
       credits, fixed by the run-buffer macros, hold the knee at 30 cycles,
       which the specification now states as the sized latency. ADD with
       one operand carrying nearly every element merges at 1.000 up to 40.
       A table with every element on one way stays at 0.922 to 0.969
       because of its skip cells (D4).
     - merge unit testbench, skew, alone and add cases at 10 to 45 cycles.
       The skewed tables at 35 and 37 cycles and the alone tables are
       listed misses of the bar of 0.99.
   * - D2
     - medium
     - The knee of the skewed table was given as 25, 30 and 33 cycles,
       and the model did not explain the loss from 20 to 33 cycles.
     - One knee, 30 cycles, from runs at 25, 30, 33, 35, 37, 40 and 45.
       The loss of 0.001 to 0.002 at 10 and 20 cycles was a hole of a light
       way at the first change of group, because a way was primed by its
       first run of one element. A way with a short first run now also
       waits for its next entry, within 96 cycles, and the skewed tables
       lose no cycle up to 30.
     - merge unit testbench, rate cases
   * - D3
     - high
     - Short groups are bounded by each way's table-entry round trip and,
       for runs of one or two elements, by the one read port. Runs of 3 on
       every way were estimated at 0.88 at 37 cycles.
     - None, the change was not small. Measured 0.373 at 10 cycles to
       0.199 at 40 for runs of 1, 0.991 at 10 to 0.608 at 37 for runs of 3,
       below the estimate, and 1.000 for runs of 8. Stated as a known limit.
     - merge unit testbench, runs of 1, 2, 3, 4 and 8
   * - D4
     - high
     - Skip cells take output cycles. A run of 24 rotating over the ways
       was estimated at 0.83.
     - None, a change of the sorter is beyond this release. Measured 0.786
       at 10 cycles (230 skip tokens in 48 groups), falling to 0.364 at 40.
       Stated as a known limit.
     - merge unit testbench, rotating run of 24
   * - D5
     - medium
     - Groups empty on every way at the start delay the first element, and
       a stretch of about 57 groups or more in the middle stops the output.
     - None. Measured 16 to 69 cycles of extra delay for 3 to 8 groups at
       the start at 10 cycles and 61 to 148 at 40, and stops of 198 and 444
       cycles for 64 and 100 groups at 10 cycles, 769 and 1,447 at 40.
       Stated in the start gate and known-limit sections.
     - merge unit testbench, empty n at start, empty 64 and 100 in middle
   * - D6
     - medium
     - The credit and priming figures left out the read path, about 11
       entries to spare at 40 cycles and not 24, and a priming depth of 24
       against a loop of 51 cycles.
     - Text, then RTL. The credit loop is given as about L + 13 cycles.
       The depth of 24 did not suffice: the workload run's MERGE lost 32
       output cycles at its start, and the start gate now primes a way at
       48 entries. Sixteen beats hold the 64 elements of a way's credit.
     - none (text), the knee runs of D2
   * - D7
     - low
     - The group field of the loader streams contradicted the MERGE tag.
     - Text. The field counts the earlier groups that hold a run in a MERGE
       run table.
     - none (text)
   * - D8
     - low
     - The queue of table and sweep requests (8 entries) and the beats owed
       ahead (13) did not follow from the reasons given.
     - Text. Seven entries are needed at k = 12 and the eighth is spare, 10
       and 12 entries at k = 16 and 20. A request that shares its first
       beat holds one beat more until its commit, so 17 beats are owed at
       most with 16 beats. Both maxima are reached.
     - merge unit testbench, FIGURE merge_queue
   * - D9
     - low
     - A MERGE desc_start with window releases of the previous descriptor
       still due could overrun a window, the floor and sort_group could
       reset apart, and beats owed across a core reset could be taken as
       data.
     - Text. The next desc_start waits for the writer's end of the
       previous descriptor, every window is then empty, and no credit
       moves after the end token. The floor and sort_group are set at the
       same edge after desc_start. A core reset also resets the memory
       port's partner, so no beat is owed across it.
     - merge unit testbench, end-token checks on every descriptor and the
       run with +reset_between

5. Review of the MERGE table changes
====================================

The readers' table-entry change (the slot for a run of more than four
elements left, a park per reader) was reviewed against the requirements
with cases worked through the text of sections 4.4 to 4.6, 5.2, 5.8, 5.9,
13.3 and 13.7 as of commit 456600d. That text predates the slot serving as
a second park and the wait for two free beats, and those later rules were
not reviewed again. Each finding was checked against the text and the RTL
of main branch commit 1e90468, whose reader is that of commit e6ac295. The
rates are from the merge unit testbench at seed 1 with +rate_only. The
findings and their outcomes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 34 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - F1
     - medium
     - With one entry ahead the heavy way passes at most one group every
       L + 14 cycles, so heavy runs of 24 and 28 cannot reach 0.99 at 30
       cycles.
     - Confirmed, no change of the design. The bound of about
       (R + 11) / (L + 14), 0.795 for runs of 24, 0.886 for 28 and 0.977
       for 32 at 30 cycles, is stated in the specification, section 13.7,
       as the remaining cause.
       The heavy way's runs are written 52 to 56 cycles apart in most
       groups, not 44, because its slot step waits 10 to 14 cycles behind
       the light ways' steps, and each step's entry takes 40 to 43 cycles. The measured 0.7735 to 0.8669 for runs of 24 lie
       about the bound. The output span leaves out the start, so some
       tables exceed it.
     - merge unit testbench, ``heavy 24 way 0 at 30`` with +trace_way=0,
       and the heavy tables, which stay listed misses of the bar
   * - F2
     - medium
     - One park a reader cannot carry six light ways at 30 cycles, with a
       hard bound of 0.95 for heavy runs of 24.
     - Partly confirmed, no change of the design. The slot now serves as a
       second park while no way of the reader has a long run, so a reader
       of six light ways has eight entries in flight and the hard bound
       (6 x 43 / 8 = 32.25 cycles a group) lies below the group of 35
       cycles and does not limit runs of 24. On the heavy way's reader
       five light ways share one park, a hard bound of 0.977 for runs of
       24, and the estimate of section 13.7 gives 0.885. The light ways'
       holes cost 26 cycles in ``heavy 24 way 0 at 30`` against the heavy
       way's 123.
     - merge unit testbench, heavy tables, hole counts of the run record
       of the readers' table entries
   * - F3
     - low
     - The example's commit at t + 48 contradicts the three-cycle commit,
       and the text does not say what an entry does in the cycle of the
       last commit.
     - Text. The entry of g + 1 holds the issue pipeline at t + 47, so the
       commit is made one cycle late, at t + 48, and no entry is applied
       in the cycle of a commit. The example and L + 24 stand.
     - none (text, read from the RTL's stall term)
   * - F4
     - low
     - The release 1.1 rate of 0.2078 for runs of 1 back to back at 40
       cycles exceeds the stated hard bound kR / (L + 18) = 0.2069.
     - Text. The bound holds in steady state. The rates are counted over
       the output span, which leaves out the first round trip, so 32
       groups can reach N kR / ((N - 1)(L + 18) + kR) = 0.2122.
     - none (text)
   * - F5
     - low
     - A step that reads nothing might take the park and leave it held to
       the end of the descriptor, nothing is said to clear the slot and
       the park at desc_start, and only the park step is said to wait for
       the sweep.
     - Text. The RTL was found correct: a step at a group without a run
       takes neither the slot nor the park, a slot or park step that finds
       the end of the table frees it at its commit, and both are cleared
       at desc_start. The text now says so, and that every step waits for
       its group to be swept.
     - merge unit testbench, ``park at table end``, ``park by empty
       groups``, ``slot at table end`` (+rate_set=entries), and the check
       of both readers' slot and park at every end token and desc_start
   * - F6
     - low
     - No rule for a slot entry that arrives after the run's last commit,
       and the order of the slot step against the run's first data request
       is open.
     - Text. The RTL writes such an entry to the way on arrival and frees
       the slot, and a way that may step makes the step before its data
       request. The text now says both.
     - merge unit testbench, ``slot at table end`` and ``slot at table end
       on reader B``, with the check of every entry written on arrival
   * - F7
     - low
     - The priority among ways that qualify for the slot is not stated,
       and a way with runs of 5 could take the slot ahead of the heavy way
       every time.
     - Text. Slot steps follow the order of the data requests, emptiest
       windows first with round robin among them, and no way has priority.
       The same order delays the heavy way's own slot step (F1). Partly
       confirmed: with runs of 5 on way 1 beside runs of 32 on way 0 at 30
       cycles, way 1 took the slot in 1 to 10 of 16 groups over the runs,
       and the table merged at 0.9093 where it took 10 and at 0.9987 where
       it took 1. No priority was added, and the case is stated in the
       specification, section 13.7.
     - merge unit testbench, ``slot shared with runs of 5``
       (+rate_set=entries, and the four runs of ``make units``, commit
       07be3b0)

The checks of F5 and F6 (merge unit testbench of commit 9cce9e9) were seen
to fail on readers changed for the purpose, and pass on the RTL of commit
1e90468 in the four runs of ``make units``. A park that was not freed
by a step at the end of the table, a park taken at a group without a run,
a slot entry kept in the slot after it was written to its way, and a park
left taken past the end of the descriptor were each reported.

6. Review of the sweep, fold and slot-priority change
=====================================================

The change of the MERGE readers (three sweep requests in flight, the fold
record, the fold step of a way and priority for a way's slot step) was
reviewed twice against the requirements, with cases worked through the
changed sections of the specification. The first review read the text of
sections 5.7, 5.8, 13.2 and 13.7 as of commit ab60e0d, with two sweep
requests, the one-step pass and no fold yet (findings H1 to H11). The second
read sections 5.7 to 5.9, 13.2 and 13.7 as of commit 32b8987, the design as
built (findings T1 to T12, numbered R1 to R12 by that review). Both reviews
came after the first RTL of the change. The text of commit ab60e0d preceded
the RTL commits, and that of commit 32b8987 was reviewed after the RTL was
built.

Neither review covered sections 4.6, 5.2, 5.6 and 13.6, the MULTIPLY gate,
ADD and EMUL, k = 14 and 18, where group boundaries fall inside beats, the
timing of the priority select and of the slot write, the delay of the
state that reader B takes from reader A, or resets of one domain. The
reviews did not rerun the measured figures.

Each finding was checked against the text and against the readers' RTL of
main branch commit d4d66a6, which was not changed. Figures in question were
run in the merge unit testbench of commit 5829aac with +rate_only, seed 1
unless a row names other seeds. No finding showed wrong results or a stall
of the RTL. The findings and their outcomes are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 34 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - H1
     - high
     - A way that holds the park can take the slot as a second park, and
       an arriving entry then matches both holders, so a run is written
       twice or a holder is lost until desc_start.
     - Not in the RTL, which excludes a way that holds or waits for the
       park from the slot step and a way that waits for the slot's entry
       from the park step. The text did not say so. Section 5.8 now states
       the exclusion, names the step that takes the slot as a second park,
       and matches an entry to its holder by way and sent flag.
     - merge unit testbench, holder tables (+rate_set=holders), seeds 1 to
       5 on main, and the full run (seeds 1 to 3): no way held both
   * - H2
     - high
     - The fold record survives the end of a table whose last group folds,
       and a stale skip moves the next table's cursors.
     - Partly confirmed. The last group of a table of whole groups does
       fold, and the record is still set at the end token, but the readers
       clear it at desc_start with the rest of the sweep state, so the next
       table merges correctly. Section 5.8 now lists what desc_start and a
       core reset clear and requires the memory to be reset with the core
       for responses owed across a reset.
     - merge unit testbench, fold tables (+rate_set=folds), seeds 1 to 4.
       A reset with a memory that keeps its reads stays a listed miss.
   * - H3
     - medium
     - The depth of 48 does not follow from the refill figures and runs
       dry at 37 cycles.
     - Confirmed. Section 5.7 now gives D >= L + 22 + 4Q for a way drained
       at one element a cycle, states that 48 covers L + 4Q up to 26 and a
       loss of up to L + 4Q - 26 cycles at the opening beyond it, and gives
       the figures of 32 to 48 as measurements of one run.
     - none (derivation). The workload run was not repeated.
   * - H4
     - medium
     - Heavy runs shorter than L + 3 cannot reach the rate, and no heavy
       table is run at 37 cycles.
     - Confirmed. Section 13.7 states R >= L + 3 as a limit of the design
       with one entry ahead and gives both bounds and the rates at 37
       cycles, 0.7368 to 0.9852, where 33 of 36 tables miss 0.98.
     - merge unit testbench, heavy tables (+rate_set=heavy), now also at 37
       cycles as listed misses
   * - H5
     - medium
     - One slot cannot serve two ways with runs over four, and the text
       says that no way has priority for it.
     - Partly confirmed. The slot goes to the way with the emptiest window
       among those with a run that may step. Section 13.7 now says so and
       bounds a group in which one of them goes without the slot to about
       G / (L + 18). With the priority the table merges at 0.9908 to
       1.0000, way 1 taking the slot 4 to 8 times.
     - merge unit testbench, ``slot shared with runs of 5``
       (+rate_set=entries), seeds 1 to 3
   * - H6
     - medium
     - Short runs on every way exceed the port and the beat buffers,
       because every way reads its entry in a one-beat request.
     - Partly confirmed. Section 13.3 gave the port with the entries read
       four to a beat. It now adds the bounds of one-beat entry reads (18
       and 27 beats a group, 0.67 and 0.44 elements a cycle, about 24.4
       requests a group, 0.49) and of the beat buffers for gapped runs of
       one, 32 / (L + 11). The shared requests of section 13.3, which
       would lift them, are not in the design.
     - merge unit testbench, short tables (+rate_set=short) of section
       13.3, 0.4892 and 0.4206 for runs of one at 10 cycles
   * - H7
     - low
     - The entry delay of L + 13 disagrees with the trace.
     - Confirmed. The entry of a slot step is written 38 to 43 cycles after
       its select at 30 cycles. Sections 5.8 and 13.7 now give L + 8 to
       L + 13, the longer where data beats are queued ahead, and the heavy
       way's group as L + 10 to L + 14. The bounds keep L + 14, the
       longest group.
     - merge unit testbench, ``heavy 24 way 0 at 30`` with +trace_way=0
   * - H8
     - low
     - Rows 1 and 4 of the fold example and the text of section 13.2
       contradict the slot and pass rules, and the sweep's stop is not 8
       groups past the slowest way.
     - Confirmed. Row 1 now has the slot taken by another way. In row 4 a
       way that owes its entry passes the run-less groups under the
       conditions of the park step, which the text now states, and
       otherwise once the entry is written. Section 13.2 names the step
       after the run, and the sweep stops 12 to 16 positions past the
       slowest way.
     - none (text)
   * - H9
     - low
     - The first-element table was measured with one sweep request and the
       depth of 48, and its differences follow no round trip.
     - Confirmed. Section 5.7 now gives the delay of the design as built
       for 3 to 100 groups at 10 and 40 cycles and explains that up to 8
       groups the priming, not the sweep, sets it.
     - merge unit testbench, full run, FIGURE merge_fixed_latency
   * - H10
     - low
     - Rates over 16-group tables include the heavy way's head start.
     - Confirmed. Section 13.7 states the head start of about two groups,
       up to about 16 / 14 of the steady state, seen as 0.7368 to 0.7789
       against the bound of 0.686 for runs of 24 at 37 cycles. Longer
       tables were not run.
     - merge unit testbench, heavy tables at 37 cycles
   * - H11
     - low
     - The bound of 17 owed beats does not follow from the claims.
     - Partly confirmed. The figure of 17 holds and is reached, but the
       reason given was wrong. A fit and another request's select in one
       cycle can both take the last free beat, so the claims reach 17,
       which the reader asserts, and a shared beat is not requested again.
       Section 5.8 now gives this and how the count is kept.
     - merge unit testbench, full run, FIGURE merge_queue (17 in both
       readers, seeds 1 to 3)
   * - T1
     - high
     - The fold record survives the end of a table (as H2, with a table of
       50 groups).
     - As H2. Section 5.8 also states that the last group of a table folds
       when the sweep closes it by its k entries.
     - as H2
   * - T2
     - high
     - One way can hold both the park and the slot (as H1).
     - As H1.
     - as H1
   * - T3
     - medium
     - The priming depth does not follow from the figures, and section
       5.8 relies on it for the wait behind other ways' beats.
     - As H3. Section 5.8 now says that the depth covers that wait only up
       to the latency of section 5.7.
     - none (derivation)
   * - T4
     - medium
     - A long stretch in the middle is swept too late in steady state,
       because the sweep can start it only 12 to 16 positions ahead of the
       slowest way.
     - Partly confirmed. Section 13.2 now gives the sweep rate of about
       96 / (k (L + 12)) groups a cycle and a stretch's cost as its sweep
       time less the output of the groups ahead. Behind a head of one or
       two short groups it misses at 0.8504 to 0.9442, listed misses. A
       stretch of 100 groups after 24 groups of runs of 1 to 40 elements
       merges at 1.0000 up to 37 cycles.
     - merge unit testbench, stretch tables (+rate_set=stretches), seeds 1
       to 3
   * - T5
     - medium
     - Two stretches close together are not both folded.
     - Partly confirmed. The record serves one stretch at a time, and
       sections 5.8 and 13.2 now say so. With two to four groups of runs of
       1 to 40 elements between stretches of 16 to 64 groups, every table
       merges at 1.0000 at 20, 30 and 37 cycles. Stretches separated by
       short groups were not run.
     - merge unit testbench, stretch tables, seeds 1 to 3
   * - T6
     - medium
     - Removing the one-step pass lowered the tile testbench's stretch of
       100 groups at 37 cycles from 0.9991 to 0.9835.
     - Partly confirmed. The text's claim held only for the merge unit
       testbench, and section 13.2 now gives the loss. The rate stays
       above the tile testbench's bar of 0.98 at 37 cycles, so the pass
       was not restored.
     - tile testbench figures of commits f288a8d and 49a2e29 (sign-off
       bench check), not rerun
   * - T7
     - medium
     - Heavy runs shorter than L + 3 cannot reach 1.0, and runs of 33 at
       30 cycles have no margin.
     - As H4. Section 13.7 also states that runs of 33 at 30 cycles sit at
       the bound, where a held cycle of the issue pipeline costs output
       (0.9805 to 1.0000). The rates above the bound are the head start of
       H10.
     - as H4
   * - T8
     - medium
     - The light-way estimate credits a park with a whole group, and it
       also bounds tables of short groups.
     - Confirmed. Section 13.7 now uses the gain of 2 - (L + 24) /
       (L + 18) groups a park use, 0.865 and 0.964 for runs of 24 and 28
       at 30 cycles and 0.956 on the other reader, below the bar, and
       refers tables of short runs to section 13.3.
     - none (estimate)
   * - T9
     - low
     - The sweep's limit is given as 8 groups and in groups rather than
       positions.
     - Confirmed. Sections 5.8 and 13.2 now give 12 and 16 ring positions.
     - none (text)
   * - T10
     - low
     - The start-delay table does not support its text (as H9).
     - As H9.
     - as H9
   * - T11
     - low
     - Two writes in the cycle after a commit are not ordered.
     - Not a fault of the RTL. A due slot or park is written only in a
       cycle without a table entry, in the order entry, slot, park. Its own
       entry arriving in or after the cycle of the commit finds the way
       without a run and is written as an ordinary entry, which frees the
       register. Section 5.8 now states this.
     - merge unit testbench, slot and park tables (+rate_set=entries),
       which check that such an entry frees its slot or park
   * - T12
     - low
     - Inexact figures and labels (flops an entry, the step of t + 2, the
       skip example's reason, two counts of runs, 17 beats).
     - Partly confirmed. Section 13.7 now gives 72 flops an entry and the
       step of t + 1, the skip example names the floor, and the 17 beats
       are as H11. The two counts of runs in the spacing of ``heavy 24 way
       0 at 30`` come from the trace of commit e6ac295, which was not
       rerun, and are left.
     - none (text)

7. Review of the shared requests for short runs
===============================================

The shared requests for groups of short runs (group steps, group records
and unpack records) were reviewed against the requirements with cases
worked through the text of sections 5.8, 5.9 and 13.3 as of commit
9c96092, before any RTL was written. Two steps toward them were then tried
in the RTL (runs/short_runs.rst). Joined data requests cleared no table,
and group steps cleared nine tables of the tile testbench but took the tile
to 103,955 logic cells, so neither is in the design. The shared requests
stand in section 13.3 as a sketch that the design does not hold, and the
findings stand against that sketch. The findings and their outcomes are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 50

   * - ID
     - Severity
     - Failing case
     - Outcome
   * - G1
     - high
     - With the group pointer as every way's known group, a way sends a skip
       token tagged s + 3 ahead of its own elements of s + 2 held in a record.
     - Not built. The sketch needs the known group one tag below the oldest
       record held.
   * - G2
     - high
     - A group found not shared after later group steps were made loses or
       reorders the groups already stepped.
     - Not built. The group-step trial dropped the later records and restarted
       the ways at the group that was not shared, and the tile testbench found
       no wrong result in it. The sketch's text was not corrected.
   * - G3
     - high
     - The ways' ring pointers do not move during group steps, so the sweep
       stops eight groups on and the descriptor stalls.
     - Not built. The sketch must move the ways' pointers with the group
       pointer.
   * - G4
     - high
     - Group steps have no end-of-table rule, and desc_start leaves records
       and the group pointer set.
     - Not built. The trial cleared them at desc_start. Two faults of the
       trial that the tile testbench found (a group stepped in the cycle it
       was handed back, groups across a 4 KB page) are in the run record.
   * - G5
     - high
     - The queue of table entries can hold 12 entries of 10 at the change
       from group steps to way steps.
     - Not built.
   * - G6
     - medium
     - Entries read four tags ahead bound runs of one to 4kR / (2L + 29), 0.54
       at 30 cycles, below the expected rates.
     - Confirmed. Section 13.3 now gives the bound of the table steps' lead,
       4kR / (2L + 28), which the trial met (0.54 against 0.55 at 30 cycles).
   * - G7
     - medium
     - One sweep request at a time bounds runs of one to 0.65 to 0.78 at 30
       cycles.
     - Partly answered by the design. The readers now keep up to three sweep
       requests in flight (section 5.8).
   * - G8
     - medium
     - After one group that is not shared the ways never stand at one group
       again, so group steps never restart.
     - Not built.
   * - G9
     - medium
     - Gapped runs of one cannot exceed 0.63 with the table read twice, below
       both 1.0 and the bar of 0.792.
     - Confirmed. The bar stays at the port's bound less 1%, and the tables
       are listed misses (section 13.3).
   * - G10 to G16
     - medium and low
     - Figures of the skewed and park tables, the cost of an empty stretch,
       the third bound against its own figures, the skip-token example, the
       shared group's missing rules, the knee at 37 cycles and the tag rule of
       an arriving entry.
     - Not built. G12, G13 and G15 concern text that stands for the design
       as built and were not corrected in this change.

8. Review of the resting cells
==============================

The resting cells of the sorter (a way with a skip entry waits behind the
active cells and takes further skip tokens as bounds outside the array)
were reviewed against the requirements with cases worked through the text
of sections 5.4 to 5.6, 5.8, 5.9 and 13.4 as of commit a4cc1c5, before the
RTL was written. The trial of commit b53c82d took the sorter from 19,229 to
23,275 logic cells and failed the sorter's unit testbench at k = 12 with
seed 2 (elements out of order from element 70), so the sorter was first
returned to its skip cells. With the planned size corrected, the resting
cells were built again with that fault and four others fixed (skip cells
run record, section 8), and sections 5.3 to 5.6 describe them as built
(commit 177d64d). The findings and their outcomes are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 50

   * - ID
     - Severity
     - Failing case
     - Outcome
   * - K1
     - high
     - A release in place rewrites the first resting cell while the entering
       element is compared against its old key, so cells leave order.
     - Cannot arise as built. A release is made only while x is a waiting
       hole or cell 0 rests, so no element is compared against a released
       cell's old key. The failure at seed 2 had another cause, a hole keyed
       four groups ahead of sort_group.
   * - K2
     - high
     - Wake and release both act on cell 1 in one cycle.
     - Cannot arise as built. The wake needs an active cell 0, and a release
       is made only with a waiting hole as x or with cell 0 resting, and not
       in a cycle with a wake.
   * - K3
     - high
     - A way that holds the park can also take the slot as a second park.
     - Not in the design. The readers exclude the park's way from the slot
       step and the slot's way from the park step. The merge unit
       testbench's holder tables reach both cases (641 and 59 times at seed
       1) and check that no way holds both. Section 5.8 now states the
       exclusion (finding H1 of section 6).
   * - K4 and K5
     - medium
     - The hold-back rule stops step 3 of the rotating example, and the
       skip rule leaves bounds two groups below the next run, which bounds
       the rotating table near 0.92.
     - Open. The rotating table merges at 0.8546, 0.7059, 0.5376 and 0.4400
       at 10, 20, 30 and 37 cycles in the tile testbench (section 13.4), and
       its late bounds and tokens come from the readers.
   * - K6 to K13
     - medium and low
     - The cost of short gaps, rate figures from other commits, an ended way
       that rests, the rest check, the example's wait, the skip-token
       example, the rate definition and the compare width.
     - Not reviewed again. K11 concerns the skip-token example of section
       5.8, which was not corrected in this change.

9. Review of the resting cells as built
=======================================

The resting cells as described in sections 5.3 to 5.6 and 5.9 of commit
177d64d were reviewed against the requirements without sections 4.6, 5.7,
5.8 and 13. Each finding that the RTL can decide was answered with a
directed table of the sorter unit testbench (tables R1 to R12, which also
run alone with ``+rest_only``), which checks every element, the group ends
and the end of the table. Each table also counts the cycles in which its
case is present and fails if it never is, and every table checks that
sort_group never steps back. Each guard was then removed in a copy of the
RTL to see the table fail, at k = 12 with seeds 1 to 3. The figures are
those of ``+rest_only`` at k = 12 and seed 1 unless a k is given. The full
sorter unit testbench with these tables passes at k = 12, 16 and 20 with
seeds 1 to 8. The findings and their outcomes are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 50

   * - ID
     - Severity
     - Failing case
     - Outcome
   * - R1
     - high
     - A wake and a release act on cell 1 in one cycle, when a waiting hole
       enters while the first resting cell's way has its element at the
       head, and the element is popped and lost.
     - Cannot arise as built, because no release is made in a cycle with a
       wake. R1_wake reaches the case once. With the release written over
       the wake, the table loses an element of way 1 (element 152 of 160
       out of place). Sections 5.4 and 5.6 now state the rule.
   * - R2
     - high
     - A resting way with an end entry at its head keeps its bound, so the
       ways behind it are held back for ever.
     - Cannot arise as built, because a way with an end entry at its head
       gives no bound. R2_end (the case as stated, 16 groups on ways 0
       and 1) reaches it in 43 cycles. With the bound kept, the table stops
       after 150 of 170 elements. Section 5.6 now defines m with this rule.
   * - R3
     - medium
     - The hold-back applies to skip entries, so a skip entry can rest
       only with a tag equal to m, and the rotating example loses about
       five cycles a group.
     - Does not stand as built. A skip entry that can rest is not held
       back. In R3_rotate 51 of the 71 skip entries that came to rest had
       tags above m. Held back as the text read, 37 rest, none above m, 85
       enter as skip cells, and the lost cycles over the middle 432
       elements rise from 99 to 122. The hold-back row of section 5.6 is
       corrected.
   * - R4
     - medium
     - With every cell at rest, cell 0's element is taken without the
       hold-back and leaves ahead of a resting way's earlier group.
     - Cannot arise as built, because cell 0's entry passes the hold-back
       in that case too. R4_held reaches it once. Without the hold-back
       there, way 0's group-7 element leaves ahead of way 1's group 5
       (element 738 of 746) and sort_group steps back. Gap closed in
       section 5.6.
   * - R5
     - medium
     - m and the life of a released way's kept bound are not defined, and
       a kept bound that outlives the way's next entry moves sort_group
       back.
     - Cannot arise as built. Released ways give no bound, and the kept
       bound ends when the way's next entry enters. R5_released reaches a
       released way entering with a skip cell once. With the kept bound
       left after the entry, R5_released still passes, but R3_rotate sees
       sort_group step back from 3 to 2. Gap closed in section 5.6.
   * - R7
     - medium
     - The popped way keeps its macro's read port, so a partner whose run
       arrives while it pops starts its group with an empty leaf.
     - Does not stand in the sorter unit testbench. In R7_late each run
       reaches its window only after the other way's run has begun to
       leave, and an empty leaf is refused the port in 210 cycles, yet it
       loses 8 cycles in 192 elements like R7_early. The popped way's last
       three elements are already in its leaf, so the partner takes the
       port in those cycles. The read latency at which runs arrive that
       late (37 cycles in the case) was not run in the merge unit
       testbench. Section 5.3 now says which way reads when both are
       popped.
   * - R8
     - medium
     - A way's own skip token arrives after its run has left, so x is a
       hole at the start of each group.
     - Stands. R8_late_skip sends each token only once its run's last
       element has left and loses 72 cycles in 192 elements, against 8.
       In the merge unit testbench's rotating table at 30 cycles (section
       13.4), 465 of the 990 lost cycles are already holes whose token was
       still in the reader. The latency at which tokens start to arrive
       late was not measured.
   * - R9
     - medium
     - Groups that open on two resting ways start through releases, one
       for each waiting hole, and cost more than one cycle a release.
     - Stands in part. R9_two_ways (runs on ways g and g + 5 in group g)
       loses 5.6, 5.9 and 8.4 cycles a group at k = 12, 16 and 20, no
       more than R3_rotate with one way a group (5.5, 7.3 and 10.9). The
       cost grows with k in both. A released way whose entry has not
       arrived costs a cycle each time its hole reaches cell 0, which
       section 5.6 now states, and section 13.4 gives the losses for each
       k. No bound as a function of k is given.
   * - R11
     - medium
     - A free slot that counts only stored entries lets a fourth entry
       into the leaf, and skip tokens that take credits lose them.
     - Cannot arise as built. The slot count holds stored entries, reads
       in flight and skip passes. R11_slots holds a full leaf with a read
       in flight in 233 cycles and with a skip pass in 7. Counting one
       slot more overruns the leaves (leaf_overflow). Skip tokens take no
       credit, and every table ends with 64 credits on every way. Section
       5.3 now defines free slots.
   * - R12
     - medium
     - The rest state has no value after a reset or at the next table.
     - Cannot arise as built. The synchronous reset and desc_start clear
       it. R12_cut resets the sorter with 10 ways resting, after a table
       that ended at tag 5, and R12_after then passes. With the rest flags
       kept over the reset, R12_after stops with no element out. Section
       5.6 now lists the cleared state.
   * - R6, R10, R13 and R14
     - medium and low
     - The token rule that the example needs, the rates at k = 16 and 20,
       the key width and reductions, and the editorial points.
     - Not answered in this review.

10. Review of the group steps
=============================

The group steps of the MERGE readers (the group pointer, two records with a
start and offsets, the sweep's short bit and the lead of six tags) were
reviewed twice against the requirements, with cases worked through the
text of sections 5.8 and 13.3. The first review read the text of commit
e61afa5, before the sweep's short bit (findings P1 to P13). The second read
the text of the design as built, with the lead of six (findings Q1 to Q14).
Neither review read the RTL or the run records.

Each finding was checked against the readers' RTL of main branch commit
12d221c. No table showed a lost, duplicated or reordered element or a
hang, so the RTL was not changed, and the text of sections 5.8 and 13.3
was corrected to the design as built (commits c8066ff and 69c7b3e). Two sets of
directed tables of the merge unit testbench answer the findings. Each table
checks every element and must end within 1,000 cycles plus 8 an element and
4 a table entry.

* +rate_set=answers_group (tables of commit de90fa7) covers the first
  review's cases: the fold of groups 6 to 105 with hand-overs after it,
  runs of one with run-less groups and empty runs, hand-overs on the last
  way of each reader, hand-overs while dropped records are held with
  run-less groups 14 to 17 groups on, and group steps across a 4 KB page
  with the address channel ready 30% of cycles. Its 138 tables pass on this
  RTL at seeds 1 to 3.
* +rate_set=review_group (commit 1ce88dd) covers the second review's cases
  and also checks that no way steps or sends a skip token while group
  steps hold it. Its 332 tables pass at seeds 1 to 3, and with
  +review_break, which changes one expected key, all 332 miss.

Three readers altered for this check alone show that the tables reach
their cases. A group pointer that does not wait for the sweep loses group 0
of a table whose previous table left ring position 0 without a run (276 of
288 elements out). Records that keep the fold flag clear lose elements in
18 tables after a fold (276 of 480 out). A reader without the records'
taken bits sends 14 elements twice in one table at seed 1 and two at
seed 3. None of these readers is committed.

The merge unit testbench was also built at k = 20 for this check alone,
with SORTER_WAYS set to 20 in a copy of the package that is not committed.
Both sets of tables and the layout tables pass there at seed 1, and the
short tables (+rate_set=short) miss their bars in 11 of 32 tables, all of
them with runs of one or two and eight of them on their own beats.

The findings and their outcomes are listed in the following table. Where
both reviews found the same case, one row holds both findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 34 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - P1, Q1
     - high
     - The group pointer's fold step is taken while the sweep still folds,
       so the skip is short and the ways read 65 groups early. The fold
       flag is never cleared, and a record may keep it from after the
       step, so the ways fold twice.
     - Cannot occur as built. Every step of the group pointer, the fold
       step included, waits until its ring pointer differs from the sweep
       pointer, and while the sweep folds the fold record stands at the
       sweep pointer. A group step and a pass clear the flag, and a
       record keeps it from before its step. Section 5.8 now says so.
     - answers_group, fold tables (F1). review_group, records not near
       at 106 and 107 after the fold (F6).
   * - P2, Q3
     - high
     - During group steps the ways' ring pointers and tags stay at their
       desc_start values, so a way sends a skip token tagged 6 ahead of
       its runs, or steps and reads its group 0 entry again.
     - Cannot occur as built. No way steps or sends a skip token while
       group steps are on or a record is held, except where the table's
       first group is not short and the ways stand where they are placed.
       Section 5.8 gives this as a rule.
     - answers_group, runs of one and empty runs (F2). review_group
       counts own steps and tokens while held, 0 in every table.
   * - P3, Q4
     - high
     - At k = 20 one shared increment gives way 8 the cursor of way 4, so
       way 4's run is read twice and way 8's is lost.
     - Cannot occur as built. Each way's cursor takes the upper 30 bits
       of the record's cursor plus 0, 1 or, at k = 20, 2, as its place
       beside the first way needs. Section 5.8 gave one shared increment
       and now gives both.
     - Both sets at k = 20, seed 1: review_group 332 tables and
       answers_group 150 tables pass, with hand-overs at records on both
       readers
   * - P4
     - medium
     - Between a placement and the end of the dropped records the oldest
       record stands for the ways, which lets the sweep overwrite the
       ways' ring position.
     - Not in the design. From a placement on, the ways' own ring pointers
       count in the room rule and the fold record's hold. Section 5.8 now
       says so and that a placement copies ring pointer, tag, cursor and
       fold flag.
     - answers_group, hand-overs at 20 with run-less groups at +14 to
       +17 (F4). review_group, the same after two passes (F8).
   * - P5, Q7
     - medium
     - A group step split at a 4 KB page does not say which way word 0 of
       the second request holds, or that the second request is sent
       after the group steps end or before the next group step.
     - Not in the design. The reader counts the step's beats across both
       requests from the first way's word, the second request goes out
       before any group step and does not wait for group steps to be on,
       and neither hand-over is made while it is owed. Section 5.8 now
       says so and gives up to four beats at k = 20.
     - answers_group, page tables (F5), also with the address channel
       ready 30% of cycles
   * - P6
     - medium
     - A core reset alone leaves table and sweep beats owed, which a new
       table takes as its own.
     - Stands. The specification requires the memory to be reset with the
       core (section 8.4). The readers keep no count across a reset.
     - make merge, ``fold reset memory kept``, a listed miss
   * - P7, Q10
     - medium
     - Two records a reader bound runs of one below the group lead.
     - Confirmed. Section 13.3 gives 2kR / (L + 6) and the measured hold
       times, which put the records' bound within 6% of the rates of
       packed runs of one at every latency, so neither lead binds them.
       Four records gave only 0.6655 at 30 cycles, and the next limit
       was not traced.
     - review_group, 256-group tables, records held 40.9 cycles on
       average at 30 cycles, packed runs of one 0.5629 (seed 1)
   * - P8
     - medium
     - The misses are listed only for runs of one at 30 and 37 cycles, and
       the gapped runs of one cannot reach the bar of 0.792.
     - Confirmed. Section 13.3 now lists runs of one at every latency and
       runs of two at 37 cycles packed and at 30 and 37 on own beats, and
       states the 19 beats a gapped group (0.63). The tile testbench's bar
       was not changed. The workload question concerns a figure the text
       no longer holds.
     - review_group, gapped runs of one on 256 groups, 0.6222 at 10
       cycles
   * - P9
     - low
     - Two measured rates exceed the bounds that the text calls upper
       bounds.
     - Confirmed. The 32-group tables count from the first element, after
       the sweep and the first records have read ahead. Section 13.3 now
       adds tables of 256 groups, which stay under the bounds.
     - review_group, 256-group tables (seed 1)
   * - P10, Q12
     - medium
     - At k = 20 the offsets of 5 bits leave packed runs of four and all
       gapped tables out of reach, so group steps do not lift the third
       bound there.
     - Confirmed as a limit. Section 5.8 states that such tables end
       their group steps at the first record, and section 13.3 limits the
       lift to k = 12 and 16 and to packed runs of one to three at k = 20.
       The offsets were not widened.
     - Short tables at k = 20, seed 1: runs of one on own beats 0.4776
       to 0.3412 at 10 to 37 cycles, packed runs of four 1.0000
   * - P11
     - medium
     - A group that is not short is read in a group step and read again
       in way steps, a round trip that no bound holds.
     - Answered by the design. The sweep's short bit ends group steps
       at such a group without a read, and a table whose first group is
       not short lets its ways step in the same cycle. Only a record that
       is not near still costs its read.
     - merge unit testbench, heavy tables, equal to those without group
       steps (commit 2d7f34f)
   * - P12
     - low
     - The shared-request sketch uses the design's names with other rules,
       and the design has no cycle example.
     - Partly corrected. The sketch stays in section 13.3, marked as not
       built. No cycle example of the group steps was written.
     - none
   * - P13, Q14
     - low
     - Smaller inconsistencies: j for reader B, the start's address, two
       commits for one rate table, the beat shared by both readers, the
       reset table, a first build with a lead of four and of six, the
       fold example's first row.
     - Corrected in sections 5.8 and 13.3, except the 18 beats of a group
       under way steps (19 with the shared beat read twice) and the fold
       example's first row, which were not changed.
     - none
   * - Q2
     - high
     - A record has no taken state for each way, so a way that has sent
       its run takes the same run again while the record is held.
     - Cannot occur as built. The reader holds a taken bit for each of
       its ways for the oldest record, and frees the record once every bit
       is set. Section 5.8 now says so.
     - review_group, each way once (F2). A reader without the bits fails
       it.
   * - Q5
     - medium
     - The end test reads a ring bit that the sweep has not written, which
       at desc_start is the previous table's, and a run-less group both
       ends the steps and is passed.
     - Cannot occur as built. The group pointer reads no position that
       the sweep has not closed, and a run-less group is passed. Section
       5.8 now ends group steps only at a swept group that holds a run
       and is not short.
     - review_group, ring position 0 left run-less or short by the
       previous table (F5). A reader that does not wait fails it.
   * - Q6
     - medium
     - A record's cursor and fold flag may be those from after its step,
       so ways placed after a fold fold again.
     - Cannot occur as built. A record keeps the four fields from before
       its step. Section 5.8 now says so.
     - review_group, records not near after a fold (F6). Records with
       the flag cleared fail it.
   * - Q8
     - medium
     - A record not near and a group that is not short arm both
       hand-overs, and the second places the ways past the record's
       group.
     - Cannot occur as built. The placement at the group pointer needs no
       record held and group steps on, and the placement at a record ends
       group steps, so it is never followed by the other. Section 5.8 now
       says so.
     - review_group, not near at 20 and not short at 22, with passes and
       run-less groups at +14 to +17 (F8)
   * - Q9
     - medium
     - A younger record that is near places its runs ahead of an older
       one that is not near.
     - Cannot occur as built. Only the oldest record places runs, and the
       placement at a record that is not near drops every younger one at
       once.
     - review_group, not near at 20, and at 20 and 21 (F9)
   * - Q11
     - medium
     - The port's request count contradicts the measured rates, and the
       gapped runs of one miss at every latency.
     - Confirmed. A data request whose beat was already requested does not
       ask the port again, so a packed group of runs of one costs about
       6.4 port requests, not 14.4. Section 13.3 now says so and that the
       gapped tables miss the tile testbench's bar at every latency.
     - review_group, 256-group tables (seed 1)
   * - Q13
     - low
     - The shared requests are held out for size while the group steps
       cost more.
     - Corrected. Section 13.3 now compares the sketch's estimate with the
       planned size of section 3 and states only that it is not built.
     - none

11. Review of the slot's second entry
=====================================

The slot's second entry of the MERGE readers, which let a heavy way read
two run-table entries ahead, was reviewed against the requirements with
cases worked through the text of sections 5.8 and 13.7 of commit 5d13c0f,
before its RTL. The review gave 13 findings (H1 to H13). The second entry
was then built (commit 6210b4d), measured with the readers' round-robin
change, and taken out again (commit 06e04cb), because with the group steps
and the resting cells the tile testbench left 24 of 96 tables below the
bar with it and 23 without it (specification, section 13.7). The findings
therefore stand against a design that is not built, and the directed
tables that answer them stay in the merge unit testbench
(+rate_set=answers_heavy, 103 tables, commit f2684b2). Each table checks
every element and must end within 1,000 cycles plus 8 an element and 4 a
table entry. The outcomes are listed in the following table.

=====  =========  ==========================================================
Item   Kind       Outcome
=====  =========  ==========================================================
H1     fault      An entry that arrives after the commit and before the
                  slot is written went to the way ahead of the slot. The
                  27 tables of heavy runs of 24 at 29 to 31 cycles, short
                  of credits, pass on the built design, and fail on a copy
                  whose commit drops the run flag while the slot is due
                  (880 to 951 of 1,120 elements out). They pass on main.
H2     gap        When the second step may be selected. Opening tables at
                  20, 30 and 37 cycles pass on both designs. No bar.
H3     gap        A second step left in the slot at the table's end. The 26
                  tables that end with the heavy way's entry past the end,
                  each followed by a table, pass, and 23 of them fail on a
                  copy that keeps the register after the end.
H4     gap        A zero-length entry in the second register. It arrives
                  there in 7 of 24 tables, which pass. Main has no such
                  register.
H5     gap        A way holding the slot across run-less groups and folds.
                  Six tables with folds of 1 and 100 groups pass. The rate
                  point of the finding is not barred.
H6     claim      No measured figure. The built design was measured (run
                  record of the heavy runs, section 9) and gained no table.
H7     claim      The light ways' bound keeps runs of 24 and 28 below the
                  bar at 30 cycles. Stands (0.80 to 0.94 on main).
H8     claim      The slot stays with one way. Stands for the built design,
                  and does not apply to main.
H9     claim      Tables of short runs are not helped. Stands; the group
                  steps of section 10 address them.
H10    gap        Sweep requests split at a 4 KB page. Eight tables across
                  a page pass on main and on the built design.
H11    gap        The start gate's opening with two priority steps. Covered
                  by the H2 tables.
H12    editorial  The matching rule stated three ways. The text no longer
                  describes the second entry.
H13    editorial  Section 13.7 mixed three designs. Corrected with the
                  measured figures.
=====  =========  ==========================================================

Tables H2, H4, H10 and H11 were seen to fail only on a broken reference
(+answer_break), because no mutant of the readers changes their output.

12. Review of the repairs
=========================

The five repairs made after section 11 were reviewed on the RTL of commit
9f76733 against the requirements, sections 2.2, 4.6, 5.8, 5.9 and 13 of the
specification and sections 3.4 and 7.2 of the interface datasheet. The
repairs are the descriptor's own MEM_BASE_HI, the generator's B row store of
32 entries, the early skip token of a way that has caught up with the sweep,
the readers' own ring bits with the slot queue and the token lane, and the
read arbiter's start of a MULTIPLY with reader A. Each repair was worked
through cycle by cycle in the RTL, and the cases that the unit testbenches
reach were run.

No case was found that loses, duplicates or reorders an element or token,
hangs a descriptor or moves an access out of its window, so this review
gives no finding against the RTL. The reader alone, synthesized with the
unit constraints (1,250 ps, slow corner, ideal clock and no wires), keeps
175 ps of slack between its registers. Its twelve worst paths start at
the commit stage (s3_len, s3_addr) or the entry queue and end at way_addr,
way_rem, rec_start and way_credit, so none runs through the new selects of
the other ways' ring bits. That figure does not replace the tile's timing after routing, which
was not run for this review. The cases worked through are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Repair
     - Cases worked through
     - Test or run
   * - Descriptor window
     - A configuration reset or a MEM_BASE_HI write at the edge where the
       sequencer takes a descriptor. The queue head and MEM_BASE_HI are
       register-block flops that change only at that edge, so the
       descriptor takes the old head with the old window and runs in it.
       Every reader request and the writer's result, run-table and
       row-pointer bursts use the descriptor's copy, and only an inbox
       beat uses the register.
     - RTL only. The tile testbench's configuration resets during a MERGE
       (+then=reset_cfg_merge) do not fall on the take edge and were not
       run for this review.
   * - Generator row store
     - B rows of exactly 16, 17, 32 and 33 elements and mixes of rows of 1
       to 65 under columns of 1 to 8, with rewinds up to 30 cycles late,
       sorter stalls, gaps on both inputs and the sorter's group held.
       Every product was checked and every rewind counted.
     - Generator unit testbench, its random matrices narrowed for this
       review alone to B rows of 14 to 34, 15 to 17, 16, 17, 32 to 33, 1
       to 17, 16 to 48, 1 to 2 and 31 to 65 elements, 300 descriptors
       each at seeds 1 to 6, all pass. The narrowed copy is not committed.
   * - Early skip token
     - Run-less tables where ways without a run wait behind a way out of
       credit, with 3 and 20 empty groups at the start of the table and
       after six groups of short runs.
     - Merge unit testbench +rate_set=runless +rate_only at seeds 2 and 9
       to 17, all pass, and the full run at seeds 4 to 27.
   * - Ring bits, slot queue and token lane
     - A token whose way has just unpacked its last element (ld_ready
       stays high through a MERGE, so the element reaches the sorter two
       cycles ahead of the token). A second token of the same way while
       one waits on the lane, which the way's candidate mask prevents. A
       token on the lane at desc_start or at a core reset, which flush and
       reset clear in the reader two cycles before the sorter's ready
       rises. Slot steps six tags ahead, which bring the way's next group
       to sort_group + 7 at most, while tokens carry at most
       sort_group + 3. The run records of a way's window, which its runs
       and tokens fill only with distinct tags from sort_group to
       sort_group + 3, so at most four.
     - Merge unit testbench full run at seeds 4 to 27 and with
       +reset_between at seeds 6 and 30 to 41, +rate_set=alone at seeds
       2, 7 and 9 to 17, holders and folds at seeds 2 and 9 to 17, and
       entries, layouts, answers_heavy and review_group at seeds 2 and 9.
       The window's assertions (side_alone, run_overflow) never fired.
   * - MULTIPLY starts with reader A
     - A MULTIPLY after a descriptor whose last grant was reader A. Ready
       is still held for reader B in the cycle after desc_start, but a
       reader requests only after its select, fit and commit stages, four
       cycles after desc_start at the earliest, when the grant goes to
       reader A. A reader A without a request leaves the port to reader B
       as before.
     - Reader unit testbench, seeds 1 to 6.

Every other error of these runs is a listed miss. The table ``fold reset
memory kept`` hangs in every full run, and the reader's assertions and the
owed-entry check that fire after it belong to that table. The rate misses
are tables of the limits of section 13 but one. Heavy runs of 36 on way 5
at 20 cycles merge at 0.9869 at seed 5 (10 cycles lost in one gap, +select
reproduces it), below the bar, where the specification gives 1.0000 for
every heavy way. The RTL and testbench of commit 456023d give the same
rate and gap, so the miss does not come from the repairs. Its cause was not
traced.

13. Open limits
===============

The design as built has the limits listed in the following table. The
abacot-smt specification, section 13, gives their causes and measured rates.
Where a cell names the tile testbench, the figure is from its kinds or fp32
run at seed 1, and a floor is that of the tile's drawn tables, which every
table of the kind meets (run record of the listed MERGE misses).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Limit
     - Effect
     - Handling
   * - Long stretches of groups empty on every way in a MERGE run table
     - A stretch at the start delays the first element by its sweep time,
       about one read round trip for every 8 groups at k = 12. In the
       middle, stretches of 64 and 100 groups merge at 1.0000 at every
       latency in the tile testbench, and every drawn table meets the bar
       (floor 0.99). Behind three groups of runs that overlap in part, 100
       groups in the middle miss at 37 cycles in 40 of 600 drawn tables
       (floor 0.94).
     - Stated in the specification (D5). Two stretches separated by groups
       of short runs are not run.
   * - A long stretch behind a head of one or two short groups
     - The output stops for about the stretch's sweep time. Tables of 64
       and 100 groups have floors of 0.81 to 0.92 at 20 to 37 cycles on the
       tile.
     - Stated in the specification (T4). Listed misses of the merge unit
       testbench.
   * - Short runs on every way
     - Runs of one miss the bar at every latency, 0.5501 to 0.9187 in the
       tile testbench, with floors down to 0.47 at 37 cycles. Runs of two
       merge at 0.9974 or more in seed 1, and on beats of their own miss at
       37 cycles in 99 of 600 draws (floor 0.92). Runs of three and four
       merge at 1.0000.
     - Stated in the specification (D3). Listed misses of the sign-off.
   * - Skip cells
     - The table with every element on one way in runs of 150 passes the
       bar at every latency (0.9915 or more in the tile testbench). A run of
       24 rotating over the ways merges at 1.0000, 0.8642, 0.7831 and 0.7232
       at 10, 20, 30 and 37 cycles in seed 1, misses at 10 cycles in 443 of
       600 drawn tables (floor 0.91) and has a floor of 0.67 at 37, because the token
       after a way's run waits in the reader's in-order segment queue.
     - Stated in the specification (D4). Listed misses of the sign-off.
   * - One reader carrying the output for a stretch
     - The MERGE of the workload run merges at 1.0000 with a start gate
       depth of 48. Seeds 2 and 3 of the merge unit testbench lose one
       cycle in one skewed table with heavy runs of 63 at 30 cycles
       (0.9995).
     - Start gate depth of 48. Unpacking by need is not attempted.
   * - Read latency beyond 30 cycles
     - A skewed table with heavy runs of 150 merges at 0.9965 to 1.0000 at
       37 cycles, 0.9870 to 0.9934 at 40 and 0.9583 to 0.9626 at 45 in the
       merge unit testbench (seed 1), and at 1.0000 at 37 in the tile
       testbench, which holds it to 0.98. The merge unit testbench holds it
       to 0.99 up to 37 cycles, and every heavy way meets that in seeds 1
       to 3.
     - Stated in the specification. The credits are bounded by the
       run-buffer macros. Listed misses of the merge unit testbench.
   * - Heavy runs of 24 to 39 elements with an element on every other way
     - The heavy way passes a group every L + 14 cycles, so runs shorter
       than L + 3 cannot keep one element a cycle, and the light ways of
       its reader share one park. In the merge unit testbench 45 of the 108
       heavy tables miss the bar at seed 1, runs of 24 and 28 at 30 cycles
       and 33 of the 36 tables at 37 cycles. In the tile testbench runs of
       24 and 28 miss at 30 cycles (0.8388 and 0.9433 at worst in seed 1),
       and over drawn tables runs of 24 at 20 cycles and runs of 32 to 36 at
       30 miss in some draws. Their floors are 0.93 for runs of 24 at 20
       cycles, 0.77 at 30, 0.93 for runs of 32 at 30, 0.97 for runs of 33
       and 36 at 30 and 0.94 for runs of 24 on way 6 at 20
       (runs/listed_miss_figures.rst).
     - Stated in the specification (F1, F2, H4). Listed misses of the
       sign-off and of the merge unit testbench.
