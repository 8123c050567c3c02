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

2. Findings
===========

The findings are listed in the following table. The last column names the
testbench run or flow run that must show the fix. Testbench run names follow
the testbench's own README.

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
       popped way first. The array waits only while some way has neither a
       head nor an end mark.
     - bench run sorter runs (one-element runs, full 21-element runs, a way
       whose run holds the group's smallest keys)
   * - R2
     - high
     - With runs of 32 and the generator one group ahead, way 15 ends its run
       at cycle 31 while its next run lands at cycle 480. The array stalls
       (0.53 elements a cycle) or inserts placeholders (0.985).
     - Generator runs are cut at 21 and the generator keeps two groups
       ahead, so three runs fit a 64-entry window.
     - bench run workload (sorter_in_per_cycle and sorter_out_per_cycle at
       1.0), bench run skewed keys
   * - R3
     - high
     - The sorter loop took 22 LVT levels (46 ps each at the slow corner,
       78 ps clock-to-output, 25 ps setup), leaving about 8 ps for wire,
       and its 16-to-1 leaf-head select crossed 40 µm twice. SLVT within the
       32% limit could not recover it.
     - The next element is chosen from two registered candidates, which
       brings the loop to about 16 levels. FP32 add has three stages. Flops
       are LVT, and SLVT is budgeted at about 15%.
     - flow run through global placement (slow-corner timing within 5% of
       the period), SLVT share script on the routed netlist
   * - R4
     - high
     - A bank of eight run-buffer macros put about 11 mW in each 40 µm bump
       cell, about 7% static drop with bumps fed at one point.
     - At most one macro pair in any bump cell, bumps fed at several points
       under their pads, IR analysed at the first floorplan.
     - IR at the first floorplan (estimate), sign-off IR at every full run
   * - R5
     - high
     - A core reset alone moved the transmit write pointer from 47 to 0,
       changing three Gray bits at once. The link side saw 91 entries and
       sent 81 stale packets. A cfg reset changed the node number under a
       running link.
     - Each queue is reset as a unit through both synchronized resets, and
       lost entries are counted. The link side copies the node number only
       while its synchronized link enable is low.
     - bench run resets (each reset alone in mid-traffic, an access in the
       first cycle after it)
   * - R6
     - high
     - MERGE assumed runs of fixed length, but combining equal keys shortens
       them. A 15-element run read as 16 takes the next run's first key and
       breaks the order.
     - The writer records each run's start and length in a run table, and
       MERGE takes its runs from it.
     - bench run inbox sort (multi-pass MERGE with duplicate keys)
   * - R7
     - high
     - A one-cycle core strobe fell between two clk_cfg edges and was lost,
       and a clk_cfg strobe was taken twice, depending on the phase after
       reset.
     - The core tracks the phase of clk_cfg, holds each event across a
       clk_cfg edge and takes each strobe once a clk_cfg cycle. Counters
       stay on clk_core.
     - bench run cfg phases (both phases of clk_cfg)
   * - R8
     - medium
     - The 64-bit macro word had no room for a last-of-run flag, so the next
       group's first key left as part of the current group.
     - Each window entry has its run mark in flops beside its macro, with
       the cost added to the estimate. The group parity planned with it gave
       way to the group tags of S1.
     - bench run short runs (several groups in one window)
   * - R9
     - medium
     - The received count matched the sent count while the last element was
       still in the receive queue, in an unfinished beat or in an unanswered
       write, so the following MERGE read stale memory.
     - A packet is counted at the write response of its inbox beat, a
       partial beat is written when the receive queue runs empty, drops are
       counted apart with the interrupt, and a descriptor that reads memory
       starts only after earlier write responses.
     - bench run remote multiply (remote MULTIPLY followed at once by the
       inbox MERGE, odd packet count, injected double-bit errors)
   * - R10
     - medium
     - Stalled readers held RREADY low. A memory controller that orders
       reads and writes then blocked the inbox writes, and two tiles sending
       to each other deadlocked.
     - A reader requests a burst only with buffer space reserved, so RREADY
       never waits on the units behind it.
     - bench run link stall (link stalled during a MULTIPLY while the memory
       model holds writes behind unaccepted reads)
   * - R11
     - medium
     - The ALU released a key only when the next key arrived, so the last
       key of a descriptor was held back or combined with the next
       descriptor's first key.
     - Run and descriptor marks travel with the stream. The ALU releases at
       a mark and never combines across it, and the writer flushes.
     - bench run descriptor boundaries (back-to-back descriptors whose
       boundary keys are equal)
   * - R12
     - medium
     - The area added to 14,317 µm², not 13,500, so the outline started at
       55%. About 944 macro inputs need hold buffers for 50 ps of hold, and
       the cell count stands at 60,000 to 63,000, not 48,000.
     - Area and outline corrected (199 µm by 142 µm first estimate), hold
       buffers counted with room at the pin edges, k set at the first
       synthesis and the planned size corrected if still off.
     - first synthesis cell count, utilization script at the first
       floorplan
   * - R13
     - medium
     - The single-port staging carries one word a cycle, but output, inbox
       elements and row pointers together needed 1.31.
     - Only merged output uses the staging macros. Inbox elements and row
       pointers have 256-bit beats of flops and share the write channel by
       burst.
     - bench run workload with inbound packets during a MERGE (throughput
       figures unchanged)
   * - S1
     - high
     - An empty descriptor or a partly filled MULTIPLY group had no end
       mark. The tile could wait forever for a run that never comes, or sort
       the next group's elements into the current one.
     - Runs carry group tags, each source sends an end token for the ways it
       owns, and empty tokens carry the marks through the ALU to the writer.
     - bench run empty and partial groups (empty A or B, zero-length runs in
       a run table, short last MULTIPLY group, empty remote MULTIPLY)
   * - S2
     - high
     - A short reset of one domain cleared one side of a network queue only,
       and old packets were sent again.
     - The queues use a reset handshake with acknowledgement through
       synchronizers, and both sides leave reset together.
     - bench run resets (the shortest resets that the synchronizers take,
       on each domain in mid-traffic)
   * - S3
     - medium
     - Skew between the clk_core and clk_cfg pins was unconstrained, so the
       timed paths between the two clocks could fail on the chip.
     - Integration rule of at most 20 ps between the two pins, and the same
       20 ps added as inter-clock setup and hold uncertainty on every path
       between them.
     - sign-off timing in func mode at both corners, constraints check of
       the flow run
   * - S4
     - high
     - After a core reset alone, queued descriptors could run on results
       that had never been written.
     - The register block discards the running and queued descriptors with
       ABORT and refuses pushes while the core is in reset.
     - bench run resets (core reset with descriptors queued, a push during
       core reset)
   * - S5
     - medium
     - Two drops in back-to-back clk_net cycles could be missed when passed
       as toggles.
     - Drops are counted on clk_net and passed to the core as Gray-coded
       counts.
     - bench run drops (back-to-back ECC and destination drops at full link
       rate)
