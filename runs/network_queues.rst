..
   ============================================================================
   network_queues.rst
   Transmit prefetch and link-reset loss counts
   ============================================================================

=========================================
Run record: network queue read and counts
=========================================

1. Failing runs
===============

Two limits of the network interface were listed as known: the transmit side
replayed words from its queue while the router held net_tx_ready low, and a
link reset lost up to three received packets without a count. The unit
testbench (tb/unit/netif, ``make run``, seeds 1 to 3) was given two checks
first, at commit fc9f31a, and both failed on the RTL of that commit.

- With the generator keeping the transmit queue full, every link cycle in
  which net_tx_ready is high must carry a packet. The router's ready runs at
  50% and 25%, periodic (1 of 2, 2 of 4, 1 of 4, 2 of 8) and random.
- After each link reset, packets delivered, dropped and lost must equal the
  packets accepted at the link exactly, and the losses must be in the
  counters when net_rx_ready rises again.

Some of the failing lines (seed 1) are::

    transmit rate, periodic 50%, 2 of 4: 939 packets in 1252 ready cycles with packets queued (0.750), 313 ready cycles missed
    transmit rate, random 25%: 390 packets in 628 ready cycles with packets queued (0.621), 238 ready cycles missed
    BENCH FAIL at 29118000: 3 ns link reset: delivered 368 + dropped 73 + lost 53 != 496 received (2 in the link stages at a reset)
    BENCH FAIL at 37296000: link reset storm: delivered 627 + dropped 150 + lost 205 != 1043 received (61 in the link stages at a reset)

2. Diagnosis
============

The transmit reader dropped a word that arrived from the macro while the
link output register was still full, and read it again from its own index.
It also issued no read in a cycle after the register had waited. A periodic
ready of 1 of 2 or 1 of 4 could fall into step with these rules on some clock
phases, but any other pattern lost a ready cycle to each replay, because a
replay costs the two-cycle read latency.

On the receive side the synchronous link reset clears the link register and
the syndrome stage, and the packet accepted at the reset's first edge never
enters them. CNT_LOST_RX was taken only from the queue pointers, so these
packets were in no count. The bench's own figure of packets at risk (the
packets accepted at the first reset edge and the two before it) equals the
shortfall in every failing line.

3. Fix
======

The reader (netif_fetch, used by both queues) now reads ahead into a buffer
of three words in front of its output register. It issues a read while at
most two words are in the read stages and the buffer and at most three with
the output register, so the buffer cannot overflow and no read depends on
the consumer's ready. Once the pipeline holds three words it keeps three
while the queue has entries, and a word is always ready when the output
register's word is taken. No word is read twice, and entries still leave
the queue only when they are taken, so the transmit loss count is unchanged.

The link side adds the number of packets that the first reset edge clears
(the packet accepted at that edge, the link stage and the syndrome stage) to
a pending count that the reset does not clear, and steps a four-bit Gray
event count once a cycle until it is empty. The count crosses with the drop
counts and the core adds its steps to CNT_LOST_RX. The link side now raises
its hold five cycles after it stops instead of two, so the last step is
settled when the core answers the hold. The new Gray count is listed with
the other synchronized counts under the crossings of the sign-off
configuration.

4. Results
==========

The rates of the unit testbench, in packets per ready cycle while packets
are queued, are listed in the following table for seeds 1, 2 and 3.

=====================  ===================  ===================
Router ready           Before (fc9f31a)     After (da19a38)
=====================  ===================  ===================
Periodic 50%, 1 of 2   0.666, 0.666, 1.000  1.000, 1.000, 1.000
Periodic 50%, 2 of 4   0.750, 0.749, 0.749  1.000, 1.000, 1.000
Random 50%             0.593, 0.575, 0.587  1.000, 1.000, 1.000
Periodic 25%, 1 of 4   1.000, 1.000, 1.000  1.000, 1.000, 1.000
Periodic 25%, 2 of 8   0.501, 0.499, 0.499  1.000, 1.000, 1.000
Random 25%             0.621, 0.648, 0.641  1.000, 1.000, 1.000
=====================  ===================  ===================

The receive totals of the link-reset phases of seed 1 are listed in the
following table as the packets delivered, dropped and lost, of the packets
accepted, with the packets that were in the link stages at the resets in
parentheses. The traffic differs between the two columns, because the faster
transmit side changes the sequence.

===================  ===================  ===================
Phase                Before               After
===================  ===================  ===================
Short link reset     497 of 497 (0)       621 of 621 (3)
3 ns link reset      494 of 496 (2)       609 of 609 (3)
Long link reset      488 of 490 (2)       620 of 620 (1)
40 link resets       982 of 1,043 (61)    1,212 of 1,212 (58)
===================  ===================  ===================

After the fix the unit testbench passes on seeds 1 to 13 (``make run
SEEDS=...``). To see the release check fail once, the core's queue-loss
count was delayed by 16 cycles in a copy of netif_core outside the
repository, and the check then failed on every single-reset phase::

    BENCH FAIL at 26643000: short link reset: lost 0 3 when the link took packets again, 15 29 at the end

The synthesis counts of the freeze RTL (build of commit 5718060) and of
commit da19a38 (``make synth THREADS=4``) are listed in the following table.

=============  ========  ========  =====
Count          Before    After     Added
=============  ========  ========  =====
Cells          85,169    85,777    608
Logic cells    85,063    85,690    627
Flops          26,746    27,187    441
Clock gates    3,673     3,737     64
=============  ========  ========  =====

The three 80-bit and three 64-bit buffer words make up 432 of the added
flops.

The sign-off command's design and bench checks pass (``signoff run
signoff/abacot_smt.toml --only design,bench,crossings -j 4 --out
build/signoff/netif``): design 14 of 14, bench 17 of 17, with the
workload's sorter rates unchanged at 1.0 in and out. The crossings check
failed to run in that call, because it reads the routed layout, which did
not exist yet in the build folder. The layout flow was then run on the new
netlist (``make final THREADS=4``), and the crossings check alone (``--only
crossings --out build/signoff/netif_crossings``) passed 6 of 6 items, the new
Gray count among the listed synchronizers. ``make reset-x`` passes, and
net_tx_valid and net_rx_ready are known in every sample.

The slack of the layout flow after the ECO on the extracted routes (report
13_eco_timing.rpt, scan_en free) is listed in the following table, against
the freeze run.

=========  ======================  ======================
Clock      Freeze, setup / hold    da19a38, setup / hold
=========  ======================  ======================
clk_core   +37.8 / +5.4 ps         +84.6 / +5.6 ps
clk_cfg    +79.7 / +7.2 ps         +98.1 / +7.1 ps
clk_net    +34.5 / +7.4 ps         +62.6 / +6.3 ps
=========  ======================  ======================

The router left no violation. The layout run is a check of timing only.
Sign-off timing at the corners, equivalence and the other sign-off checks
were not run on it.

5. Open
=======

``make sim`` failed all 12 runs with the simulator. The same 12 runs on the
RTL and testbench of the main branch end the same way, run by run: ten end
in BENCH FAIL (the workload on the watchdog, the inbox sort of the remote
run with two of four descriptors unfinished), and reset_core and reset_net
end in BENCH PASS but exit with an error for the assertions that fire at
0.625 ns, before reset. The failures are therefore not caused by this
change, and they were not looked into further.

At placement the worst clk_net path runs from net_tx_ready through the load
enable to the select of the output register's multiplexer, with 113.7 ps of
slack (197.5 ps before). The select could be taken from the buffer count
alone, which is equivalent, to shorten that path.

6. Design review
================

A design review of the change worked nine cases through the specification
and the interface datasheet without the RTL. They are recorded here as C6
to C14. Each case was written as a phase of the unit testbench
(tb/unit/netif, ``make run``) at commit face67d and run on the RTL of the
main branch, before any change to the text or the RTL. The inbox case C11
lies outside the network interface and was run in the writer's unit
testbench (tb/unit/mwriter). Two monitors run through the whole unit
testbench: no side may see a crossing pointer move back or jump while it
runs, and no loss step may reach the core after net_rx_ready has risen
again.

The RTL held every network interface case but C12, and there the text was
wrong, not the logic. Seeds 4 and 5 of face67d failed with::

    BENCH FAIL at 66808000: C12 core reset first, link reset 8 link cycles later: 263 packets accepted after the core reset, 262 counted
    BENCH FAIL at 30719000: link active in core reset (net_tx_valid 1, net_rx_ready 1, link edge 6 of the reset)

The core's reset request is registered on clk_core and crosses a
synchronizer that can resolve one edge late, and net_rx_ready is
registered, so the link can still accept at the sixth link edge of a core
reset. A core reset of the shortest length (four core cycles, 5 ns) can end
before that, and the packets accepted in between are cleared by the queue
reset exchange. Counting after a core reset now starts where the exchange
ends, which is what the core already did with its event steps. The
testbench's port check allows six link cycles, the bound now given in the
documents.

The inbox case C11 was a real gap. On the main branch's writer a beat with
an error response left its packets in no count::

    inbox error: pkt_recv 4 drop_write 0 of 8 packets, 4 in failed beats, 0 drop pulses

The writer's inbox now counts these packets in CNT_DROP_WRITE (0x0B8) and
pulses its drop output, which sets IRQ_STATUS.DROP. At commit 2234918 the
same case reads::

    inbox error: pkt_recv 4 drop_write 4 of 8 packets, 4 in failed beats, 1 drop pulses

The findings, the result on the main branch's RTL, the change and the
check that now covers each are listed in the following table.

=====  ===============================  ====================================  ===================================
Case   On the main branch's RTL         Change                                Check now
=====  ===============================  ====================================  ===================================
C6     Held. Pointers 21, 18 and 21     Text (spec 8.4 and 8.5). A reset      C6 phases of one link cycle and of
       as in the case, all 21 entries   keeps the crossing pointers, which    100 ns, and the pointer monitor in
       delivered, none stale, no jump   move to zero only in the exchange     every phase
C7     Held. Of 30 one-cycle resets,    Text (spec 8.7, interface 6.1).       C7 phase, totals after each reset
       26 took, 23 wrote and 7          Every update at R takes effect
       dropped a packet at R
C8     Held. Drop counts of 5 and 10    Text (spec 8.4 and 8.7). The counts   C8 phases, random start on seeds 1
       exact, counts zero and known     that no reset clears are listed       to 5, four-state run
       after power-up
C9     Held. Write pointer wrapped to   Text (spec 8.5, interface 7.3).       C9 phase
       0, pass pointer 125, 3 entries   Release on acknowledge and seen,
       counted lost                     never on pointer values
C10    Held. 4 entries lost, first      Text (spec 4.9). The reader starts    C10 phase
       read after the reset from        from entry 0 of the empty queue
       entry 0, none sent again
C11    Failed. 4 packets of failed      RTL (writer inbox, writer, dseq,      Inbox error case of the writer
       beats in no count, no drop       package) and text. CNT_DROP_WRITE     testbench, register block
       pulse                            and IRQ_STATUS.DROP                   testbench at 0x0B8
C12    Failed on seeds 4 and 5 (lines   Text (spec 2.5 and 8.7, interface     C12 phases count from the end of
       above). No loss of a link reset  6.1). Counting starts where the       the exchange, port check at six
       counted in either order          exchange ends, bound of six cycles    link cycles
C13    Held. Totals balanced in 1,536   Text (interface 6.1, referred to      C13 phase, idle check whenever the
       core cycles with the queues and  from spec 2.5 and 8.7). Rule for      totals balance
       link stages always empty         CMD.CLEAR, no register added
C14    Held. Last loss step 3 link      Text (spec 8.5). The steps must       Loss-step monitor in every phase
       cycles before the hold, none     reach the core before the link
       after a release                  leaves the queue reset
=====  ===============================  ====================================  ===================================

The unit testbench passes on seeds 1 to 13 at commit fbab7b2 (``make run
SEEDS="1 2 3 4 5 6 7 8 9 10 11 12 13"``). It also passes from a random
start state on seeds 1 to 5 (``+verilator+rand+reset+2``) and in a
four-state run of the simulator on seed 1, with the counters and net_drop
known after power-up. A first version of the C13 check sampled on the
rising edge and failed in the four-state run, because it could see the
testbench's count of a handshake before the unit's pointer step. It now
samples on the falling edge.

The synthesis counts before and after the inbox counter (``make synth
THREADS=4``) are listed in the following table.

=============  ==============  ===============
Count          Before 05129df  After 2234918
=============  ==============  ===============
Cells          85,777          86,101
Logic cells    85,690          86,002
Flops          27,187          27,219
Clock gates    3,737           3,742
=============  ==============  ===============

The sign-off command's design and bench checks pass at commit 2234918
(``signoff run signoff/abacot_smt.toml --only design,bench -j 4 --out
build/signoff/netif2``)::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        17 of 17 items passed, 105 s

The four-state reset run (``make reset-x``) passes, with cfg_irq,
net_tx_valid and net_rx_ready known in every sample. No crossing changed,
so the layout flow and the crossings check were not run again.

The following items were not checked.

- The writer's unit testbench fails on the main branch before this change,
  with 85 errors (every descriptor run ends without wr_done). The inbox
  error case was read from a run that continues past errors
  (``+verilator+error+limit+10000``), and the error count is the same
  before and after.
- The top-level testbench does not know CNT_DROP_WRITE. It lists 0x0B8
  among the unmapped addresses, which still read 0 while no inbox write
  fails, and its memory model never answers an inbox write with an error.
- C13 covers the queues and link stages in the unit testbench. The inbox
  beats that wait for a write response are outside it.
