..
   ============================================================================
   specification.rst
   Tile specification: architecture, sizes and margins
   ============================================================================

=========================
abacot-smt specification
=========================

1. Design summary
=================

abacot-smt is the sparse-matrix node tile of a 64-tile graph-analytics
processor, built in ASAP7 for 800 MHz. It runs sparse multiply, add and
element-wise kernels on 64-bit elements (16-bit local row, 16-bit local
column, 32-bit value) over three semirings: FP32 plus-times, min-plus and
Boolean or-and. The chip controller loads descriptors over AXI4-Lite.
Matrices are read over a 256-bit AXI4 read port, and results are written in
CSR or coordinate form over a 256-bit AXI4 write port. Partial products that
belong to another tile leave as single-element packets on a 96-bit link to
the network router, and packets from other tiles arrive on a second link of
the same width.

Every kernel is a sequence of descriptors, and every descriptor passes its
elements through one k-way merge sorter. The sorter merges up to k sorted
runs into one stream at one element per core cycle, and the semiring ALU
behind it combines equal keys. The division into matrix readers, a sorter,
an ALU that works on element streams, a matrix writer that builds the
row-pointer array, and a communication module that sends one element per
message with a header and check bits follows Novel Graph Processor
Architecture, Prototype System, and Results, section Graph Processor, part B
(the accelerator-based node processor).

What is visible at the ports (signals, registers, descriptors, memory
formats, packets, resets and arithmetic) is given in the abacot-smt interface
datasheet. This document gives the design behind it as built, with its sizes
and margins. Every figure names its source, which is the plan (an estimate),
the first synthesis, the workload run of the testbench, the last placement
run or the release build of release 1.1 (commit 9610d5d). The placement run
was made at 12 ways, before the readers' buffers grew from 8 to 12 beats in
release 1.0 and to 16 beats in release 1.1.

The main figures are listed in the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Level                    abacot_smt, flat, no hardened partition
Clocks                   clk_core 800 MHz, clk_cfg 400 MHz, clk_net 1.0 GHz
Throughput               1 element per core cycle into and out of the
                         sorter, 0.8 G elements/s, for any k
Sorter ways              SORTER_WAYS = 12 (even, 12 to 20), SPLIT = 6
Macros                   10 (6 run buffers, 2 network queues, 2 staging)
Reader buffers           16 beats of 256 bits a reader
Logic cells              95,021 at 12 ways with 16-beat reader buffers
                         (release build)
Core outline             225.504 µm by 159.840 µm, fixed at RTL freeze
                         (section 10.1)
Routing layers           M1 to M7 signals, M8 and M9 power
Modes                    func, shift (12 scan chains at 100 MHz)
=======================  =====================================================

The tile is one flat level. At about 95,000 logic cells and 10 macros it
fits one place-and-route run, and flat placement keeps the sorter's loop and
its memories in one timing view.

2. Kinds and data flow
======================

2.1 Descriptor kinds
--------------------

Keys are compared as (row, column), row first. Each kind feeds the sorter
from its own sources, as listed in the following table. The exact result of
each kind is defined in the interface datasheet, section 5.3.

==========  ============================  ====================  ==============
Kind        Runs into the sorter          Ways written by       ALU combine
==========  ============================  ====================  ==============
MULTIPLY    products from the generator,  generator, all ways   semiring add
            runs of at most 21
MERGE       runs of one array in memory   reader A ways 0 to    semiring add
                                          SPLIT-1, reader B
                                          ways SPLIT to k-1
ADD         A and B, one run each         reader A way 0,       add, union
                                          reader B way SPLIT
EMUL        A and B, one run each         reader A way 0,       multiply,
                                          reader B way SPLIT    intersection
==========  ============================  ====================  ==============

SPLIT is 2 ceil(k/4), which is 6 at k = 12. It is even, so each reader
writes only run-buffer macros of its own (reader A macros 0 to 2, reader B
macros 3 to 5) and the two never contend for a macro write port.

2.2 Multiply
------------

MULTIPLY uses the outer-product form. Reader A streams one A sub-block in CSC
order and reader B streams the B row block in CSR order. The partial-product
generator joins them on the inner index k. For each k it holds B(k,:) in a
row store of 32 elements, in segments of at most 16, and forms A(i,k) times
B(k,j) for every pair, i-major and j-minor, which is a sorted sequence. A row of B longer than
16 elements is taken segment by segment, and reader A is rewound to the start
of A(:,k) for each further segment.

Each sequence is cut into runs of at most 21 elements, so that a window of 64
entries holds three runs (3 x 21 = 63). Run n goes to way n mod k and carries
group tag (n div k) mod 8. Each group of k runs merges into one result run.
With FORMAT remote every product goes to the transmit queue instead, in the
order of generation. No token enters the sorter then, end tokens included,
and the descriptor completes on gen_done.

2.3 Merge, add and element-wise multiply
----------------------------------------

For MERGE, ADD and EMUL both readers stream runs from memory straight into
the sorter's run windows, one element a cycle each. Run lengths in memory
depend on the data, because equal keys combine, so the writer records the
start and length of every run that it writes in a run table beside the output
(interface datasheet, section 3.3). MERGE takes its runs from such a table,
or cuts an array into runs of fixed length. Multi-pass merging is sequenced
by the chip controller, one descriptor a pass.

A reader issues a read request only when its beat buffer has room for the
whole burst, and in MERGE, ADD and EMUL only when its window credits cover
the elements requested (section 5.2). m_axi_rready therefore never waits on
the generator, the sorter, the transmit queue or the link, and a memory
controller that orders reads and writes cannot couple two tiles' links into a
deadlock.

2.4 Received packets and the write port
---------------------------------------

Packets from other tiles are checked and corrected on clk_net, pass the
receive queue and are written to the inbox region in arrival order. This path
never waits on the sorter. The inbox is sorted later by MERGE passes that
start from runs of length one.

The write port carries three sources, listed in the following table. They
share the port by burst, and bursts are never interleaved on the W channel.

==========================  ======  ==========================  ============
Source                      AWID    Buffer                      Peak demand
==========================  ======  ==========================  ============
Merged output               0       staging macros, ping-pong   6.4 GB/s
Run table or row pointers   1       one 256-bit beat of flops   small
Inbox elements              2       one 256-bit beat of flops   6.4 GB/s
==========================  ======  ==========================  ============

The inbox rate is bounded by the receive queue, whose core side delivers at
most one element a core cycle. The sum is about 12.8 GB/s of the port's
25.6 GB/s. Only merged output uses the single-port staging macros, which carry
one word a cycle. The read side needs 6.4 GB/s at one element a cycle.

Output beats take the write channel ahead of inbox and run-table beats,
because an output beat that waits stops the staging drain, and with it the
sorter. The staging drains one word a cycle, so an output burst holds the W
channel for four cycles a beat. An output burst is therefore kept to one beat
while inbox elements arrive or run-table entries were written lately, and
takes up to 16 beats otherwise.

2.5 Completion and counts
-------------------------

A descriptor that reads memory starts only after every write response of
earlier descriptors has returned, so a pass always reads complete results.
A received packet is counted when the write response of its inbox beat has
returned, and the receive path writes a partial beat with strobes whenever
the receive queue runs empty. A beat whose response is an error has its
packets counted as dropped for the failed write. Every packet that the link
accepts once the counters have started is counted exactly once, as
received, dropped or lost to a link reset (section 8.7). The counters start
at a CMD.CLEAR made while no packet is in flight, or at the end of the
queue reset exchange after a core reset. A matching count of packets sent
and received (with drops and losses) therefore means that the data is in
memory. The registers and rules are in the interface datasheet, sections 4,
5.4, 6 and 6.1.

3. Units
========

The units and their clocks are listed in the following table, with the
plan's cell estimate at k = 16 and the count of a synthesis at 16 ways with
the hierarchy kept (run record of the first synthesis, section 2). The unit
counts of that synthesis do not add up to the flat count, and the wrappers
are counted inside the units that hold them.

==========================  ============  ==========  ================================  ======  =========
Unit                        Module        Clock       Function                          Plan    Synthesis
==========================  ============  ==========  ================================  ======  =========
Matrix readers A and B      mreader (x2)  clk_core    read requests, beat buffers,      5,000   20,292
                                                      CSR, CSC and coordinate streams,
                                                      window refill in MERGE
Read arbiter                axi_rd_arb    clk_core    shares the read port by ID        500     710
Partial-product generator   ppgen         clk_core    join on k, B row store,           10,000  11,348
                                                      semiring multiply, local or
                                                      remote routing, run cutting
Semiring ALU                salu          clk_core    combines equal keys, EMUL         8,000   11,849
                                                      intersection and multiply
Merge sorter                msort         clk_core    loader, run windows, refill,      21,000  28,048
                                                      leaf FIFOs, insertion array
Matrix writer               mwriter       clk_core    staging, run table, row           5,500   7,137
                                                      pointers, inbox beats, write
                                                      bursts
Network interface           netif         clk_core,   queues, header side queue,        3,500   4,501
                                          clk_net     SEC-DED, link registers
Register block, sequencer   regblk,       clk_cfg,    AXI4-Lite slave, descriptor       4,500   7,415
                            dseq          clk_core    queue, status, interrupt,
                                                      counters, phase tracking
Wrappers                    sram_*,       all         macros, clock gates,              500     in units
                            clock_gate,               synchronizers
                            sync_bits,
                            reset_sync
==========================  ============  ==========  ================================  ======  =========

The readers carry the largest overrun, in their beat buffers with the element
select behind them, and the sorter follows with its leaf FIFOs, run records
and insertion array. The totals are listed in the following table. Logic
cells leave out buffers and ties, as the sign-off size check does.

=============================================  ============  ==================
Figure                                         Logic cells   Source
=============================================  ============  ==================
Requirement's estimate                         about 48,000  requirement
Sum of units at 16 ways                        58,500        plan (estimate)
16 ways, 8-beat reader buffers                 85,483        first synthesis
12 ways, 8-beat reader buffers                 79,362        first synthesis
12 ways, 12-beat reader buffers                87,409        release 1.0
12 ways, 16-beat reader buffers                95,021        release 1.1 build
12 ways, with the readers' park                95,948        synthesis, e6ac295
12 ways, park, queue reads padded              95,737        synthesis, 61e0684
Two sweep requests, pass over stretches        96,548        synthesis, 59cb031
Fold record, slot step's priority              96,959        synthesis, 2e198d7
Kept registers removed, inverted beat buffer   96,320        synthesis, f92afaa
Third sweep request                            97,211        synthesis, f288a8d
Same, fold record as expressions               96,694        synthesis, e44773d
Pass over stretches removed                    96,113        synthesis, 49a2e29
12 ways, fixed register bits removed           94,624        synthesis, 6c4a4c7
12 ways, sorter's window count, 4-bit ways     95,366        synthesis, 3548416
12 ways, both                                  93,987        synthesis, 5a38ea4
All of the above                               94,172        synthesis, 810bd22
Resting cells in the sorter                    96,770        synthesis, 2daf6a1
Group steps of the readers                     100,871       synthesis, 21967f8
Former size limit (1.5 times 64,000)           96,000        former limits
Planned size at 12 ways                        110,000       sign-off
Size check (1.5 times the planned size)        165,000       sign-off
=============================================  ============  ==================

The count moves by about 1,530 cells a way, so every setting from 12 to 20
stays above the requirement's estimate. SORTER_WAYS is set to 12, the setting
nearest to it, which gave about 79,000 logic cells. The readers' buffers were later raised from
8 to 12 beats for the MERGE refill rate (section 5.8), and release 1.0
synthesizes to 87,409 logic cells (commit 5225231). Release 1.1 holds 16
beats a reader and adds the run-table sweep, the next-run slots and the
start gate's waits (sections 5.7 and 5.8). Its release build synthesizes to
95,021 logic cells and 30,080 flops (95,113 cells with buffers and ties),
979 cells below the former sign-off limit of 96,000. The readers' park, the slot as a
second park and the longer queue of table and sweep requests bring the
tile to 95,948 logic cells, 52 below the limit. The element select from the
words of all beats gives 40 cells of that back (95,628 against 95,668 for
the park alone with the old select). Reading the queue of ten entries
through copies padded to sixteen, which keeps the equivalence reference
free of undefined values, gave 95,737 (commit 61e0684, 263 below the
limit). The sweep and fold changes of section 5.8 with the slot step's
priority, less the registers that synthesis kept constant or equal to
others and the inverters that the beat buffers' polarity saved, give
96,694 (commit e44773d), and 96,113 once the fold had made the one-step
pass over a stretch redundant and it was removed (commit 49a2e29), 113 over
the limit. The count moves by more than 150 cells between builds of near
equal RTL, and commits f288a8d and e44773d, which differ only in how three
flops are written, gave 97,211 and 96,694.
Registers whose bits are fixed by the logic in front of them
(partial-product rows and exponent candidates of the FP32 units, the
writer's strobes and burst fields, the arbiter's request fields) were
then declared without those bits, which gives 94,624 logic cells and
29,930 flops (commit 6c4a4c7, 1,376 below the limit). The sorter's windows
serve as the count of the generator's window space, in place of 84 flops
that counted the same entries, and the lanes and cells hold the way in 4
bits, which gives 95,366 alone (commit 3548416) and 93,987 with the
registers above (commit 5a38ea4). With the readers' changes the tile
synthesizes to 94,172 logic cells and 29,796 flops (commit 810bd22, 1,828
below the former limit). The resting cells of section 5.6 add 2,598
logic cells and 169 flops (96,770 and 29,965, commit 2daf6a1), and the
readers' group steps (section 5.8) alone bring the tile to 100,871 logic
cells and 30,503 flops (commit 21967f8). The readers' entry queue and
token lane and the generator's row store (sections 4.6, 5.8 and 5.9)
bring it to 109,306 logic cells and 31,577 flops (commit b0fd31c, record
run of sign-off). The six run records a way and the longer data and entry
leads of a way alone (sections 4.6, 5.2 and 5.8), with the sorter's closing
of open groups (section 5.6), with the start gate's count of a way's
third run (section 5.7), bring it to 110,680 logic cells and 31,865 flops
(commit 283c972, record run of sign-off); by unit the sorter adds about 470
cells, reader A 300 and reader B 320. The yield of the readers' far data
requests (section 4.6) brings it to 111,048 logic cells (commit db07a3a,
record run of sign-off), 1,048 above the planned size below and within
sign-off's size limit of 1.5 times it.
Neither padding nor removal of function is used to close the gap to the
requirement. The hold buffers of the macro inputs are added in layout and
are not in these counts (section 11.2).

The requirement's estimate of about 48,000 instances at 16 ways was too low
for the function, and the planned size is corrected to 110,000 logic cells
at SORTER_WAYS = 12. It holds the tile of commit 810bd22 and the logic that
the MERGE readers and the sorter need for one element a cycle on short runs,
long runs and skip cells (section 13). The sign-off size check allows 1.5
times the planned size. The outline of 229.824 by 164.160 µm, the routed
utilization and the idle share bind well before that, so the planned size is
not a budget. Logic that a change adds is counted by unit and gated while
the descriptor queue is empty, and logic that it makes redundant is taken
out.

4. Internal interfaces
======================

4.1 Conventions
---------------

Every stream between units is valid/ready. Valid and data come from flops,
and a ready that goes to another unit is registered as well, so the consumer
keeps room for what arrives while its registered ready is still high. No unit
has a combinational path from an input port to an output port. Every unit is
reset synchronously by its domain's reset and has a coarse clock gate whose
test enable is scan_en.

The descriptor (256 bits, DESCn at bits [32n+31:32n]) is held stable by dseq
from its one-cycle desc_start until the next desc_start. Only valid
descriptors get a desc_start, and each unit decodes the fields that it needs.
clear is a one-cycle core pulse for CMD.CLEAR.

4.2 Descriptor control
----------------------

The signals between dseq and the core units are listed in the following
table. All are on clk_core.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
desc            256     dseq      current descriptor
desc_start      1       dseq      start pulse
clear           1       dseq      clears counters and the inbox index
wr_done         1       mwriter   desc_end processed, all writes answered
wr_error        1       mwriter   BRESP other than OKAY on AWID 0 or 1
wr_elements     32      mwriter   elements written by the descriptor
wr_runs         32      mwriter   run-table entries written
gen_done        1       ppgen     remote MULTIPLY: last product accepted by
                                  netif (also when empty)
rda_error       1       mreader   RRESP other than OKAY on reader A
rdb_error       1       mreader   RRESP other than OKAY on reader B
net_drop        1       netif     one pulse for one or more drop or loss
                                  events
wr_drop         1       mwriter   inbox overflow drop or inbox write error
sort_counters   128     msort     {out cycles, in cycles, out, in}
net_counters    192     netif     lost_rx, lost_tx, corrected, drop_dest,
                                  drop_ecc, pkt_sent (high to low)
wr_counters     96      mwriter   {drop_write, drop_overflow, pkt_recv}
==============  ======  ========  ============================================

4.3 Register block and sequencer
--------------------------------

The signals between regblk (clk_cfg) and dseq (clk_core) are listed in the
following table. They are timed paths between related clocks, and section
8.3 gives how each is held and sampled.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
cfg_toggle      1       regblk    flop toggling every clk_cfg cycle
desc_valid      1       regblk    the descriptor queue is not empty
desc_word       256     regblk    head of the descriptor queue
desc_pop        1       dseq      head taken
cmd_clear       1       regblk    CMD.CLEAR, one clk_cfg cycle
done_event      1       dseq      a descriptor completed
done_error      1       dseq      it failed
done_elements   32      dseq      LAST_ELEMENTS
done_runs       32      dseq      LAST_RUNS
core_busy       1       dseq      STATUS.BUSY
drop_event      1       dseq      sets IRQ_STATUS.DROP
counters        480     dseq      15 counters in CNT_* order
core_reset      1       top       core domain in reset, level
link_enable     1       regblk    CTRL.LINK_EN, to netif
node_id         6       regblk    NODE, to netif
mem_base_hi     8       regblk    address bits [39:32]
inbox_addr      32      regblk    INBOX_ADDR
inbox_limit     32      regblk    INBOX_LIMIT
==============  ======  ========  ============================================

4.4 Read requests
-----------------

Each reader reaches the read port through axi_rd_arb with the signals of the
following table (prefix rda\_ or rdb\_ at the top). There is no ready on the
R side, because a reader requests only what it has room for.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
ar_valid        1       mreader   burst request
ar_ready        1       arbiter   request taken
ar_addr         40      mreader   byte address, 32-byte aligned
ar_len          8       mreader   beats minus one
r_valid         1       arbiter   beat for this reader
r_data          256     arbiter   beat
r_last          1       arbiter   last beat of the burst
r_resp          2       arbiter   RRESP
==============  ======  ========  ============================================

4.5 Reader streams to the generator
-----------------------------------

In MULTIPLY each reader streams its array to ppgen with the signals of the
following table (out\_ at the reader, a\_ and b\_ at ppgen).

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
valid, ready    1       both      handshake
elem            64      mreader   element
last            1       mreader   last element of the array
rewind          1       ppgen     reader A only, with ready held low
rewind_index    32      ppgen     element index to restart from
==============  ======  ========  ============================================

After a rewind, reader A drops everything buffered or in flight (responses
still in flight are accepted on R and discarded) and delivers element
rewind_index next. Rewinds only go backwards.

4.6 Loader streams into the sorter
----------------------------------

The three loader streams are gen\_ (from ppgen), rda\_ and rdb\_ (from the
readers) at msort, and ld\_ at the producers. Their fields are listed in the
following table.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
valid, ready    1       both      handshake, ready registered
elem            64      producer  element
way             5       producer  target way
group           3       producer  group tag, mod 8. In a MERGE run
                                  table it counts the earlier groups that
                                  hold a run (section 5.8), and otherwise
                                  it is (input run div k).
last            1       producer  with an element, last element of its run.
                                  With end, the token ends only the way
                                  named.
end             1       producer  token without element. It ends the way
                                  named (last set) or every way that the
                                  source owns (last clear).
skip            1       reader    with end and last, skip token. It ends no
                                  way, and tells that the way named has no
                                  run in the group of its tag or in any
                                  earlier group.
side_valid      1       reader    skip token on the token lane, taken in
                                  every cycle of ready
side_way        5       reader    way of the lane's skip token
side_group      3       reader    group tag of the lane's skip token
win_release     k       msort     one pulse per entry read out of way w's
                                  window
sort_group      3       msort     group being emitted, mod 8
==============  ======  ========  ============================================

Way ownership per kind is given in section 2.1. A run of length zero is
never sent. A producer never sends an element or skip token whose group is
more than three ahead of sort_group, that is ((group - sort_group) mod 8) <=
3. A reader may send the elements of a run up to five groups ahead when the
last element that it sent for the way lies in the run's own group or in the
group right before it. Such a run enters the array only behind the way's
earlier run (section 5.5). While fewer than half of the reader's 16 beats
are free, a data request more than three groups ahead yields to the data
requests of the reader's other ways within three groups, so that the
light ways' runs of a later group do not take the beats that the heavy
way's next run needs. End tokens carry no group and are not held to
this lead. Only the readers send skip tokens, in a MERGE run table (section
5.8), and the generator's stream has no skip field. A reader sends a skip
token either in its element stream or on its token lane (side\_), which runs
beside the elements, so that a token and an element of another way can enter
the sorter in the same cycle. The sorter writes a lane token into the way's
run window as a skip record, like a skip token of the element stream. The
readers reserve window space by credits, so the sorter holds rda_ready and
rdb_ready high through the descriptor and never lowers them for window
space.

4.7 Sorter to ALU
-----------------

The merged stream from msort to salu is listed in the following table.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
valid, ready    1       both      handshake
elem            64      msort     element
way             5       msort     way that the element came from
group_end       1       msort     the merged run ends after this token
desc_end        1       msort     last token of the descriptor
empty           1       msort     token without element, marks only
==============  ======  ========  ============================================

Every group that gives an element ends with group_end. The sorter sets it on
the group's last element, or, where a hole of the group stood behind that
element, on an empty token that follows once the hole has left cell 0
without an element of the group (section 5.6). The ALU joins the marks of
an empty token to the run before it.

4.8 ALU to writer
-----------------

The combined stream from salu to mwriter is listed in the following table.
Exactly one desc_end token a descriptor reaches the writer.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
valid, ready    1       both      handshake
elem            64      salu      combined element
run_end         1       salu      the result run ends after this token
desc_end        1       salu      last token of the descriptor
empty           1       salu      token without element, marks only
==============  ======  ========  ============================================

A mark applies after the elements that precede it. An empty token carries
only marks.

4.9 Network queues
------------------

The core side of the network interface has two streams, listed in the
following table.

==============  ======  ========  ============================================
Signal          Width   From      Meaning
==============  ======  ========  ============================================
tx_valid        1       ppgen     product into the transmit queue
tx_ready        1       netif     product taken
tx_elem         64      ppgen     element
tx_header       8       ppgen     {PRIORITY, DEST}
rx_valid        1       netif     element out of the receive queue
rx_ready        1       mwriter   element taken
rx_elem         64      netif     checked element for the inbox
==============  ======  ========  ============================================

Each queue keeps an entry until its reader has passed it on (the router has
taken the packet, or the writer the element), so that the entries lost to a
reset can be counted. Both readers are the same module (netif_fetch). A
reader reads ahead into a prefetch buffer of three words in front of its
output register, and no word is ever read twice. A read is issued when the
queue holds an unread entry, the two read stages and the buffer hold at most
two words together, and the pipeline holds at most three words with the
output register. The output register loads in every cycle in which it is
empty or its word is taken, from the buffer if the buffer holds a word and
otherwise from the macro. A word that arrives from the macro and does not
load goes into the buffer, which never overflows under this rule.

A word leaves the pipeline only from a full output register, and in that
cycle a read is issued unless the pipeline holds four words. Once the
pipeline holds three words, it therefore keeps at least three while the
queue has unread entries. Of any three words at most one is in the first
read stage, so a word is ready to replace the output register's word in
every cycle in which that word is taken. With packets queued, every link
cycle in which net_tx_ready is high therefore carries a packet, whatever the
router's pattern of ready, from the fourth link cycle after the first unread
entry was seen. The same holds for rx_ready on the core side. While the
synchronized link enable is low, the transmit reader issues no read and
loads no new word into its output register, and the words already read wait
in the buffer.

A queue reset (section 8.5) empties the read stages, the buffer and the
output register. The entries that were not passed on are counted as lost,
both pointers of the queue return to zero, and the reader starts from entry
0 of the empty queue.

5. Merge sorter
===============

The k-way merge sorter and its one-cycle minimum follow Novel Graph Processor
Architecture, Prototype System, and Results, section Graph Processor, part B,
where the sorter is named as the unit that carries most of the node's
throughput.

5.1 Structure
-------------

An element passes the stages listed in the following table, given with
their sizes at k = 12.

=================  ===========================================================
Stage              Contents at k = 12
=================  ===========================================================
Loader             two lanes, the generator or reader A on lane 0 and reader
                   B on lane 1, one element a lane a cycle and one macro
                   write a lane, never both lanes to one macro
Run windows        12 circular windows of 64 entries in 6 run-buffer macros,
                   pointers and run records in flops
Refill             one arbiter a macro, one read a macro a cycle
Leaf FIFOs         12 FIFOs of 3 entries in flops
Insertion array    12 cells, each holding one way's head element or a hole,
                   sorted
Output buffer      two entries, the array stops on a registered almost-full
=================  ===========================================================

5.2 Run windows, run records and credits
----------------------------------------

Way w owns 64 entries of run-buffer macro w/2 (addresses 64 (w mod 2) to 64
(w mod 2) + 63). The macro word holds the element alone. The runs of each
way are kept in six run records in flops beside the macro, each holding the
run's group tag, the window address of its last element and a skip flag. The
loader opens a record with a run's first element and closes it with the
element marked last, so every record but the open one is closed. The record
pointers count modulo six, with a wrap bit that tells a full set from an
empty one. The refill compares its read pointer with the end pointer of the
record being read, and so marks the last element of each run as it passes to
the leaf. A skip token takes a record of its own, which is opened and closed
at once with a skip flag and holds no window entry. Six records a way are
enough, because a way receives at most one run or skip token a group, in
increasing group order, and none is more than five groups ahead of the group
being emitted (section 4.6).

Window space is guarded in two ways. The generator sees a registered ready
that falls while any window is full, counting every entry from the loader to
the macro read. Each reader holds a credit of 64 entries a way at desc_start,
spends one per element requested for that way, and regains one for every
win_release pulse. A skip token costs no credit and gives no pulse. The sorter
must therefore accept a reader element whenever one arrives, which the credits
make possible. For a FIXED MERGE with runs of at most 16 elements a reader
loads one group's runs for all of its ways at once, when every way has credit
for a run and the group is within the lead of section 4.6, so that four groups
fit the windows.

5.3 Refill and leaf FIFOs
-------------------------

A way's leaf is refilled from its window whenever the window holds data, or
the record being read is a closed skip record, and the leaf has a free slot
or is popped in that cycle. A skip record therefore passes even when the
window is empty. It passes beside the arbiter, in a two-stage register of
its own way that holds the skip flag and group tag, and takes neither a read
slot nor a macro read. It therefore never waits for the other way of its
macro, even where that way is popped in every cycle. The read pointer does
not move for it, so its end pointer is never used. The skip entry reaches
the leaf at p+2 like read data, with last set, and the entries of later
records follow it. Each macro's read port serves its two ways at one read a
cycle. The way popped in that cycle goes first, and otherwise the odd way
does, which cannot starve the even way because a leaf that is not popped
fills in three reads. Where both ways are popped in one cycle, as in a wake
beside the pop of cell 0, the even way goes first. A leaf's free slots are its three entries less those
stored and those in flight, which are the reads issued and the skip passes
in the two-stage register. A way issues at most one read or skip pass a
cycle, and a skip pass only once the record ahead of it has issued its last
read. The refill read is issued in the cycle of the pop, as listed in the
following table.

======  ======================================================================
Cycle   Step
======  ======================================================================
p       way w leaves cell 0, its next element enters the array from the leaf
        (pop), and the arbiter of macro w/2 issues the read
p+1     macro read
p+2     read data in the wrapper's output register, written into the leaf
        and offered at once to the next-x candidate of section 5.4
p+3     element available to the array
======  ======================================================================

A way that wins every cycle therefore needs three leaf entries, for the
element that enters at p and those that enter at p+1 and p+2. The leaf depth
is 3, and each entry holds the element with its group tag and the last, end
and skip flags (70 bits). The leaf FIFOs are a main cost of the sorter, and
every further cycle of refill latency would add an entry to each of the k
leaves.

5.4 Insertion array
-------------------

The array holds one cell a way, sorted. A cell holds the way's head element
or a hole (section 5.6). In every cycle that the array advances, cell 0
leaves and the next entry x of the same way enters. Every cell compares x
with its held key and either keeps its entry, takes its neighbour's, or
takes x.

The next x is always one of two candidates, the next entry of cell 0's way
(if x wins again) or the next entry of cell 1's way. Each candidate is the
leaf head, the leaf's second entry when the head leaves in that cycle, the
read data that arrives from the window in that cycle, or a hole when none of
these is there. Both candidates are selected one cycle ahead from the
registered cells and registered, and the loop only chooses between them with
the registered result of comparing x with cell 1. The loop is then one 2-to-1
select, the broadcast of x to the k cells, one 38-bit compare in prefix form
and one select, about 16 gate levels for any k. The leaf FIFOs and the array
are placed together in one compact region, because the broadcast and the
candidate selection are the loop.

Besides the advance, two changes are made to a single cell in place, without
a cycle of the array. Both concern resting cells (section 5.6), and both
keep the cells sorted.

============  ===============================================================
Change        Cell and condition
============  ===============================================================
Wake          Cell 1 holds a resting cell, cell 0 does not, and x neither
              rests nor has ended. If the head of cell 1's way's leaf is an
              element that is not held back (section 5.6), the element
              replaces the resting cell and is popped.
Release       The first resting cell becomes a hole keyed at the start of
              group m + 1, where m is the lowest rest bound (section 5.6).
              This is done when a waiting hole (section 5.6) enters while a
              resting way has an element at the head of its leaf and no
              wake is made, and when cell 0 rests and its way has no entry.
============  ===============================================================

The woken element is the other candidate of the next x, so the wake adds
one select at cell 1 and no leaf select. The release changes only the tag
and flags of one cell. Neither touches the compare of x with the cells. A
wake needs a cell 0 that neither rests nor has ended, so it never meets the
release on a resting cell 0. A waiting hole can enter as x in the cycle of
a wake, and the release is then not made, because both would write cell 1
and the woken element is popped from its leaf. The next waiting hole to
enter makes the release if a resting way still has an element at its head.
The entering x, compared with the resting cell's old key, is a waiting hole
at or below the start of group m + 1, which keeps its place ahead of the
released cell.

5.5 Order
---------

The compared key is {group tag, row, column, way}. Group tags are compared
modulo 8 by the sign of their 3-bit difference. This is exact, because no
element or hole in the array is more than three groups ahead of the group
being emitted. A run that a reader sends more than three groups ahead
follows the way's run of the group before (section 4.6), and the way's next
entry enters the array only when its earlier element reaches cell 0, so the
run's elements enter at most one group ahead of cell 0. The next group's
elements therefore sort behind the current group, and the array never drains
between groups. A hole at the start of a group sorts ahead of every element
of that group. Waiting holes (section 5.6) compare equal among themselves
within a group, whatever their way, so the order in which they were made is
always sorted. A resting cell sorts behind every element, hole and skip
cell, whatever its bound, and resting cells among themselves in the order in
which they came to rest. A cell of an ended way sorts behind every other
cell, and ended cells among themselves in way order. Equal keys leave in way
order, and within a way in run order. The order of equal keys, and with it
every FP32 sum, does not depend on when an element arrived.

5.6 Holes, groups and end tokens
--------------------------------

Runs of length zero are never sent, and a group may hold fewer than k runs
(the last group of a MULTIPLY, or empty runs in a MERGE run table).

A way whose next element is not yet in its leaf, nor arriving from its
window, stands in the array as a hole. The key of the hole is a lower bound
of that element, which is the key of the element that the way gave before
or, after the last element of a run, the start of the next group. A hole
sorts like an element. When it reaches cell 0 it leaves without a token, and
the way is looked up again in the next cycle. A way that is still loading
therefore holds back only the elements that sort after its bound, and the
array advances in every cycle that its output buffer has room. A way shows
that it has no run in the current group by the later group tag of its next
element, by a skip token, or by its end.

A skip token is needed where a way's next element lies four or more groups
ahead. The element cannot be sent within the lead of section 4.6, and
without the skip token the way's hole would stay in cell 0 with the start of
the current group as its bound. A skip entry that enters the array as x
makes its way rest, when its tag is not earlier than the group of any cell
or candidate that neither rests nor has ended, nor than the lowest rest
bound. The way's cell is then a resting cell, which sorts behind all such
cells (section 5.5), and the way keeps the tag as its rest bound. The bound says that the way's next element lies
at or after the start of the group after it. The skip entry stays at the
head of the leaf, and from the next cycle on the way's own refresh pops
every skip entry that reaches the head of its leaf and takes its tag as the
bound. Further skip tokens of a resting way therefore cost the array no
cycle.

A skip entry whose tag is earlier enters as a skip cell, as where no way
rests. Its key is the start of its group (keyed clear, row and column 0),
so it sorts ahead of every element of that group. It is popped from its
leaf like an element, and when it reaches cell 0 it leaves without a token
and sets sort_group like any cell. The bound that follows it is the start
of the next group, as after the last element of a run. Each skip cell costs
the array one cycle in cell 0.

The rules of the following table keep every cell that neither rests nor has
ended at or below the start of group m + 1, where m is the lowest rest
bound. A resting way's next element lies at or after that key, so it can
take the place of the first resting cell without moving any other cell, and
no element passes the bound of a resting way. Rest bounds lie from
sort_group - 1 to sort_group + 3. These five tags are one more than the
modulo-8 compare of section 5.5 can order, so bounds and the tags compared
with them are taken as distances from sort_group - 1, which the array holds
in a register of its own.

The lowest rest bound m is taken over the ways that rest, each from the
cycle in which its skip entry enters. A way with an end entry at the head
of its leaf gives no bound, because no element of it follows, and a
released way gives none. The same m sets the hold-back, the key of a
release and sort_group while every cell rests. If no way gives a bound, a
release keys its hole at the start of group sort_group.

=============  ==============================================================
Rule           Effect
=============  ==============================================================
Hold-back      A candidate element of a way, or a skip entry that cannot rest,
               is taken as a hole (section 5.4) while its group is later
               than the rest bound of another resting way. It stays in its
               leaf. A skip entry that can rest is not held back, and its
               tag, which is not earlier than m, leaves m unchanged. A way
               bounds the candidates from the cycle in which its skip entry
               enters, because candidates selected in that cycle are not
               checked again.
Rest           Only a skip entry whose tag is not earlier than the group of
               any cell or candidate that neither rests nor has ended, nor
               than the lowest rest bound, can rest. The check is made when
               the candidate is selected, so a skip entry selected in a
               cycle with a wake or release enters as a skip cell.
Wake           The first resting cell, in cell 1, takes its way's next
               element in place (section 5.4). That element has passed the
               hold-back.
Release        The first resting cell becomes a hole at the start of group
               m + 1 (section 5.4), when a waiting hole enters while a
               resting way has an element at the head of its leaf and no
               wake is made, or cell 0 rests without an entry of its way.
=============  ==============================================================

A held-back entry stands as a hole at the start of group m + 1. A released
way keeps its last rest bound until its next entry enters the array, as an
element, a skip cell, a resting cell or an end. Until then, whenever its
hole leaves cell 0 without an entry of the way, the hole is keyed at the
start of the group after the lower of that bound and m. As m rises, the hole therefore moves up to the
way's own bound, and sort_group can reach the groups that the way's reader
has still to send. These two kinds are the waiting holes. A hole is never
keyed beyond sort_group + 3, and after a bound of sort_group + 3 it stands
at sort_group + 3, because a tag four groups ahead would compare as earlier
than the group being emitted.

Where every cell rests or has ended, cell 0 holds a resting cell. The array
then advances when that way's next entry is an element or an end entry,
which enters as x. That element passes the hold-back like any candidate,
and a held-back element counts as no entry. While a skip entry is at the
head of that way's leaf the array waits for the refresh, and when the way
has no entry the cell is released. sort_group then follows the start of group m + 1, so that the
readers go on sending. Resting cells give no token, and they neither set
sort_group nor count for group_end. Every release leaves one cell fewer at
rest, so a held-back way or a way behind the first resting cell waits at
most until the cells ahead of it have been released. A release costs the
cycle in which the released hole leaves cell 0, and a released way whose
entry has not arrived costs a further cycle each time its hole reaches cell
0.

The reset of clk_core, which is synchronous, and every desc_start clear
the cells to start holes, the rest and released flags of every way and the
skip registers, set sort_group to 0 and the register that holds
sort_group - 1 to 7. A way's rest bound is read only while the way rests
and is not cleared. Group tags restart at 0 in every table (section 5.7),
so no bound of an earlier table remains.

The worked example of the following table follows the table whose one run
of 24 elements rotates over the ways at k = 12 (group g on way a = g mod 12,
ways counted mod 12). Way a + 1's run is requested at sort_group g - 2, the
skip tokens that a way sends after its run are tagged two and more groups
ahead of it (section 5.8), and the cells are those in force after each step.

=====  ===================  ===================  ==============================
Step   Cell 0               Cell 1               Cells 2 to 11
=====  ===================  ===================  ==============================
1      a, element of g      a + 1, resting       a + 2 to a + 11, resting, in
                                                 that order
2      a, element of g      a + 1, first         a + 2 to a + 11, resting
                            element of g + 1
3      a + 1, element of    a + 2, resting       a + 3 to a + 11 resting,
       g + 1                                     then a resting
=====  ===================  ===================  ==============================

At step 1 way a emits its run at one element a cycle, and x is always a's
next element, which sorts ahead of cell 1. Way a + 1's first element
reaches its leaf, and the other resting ways' bounds reach g + 1 with their
skip tokens. Step 2 is the wake, made when both have happened, and cell 0
goes on emitting. Step 3 is the advance in which a's last element of g
leaves with group_end, because cell 1 holds group g + 1 and x rests. The x
is a's skip entry tagged g + 2, which is not earlier than group g + 1 of
a + 1's element, so a rests behind a + 11. The next cycle emits a + 1's
first element. No cycle is lost, where the same group cost about five skip
cells and holes before. Cycles are lost where a's skip entry, a + 1's
element or one of the bounds arrives after step 3. Without a's skip entry
x is a hole at the start of g + 1, which leaves cell 0 without a token.
Without a + 1's element, or with it held back, cell 0 holds a + 1's cell
until the element enters as x.

End tokens are given per way. An end token with last set ends only the way
that it names, so a reader can end a way that has no further run while its
other ways still stream. An end token with last clear ends every way that
its source owns. ADD and EMUL end every way but 0 and SPLIT at the start.
Once a way has ended and its window, run records and read pipeline are empty,
an end entry is pushed into its leaf, and the way's cell then sorts behind
every element. A skip token ends no way, and the way may still send elements
or further skip tokens after it.

The last element of a group carries group_end, which is set when neither
cell 1 nor the entering x belongs to the element's group. Where the element
is the last of its way's run, x is that way's next entry, which belongs to a
later group even where it stands as a hole keyed in the element's group, so
x is not counted. Otherwise a hole of the group in cell 1 or x can still
give an element of the group, and the element leaves without group_end. The
group then stays open, and the array keeps its tag. In the first cycle in
which cell 0 leaves without an element while neither cell 1 nor x belongs
to the open group, the array sends an empty token with group_end, which
closes the group. No element of a later group can leave before it, because
the open group's hole sorts ahead of that element, and an assertion of the
array checks this order in simulation. When every way has
ended, the last element also carries desc_end, or an empty token with
desc_end follows it, with group_end set where a group is still open. A descriptor without any element gives one token with
empty and desc_end set, which passes the ALU and lets the writer complete. A
group without any element gives no result run and no run-table entry. A skip
cell gives no token, and its group differs from the elements ahead of it, so
group_end is set as without it. A resting cell in cell 1 or a resting x
does not hold back group_end.

5.7 Start gate
--------------

The array starts with a start hole for every way, which sorts ahead of every
element. While the gate is shut the array advances only to replace the start
holes by the ways' first entries, so the first element leaves in the cycle
after the gate opens.

In MULTIPLY the gate opens once the generator has sent an element of group 2,
or its end. The generator is then two groups ahead of the group being
emitted, and every run that ends finds its successor already in its window.

In MERGE, ADD and EMUL the gate opens 6 cycles after every way is primed. A
way is primed when its window holds 48 entries, when the fourth element of
its third run or the last element of that run has been loaded, when a skip
token for it has been loaded, or when it has ended. A way whose first run
lies four or more groups ahead is primed by its first skip token. A way with
short first runs waits for its third run, because a run's last element can
otherwise leave the array before the next run arrives. The hole that it
leaves would reach cell 0 at a change of group and cost output cycles there.
The first elements of a run often share a beat with the end of the run
before and arrive with it, while the rest of the run needs a request of its
own. A beat holds four elements and the end of the second run takes at least
one of them, so the fourth element of the third run always comes from a beat
of that run's own request. The entry after the first run, or the first
element of the third run, would open the gate up to a read round trip before
the rest of the run arrives. A source may hold these elements back until
their group is emitted (section 4.6), so the gate also opens 96 cycles after
every way has been primed or has loaded its first run. The 6 cycles let the
element that primed the last way reach its leaf before that way's first
element can leave the array.

A way that the array drains alone after the opening is refilled only behind
the beats that its reader has already queued for its other ways, because a
reader unpacks its beats in request order (section 5.8). Its first refill
request is selected about 11 cycles after the drain begins, and its first
element is unpacked about L + 11 cycles after that select, where L is the
read latency, plus up to four cycles for each of the Q beats queued ahead
of it. A way drained at one element a cycle from the opening therefore
keeps output while its depth D satisfies

    D >= L + 22 + 4Q

The depth of 48 covers L + 4Q up to 26, for example a read latency of 26
cycles with no beat queued. Beyond that the drained way runs dry once, at
the opening, for up to L + 4Q - 26 cycles, 11 at 37 cycles with no beat
queued and 71 with the 15 beats that a reader can hold for its other ways.
The depth cannot exceed the 64 credits of a way (section 5.2), which would
cover L + 4Q up to 42, so no depth covers a full queue of 15 beats at any
latency. The loss is bounded to the start of the descriptor, where it
lengthens the input span (section 13.1).

The depth of 48 was chosen from the workload run of ``make sim`` at 24
cycles, where reader A held 8 beats at the opening and a request for the
drained way was unpacked 40 cycles after its select. There, depths of 32
and 40 still lost output cycles and 44 was the least that lost none. In that
run the way was not drained at one element a cycle throughout, and each
depth changes the timing of the whole run, so these figures are
measurements of one run and not a bound. Every cycle of the depth lengthens
the input span.

In a MERGE run table the first group that holds a run takes tag 0. That
group is known only once the sweep request holding its entries has returned.
Reader A keeps up to three sweep requests of eight beats in flight (section
5.8), 8 groups at k = 12 in a read round trip of about L + 12 cycles, and
the read port carries at most one beat a cycle. Groups empty on every way
at the start of the table therefore delay the first element by about
k (L + 12) / 96 cycles each, and by at least the 3 beats of a group where
the port is the limit. Past the second such group in a row the sweep folds
the groups (section 5.8), so a long stretch at the start costs only this
sweep time. The delay from desc_start to the first element is listed in
the following table for the stretch tables of sections 5.9 and 13.2, each
against the same kind of table with the stretch after group 5.

================  ================  ================  ================  ================
Groups empty      At start, 10      In middle, 10     At start, 40      In middle, 40
on every way      cycles            cycles            cycles            cycles
================  ================  ================  ================  ================
3                 300               352               454               460
4                 342               319               449               402
8                 345               378               509               419
64                542               308               905               469
100               690               334               1,101             438
================  ================  ================  ================  ================

The figures are the FIGURE merge_fixed_latency lines of the full run of the
merge unit testbench of commit 5829aac on the RTL of commit d4d66a6, seed 1.
From 64 to 100 groups the delay grows by 148 cycles at 10 cycles and by 196
at 40, 4.1 and 5.4 cycles a group, against the 3 and 6.5 of the estimate. Up
to 8 groups the delay is set by the priming of the ways, the depth of 48 and
the wait for the entry after a short first run, and each table draws runs
of its own, so these tables do not order by their stretch. Against the depth
of 24 (RTL of commit 1b7c3a5) the first element of the skewed tables moves
by -2 to 13 cycles, and that of the tables with runs on every way by -53 to
154 cycles, at read latencies of 10 to 45 cycles. The wait for the entry
after a way's second run moves the first element of the stretch tables 34 to
87 cycles later than the wait for the entry after the first run (merge unit
testbench, seed 1, RTL of commits 250e20b and f5d208a), and these cycles
lengthen the input span alone. Waiting for the fourth element of the third
run in place of its first moves the first element of 56 of the 438 tables
of the merge unit testbench's full run (seed 1) by -9 to 20 cycles, and
that of the stretch tables by 0 to 11 cycles later.

5.8 Reader refill in MERGE
--------------------------

Each reader holds 16 beats of 256 bits for data. A data request claims one
beat when it is selected, so every request that leaves the selection finds
room, and claims the rest of its beats when its length is fitted. The ways
whose windows are emptiest, in steps of eight entries, are selected first,
and round robin applies among them, so a way that the sorter drains is
served ahead of ways that are only topping up. The round robin moves past
the way taken only when it chose among two or more ways. A way taken alone,
such as a heavy way whose data requests go out every fourth cycle, leaves
it where it is, because it would otherwise restart at the reader's first
way every few cycles and keep the reader's last light way from the park
(section 13.7). A request under credits
waits until it can fill the rest of its first beat or take the whole tail
of its run, and a request short of credits ends on a beat boundary.
Requests of one or two elements would otherwise each hold a beat for a full
read latency.

A beat is held from its request until its last element is unpacked, about
L + 11 cycles. One way at an element a cycle therefore holds (L + 11) / 4
beats, 12.75 at L = 40, and every element in flight for another way of the
reader holds a beat of its own. Sixteen beats hold the 64 elements of a
way's credit (section 5.2), so the beats and the credit of one way run short
at about the same latency (section 5.9). The unpacker sends one element a
cycle and takes the beats in request order. When a request ends inside a
beat and the next queued request starts a beat of its own, the beat is
given up with the last element, so the change of request costs no cycle. A
beat requested for a way waits behind the beats already queued for the
reader's other ways, up to four cycles for each. At the opening the start
gate's depth covers that wait only up to the latency given in section 5.7.

Table entries and the run table sweep described below take no beat. Their
beats are taken from the read data as they arrive. Responses of one ID
return in request order, so each reader queues its table entry and sweep
requests, each with the number of data beats owed ahead of it. A way owes
at most one table entry, the way that holds the reader's park two, the way
that holds its slot four (see below), and reader A owes at most three sweep
requests, so at most the number of the reader's ways plus seven requests
are queued. The queue holds exactly that many, 13 entries at k = 12, 15 at
k = 16 and 17 at k = 20, with a 4-bit pointer (5 bits at k = 20).

Each queued request holds the number of data beats requested between it
and the request queued before it, which counts down as those beats arrive.
Every data beat owed holds a claim on a beat of the buffer. A request
needs one free beat at its select, and the fit of the request ahead of it
in the same cycle counts its own select claim as free, so both can take the
last free beat and the claims reach 17, one more than the buffer's beats.
A request that shares its first beat with the request before it does not
ask the port for that beat again, so the beat that it claims too many until
its commit is not owed. At most 17 data beats are therefore owed ahead of a
queued request, counted in 5 bits. The reader asserts at most 17 claims and
that no beat arrives at a full buffer. The full run of the merge unit
testbench reaches 11 queued requests in reader A and 17 owed beats in both
readers (FIGURE merge_queue, commit 5829aac, seeds 1 to 3 and seed 1 with
+reset_between). Each entry also holds a sweep flag, the way and
the entry's position in its beat. A table entry is applied one cycle after
its beat arrives, and the issue pipeline waits in that cycle.

The read arbiter holds a second request behind its port register, so it
takes a request in every cycle that the port accepts one. With one register
it took at most one request every second cycle, too few for a reader whose
requests have shrunk to one beat.

The arbiter's grant alternates between the readers, and a MULTIPLY starts
with reader A, whichever reader the previous descriptor served last. If
reader B goes first and its first request is a single beat, the products of
that beat leave the generator well ahead of the rest, and the gap counts
against the sorter's input rate.

In a MERGE run table reader A sweeps the whole table ahead of the ways, in
requests of up to eight beats, with at most three requests in flight. A
group closes when the sweep has read its k entries, or when the table ends
inside it. A closing group normally gets one bit in a ring of 16 groups,
written at the sweep pointer (5 bits, counted modulo 32), which then moves
on by one. The bit is set when the length of any of the group's entries is
not zero. Entries past the end of the table in its last beat are counted
too, which can only mark a last group as holding a run. Reader A also keeps
the gap count (2 bits, held at 2), the number of groups without a run
written into the ring since the last group with one. A second ring of 16
bits, written beside the first, marks a group as short when every one of its
k entries holds one to four elements. The group that the end of the table
closes inside its last beat is never marked short. A third ring holds k bits
a group, one a way, set when the way's own entry in the group is not empty.
Every word of the table's last beat that lies past the end of the table, and
every way of the group that the end of the table closes inside its last
beat, is marked as not empty, because entries past the end are not known
there, so steps there find the end of the table as they do without the ring.
The words past the end follow from the low two bits of the table's length
and of its word address. Reader B takes the rings, the sweep pointer and the
fold record below from reader A, so both readers tag groups alike.

The ring must keep the bit of every group from the ring pointer of the
slowest way up to the last group that the requests in flight can close. The
32 entries of one request end at most ceil(32 / k) groups, and the end of
the table one more, which gives C = 4 groups at k = 12 and 3 at k = 16 and
20. While n requests are in flight (n = 0, 1 or 2) a further one is sent
only if every way of both readers that has not ended is at most 16 - (n + 1)
C ring positions behind the sweep pointer, 12, 8 and 4 at k = 12. Each
reader reports the three conditions for its own ways. A first request can
thus go out with the slowest way 12 positions behind, and the groups that it
closes take the sweep up to 16 positions past that way, where it stops. At k = 12 three requests cover 8
groups in a read round trip of about L + 12 cycles, 0.19 groups a cycle at
a read latency of 30 cycles (an estimate from the request size). In a long
stretch the fold keeps the slowest way three positions behind the sweep, so
the third request goes out there. It also goes out in tables with runs in
every group whenever the ways are close enough behind the sweep, where it
can take the port from reader A's heavy way (section 13.7).

A long stretch of groups without a run is folded, so that it does not fill
the ring. A group without a run that closes while the gap count is at least
2 is folded when the fold record is free or at the sweep pointer, and its
skip is below 32,768. A folded group writes no ring bit and leaves the sweep
pointer where it is. The fold record holds a valid flag, a position (5 bits)
and a skip (16 bits). The first folded group sets the flag, takes the sweep
pointer as the position and sets the skip to k, and each further folded
group adds k to the skip. The position is therefore the ring position of the
next group that closes without being folded, and the skip is the number of
table entries of the folded groups ahead of it. The group that the end of
the table closes inside its last beat is never folded. The record is free
again once the sweep pointer has moved past its position and every way of
both readers that has not ended has its ring pointer past it. Reader B
reports to reader A whether one of its ways is at or before the position.

The last group of a table is folded like any other when the sweep closes it
by its k entries, which is the case for a table of whole groups that ends
on a beat boundary, such as 1,272 entries at k = 12. The record is then
still set when the table ends, with its position at the sweep pointer, and
each way ends at the step after its fold step, which finds no entry. The
next desc_start clears it with the rest of the sweep state (see below).

The record serves one stretch at a time. A group without a run that closes
while the record still belongs to an earlier stretch, because a way has not
yet passed its position, is not folded and takes a ring position. A second
stretch that follows the first within about 16 groups therefore fills the
ring until the slowest way has passed the first stretch's position, and the
sweep waits there. Once the record is free, the following groups of the
second stretch fold into it again.

A group with no run on any way takes no group tag. The tag of a group is the
number of earlier groups that hold a run, modulo 8, and the sorter and the
writer never see the other groups. Each way keeps a ring pointer (5 bits),
the tag of the group at its pointer (3 bits), a table cursor (the index of
its entry in the group at its pointer), a fold flag and a table-end flag.
The way moves through the ring by passes of the issue pipeline. Every step
waits until the group at its ring pointer has been swept, that is, until the
ring pointer differs from the sweep pointer. Once the sweep has ended, a
step past the last swept group reads nothing and finds no entry. At a group
with a run on some way a step reads its own entry in a one-beat request, the
tag moves on by one and the cursor by k. A way steps to such a group only
while ((tag - sort_group) mod 16) <= 4, or 10 for the slot steps of a way
alone on its reader through groups with its own run (see below), so its tags
never wrap. A way whose ring pointer is the valid fold record's position and
whose fold flag is clear first makes a fold step. The fold step reads
nothing, adds the record's skip to the cursor, sets the fold flag and leaves
the ring pointer and the tag where they are, and it is selected like any
other step of the way. The next step at that position reads the entry of the
group after the folded groups, and every step that moves the ring pointer
clears the flag.

Groups without a run take neither a read nor a tag. A way steps over such a
group in one pass of the issue pipeline, under the tag lead and the rules
for a way with a run below, and its cursor moves by k. Because the fold
leaves at most two of them in a row in the ring, a way passes a long
stretch in at most three steps, the last of them the fold step, unless the
stretch closes while the record still serves an earlier one (see above).
A way without a run that owes an entry passes such a group under the
conditions of the park step below, so with the park and the slot taken it
passes only once its entry has been written. A step that finds no entry ends the way (section 5.6). Data requests keep the lead of
section 4.6.

A group with runs only on other ways is passed in the same way. A way whose
bit in the third ring is clear steps over the group without a read, and its
tag and cursor move on. A way that owes an entry does not pass such a group,
because the tag of an owed entry is counted back from the way's next group.
A way without a run passes two such groups in one step where both are swept
and its next group is at most three tags ahead of sort_group. While the ring
has room for a sweep request, and once the sweep has ended, a way whose only
step is such a pass has the lowest refill priority, so that a heavy way's
data requests are not selected behind the passes of its reader's empty ways.
In a table shorter than the ring the sweep ends early and leaves no room,
and the passes, which hold full credit, would otherwise go ahead of the
heavy way's data request after every move of sort_group. The third ring
spares every empty way the read of its own entry in every group, which would
cost one table entry a way a group in a round trip of about L + 18 cycles
and k entry beats a group on the port beside the data.

In the following example at k = 12, groups 0 to 5 and 106 onwards hold runs
and groups 6 to 105 are empty on every way. Groups 6 and 7 take ring
positions 6 and 7, and groups 8 to 105 are folded, so the fold record holds
position 8 and a skip of 98 x 12 = 1,176 entries. Group 106 then takes
position 8. The pointers count ring positions modulo 32, and each row gives
the sweep's state after the group named has closed. The cursor of way j is
12 g + j at group g of the table.

=================  ==========  ===============================  ==============================
Sweep pointer      Gap count   Way (ring pointer, cursor)       Steps
=================  ==========  ===============================  ==============================
6 (group 5)        0           5, 60 + j, 20 elements of its    none, the slot is taken by
                               run of group 4 left to request   another way, so it steps to 5
                                                                after that run's last data
                                                                request
8 (group 7)        2           6, 72 + j                        to 7 and 8, cursor 96 + j
8 (group 40)       2           8, 96 + j                        none, 8 is the sweep pointer
8 (group 105)      2           5, 60 + j                        step reads its entry of group
                                                                5, then steps to 7 and 8 if
                                                                the park is free, else once
                                                                that entry has been written,
                                                                about L + 13 cycles later
9 (group 106)      0           8, 96 + j                        fold step, cursor 1,272 + j,
                                                                then a step that reads the
                                                                entry of group 106
=================  ==========  ===============================  ==============================

The way at ring position 5 in the fourth row holds the sweep at no point,
because the folded groups take no position, and being three positions
behind it lets all three sweep requests go out. Without the fold the sweep
would stop 12 to 16 positions past that way until it had stepped to group
5.

A way reads its entries ahead of its runs in two ways, through the
reader's slot and through the reader's park. The park holds one next run
(address 29 bits, length 32 bits, tag and way) and four flags (wait, sent,
full, due). The slot holds up to four next runs of one way in a queue, with
a count of the slot steps in flight and of the entries owed to it. Each way
counts the entries that it owes in 3 bits.

The slot's way may step again while it owes or holds slot entries, up to
four in all, if the reader's other ways have no run in the group at its ring
pointer (at its last swept group while that group is not yet swept). Such a
way steps through groups with its own run up to ten tags ahead of
sort_group, and through other groups up to four. Its table position then
counts modulo 16 against a copy of sort_group that each reader widens to 4
bits from the moves of sort_group, and its entries take the lower 3 bits. An
entry more than six tags ahead follows the way's entries of every group
before it, so it becomes the way's run no more than six tags ahead, and the
tags of the run and of its data stay exact. Otherwise the slot holds one
entry, as in the rest of this section, because deeper steps come ahead of
the light ways' steps in the heavy tables of section 13.7 and cost them
output. Only a way's first slot step has the priority of a way with a run
that may step (below). A way alone on its reader then reads its entries
several groups ahead and its data requests follow each other without a table
round trip between its runs, where one entry ahead gave a group about every
L + 14 cycles.

A way whose current run has more than four elements left to request, more
than one beat holds, steps while the run lasts, if the slot is free and the
way does not hold the park. The entry that it reads goes into the slot. In
the cycle after the commit of the run's last data request the slot is
written as the way's current run, with the issue pipeline held for that
cycle, which keeps the slot's select off the address adder of the commit.
The data requests go on without a table read between the runs. If the slot's
entry arrives after the commit of the run's last data request, it is written
to the way on arrival like any other entry, in the cycle that holds the
issue pipeline for every table entry, and the slot is free again. A way that
may step and also has data to request makes the step first, so the slot step
goes ahead of the first data request of its run. A way alone on its reader
that already holds or owes slot entries and has 32 or more elements left to
request makes its data request first, because each deeper step would hold
its data requests by four cycles. A way that finds the slot taken reads its
next entry after its run. A way with a run that may step is selected ahead
of every other candidate of its reader, and among such ways the order of the
data requests applies (emptiest windows first, round robin among them), so a
heavy way with a fuller window than the light ways makes its slot step ahead
of their steps and requests (section 13.7). A run of four elements or fewer
is requested whole once its entry is written, so a step ahead of it would
only delay that request by the three stages of the pipeline and hold the
slot from a way with a longer run.

A way without a run that owes one entry steps once more, for the entry
after it, if the park is free, the way does not wait for the slot, and the
reader has at least two free beats. The park is taken by that step if its
group holds a run on some way. A step at a group without a run reads
nothing and takes neither the park nor the slot. While the park is taken
and no way of the reader has a run with more than four elements left, the
step of a way without a run for the entry after the one it owes takes the
free slot instead, which then serves as a second park.

A way holds at most one of the two. A way whose park step waits for its
entry, or whose parked entry waits to be written, makes no slot step, and a
way that waits for the slot's entry makes no park step. The entry of the
park or of the slot is the later of its way's entries, so it is the one
that arrives while the way owes one entry after the step into the park or
the slot has been committed (the sent flag). Because no way holds both,
that entry belongs to the one register whose way it is and whose sent flag
is set. The slot's entry for a way
with a run is found the same way, because such a way owes no other entry. If it arrives while the way's first run still has data to request,
it stays in the park and is written as the way's current run in the cycle
after the commit of that run's last data request, with the issue pipeline
held as for the slot. Otherwise it is written to the way on arrival like
any other entry. In both cases the park is free again once its run has
been written, and the same holds for the slot. A due slot or park is
written in a cycle in which no table entry is applied. An entry applied in
the same cycle goes first, then the slot, then the park, each in a cycle of
its own with the issue pipeline held. A slot or park is due only once its
entry has arrived and been kept, so an entry of its own that arrives in the
cycle of the commit or later finds the way without a run and is written to
it as an ordinary entry, which frees the register. A way therefore owes at
most two entries, or four for the slot's way, the entries of one way arrive
in the order of its steps, and
an entry that arrives for a way with a run is always the slot's or the
park's. Second entries wait for two free beats because their data requests
come early. At the heavy way's knee of beats and credits (section 13.6) they
would otherwise take the beats that the heavy way needs and cost a skewed
table output cycles at 30 cycles. The tag of an arriving entry
is the way's next group less the number of entries that the way still owes.

A step that finds the end of the table while the way has a run or owes an
entry sets the table-end flag and does not end the way. The way ends at a
later step, after its run and the entries that it owed. A slot or park step
that finds the end, which happens where the sweep marks entries past the
end in the table's last beat as a group with a run, frees the slot or the
park at its commit. An entry that the way still owed and that arrived
before that commit has already been written to the way. One slot and one
park serve a reader and no way holds both, so at most two of its ways owe
more than one entry.

At desc_start the readers owe no table entry and no sweep beat, which the
merge unit testbench checks at every desc_start. The state that desc_start and a reset of clk_core clear is listed in the
following table. Data beats still owed at desc_start are counted and
dropped as they arrive. A reset clears that count too, so the memory must
be reset with the core (section 8.4). A table entry or sweep beat that a
memory returned after the reset would otherwise be taken as the answer to
a new request.

==========================================  ================  ================
State                                       desc_start        Core reset
==========================================  ================  ================
Sweep pointer, gap count, beats left,       cleared           cleared
beats and requests owed, fold record
Queue of table entry and sweep requests     cleared           cleared
Slot and park (wait, sent, full, due)       cleared           cleared
Token lane and the tokens waiting for it    cleared           cleared
Group steps' flag, records' used, filled    cleared           cleared
and dropped flags
Group pointer (ring pointer, tag, cursor    set to the first  held until the
of the first way, fold flag)                group, with the   next desc_start
                                            fold flag clear
Every way's run flag and entries owed       cleared           cleared
Every way ended                             set, until the    set
                                            start-up pass
Every way's ring pointer, tag, fold flag    cleared           held until the
and table-end flag                                            next desc_start
Every way's floor                           7                 held until the
                                                              next desc_start
Table cursors                               set by the        held until the
                                            start-up pass     next desc_start
Data beats owed                             dropped on        not dropped
                                            arrival
==========================================  ================  ================

In the following example the read latency L is 30 cycles and a way with
runs of one element steps at cycle t with no run. A step's entry is
written L + 8 to L + 13 cycles after its select (the issue pipeline, the
arbiter, the port, the capture and the entry register), the longer where
data beats are queued ahead of it on the port. The example takes L + 13.
The data request of a one-element run is committed three cycles after its
select, one cycle later where a table entry holds the issue pipeline in
between. Because of that
hold, no entry is applied in the cycle of a commit. The cycles are
estimates from the pipeline stages.

=========  ==============================================================
Cycle      Event
=========  ==============================================================
t          step for group g, the way owes one entry
t + 4      step for group g + 1 into the free park, the way owes two
t + 43     entry of group g written, its data request selected at t + 44
t + 47     entry of group g + 1 arrives and holds the issue pipeline, so
           the run of g is still to be committed and the entry stays in
           the park
t + 48     commit of the last data request of g, one cycle late because
           of the hold, and the park is due
t + 49     the park is written as the way's run and is free again
t + 50     data request of g + 1 selected, committed at t + 53, after
           which the way steps again
=========  ==============================================================

Without the park the entry of g + 1 would be selected at about t + 48 and
written at about t + 91. The way passes two groups in about L + 24 cycles
instead of one group in about L + 18.

Each way keeps a floor, the group tag of the last element or skip token
that it has sent (7 at desc_start, one group before group 0). Its known
group K is one tag below its first run with data still to send, which is
the current run, the oldest entry owed, or the group at its ring pointer. A way
that has not ended sends a skip token tagged sort_group + 3 when the
conditions of the following table hold.

==============================  ==============================================
Condition                       Meaning
==============================  ==============================================
((K - sort_group) mod 8) is     the way has no run up to sort_group + 3
3 to 6
((floor - sort_group) mod 8)    the way's floor is at most one group ahead
is 7, 0 or 1                    of the group being emitted
==============================  ==============================================

The tag lies within the lead of section 4.6, and it is at least two groups
above the floor. The token passes the request pipeline and the segment queue
of the reader without a memory access, so it follows the way's earlier
elements. It claims no beat of the reader's buffer and takes only a
segment-queue entry, so skip tokens in flight leave the sixteen beats to
the data requests. A way sends at most one skip token every second group, and
only where two or more of its runs in a row are empty in groups that hold
runs on other ways. A table without such runs sends none.

A way that has no run, owes no entry and has caught up with the sweep
before it has ended learns nothing more of the table until the sweep moves
on. When its floor is sort_group - 1, its hole stands at the start of the
group being emitted, and the way then sends a skip token tagged K at once,
where (K - sort_group) mod 8 is 0, 1 or 2. The sweep can be held by the room
rule above for a way whose run has spent its 64 credits, and that credit
returns only as the array passes the waiting way. Without the token such a
table stopped for good, with no element emitted where the credit ran out in
the first two groups (section 13.2).

With the token the wait cannot close on itself. While the array waits at
the hole of a way at the sweep pointer whose floor equals K, every group
tagged below sort_group has been emitted in full. A way that holds the sweep
stands further back in the ring, where every group is tagged below
sort_group, so it has no element left to request there and no credit to
wait for. It steps up to the sweep pointer, the sweep moves on, and the
waiting way finds its next run, the end of the table or a skip of three
groups.

A token of a way that has no segment queued or being unpacked leaves on the
reader's token lane (section 4.6) instead. Where the way has no operation in
the issue pipeline, the token is taken there as soon as it is due and takes
no issue slot, and a token that passed the pipeline is moved to the lane at
its commit where the way's segments have left by then. The lane sends one
token a cycle, the lowest way first, and a way whose token waits for the
lane is not selected, so its later elements and its end token follow the
token. In the element stream each token would take one cycle of the
reader's lane, which a heavy way needs in every cycle, and the empty ways of
its reader would cost it about k/4 cycles a group.

In the following example, with tags counted without the modulo, a way has
a run in group 10, empty runs in groups 11 to 15 and a run in group 16, and
other ways have runs in every group.

==========  ====================================  ============================
sort_group  Entries known by then                 Token sent
==========  ====================================  ============================
9           11 to 13 empty (K = 13, floor 10)     skip tagged 12
10          14 empty (K = 14, floor 12)           none
11          15 empty (K = 15, floor 12)           skip tagged 14
12          16 holds a run (K = 15, floor 14)     none, the floor is 2 ahead
13          none                                  elements of group 16
==========  ====================================  ============================

Where the other ways' cells already hold group 13 when the way's last
element of group 10 leaves cell 0, the token tagged 12 enters the sorter as
a skip cell. The skip cell of group 12 then leaves cell 0 at the start of
group 12, and the skip cell of group 14, loaded during group 11, takes its
place. Otherwise the way rests with bound 12, takes 14 as its bound without
a cycle, and is released when the first element of group 15 is held back
(section 5.6). The first element of group 16 is requested at sort_group 13
and is needed at the latest at the start of group 15.

In a MERGE run table each reader first reads its ways' entries in group
steps, one request a group, in place of one step a way. A group step reads
the beats that hold the entries of the reader's ways in one group, two or
three beats at k = 12 and 16 and up to four at k = 20, and the reader takes
the entries into a group record on arrival, four to a beat. While every run in the records holds one to
four elements, the ways take their runs from the records and request their
data as before, so that adjacent runs still share their beats. A group
step costs one request where six way steps cost six, and the reader reads
each of its table beats once. A beat that holds entries of both readers is
read by each of them.

The reader keeps a group pointer, which steps through the ring like a way.
It holds a ring pointer (5 bits), a tag (3 bits), the table cursor of the
reader's first way and a fold flag. At desc_start it stands at the first
group, and the start-up pass turns group steps on. The group pointer moves
in one of three steps, each in one cycle and outside the issue pipeline.
Every step, the fold step included, is taken only while the group pointer's
ring pointer differs from the sweep pointer, so that the group at its
position has been swept, and only under the lead of six below.

==================  ==========================================================
Step                Taken when
==================  ==========================================================
Group step          the group holds a run and is marked short, lies whole
                    inside the table, a record is free, its tag is at most
                    six ahead ((tag - sort_group) mod 8 <= 6), and the read
                    request register is free in that cycle
Pass                the group holds no run and lies whole inside the table
Fold step           the group pointer is at the fold record's position with
                    its fold flag clear
==================  ==========================================================

A group step claims a record, sends its request and moves the ring pointer
by one, the tag by one and the cursor by k. A pass moves the ring pointer
and the cursor alike and leaves the tag. Both clear the fold flag. A fold
step adds the record's skip to the cursor and sets the fold flag, as a
way's fold step does. Because it waits for the sweep pointer to move past
the fold record's position, the skip is final when it is added. The sweep's
request, a data request and a table step of the issue pipeline go ahead of
a group step in the same cycle.

The request starts at the beat of the first way's entry and holds the beats
up to that of the last way's entry. Where these beats cross a 4 KB page the
group step is split into two requests, one on each page, which go out in
consecutive free cycles of the request register and fill one record. Each
request takes one entry of the queue of table entries and sweep requests,
marked as a group request, with the record and the word of the first way's
entry in the step's first beat. The reader counts the step's beats across
both requests, so that way j of the reader (counted from 0 within the
reader) is found in beat (j + word) / 4 of the step and word (j + word)
mod 4 of it. The second request goes out before any other group step,
also after the group steps have ended, and the record is filled at the last
beat of the second request. Because the ways owe no entry while group steps
are made, two records split in two and three sweep requests queue at most
seven entries, fewer than the queue holds.

Each reader holds two group records. The fields of a record are listed in
the following table.

=====================  ======  ================================================
Field                  Bits    Content
=====================  ======  ================================================
Start                  29      word address of the first way's run in the
                               element array
Offset, each way       5       words from the start to the way's run
Length, each way       3       elements of the way's run
Near                   1       every run starts within reach of the start
Ring pointer, tag      5, 3    the group's position and tag
Cursor                 32      table cursor of the reader's first way in the
                               group
Fold flag              1       the group pointer's fold flag before the step
Used, filled, dropped  3       the record's state
=====================  ======  ================================================

The sweep has already found every run of the group short. A run is within
reach when it starts 0 to 31 words after the first way's run, and a record
with a run out of reach is marked not near. At k = 20 a packed table of
runs of four and every table with its runs on beats of their own place a
run beyond 31 words, so such tables end their group steps at the first
record. The start takes the array's base address plus the first way's run
address when the first way's entry is taken, and each way's offset
and length are taken from the word that its place in the group and the
first way's word select in the arriving beat. A record is filled when the
last beat of its group step has arrived.

Only the oldest record places runs, once it is filled and near. A younger
record never places a run before the older one is free. The reader holds a
taken bit for each of its ways for the oldest record. Each way without a run
whose bit is clear takes its run from it in the cycle in which it is found
without one, and sets its bit, with the address formed from the start and
the way's offset, the length as its remaining elements and the record's tag.
Adding the offset changes the low five bits of the address, and the rest
takes the start's upper bits or those bits plus one, which is formed once
for the record. A way therefore takes its next run as soon as the data
request of its earlier run has been committed, without a read of its own.
The record is free again once every way has taken its run, and the bits are
then cleared for the next record.

A group that has been swept, holds a run and is not marked short ends the
group steps for the rest of the table, without a read. Once no record is
held, every way is placed at the group pointer and steps on its own from
that group on, as described above. Where this is the table's first group,
the ways already stand there and may step in the same cycle. A record that
is not near also ends the group steps, after its read. Once it is the
oldest, is filled, and every way has requested its last run, with no table
entry, slot or park to be written and no second request of a split step to
send, every way is placed at the record's group. No group is stepped in that
cycle. The ring pointer, tag, fold flag and cursor come from the record and
are those of the group before its step, the cursor of way j being the
record's cursor plus j, with j counted within the reader. At k = 12, 16 and
20 the reader's first way's cursor has fixed low two bits, so each way's
cursor takes the record's upper 30 bits, those bits plus one or, at k = 20,
those bits plus two, beside the way's own low bits. Later records are
dropped at once, so that none of them places a run, their beats are taken on
arrival and not used, and the ways make their own steps from that group on,
as described above, once no record is held. This placement ends the group
steps, so the ways are never placed a second time at the group pointer.
Group steps also end when the group pointer reaches the sweep pointer after
the sweep has ended, or a group that lies only partly inside the table. The
ways are then placed at the group pointer, once no record is held, and read
their last entries or find the end of the table with steps of their own. A
placement at the group pointer copies the same four fields from it.

The tag lead of a group step is six, two more than a way's step, so the
entries of group g + 6 are read once sort_group reaches g. After a group
step the group pointer's tag is then at most sort_group + 7 and never equal
to sort_group, and a lead of seven would let it wrap. Ways placed at the
group pointer take their own steps only under the lead of four. A record's
runs take the record's tag, and their data requests keep the lead of
section 4.6, so the sorter sees no tag further ahead than before.

While group steps are on, and while the reader holds a record, no way of
the reader steps or sends a skip token, because the ways' own ring
pointers and tags wait to be placed. The one exception is a table whose
first group is not short, where the ways are placed where they already
stand. Every group stepped holds a short run on every way, so no way needs
a token in that time. The park and the slot stay free, and serve the ways'
own steps after the group steps have ended. In the sweep's room rule and in
the fold record's hold, the oldest record's ring pointer, or the group
pointer while no record is held, stands for every way of the reader while
group steps are on. From a placement on, the ways' own ring pointers count
there, also while dropped records are still held.

5.9 Throughput
--------------

In MULTIPLY the start gate keeps the generator two groups ahead. While group
g merges, group g+1 is completely in the windows and group g+2 fills. A way's
window then holds at most the rest of its run in g, its run in g+1 and its
run in g+2, which is at most 3 x 21 = 63 entries of 64. The generator is
never held back by window space, every popped way finds its successor in its
window, the leaf is refilled within 3 cycles, and the 3-entry leaf covers
that latency. The sorter thus takes one element a cycle and emits one element
a cycle in steady state, for any k. With runs of 32 and the generator only
one group ahead, a way that ends its run early would wait hundreds of cycles
for its next run, and the sorter would fall to about 0.53 elements a cycle.

In MERGE, ADD and EMUL an element's credit is taken when its request is
selected and comes back with the win_release pulse of its macro read. The
loop between them is listed in the following table for a read latency of L
cycles.

====================================================  ===============
Step                                                  Cycles
====================================================  ===============
Select to unpacking, read latency included            about L + 11
(section 5.8)
Loader's macro write, and the macro read into the     2
leaf with its release pulse
Loop                                                  about L + 13
====================================================  ===============

At one element a cycle a way thus holds about L + 13 credits, 53 of its 64
at L = 40, which leaves 11 for requests that wait to fill a beat and for
elements that wait in the window. Each element in that loop also holds a
quarter of a beat of its reader until it is unpacked (section 5.8). ADD and
EMUL use two ways under the same rule.

The rates of the workload run are listed in the following table. Each is
the growth of the sorter's element counter over the growth of its cycle
counter for one descriptor. The workload run reads at a fixed latency of 24
cycles.

==============  ==========  ==========
Descriptor      Input       Output
==============  ==========  ==========
MULTIPLY        1.0000      1.0000
MERGE           0.9902      1.0000
skewed MERGE                1.0000
==============  ==========  ==========

The figures are the FIGURE sorter_in_per_cycle and merge_in_per_cycle lines
and the output line of each descriptor of the workload run of ``make sim``
on the RTL of commit 4062bda with the testbench of commit bc6290b. The
testbench of commit fc1637b gives the same outputs in both simulators
and a MERGE input of 0.9904.

The rates of MERGE run tables at a fixed read latency are listed in the
following table, counted in the same way (FIGURE merge_fixed_latency lines
of the merge unit testbench, full run, seed 1). The tables have 16 groups
that hold runs. The skewed table has 150 elements a group on one way and one
on every other way (93% on one way), and the stretches of groups empty on
every way come first or after group 5, between groups with runs of 1 to 40
elements on every way.

==========================  =========  =========  =========  =========  =========
Table                       10         20         30         37         40
==========================  =========  =========  =========  =========  =========
runs on every way           1.000      1.000      1.000      1.000      1.000
3, 4 or 8 groups empty on   1.000      1.000      1.000      1.000      1.000
every way, first or middle
skewed, heavy way on        1.000      1.000      1.000      section    section
either reader                                                13.6       13.6
==========================  =========  =========  =========  =========  =========

The skewed table merges at one element a cycle up to a read latency of 35
cycles, above the 30 cycles that the MERGE refill is sized for, because its
heavy way's runs follow one another and its data goes up to five groups
ahead (section 4.6). Its rates above that knee are given in section 13.6.
Groups empty on every way take no tag (section 5.8), so a stretch of 3 to 8
of them costs no cycle of output. It delays only the first element when it
comes first (section 5.7).

Above that the heavy way's reader runs out of beats and the heavy way out of
credits together. Its requests shrink to one beat every fourth cycle, which
carries exactly one element a cycle. The light ways' beats and the start of
each request then take turns that the window cannot make up, and it runs dry
for a few cycles now and then (longest gaps of 2 to 4 cycles at 37 and 5 to
8 at 40 in the merge unit testbench). The loop of the table above holds L +
13 of the way's 64 credits and (L + 11) / 4 of the reader's 16 beats, 43
credits and 10.25 beats at 30 cycles. The rest is taken by the light ways'
beats and by requests that claim all their beats and credits at once, and
from about 37 cycles on it no longer covers them. More beats alone would not
move the knee, because the 64 credits are bounded by the run-buffer macros.
A MERGE run table with two or more empty runs in a row on one way, in groups
that hold runs on other ways, sends a skip token at most every second group
for that way. Where the way rests its tokens cost the array no cycle, and
otherwise each costs one (sections 5.6 and 13.4). Tables of short runs are
limited by the readers' table steps (section 13.3). A table with every
element on one way, in runs of 12 or more, merges at 0.999 or more up to 30
cycles and at 0.989 or more at 37 (section 13.8). A heavy way with runs of
24 to 39 elements takes its next entry into the slot and the light ways take
their second entry into the park (sections 5.8 and 13.7).

Partial products enter the sorter only in the MULTIPLY, so FIGURE
sorter_in_per_cycle is the MULTIPLY's input rate, and FIGURE
sorter_out_per_cycle is the lower of the two output rates. FIGURE
merge_in_per_cycle is printed beside them. The MERGE input rate is a known
limit (section 13.1).

The generator keeps its own rate across a change of the inner index. Its row
store holds up to four segments of B packed in load order, 32 elements in
all, and a segment issues while it is still loading, up to the element before
the newest one, because only the next element shows whether a position is the
last of its segment. A row of 16 after a row of 1 thus waits for no free
buffer, and the loader stays a few elements ahead of the products even where
every A column holds one element. A further B segment of the same inner index
needs A(:,k) again, and the rewind leaves a gap of up to one read latency,
less the products still due from the previous segment. Rows of B of at most
16 elements cost no rewind.

Reader B delivers one element a cycle, so the generator takes one product a
cycle wherever every row of B of at most 16 elements meets an A column of at
least one element. A row of B without an A column passes through the store at
one element a cycle with no product, and such mixes are bounded by the
products over the B elements. An A column without a row of B costs one cycle.
The rates of some mixes are listed in the following table. Each mix repeats
its row lengths and its column lengths over the inner indices, and a length of
0 leaves the index out of that array.

====================  ================  ======
Rows of B             Columns of A      Rate
====================  ================  ======
1, 16                 1                 1.000
4, 16                 2                 1.000
1, 1, 1, 16           1                 1.000
3, 16, 1, 12          4, 1, 3           1.000
1                     0, 1              0.503
1, 16                 1, 1, 0           0.682
0, 16                 1                 0.943
17, 40                1                 0.941
====================  ================  ======

The rates are the FIGURE mix lines of the generator's unit testbench, which
reads without latency and delays a rewind by up to 12 cycles.

6. Semiring ALU and FP32 pipelines
==================================

Equal keys reach the ALU back to back, in way order. The ALU registers each
element, compares its key with the previous one (about 8 gate levels for 32
bits), and combines a run of equal keys by the semiring's add until the key
changes or a group_end or desc_end mark arrives. It never combines across a
mark. For EMUL it keeps the first A element (way 0) and the first B element
(way SPLIT) of each key, forms a x b with the semiring's multiply when both
are present, and drops keys that only one side holds.

The arithmetic pipelines of the tile are listed in the following table. The
rules of FP32 arithmetic are in the interface datasheet, section 8.

===============  ===========================================  ======
Operation        Used in                                      Stages
===============  ===========================================  ======
FP32 multiply    ppgen (plus-times), salu (EMUL plus-times)   3
FP32 add         ppgen (min-plus multiply), salu              3
                 (accumulation, final sum, EMUL min-plus)
FP32 minimum     salu (min-plus add)                          1
OR, AND          salu, ppgen (or-and)                         1
===============  ===========================================  ======

Without full-adder and majority cells an FP32 add takes about 45 gate levels
at the slow corner, where about 22 fit a cycle, so it has three stages of
about 15 levels. The 24-bit significand product is built from XOR and
and-or-invert cells and also takes three stages.

Back-to-back equal keys form the accumulate loop. Element n of a key's run is
added into partial sum n mod 3. The add of element n leaves the three-stage
adder exactly when element n+3 needs the same partial sum, so the loop runs
at one element a cycle with no forwarding or stall. When the key ends, a
second pipelined adder forms (s0 + s1) + s2. A partial sum that received no
element is left out, not added as zero, so a single element passes unchanged
(a lone -0 stays -0) and two elements give s0 + s1. Partial sums travel with
their key through both adders, so a new key starts in the cycle after the
previous key's last element, and results leave in input order. Min-plus and
or-and combine in one cycle. The reference model follows this order of
additions exactly (interface datasheet, section 8.2).

7. Memories
===========

All 10 macros are ASAP7 platform macros behind wrappers. They are listed in
the following table.

===============  ===================  =====  ============  ===============  ===========  =======
Use              Macro                Count  Size (µm)     Clocks           Wrapper      IR (mW)
===============  ===================  =====  ============  ===============  ===========  =======
Run windows      fakeregfile_128x64   6      8.36 x 33.6   clk_core         sram_runbuf  4
Transmit queue   fakeregfile_64x64    1      8.36 x 28.0   write clk_core,  sram_netq    2
                                                           read clk_net
Receive queue    fakeregfile_64x64    1      8.36 x 28.0   write clk_net,   sram_netq    2
                                                           read clk_core
Writer staging   fakeram_256x64       2      16.72 x 42.0  clk_core         sram_stage   5
===============  ===================  =====  ============  ===============  ===========  =======

Each run-buffer macro holds the windows of two ways, and the two staging
macros work as a ping-pong pair. The 10 macros cover 3,558 µm², and their
powers for IR analysis add to 38 mW at k = 12. The queues hold the 64-bit
element. The 8-bit header of each transmit entry is kept in a flop side queue
that shares the queue's Gray-coded pointers. The run records of the windows
are flops beside each run-buffer macro (section 5.2).

Every wrapper has a read latency of 2 cycles: read_en is sampled at the end of
cycle c, and read_data is valid in cycle c+2 and held until the next read
completes. The wrapper's output register sits next to the macro and loads
only after a read. A read of the address written in the same cycle returns
the old word, and no unit relies on it. The write masks of the two-port
macros are tied high.

The Liberty views of these macros are typical-only, so every figure that rests
on them is an estimate, and the constraints derate them by 10%. The typical
clock-to-output of 218 ps becomes 240 ps derated, and every input needs 50 ps
of hold (55 ps derated). All signal pins are on the macro's left edge on M4,
so orientation decides which side faces the logic. The shipped behavioural
models do not match the views, so the project's own models are written from
the Liberty pins.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are listed in the following table. Setup uncertainty is 30 ps and
hold uncertainty 8 ps for every clock, and timing uses 5% OCV on cells and
nets.

=========  ========  ==================================  =====================
Clock      Period    Source                              Contents
=========  ========  ==================================  =====================
clk_core   1.25 ns   chip PLL                            readers, generator,
                                                         sorter, ALU, writer,
                                                         dseq, core side of
                                                         the queues
clk_cfg    2.5 ns    clk_core divided by two outside     register block
                     the tile, rising edges aligned at
                     the tile pins within 20 ps
clk_net    1.0 ns    router PLL, asynchronous            link registers,
                                                         SEC-DED, network side
                                                         of the queues
=========  ========  ==================================  =====================

clk_cfg enters as its own port, so the AXI4-Lite port gets its own clock at
the boundary.

8.2 Crossings
-------------

The clock-domain crossings are listed in the following table.

=====================  ============  ===================================  =======================
Between                Relation      Signals                              Timing
=====================  ============  ===================================  =======================
clk_core and clk_cfg   related,      section 4.3                          timed paths, 20 ps
                       synchronous                                        inter-clock uncertainty
                                                                          added to setup and hold
clk_core and clk_net   asynchronous  Gray pointers of both queues, Gray   two-flop sync_bits,
                                     drop and loss counts, queue reset    set_max_delay of one
                                     request and acknowledge bits         clk_net period (1.0 ns)
clk_cfg and clk_net    asynchronous  link_enable through sync_bits,       as above
                                     node_id loaded only while the
                                     synchronized link enable is low
=====================  ============  ===================================  =======================

The 20 ps is the largest skew that integration allows between the clk_core
and clk_cfg pins, so paths between the two clocks see 50 ps of setup and 28 ps
of hold uncertainty. Drops on the link side are counted on clk_net and passed
to the core as Gray-coded counts, because back-to-back drops could be missed
by toggles. The received packets that a link reset clears from the link
stages cross the same way (section 8.7). The core exposes each count
relative to a base captured at clear.

8.3 clk_cfg phase tracking
--------------------------

A one-cycle core pulse can fall between two clk_cfg edges, and a two-cycle
clk_cfg pulse would be seen twice by the core. Either phase of clk_cfg after
either reset is allowed, so the core tracks the phase as follows.

1. regblk toggles cfg_toggle every clk_cfg cycle (held by the cfg reset).
2. dseq samples cfg_toggle on clk_core as a timed path. From the cycles in
   which the sampled value changes, dseq knows which core edges are clk_cfg
   edges.
3. dseq takes cmd_clear once, in the core cycle right after a clk_cfg edge.
4. dseq drives desc_pop, done_event (with done_error, done_elements and
   done_runs stable) and drop_event for exactly one clk_cfg cycle, set at a
   core edge that is a clk_cfg edge and cleared at the next one. regblk
   samples each exactly once.
5. After a pop, dseq ignores desc_valid until regblk has updated it.
6. The counters count on clk_core and are read by regblk as held values. A
   read returns a value that the counter held within the last two clk_cfg
   cycles.

8.4 Resets
----------

Each domain has its own active-low reset port (rst_core_n, rst_cfg_n,
rst_net_n). It is synchronized by a two-flop reset_sync and used as a
synchronous reset, because the cell list has no flop with asynchronous set or
reset. While a domain is in reset its ports accept and offer nothing (every
valid and ready that it drives is low). By integration rule each reset also
resets the interface partner on the same wire.

What a reset of one domain alone does inside the tile is listed in the
following table. What the ports and registers show is given in the interface
datasheet, section 7.2.

==========  =====================================  ============================
Reset       Cleared                                Seen by the other domains
==========  =====================================  ============================
rst_core_n  readers, generator, sorter, ALU,       regblk sees core_reset,
            writer, dseq, counters, inbox index,   discards the running and
            receive queue reader                   queued descriptors with
                                                   ABORT and refuses pushes
                                                   until the core leaves
                                                   reset. The link side holds
                                                   both queues in reset
                                                   (section 8.5).
rst_cfg_n   registers but the counters, the        The running descriptor
            descriptor queue, cfg_toggle           ends, and its completion is
                                                   not reported. link_enable
                                                   falls, so the link stops
                                                   after the packet in flight.
rst_net_n   link registers, receive check stages,  The core sides of both
            transmit queue reader                  queues are held in reset
                                                   (section 8.5). Lost entries
                                                   and the received packets
                                                   cleared from the link
                                                   stages are counted (section
                                                   8.7). A remote MULTIPLY
                                                   waits and goes on.
==========  =====================================  ============================

Neither reset clears a pointer or count that crosses to the other domain.
The queue pointers and their Gray copies, the Gray drop and correction counts,
the loss event count and the two-bit pending loss count keep their values
through a domain reset, and so does every update that they take at the
reset edge. They are set to zero only in the queue reset exchange (section
8.5), after the other side has stopped reading them. At power-up their
values are unknown until the exchange that follows the first core reset,
and the core adds no step from them before that exchange has zeroed them.

8.5 Network queue reset
-----------------------

Each queue between clk_core and clk_net is reset as a unit. A reset that
cleared one side only would let the other side see a pointer jump (47 to 0
changes three Gray bits at once) and resend old entries. The handshake runs
as follows, and every signal that it passes between the domains goes
through a two-flop synchronizer.

1. A reset of either domain, however short, stops the side in reset. Its
   valid and ready go low and its reader is emptied, but its pointers and
   counts keep their values (section 8.4). A core reset raises the core's
   request, which is held until a hold raised after it has been seen.
2. The link side raises its hold five link cycles after it has stopped,
   that is after its own reset has ended or after it has seen the core's
   request, and only once the core's acknowledge and seen bits of the
   previous exchange are low.
3. The core stops when it sees the hold. If its queues were running, it
   counts the entries between its own pointers and the link side's
   synchronized pointers as lost (section 8.7). It then zeroes its own
   pointers and raises its acknowledge.
4. On the acknowledge the link side zeroes its pointers and counts. The
   core raises seen once every link-side value that it receives reads zero
   while its acknowledge is up.
5. The link side drops its hold on seen, with the core's pointers at zero.
   The core leaves the queue reset when it sees the hold fall and its own
   reset has ended. Only then can net_rx_ready and net_tx_valid rise.

Both releases wait for the acknowledge and seen bits of this exchange,
which are low when the hold is raised, and never for pointer values alone.
A pointer that reads zero because it has wrapped (a transmit write pointer
at 128 with three entries not yet sent) therefore cannot end an exchange
before the entries are counted.

A pointer or count that crosses moves only by its normal steps, and to zero
only while the other side has stopped reading it, so neither reader sees a
jump. During a link reset the core goes on passing on the receive entries
that were written before it, up to the link's write pointer, until it sees
the hold. No entry is sent twice, and none written before the reset is sent
after it.

The packets that a link reset clears from the receive stages are counted in
the three link cycles after its first edge (section 8.7). These steps must
reach the core before the link side leaves the queue reset, because the
core's counters must hold every loss by the time net_rx_ready rises again.
The hold, the acknowledge, seen and the release cross in turn after the
last step, so the margin is several crossings. The unit testbench checks
that no loss step reaches the core after net_rx_ready has risen again.

8.7 Packet counts across a reset
--------------------------------

A received packet passes three link stages before it is written to the
receive queue, as listed in the following table.

===========  ================================================  ==============
Stage        Holds                                             Flag
===========  ================================================  ==============
Link         the packet accepted at the last link edge         link_valid
Syndrome     syndrome and parity of the packet before          check_valid
Write        the corrected element and its drop decision       write_valid
===========  ================================================  ==============

The link reset is synchronous, and its first edge R clears the three stages.
A packet accepted at R (net_rx_ready was still high before it) and the
packets in the link and syndrome stages are lost, so up to three. Every
other update at R takes effect, because the reset clears neither pointers
nor counts (section 8.4). The packet in the write stage is written to the
queue at R and advances the write pointer, or is counted as a drop there,
and is then an entry like any other. A packet taken by the router at R
advances the pass pointer and is not lost. The link side adds the number
lost at R to a two-bit pending count, which neither reset clears. It then
steps a four-bit Gray event count once a link cycle until the pending count
is zero. The Gray count crosses to the core like the drop counts (section 8.2),
and the core adds its steps to lost_rx. The core adds the receive queue's
lost entries to the same counter when it answers the hold, so CNT_LOST_RX
holds both.

The counters are set to zero by CMD.CLEAR and by a core reset. After a core
reset they start at the end of the queue reset exchange, where net_rx_ready
can rise again. After a CMD.CLEAR they start at once, provided that no
packet was in flight (interface datasheet, section 6.1). From their start
every packet that enters the transmit queue and every packet accepted at the
link is counted exactly once, as follows.

- A transmit packet is taken by the router or counted in lost_tx by a link
  reset. A packet taken at R is taken, because the output register was full
  before R.
- A received packet is written to the inbox and counted in pkt_recv (on its
  write response), or counted in drop_ecc, drop_dest or drop_overflow, or
  in drop_write when the write response of its inbox beat is an error, or
  counted in lost_rx by a link reset.

A core reset clears the counters, and the packets in the queues and in the
link stages at that time are not counted. When a core reset and a link reset
overlap, that is when either begins before the queue reset exchange of the
other has ended, the exchange includes the core, so no loss of the link reset
is counted either. After a core reset the core discards every event step
until the link side has zeroed its counts in the exchange. The link drops
net_rx_ready and net_tx_valid up to six link cycles after the core reset
begins (one core cycle for the request register, up to three link cycles
through the synchronizer, one for the output register), which can be after
a core reset of the shortest length (four core cycles, 5 ns) has ended. The
packets that the link accepts in that time are cleared by the exchange,
which is why the counters start only where the exchange ends.

8.6 Modes
---------

Two modes are signed off. In func all three clocks run at their periods with
scan_en at 0. In shift the tester drives all three clock ports at 100 MHz
(10 ns) with scan_en at 1. The constraints are written per mode.

9. Scan and clock gating
========================

The tile is full scan with 12 chains (scan_in[11:0] to scan_out[11:0]). Flops
are swapped for their scan twins after the power grid is built, and the
chains are stitched by location after a first global placement, so scan_out
is tied low in the RTL. The scan ports are timed on clk_core, so every chain
starts and ends in clk_core. A chain that passes another clock domain does
so through a lockup latch, and no chain ends on the first stage of a
synchronizer. scan_en gets its own buffer tree.

In the placement run the 24,352 scan flops form 12 chains of 2,029 to 2,030
flops, within the 10% spread allowed, with 4 lockup latches. One load takes
2,030 cycles, or 20.3 µs at 100 MHz.

Every clock gate is an ICG cell behind the clock_gate wrapper, with scan_en
as its test enable. Each unit has a coarse gate, so an idle tile (no
descriptor running and no network traffic) stops its sorter arrays, leaf
FIFOs, 256-bit read capture, staging registers and descriptor queue. The
enables are computed from ungated state. Other flops have load enables, from
which synthesis infers fine gates. At least 90% of flops sit behind a clock
gate, and the first synthesis gives 96.5% at 12 ways.

Both readers, the sorter and the descriptor path of the writer also sit
behind unit gates at the top level (u_rda_gate, u_rdb_gate, u_sort_gate and
u_wr_gate), so that the clock tree below them stops while the tile is idle,
with the inner gates and the ungated flops of these units. The four gates
share unit_enable, a flop of dseq on the ungated clk_core, or'd with the core
reset because synchronous resets need the clock. The flop is set while any of
the following holds.

1. The descriptor queue is not empty (desc_valid).
2. STATUS.BUSY is set, which lasts until the completion has been reported.
3. CMD.CLEAR is being taken (cmd_clear, clear or sort_clear).
4. A reader owes a read, that is, a request is not yet accepted, or beats
   that it requested are not yet received or dropped (rd_busy).

A queued descriptor is seen in the first half of its clk_cfg cycle and
taken in the second, so the gate opens at least one core cycle before desc
and desc_start move. The sorter takes CMD.CLEAR through sort_clear, one core
cycle after clear, for the same reason, and its element counts are
therefore cleared one core cycle after the other counters. After the last of
these conditions ends, the units see one more clock edge.

The writer's descriptor path is its input queue, descriptor state, element
and run counts, auxiliary beat, staging macros and their drain, block queue,
beat assembly and output burst control. It needs no enable of its own,
because STATUS.BUSY falls only after wr_done, and wr_done is raised once the
staging, block queue and assembly are empty, the last auxiliary beat has been
sent and the count of output and auxiliary bursts (bursts) is back at zero.
The inbox, the AW and W channel registers, B response handling, bursts,
wr_error and wr_done stay on clk_core, because inbox packets are written to
memory at any time.

While its gate is closed, every input of a gated unit must be static, or be
sampled only together with a qualifier that is static. How each input meets
this rule is listed in the following table.

=======================  ===========  =========================================
Inputs                   Source       While the gate is closed
=======================  ===========  =========================================
reset                    reset_sync   or'd into the enable, so the units are
                                      clocked from the first reset cycle on
desc, desc_start         dseq         move only at a take, which needs a
                                      queued descriptor
sort_clear               dseq         rises one core cycle after clear, which
                                      opens the gate
mem_base_hi              regblk       sampled only into a new read request
ar_ready                 axi_rd_arb   used only with the reader's ar_valid,
                                      which holds the gate open
r_valid, r_data,         axi_rd_arb   beats arrive only while a read is owed,
r_resp, r_last                        and data and response are used only with
                                      r_valid
out_ready, rewind,       ppgen        flops behind the generator's own gate,
rewind_index, gen_*                   which runs only from desc_start until
                                      its end token or gen_done
out_ready (sorter)       salu         used only with the sorter's out_valid,
                                      which is low once the end token has
                                      passed
ld_ready, win_release,   mreader,     behind the same enable
sort_group               msort
in_valid, in_elem,       salu         taken only with the writer's in_ready,
in_run_end,                           which is low outside a descriptor
in_desc_end, in_empty
m_axi_awready,           memory port  used only to start or load an output
m_axi_wready                          beat, which needs a filled assembly
                                      entry (asm_count above zero), or to send
                                      an auxiliary beat, which needs
                                      aux_pending, and both are low
m_axi_awvalid,           mwriter      used with m_axi_awready and
m_axi_wvalid, bursts                  m_axi_wready in the same places
inbox_valid,             inbox,       limit only the length of the next
inbox_busy, rx_valid     netif        output burst, which is not started
=======================  ===========  =========================================

The ALU and the generator already stop their whole trees behind a single
coarse gate, so they get no unit gate. The register block is on clk_cfg and
the network interface passes packets from clk_net at any time, so they keep
their trees running.

In synthesis (85,169 cells) the four unit gates drive 666 clock gates, 334
flops and both staging macros directly, and 2,273 clock gates in all. The
clock pins on the free-running trees are counted in the following table. The
inner gates below a closed coarse gate are not counted, because they see no
clock edge while idle, and neither are the macros.

===========================  ===========  =====  =====
Synthesis                    Clock gates  Flops  Total
===========================  ===========  =====  =====
Without the unit gates       954          842    1,796
Readers and sorter gated     390          584    974
Writer also gated            292          513    805
===========================  ===========  =====  =====

The writer gate takes 99 clock gates, 71 flops and both staging macros off
clk_core, and the writer's clock pins on clk_core fall from 334 to 164. The
free-running trees thus lose 55% of their clock pins, and the share of gated
flops rises from 96.9% to 98.1%.

10. Floorplan and power
=======================

10.1 Area and outline
---------------------

The area of the placement run, sized from the first synthesis at 12 ways, is
listed in the following table.

=========================================  =============  ====================
Item                                       Count          Area (µm²)
=========================================  =============  ====================
Standard cells, flops as scan twins        24,352 flops   13,875.4
Tap cells and end caps (estimate)          3,724          108.6
Macros                                     10             3,558.0
Total                                                     17,542.0
=========================================  =============  ====================

The tap estimate assumes an end cap at both ends of every row and a tap every
25 µm in alternate rows. At 52% utilization (cells, taps and macros over the
core) and an aspect ratio of 1.4 to 1 this gives 572 rows of 0.27 µm, or a
core of 218.160 µm by 154.440 µm (4,040 sites of 0.054 µm) and 33,692.6 µm².
A margin of 2.16 µm makes the die 222.480 µm by 158.760 µm. With the 4,895
tap cells and end caps as inserted the utilization is 52.17% at the floorplan,
and 54.03% after placement and repair.

RTL freeze is declared at commit 5718060. The frozen RTL synthesizes to
85,063 logic cells (85,169 cells with buffers and ties), and the flow derives
a core of 225.504 µm by 159.840 µm and a die of 229.824 µm by 164.160 µm
from it. The routed tile fills 57.97% of the core with cells, taps and
macros. The outline is fixed from here on, and after freeze an RTL change
needs a reason from a report, a review or a failing test.

10.2 Regions
------------

The floorplan follows the data flow from the south edge through the centre
and back. The macros and the fenced units of the placement run are listed in
the following table.

==================  ==========================================================
Region              Contents
==================  ==========================================================
Centre              sorter core (leaf FIFOs and insertion array), centred at
                    0.50 of the core width and 0.47 of its height
West, north, east   run-buffer pairs, 48 µm west, 40 µm north and 48 µm east
of the sorter       of the sorter's centre
South-east          both staging macros, the writer's channel between them
East edge           both queue macros, pins facing west
North               register block fence, under the configuration pins
South of centre,    semiring ALU fence, between the sorter core and the
east                writer
East column         network interface fence, beside its queues
==================  ==========================================================

A fence holds its unit alone, and no other cell may enter it. The readers,
the read arbiter, the generator, the writer and the sequencer have no region
and are placed by their pins and macros.

10.3 Pins
---------

The pins are placed by interface on M4 to M7, as listed in the following
table. The counts are those of the top level, and the spans are shares of
the die edge.

======================  =====  ============  =====  ===================
Interface               Edge   Span          Pins   Edge length per pin
======================  =====  ============  =====  ===================
Memory read             south  0.02 to 0.48  319    0.32 µm
Memory write            south  0.52 to 0.98  353    0.29 µm
Configuration           north  0.25 to 0.75  107    1.04 µm
Router link             east   0.20 to 0.80  198    0.48 µm
Clocks, resets, scan    west   0.30 to 0.70  29     over 1 µm
Total                                        1,006
======================  =====  ============  =====  ===================

The densest stretch, the east half of the south edge, still has about six
M5 tracks (48 nm pitch) a pin.

10.4 Macros
-----------

The run-buffer macros stand in three facing pairs west, north and east of the
sorter core, one of each pair mirrored so that both pin edges face the 24 µm
channel between them. The pairs are at least a bump pitch apart, so no 40 µm
bump cell holds more than one pair. The refill path from the macros is
registered in the wrapper and may cross a bump cell. The staging macros form
a facing pair in the south-east corner, the east one flush with the core
edge and the writer in the 30 µm channel between them. The queue macros are
stacked on the east edge, the transmit queue above the receive queue.

Every macro keeps a 3 µm halo. A soft blockage 3 µm deep along each pin edge
keeps room for the hold buffers of section 11.2, and the open ends of every
channel between a facing pair get soft blockages 4 µm deep. The macro pins
are 24 nm deep M4 stubs at a 144 nm pitch on the pin edge, and they are
reached on M4 from the side. An M5 routing blockage 96 nm wide along each
pin edge keeps the router from reaching them by vias from the one M5 track
above the stubs, which left about 1,200 violations along the pin edges.

10.5 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails, M5, M6 and M7 straps and M8 and M9 meshes of
1.6 µm straps at an 8 µm pitch, with the block's supply pins (VDD, VSS) on
M9. The macros' supply stripes on M4 are reached by 0.216 µm M5 straps at a
1.35 µm pitch over each macro. The chip feeds each rail through bumps on a
40 µm grid from the die origin, VDD at (20, 20) µm and VSS at (0, 0) µm, and
the mesh pitch puts every bump on a strap of its own net. IR analysis feeds
each bump at three points, 6 µm apart, on the M9 strap under the middle of
its pad.

The queue macros on the east edge lie 19 to 27 µm east of the nearest VSS
bumps (x = 200 µm), because the VSS column at x = 240 µm falls beyond the
die, while a VDD column stands over them at x = 220 µm. The core's M7 straps,
one of each net every 10.8 µm, have no VSS strap over them either. Each queue
therefore has a grid of its own with M7 straps of both nets, 0.544 µm wide
and one of each net every 2.7 µm, which bring its VSS current down from M8
onto the M6 straps over the macro. They replace the core's M7 straps within
1 µm of the queue.

The macros draw 38 mW on a core of about 0.034 mm². A pair of run-buffer
macros alone draws 8 mW on about 1,200 µm², which is why the pairs are
spread. The static IR estimate of the placement run takes the grid of the
floorplan with the cells as placed before the clock tree, every cell at an
activity of 0.15 (52.1 mW) and each macro at its library power plus its
power of section 7 (79.2 mW in all), at the typical corner (0.70 V). Vias and
M1 to M7 have the platform's resistances, and M8 and M9 those of the
extraction rules. Sign-off counts the macros in the same way: on the freeze
layout (commit 0c238c6) its analysis drew 93.9 mW, the 55.9 mW of its power
report plus the 38 mW of section 7. On that layout the estimate gave 3.14%
on VSS and 1.25% on VDD, where sign-off gave 3.17% and 1.18%.

The drop with the queue grids is listed in the following table, from the
layout of commit 1b3cac7 (``make final``), the estimate of the placement run
and sign-off's ``power`` and ``ir`` checks.

======  ======  ===============  ===============  ===========================
Rail    Bumps   Estimate         Sign-off         Worst point (sign-off)
======  ======  ===============  ===============  ===========================
VDD     24      8.8 mV, 1.25%    8.24 mV, 1.18%   run-buffer macro 3, north
                                                  pair
VSS     20      14.2 mV, 2.02%   14.8 mV, 2.12%   receive queue macro
======  ======  ===============  ===============  ===========================

The drops of the tile and of the chip add, so the limit of 3% per rail is
shared between them as listed in the following table. The shares are of the
supply at the analysis corner (0.70 V).

======  ===================================================  =====  ==========
Level   Path                                                 Share  Drop
======  ===================================================  =====  ==========
Chip    package, bump and via stack down to the feed         0.5%   3.5 mV
        points on the tile's M9 straps
Tile    from the feed points to every cell and macro         2.5%   17.5 mV
        supply pin
Total                                                        3.0%   21 mV
======  ===================================================  =====  ==========

The IR check of the layout flow stops at the tile's share of 2.5%. The
sign-off command holds the locked limit of 3% and refuses a second,
tighter value for the same limit in the project's configuration, so the
tile's share is read from its drop figure against 2.5%.

11. Timing budget
=================

11.1 Levels per cycle
---------------------

At the slow corner (SS, 0.63 V, 100 C) with 50 ps input slew and 4 fF load,
the common logic cells take about 61 ps in RVT, 46 ps in LVT and 38 ps in
SLVT. An LVT scan flop (SDFHx1) has 78 ps clock-to-output and 25 ps setup,
scan multiplexer included. The core cycle is budgeted as listed in the
following table.

=========================================  ===========
Item                                       ps
=========================================  ===========
clk_core period                            1,250
Setup uncertainty                          -30
Clock skew                                 -30
Clock-to-output                            -78
Setup                                      -25
Left for logic and wire                    1,087
After 5% OCV                               about 1,030
=========================================  ===========

This leaves 22 LVT levels (16 RVT, 27 SLVT) before wire. The same arithmetic
gives about 795 ps or 17 LVT levels on clk_net, about 2,220 ps on clk_cfg,
and about 1,010 ps or 22 LVT levels on paths between clk_core and clk_cfg
with their 50 ps of uncertainty. Flops are LVT, and SLVT is kept for the
loops below, within a budget of about 15% of instances against the limit of
32%. The first synthesis gives an SLVT share of 2.7% at 12 ways.

11.2 Deep paths
---------------

The deep paths are listed in the following table.

=====================================  =======================================
Path                                   Design
=====================================  =======================================
Sorter insertion loop                  about 16 levels in one cycle with the
                                       two candidates of section 5.4, leaf
                                       and array cells placed together
Key comparators, 32 bits               about 8 levels, no adder or majority
                                       cells (sorter, ALU, generator join)
FP32 multiply                          three stages
FP32 add                               three stages, with the interleaved
                                       accumulation of section 6
Macro read to flop                     240 ps derated clock-to-output plus
                                       wire, registered next to the macro
Port inputs and outputs                port-to-flop and flop-to-port only
Macro inputs at the fast corner        50 ps hold (55 ps derated) against
                                       about 35 ps of flop clock-to-output
=====================================  =======================================

The macro inputs need about two hold buffers a pin on the estimate. At 12
ways there are 784 such pins (80 on each of the six run-buffer macros, 78 on
each queue macro and 74 on each staging macro, the tied write masks not
counted), which gives about 1,600 hold buffers. Room is left beside each pin
edge for about five a pin (section 10.4).

11.3 Ports
----------

Every output is driven from a flop and every input lands in a flop through at
most a few gates. The budgets leave the margins listed in the following
table, before the clock tree's insertion delay, which comes out of the output
figure and adds to the input figure.

================  ======  ========  ======  =============  =============
Interface         Period  Outside   Inside  Input, after   Output, after
                  (ps)    (ps)      (ps)    flop and OCV   flop and OCV
================  ======  ========  ======  =============  =============
Memory ports      1,250   450       800     about 710      about 660
Router link       1,000   450       550     about 470      about 420
Configuration     2,500   1,300     1,200   about 1,090    about 1,040
================  ======  ========  ======  =============  =============

12. Targets
===========

The targets and the way each is measured are listed in the following table.

=================  =================================  ==========================================
Target             Value                              Measured by
=================  =================================  ==========================================
Clocks             800, 400, 1,000 MHz                sign-off timing, func and shift, slow and
                                                      fast corners, extracted parasitics, 5% OCV
Throughput         1.0 element per core cycle into    testbench workload run, FIGURE
                   and out of the sorter              sorter_in_per_cycle (MULTIPLY input) and
                                                      sorter_out_per_cycle (lower of the
                                                      MULTIPLY and MERGE outputs)
SLVT share         at most 32% of instances           project script, routed netlist
Idle power         standard cells at most 15% of      project script, sign-off power with the
                   sustained (queue empty, clocks     activity of the idle and workload runs
                   running)
Gated flops        at least 90%                       project script, routed netlist
Static IR drop     at most 3% per rail, tile share    sign-off IR
                   2.5%
Withdrawn cells    none, clock-tree, hold and         project script, routed netlist
                   repair buffers included
Scan               12 chains shift correctly          project scan-shift simulation of every
                                                      chain
Reset              no control output unknown after    project four-state simulation
                   reset
Floorplan          52% at first floorplan, outline    project floorplan script (utilization,
                   fixed at freeze                    keep-outs, pin sides, macro orientation,
                                                      bump cells, chains, routing layers)
Size               110,000 logic cells planned at     synthesized logic cell count, sign-off
                   12 ways (section 3), the check     size check
                   allows 1.5 times that
=================  =================================  ==========================================

13. Known limits
================

The merge unit testbench runs the readers and the sorter at fixed read
latencies with the memory and the sorter's output always ready, and the
tile testbench runs the whole tile. Sections 13.4 and 13.6 to 13.8 name the
run of every figure. Where a figure of sections 13.2 and 13.3 names no run,
it is a FIGURE merge_fixed_latency line of the merge unit testbench at
commit d638fb7 on the RTL of commit 4062bda, seed 1, run with +rate_only,
and the figures of sections 13.1 and 13.5 are from the tile testbench of
commit bc6290b on the same RTL.

The tile testbench runs the tables of sections 13.2 to 13.4 and 13.7 after
its kinds run, at 10, 20, 30 and 37 cycles of read latency, and holds each to
0.99 elements a cycle up to 30 cycles and 0.98 at 37. The tables of runs of
one on beats of their own are held to the port's bound less 1%, 0.792
(section 13.3), and heavy runs are not run at 37 cycles. Tables that miss
stay in the testbench as listed misses of the sign-off. In the sign-off
bench check (kinds run, seed 1) 15 of the 96 tables miss. Their rates, and
those of the table with every element on one way, are listed in the
following table. Where a cell holds two rates, the first is that of way 0
(the heavy way or the one way) or of packed runs, and the second that of
way 11 or of runs on beats of their own.

==============================  ===============  ===============  ===============  ===============
Table                           10               20               30               37
==============================  ===============  ===============  ===============  ===============
heavy runs of 24                1.0000 / 1.0000  0.9941 / 0.9961  0.8388 / 0.8416  not run
heavy runs of 28                1.0000 / 1.0000  1.0000 / 1.0000  0.9512 / 0.9433  not run
every element on one way        1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 0.9981  0.9934 / 0.9915
run of 24 rotating              1.0000           0.8642           0.7831           0.7232
runs of 1                       0.9187 / 0.6400  0.8205 / 0.6869  0.6553 / 0.6224  0.5606 / 0.5501
==============================  ===============  ===============  ===============  ===============

Every other table merges at 0.9914 or more: heavy runs of 32 to 39, runs of
2 to 4, and the stretches of 64 and 100 groups empty on every way at the
start and in the middle. A stretch of 100 groups in the middle misses at
37 cycles behind groups of runs that overlap in part (section 13.2). The causes of the misses are given in sections
13.3 (runs of one), 13.4 (the rotating run) and 13.7 (heavy runs).

These are the rates of the tables that seed 1 draws. For every kind that
misses the bar in seed 1 or in some draw, the following table gives its
floor, which every table of the kind meets. It lies six standard
deviations below the mean of the drawn tables and at least three below the
lowest, rounded down to 0.01. The floors come from the tile testbench's
draws with seeds 1 to 600 (150 for the heavy runs with light ones, and 60
of ten tables each for the stretch behind overlapping runs), on the RTL of
commit db07a3a (runs/listed_miss_figures.rst).

================================================  =======  =====  ===================
Table                                             Latency  Floor  Draws below the bar
================================================  =======  =====  ===================
runs of 1, packed                                 10       0.84   597 of 600
runs of 1, packed                                 37       0.51   600 of 600
runs of 1, on beats of their own                  20       0.53   600 of 600
runs of 1, on beats of their own                  37       0.47   600 of 600
runs of 2, on beats of their own                  37       0.92   99 of 600
run of 24 rotating                                10       0.91   443 of 600
run of 24 rotating                                20       0.80   600 of 600
run of 24 rotating                                37       0.67   600 of 600
heavy runs of 24                                  20       0.93   154 of 1,200
heavy runs of 24                                  30       0.77   1,200 of 1,200
heavy runs of 28                                  30       0.84   1,200 of 1,200
heavy runs of 32                                  30       0.93   238 of 1,200
heavy runs of 33 and 36                           30       0.97   24 of 2,400
heavy runs of 24 on way 6, light 1                20       0.94   136 of 150
100 groups empty in the middle, overlapping runs  37       0.94   40 of 600
================================================  =======  =====  ===================

The floors of every kind at every latency, and those of the stretches of
section 13.2, are listed in runs/listed_miss_figures.rst.

13.1 MERGE input rate
---------------------

The input span of a MERGE includes the priming of the run windows from
memory at its start and the tail of the last runs at its end, and both lanes
can load in one cycle. The workload run gives a MERGE input rate of 0.9902
elements a cycle (section 5.9), against 1.0050 with a start gate depth of 24
entries, because the priming of 48 entries a way is part of the span. The
output of that MERGE is 1.0000, so the input is not what holds it back.

13.2 Groups empty on every way
------------------------------

The readers sweep the run table ahead and give groups empty on every way no
tag, and the sweep folds every such group past the second in a row, so that
a way passes a stretch in at most three steps (section 5.8). In the
middle of a table a stretch then costs no output cycle if the sweep has
passed it, and the ways have read the entries and the first data of the
next group with a run, before the array has emitted the groups ahead of it.
At the start of a table a stretch delays the first element by its sweep
time, about one read round trip for every 8 groups at k = 12 (section 5.7).

In release 1.1, with one sweep request at a time and ways that stepped
through groups without a run one at a time under the tag lead, a long
stretch in the middle stopped the output. The stretches of the following
table lie after group 5, between groups with runs of 1 to 40 elements on
every way.

==============  ============  ==============  ============  ==============
Groups empty    Rate at 10    Longest stop    Rate at 40    Longest stop
on every way    cycles        at 10 cycles    cycles        at 40 cycles
==============  ============  ==============  ============  ==============
8               1.000         0               1.000         0
64              0.951         195             0.854         755
100             0.922         360             0.727         1,528
==============  ============  ==============  ============  ==============

In the merge unit testbench the lost cycles of a stretch of 100 groups at
30 cycles were holes of ways that waited for the sweep (552 of 1,100) or
whose skip token was not yet due (403). Two sweep requests in flight and
ways that pass a stretch of groups without a run in one step, built on
release 1.1's readers (commit 141c550), gave 1.0000 up to 30 cycles for 64
groups and 1.0000, 0.9846 and 0.9576 at 10, 20 and 30 cycles for 100
groups, and a ring of 32 groups on top of them 0.9898 at 30 cycles.

What these changes leave is the ring. Before the stretch every way must
step to the last group with a run, and a way whose run holds more than four
elements still to request does so only through its reader's one slot, or
after its run if the slot is taken (section 5.8), so the ways of a reader
take that step one after another, about L + 14 cycles apart. The sweep can
run only 12 to 16 ring positions past the slowest of them, and it covers the stretch at about 0.13 groups a cycle at
30 cycles, so the rest of a stretch of 100 groups is swept after the array
has emitted most of the groups ahead of it. The fold of section 5.8 takes
the groups past the second out of the ring, so the sweep runs through the
stretch while the slowest way still waits for the slot. With the fold the
one-step pass over a stretch no longer changed any rate of the merge unit
testbench and was removed. It did change a rate of the tile testbench, as
given below.
With two requests
in flight the sweep still needed about 790 cycles at 30 cycles for the 300
beats of a stretch of 100 groups, more than the 3 groups of 190 elements
ahead of it in the tile testbench's table, so a third request is sent while
the slowest way is at most four positions behind.

The rates of the stretch tables of the merge unit testbench, before and
after, are listed in the following table (commit 24fbb10 against commits
f288a8d and 49a2e29, which give the same rates, seed 1, +rate_only, the
testbench of commit 2599721).

==================  ===============  ===============  ===============  ===============
Stretch, middle     10 cycles        20 cycles        30 cycles        37 cycles
==================  ===============  ===============  ===============  ===============
64 groups           0.9997 / 1.0000  0.9815 / 1.0000  0.9129 / 1.0000  0.8596 / 1.0000
100 groups          0.9695 / 1.0000  0.8405 / 1.0000  0.8186 / 1.0000  0.7606 / 1.0000
==================  ===============  ===============  ===============  ===============

In the tile testbench's kinds run (sign-off bench check, seed 1) the
stretches of 64 and 100 groups in the middle merge at 1.0000 at 10, 20, 30
and 37 cycles.

In steady state the sweep covers a stretch at about 96 / (k (L + 12))
groups a cycle, three requests of eight beats in a round trip, or 1/3 group
a cycle where the port's beat a cycle is the limit. A stretch of G groups
thus takes about G k (L + 12) / 96 cycles to sweep, 525 cycles for 100
groups at 30 cycles. It costs no output cycle while the groups ahead of it,
which the ring limits to 12 to 16 positions, take the array longer than
that to emit. At 37 cycles a stretch of 100 groups takes about 612 cycles
to sweep, more than the 576 output cycles of three groups of 16 elements a
way. The tile testbench's middle_stretch tables hold 100 such groups in
the middle of 106, behind three groups of runs of 14 to 18 elements on
every way whose runs overlap in part. At 37 cycles they miss the bar of
0.98 in 40 of 600 draws, with a mean of 0.9910 and a floor of 0.94
(runs/listed_miss_figures.rst, RTL of commit db07a3a), and are a listed
miss. Behind a head of one or two short groups the sweep starts
with the first element, and the stretch stops the output for about its
sweep time. From 64 to 100 groups the longest stop grows by 131, 198 and
207 cycles at 20, 30 and 37 cycles, 3.6 to 5.8 cycles a group against 4.0,
5.25 and 6.1 of the estimate.

The fold record serves one stretch at a time (section 5.8). A second
stretch that closes before every way has passed the first one's position
takes ring positions, and the sweep waits for the slowest way there. In the
tables below the two to four groups between the stretches, with runs of 1
to 40 elements on every way, take the array longer than that wait, so
neither stretch costs an output cycle. Two stretches separated by groups
of short runs were not run.

Behind a short head the tile testbench's stretch_heads test runs the
tables on the tile, laid back to back. The head holds runs of one to four
elements, and 14 groups of runs of 1 to 40 elements follow the stretch.
Each figure in the following table is the floor of that kind, which every
table of it meets: six standard deviations below the mean of 900 drawn
tables and at least three below the lowest, rounded down to 0.01
(runs/listed_miss_figures.rst, RTL of commit db07a3a). The other tables, with the two-stretch tables that start with 6
groups and end with 10, are those of the merge unit testbench, where they
merge at 1.0000 in every seed of the full run.

=================================  ================  ================  ================
Table                              20 cycles         30 cycles         37 cycles
=================================  ================  ================  ================
64 groups behind 1 short group     floor 0.91        floor 0.89        floor 0.88
64 groups behind 2 short groups    floor 0.92        floor 0.90        floor 0.88
100 groups behind 1 short group    floor 0.87        floor 0.84        floor 0.81
100 groups behind 2 short groups   floor 0.88        floor 0.84        floor 0.82
100 groups after 24 groups         1.0000            1.0000            1.0000
16 and 16 groups, 2 apart          1.0000            1.0000            1.0000
16 and 64 groups, 3 apart          1.0000            1.0000            1.0000
64 and 16 groups, 2 apart          1.0000            1.0000            1.0000
64 and 64 groups, 4 apart          1.0000            1.0000            1.0000
=================================  ================  ================  ================

The stretches behind a short head miss the bar at every latency and are
listed misses of the merge unit testbench. In the merge unit testbench with seed 1 the longest stops
are 212 to 371 cycles for 64 groups and 343 to 584 for 100, and most of
the lost cycles are holes of ways that wait for the sweep (62 to 399) or
whose data is in flight (40 to 99).

Ways without a run can also wait behind a way whose run has spent its
credit. In the following table two groups hold runs of 52, 0, 59, 0, 0, 47,
0, 57, 54, 0, 60 and 34 elements on ways 0 to 11, and 3 groups without a
run, one group with a run of 24 on way 11 and 22 groups without a run follow.
Way 11 spends its 64 credits in group 1 and holds the sweep, the fold record
is held behind it, and the later groups fill the ring before the sweep has
found the end of the table. The empty ways then know only the first three
tags. Their skip token at the sweep pointer (section 5.8) opens the start
gate, and the table merges at 1.000 once its first element has left. The
figures below are from the merge unit testbench (+rate_set=runless, seed 1).

=====================================  =============  ====================
Table                                  Read latency   First element after
                                                      desc_start
=====================================  =============  ====================
Five empty ways, 3 empty groups        10             315 cycles
Five empty ways, 3 empty groups        30             352 cycles
Five empty ways, 20 empty groups       10             309 cycles
Five empty ways, 20 empty groups       30             380 cycles
Way 1 empty, 3 empty groups            10             403 cycles
Way 1 empty, 3 empty groups            30             473 cycles
=====================================  =============  ====================

13.3 Short runs on every way
----------------------------

Three bounds apply to a table with runs of R elements on every way, R of
one to four. The first is set by the read port, the second by the sorter's
group lead, and the third by the readers' request structure.

The read port's figures are listed in the following table.

========================  ================================================
Figure                    Value
========================  ================================================
Beats a cycle             1, of 256 bits
Requests a cycle          1, both readers together (section 5.8)
Table entries a beat      4, of 64 bits
Elements a beat           4, of 64 bits
========================  ================================================

A group of k runs carries kR elements and needs its k entries, which lie in
k/4 beats wherever the runs lie. A table that the tile writes has its runs
back to back (interface datasheet, section 3.3), so the runs of a group lie
in kR/4 beats. Read once, such a table costs k/4 + kR/4 beats a group,
and the port carries

    4R / (R + 1)

elements a cycle, 2.0 for runs of one. The port is not the limit of a
back-to-back table. The readers read the table twice, once in the sweep and
once for the entries, which still leaves 4R / (R + 2), 1.33 for runs of
one, if the entries of four ways are read in one beat. Each way reads its
own entry in a one-beat request, however (third bound below), so a group
costs k/4 sweep beats, k entry beats and its data beats. At k = 12 a
back-to-back group of runs of one then needs 18 beats for 12 elements, 0.67
elements a cycle, and a gapped one 27 beats, 0.44. Such a group also costs
about 24.4 requests (12 entry requests, 12 data requests and 3/8 of a sweep
request), which limits runs of one to about 0.49 elements a cycle at the
port's one request a cycle, and runs of two to about 0.98. The beat buffers
add a bound for gapped runs of one, each of which holds a beat of its own
for about L + 11 cycles, so the 32 beats of both readers carry at most
32 / (L + 11) such runs a cycle, 0.78 at 30 cycles and 0.67 at 37.

In a table with gaps, each run lies on beats of its own, which no other run
shares, and needs a data request of its own. A run of R elements that
starts on a beat then costs ceil(R/4) beats and one request, and its entry a
quarter beat. The port carries at most

    R / (ceil(R/4) + 1/4)

elements a cycle by its beats and R by its requests, so a gapped table of
runs of one is bound to 0.80 elements a cycle at any read latency, and
gapped tables of runs of two to four are not bound below one element a
cycle by the port (1.60, 2.40 and 3.20). A table whose runs lie closer
shares some beats and lies between the two bounds. The tile testbench
holds the gapped tables of runs of one to 0.792 elements a cycle (0.80 less
1%) at every latency, and every other short-run table to the bar of section
5.9.

The second bound holds for any request structure. A way with a run in
every group follows on its earlier run, so its data request for group
g + 5 can be selected once sort_group reaches g (section 4.6), and its
elements reach the array about L + 15 cycles later (section 5.9, and two
cycles through the leaf). In that time the sorter passes groups g to g + 4,
5kR elements, so a table of short runs merges at most at

    5kR / (L + 15)

elements a cycle. At k = 12 that is 1.71 for runs of one at 20 cycles,
1.33 at 30 and 1.15 at 37. The lead follows from the sorter's six run
records a way and its 3-bit group tags (sections 5.2 and 5.5). Runs of one
at 30 and 37 cycles stay below one element a cycle, packed or gapped, by
the third bound and the readers' records below, and are listed misses of
the bar.

Table steps keep a lead of four tags (section 5.8), so the entries of group
g + 4 are read no earlier than when sort_group reaches g. Their round trip
and that of the data that follows take about 2L + 28 cycles before the
elements reach the array, and in that time the sorter passes 4kR elements.
A design that reads its entries under this lead therefore merges at most at

    4kR / (2L + 28)

elements a cycle, 1.0 for runs of one at 10 cycles, 0.71 at 20, 0.55 at 30
and 0.47 at 37, and 1.09 and 0.94 for runs of two at 30 and 37 cycles. It
applies to the ways' own steps. Group steps keep a lead of six tags
(section 5.8), which gives

    6kR / (2L + 28)

elements a cycle, 1.06 for runs of one at 20 cycles, 0.82 at 30 and 0.70 at
37, below the sorter's group lead. Neither lead binds runs of one read in
group steps, because the two records of a reader bind first. A record is
held from its claim until its last beat has arrived and every way has
taken its run, at least L + 6 cycles, so two records a reader pass at most

    2kR / (L + 6)

elements a cycle, 0.92 for runs of one at 20 cycles, 0.67 at 30 and 0.56
at 37. The ways take their runs only once their earlier runs are
requested, so the records are held longer on average. The hold times and
rates of packed runs of one on tables of 256 groups are listed in the
following table (merge unit testbench of commit 1ce88dd, seed 1,
+rate_only +rate_set=review_group, reader A).

=========================  =========  =========  =========  =========
Figure                     10         20         30         37
=========================  =========  =========  =========  =========
record held, least         19         26         36         43
record held, average       26.3       31.9       40.9       47.5
2kR / average hold         0.91       0.75       0.59       0.51
measured rate              0.8617     0.7134     0.5629     0.4884
=========================  =========  =========  =========  =========

The measured rates lie within 6% of the records' bound at every latency.
Four records raised runs of one packed at 30 cycles only to 0.6655 (run
record of the short runs), so a further limit follows close behind the
records, which was not traced.

The third bound is that of the per-way table steps. Every way reads its own
entry for every group that holds a run, in a one-beat request, and the data
of each run in a request of its own. The round trip from a step's select to
the next step of a way with a one-element run is about L + 18 cycles, L + 13
to the written entry and five for its data request, so with one entry owed
a group of k runs of R elements passes at most kR / (L + 18) elements a
cycle. The park and the slot as a second park let up to two ways a reader
pass two groups in about L + 24 cycles. In ``short 1 packed at 30`` of the
merge unit testbench, reader A sends 192 one-beat step requests and 64
data requests of one beat for 32 groups. Besides the sweep's read, it reads
the table beat of ways 0 to 3 four times in every group and that of ways 4
and 5 twice. The request structure, not the port, is the limit of
every short-run table that misses at 10 and 20 cycles, through the port's requests
and beats that it takes.

Group steps (section 5.8) lift the third bound for tables whose runs are
all short, at k = 12 and 16 and, at k = 20, for packed runs of one to
three (section 5.8). A group then costs a reader one table request of two
or three beats and one data request a way, whose beats adjacent runs share.
A data request whose beat the run before it has already requested does not
ask the port again (section 5.8), but still takes its cycle in the issue
pipeline. For a back-to-back group of runs of one, both readers together
take the sweep's 3 beats, 4 beats of entries and 4 data beats, 11 beats for
12 elements, and about 6.4 port requests (2 table requests, 4 data requests
and 3/8 of a sweep request), so the port carries up to 1.09 elements a
cycle. A gapped group of runs of one takes 19 beats (3 of the sweep, 4 of
entries and 12 of data), 0.63 elements a cycle, so these tables stay below
the tile testbench's bar of 0.792 at every latency. The tables of 32
groups measure above that count at 10 and 20 cycles (0.7085 and 0.6347),
because their rate is counted from the first element out, after the sweep
and the first records have read ahead. Tables of 256 groups give 0.6222
and 0.5751 at 10 and 20 cycles, and packed runs of one 0.8617, 0.7134,
0.5629 and 0.4884 at 10, 20, 30 and 37 cycles (merge unit testbench of
commit 1ce88dd, seed 1, +rate_only +rate_set=review_group). A table
that holds one group with a run that is not short reads its later groups in
way steps and keeps the third bound from there.

With the shared requests described below, a group of short runs costs a
reader one table request and one data request, and a reader keeps up to
four groups stepped ahead. A back-to-back group of runs of one then costs
both readers 11 beats and 4 requests for 12 elements (the sweep's 3 beats,
4 beats of entries, of which one is read by both readers, and 4 data beats),
1.09 elements a cycle. A gapped group of runs of one costs 19 beats, 0.63
elements a cycle, below the port's 0.80 because of the table's second read
in the sweep.

The rates of the tables without group steps, 32 groups at k = 12, are
listed in the following table.

==========================  =========  =========  =========  =========
Table                       10         20         30         37
==========================  =========  =========  =========  =========
runs of 1, back to back     0.4892     0.3817     0.3132     0.2787
runs of 1, own beats        0.4206     0.3491     0.2907     0.2607
runs of 2, back to back     0.8961     0.7328     0.5885     0.5007
runs of 2, own beats        0.8384     0.6845     0.5727     0.5137
runs of 3, back to back     1.0000     0.9991     0.8458     0.7639
runs of 3, own beats        1.0000     1.0000     0.8571     0.7534
runs of 4, back to back     1.0000     1.0000     1.0000     0.9955
runs of 4, own beats        1.0000     1.0000     1.0000     0.9808
==========================  =========  =========  =========  =========

The figures are the FIGURE merge_fixed_latency lines of the merge unit
testbench at commit c6aefe8, seed 1, run with +rate_only +rate_set=short.
Back-to-back tables start at element 0, and tables on own beats start each
run on a 32-byte boundary, as the tile testbench lays them (section 13).
The figures above are those of the readers without group steps. Joining
a data request to the reader's request still waiting at the port was tried
and left out. It raised the tables on their own beats by up to
0.044, cleared none, and took synthesis to 96,182 logic cells. The first
build of the group steps, whose records held a full address a way and
whose lead was four tags, took synthesis to 103,955 logic cells. The group
steps of section 5.8 take synthesis from 94,172 to 100,871 logic cells and
give the rates of the following table in the same testbench and run, on
the RTL of commit 820bdfc.

=================  =========  =========  =========  =========
Table              10         20         30         37
=================  =========  =========  =========  =========
runs of 1, packed  0.8868     0.7665     0.6164     0.5386
runs of 1, beats   0.7085     0.6347     0.5486     0.4974
runs of 2, packed  1.0000     1.0000     0.9948     0.9612
runs of 2, beats   1.0000     1.0000     0.9884     0.9298
runs of 3, either  1.0000     1.0000     1.0000     1.0000
runs of 4, either  1.0000     1.0000     1.0000     1.0000
=================  =========  =========  =========  =========

Runs of one miss one element a cycle at every latency, packed and on beats
of their own, under the two records' bound and, on their own beats, the
port's 0.63. Runs of two miss the bar of section 5.9 at 37 cycles packed
and at 30 and 37 cycles on their own beats. In the tile testbench (kinds
run, seed 1) runs of 2 merge at 0.9759 packed and 0.9808 on their own beats
at 30 cycles and at 0.9446 and 0.9446 at 37, and runs of 3 and 4 meet the
bar at every latency. A trial of the first build with four records
and a lead of six tags lost elements of ``empty 4 short runs`` in the merge
unit testbench. The group steps of section 5.8 read that table's group with
empty runs as not short from the sweep and lose no element there, with two
or four records. The lead of six was reviewed with the text of the design
as built (design review, section 10).

Shared requests, which would also share a group's data request, are
described in the rest of this section. They are not in the design, which
shares only the table read in its group steps (section 5.8). The sketch
below keeps its own records and rules, which the group steps do not
follow. A table that the tile writes has its runs back to back, so the entries of a reader's ways in one
group lie in two beats at k = 12 (three where the table does not start on a
beat), and their runs of one to four elements in a few more. Each reader
keeps a group pointer, a ring pointer and tag of its own that step through
the ring like a way's. While every way of the reader is at the group
pointer's group with no run and no entry owed, and the slot and the park
are free, the reader makes group steps in place of the ways' steps. A group
step passes the issue pipeline like a way's step, keeps its lead (a tag at
most four ahead of sort_group), and reads the beats of the reader's entries
of the group in one request. It queues one entry in the queue of table
entries, which needs no more entries than before, because the ways owe
none while group steps are made.

The entries are taken from their beats on arrival, four to a beat, into a
group record. The record holds the word address of the group's first run
(29 bits), the length (3 bits) and the word from the first run's start (5
bits) of each way's run, the group's tag and a shared flag, 81 bits at
k = 12. A group is shared when every run of the reader's ways in it holds at
most four elements and the runs lie in way order within eight beats. A
group step claims a record at its select, because the read data has no
ready, and waits for a free one. The reader holds four records, one for
each group step that the lead lets it owe.

The oldest record of a shared group passes the issue pipeline as one data
request, from the beat of its first run's first element to the beat of its
last run's last element. It claims its beats and takes its ways' credits at
the select like any data request, and waits, like them, until every way
with a run in the group has credit for it. At its commit the record is
free again, and the lengths, words and tag (51 bits) move into one of four
unpack records, which the group's segment names. A data request waits for
a free unpack record. The unpacker gives the group's elements out way by way,
one a cycle, with last on the last element of each run, and passes over
the words between runs without a cycle. A way with an empty run in the
group sends nothing for it. Each way's tag moves on by the group, and its
floor moves to the group where its run is not empty.

A group that is not shared ends the group steps. Its entries are not used,
the ways take the group pointer as their ring pointer and tag, and each
way steps on its own from that group on, as described above. Group steps
start again at the first group where every way of the reader is back at
one group with no run and no entry owed, and the slot and the park are
free. At desc_start every way is at the first group, so a table starts
with group steps.

Skip tokens follow the rules above, with the group pointer as the known
group of every way while group steps are made. A way that has empty runs
in two or more groups in a row therefore sends its skip tokens as before.

In the following example the read latency L is 30 cycles and reader A
(ways 0 to 5) reads group g of a back-to-back table of runs of one. The
table and the element array start on a beat, so the reader's entries of
group g are table words 12g to 12g + 5, in beats 3g (ways 0 to 3) and
3g + 1 (ways 4 and 5), and its elements are array words 12g to 12g + 5, in
beats 3g and 3g + 1 of the array. The cycles are estimates from the
pipeline stages.

=========  ==============================================================
Cycle      Event
=========  ==============================================================
t          group step of g selected, at sort_group g - 4 at the earliest
t + 3      committed, one request of two table beats
t + 41     table beat 3g arrives, entries of ways 0 to 3 taken into the
           record
t + 42     table beat 3g + 1 arrives, entries of ways 4 and 5 taken, the
           record holds first word 12g, lengths 1, words 0 to 5, shared
t + 44     data request of g selected, at sort_group g - 3 at the earliest,
           for array beats 3g and 3g + 1, one segment of six runs
t + 47     committed, one request of two beats, the record is free and
           the unpack record taken
t + 85     first element of way 0 unpacked, ways 1 to 5 follow in the next
           five cycles, and the unpack record is free again at t + 90
=========  ==============================================================

The group costs the reader two requests and four beats, against eight
requests and eight beats for six steps and the two data requests that
share their beats today. The next group step can be selected in the next
cycle, when the lead and a free record allow it. A record is held about
L + 17 cycles and an unpack record about L + 13, so four of each keep a
group of runs of one every 12 cycles up to about 30 cycles of read
latency. The bounds above give the rates that the port and the group lead
leave.

The eight records and the group pointer take about 540 flops a reader, and
with their selects and the unpacker's walk over the ways an estimated
2,500 logic cells for the tile. Beside the group steps (100,871 logic
cells) that stays within the planned size of section 3, 110,000 logic
cells. The shared requests are not built.

13.4 Skip cells
---------------

A way with two or more empty runs in a row, in groups that hold runs on
other ways, sends a skip token every second group (section 5.8). A token of
a way with nothing queued in its reader leaves on the reader's token lane
and is written into the way's run window beside the elements (section 4.6),
so it takes no cycle of the reader's element lane. A resting way takes its
further tokens as its bound outside the array (section 5.6). A token that
enters the array as a skip cell costs an output cycle when it leaves
cell 0.

In a table in which one way carries every element and the other eleven ways
are empty, the empty ways read no entry (section 5.8) and send their tokens
on the lane, so the heavy way loses cycles only to its own data, at the
knee of section 13.6. The table passes its bar at every latency in the tile
testbench (table of section 13).

A table whose single run of 24 elements rotates over the ways (group g on
way g mod 12) misses the bar from 20 cycles on in the tile testbench and at
10 to 30 cycles in the merge unit testbench, which holds it to no bar at 37
cycles. The first skip token after a way's run follows the run's segments,
so it cannot take the lane. It enters the reader's segment queue behind the
data segments of the other ways and leaves only after their beats have
returned. The way's table entries, which return in request order, wait
behind the data beats requested ahead of them in the same way. This is a
limit of the readers' in-order segment queue, which no change of the sorter
removes. A way whose token is still in the reader holds cell 0 (hole with
skip or end in reader), and a way whose bound comes late holds back the
next way's elements (hole with entry in leaf).

The rates and lost cycles of both tables in the merge unit testbench (full
run, seed 1, FIGURE merge_fixed_latency and merge_lost lines) are listed in
the following table. The table with every element on one way holds 2,400
elements on way 0 and merges at 1.0000 at 10 and 20 cycles, and the
rotating table holds 1,152 elements.

============================  ======  ====================================
Table and read latency        Rate    Lost cycles
============================  ======  ====================================
every element on way 0, 30    0.9975  3 entry in leaf, 3 window refill
every element on way 0, 37    0.9946  3 entry in leaf, 7 window refill,
                                      3 data in flight
run of 24 rotating, 10        0.9730  21 skip or end in reader, 10 entry
                                      in leaf, 1 skip cell
run of 24 rotating, 20        0.9223  57 entry in leaf, 20 skip or end in
                                      reader, 20 skip cell
run of 24 rotating, 30        0.7584  299 skip or end in reader, 62 entry
                                      in leaf, 6 skip cell
run of 24 rotating, 37        0.7129  358 entry in leaf, 97 skip or end in
                                      reader, 9 skip cell
============================  ======  ====================================

The sorter unit testbench drives the resting cells without read latency,
its readers sending each beat as soon as its tag is within sort_group + 3.
The output cycles lost a group over the middle half of its directed tables
are listed in the following table, from its full run at seed 1 on the RTL
of commit 12d221c.

====================================================  ========  ========  ========
Table                                                 k = 12    k = 16    k = 20
====================================================  ========  ========  ========
run of 24 rotating, tokens every second group         5.5       7.3       10.9
runs of 24 on ways g and g + 5 in group g             5.6       5.9       8.4
ways 0 and 1 by turns, runs early                     1.0       1.0       1.0
ways 0 and 1 by turns, runs after the other's first   1.0       1.0       1.0
ways 0 and 1 by turns, tokens after the run has left  9.0       9.0       9.0
====================================================  ========  ========  ========

In the rotating table at k = 12, 51 of the 71 skip entries that came to
rest had tags above the lowest bound, and 13 entered as skip cells. In the
table's trace most ways stand as released holes, which pass cell 0 at the
start of a group. A run that reaches its window while its macro partner
pops costs nothing more, because the popped way's last three elements are
already in its leaf and the partner takes the port in those cycles. A skip
token that reaches the sorter after its run has left costs about nine
cycles a group.

ADD and EMUL with one operand carrying nearly every element (2,400 against
24) send no skip token and merge at 1.0000 at every latency from 10 to 40
cycles (merge unit testbench, full run, seed 1).

13.5 One reader carrying most of the output
-------------------------------------------

Each reader unpacks one element a cycle for all its ways, in request order.
When the sorter draws nearly all its output from one way for a stretch, that
reader's unpacker has no cycle to spare, and the beats queued ahead for its
other ways delay the data of the way being drained by up to four cycles
each. The way's window must bridge that delay with the read latency. At the
start of a MERGE the start gate's depth of 48 entries does so (section 5.7),
and the MERGE of the workload run, which lost 32 output cycles at the start
with a depth of 24, loses none.

Later in a table a way may start such a stretch with fewer entries.
Whether a table loses a cycle there depends on the keys and memory timing
that the testbench draws. The simulator and Verilator once gave different
rates for the same run because they drew different numbers from
``$urandom`` (runs/simulator_race.rst). Since commit fc1637b the testbench
draws from random streams of its own, and both give the same rate in every
table. With seed 1 every MERGE-rate table up to 30 cycles merges at 1.0000
on the RTL of release 1.1, and seeds 2 and 3 each lose one output cycle in
one skewed table with heavy runs of 63 at 30 cycles (0.9995). Unpacking the beat of the emptiest way
first, with each way's beats in order, would remove the queue from the
delay. It needs a beat buffer addressed by slot, because beats arrive in
request order, a beat may be shared by two consecutive requests, which
belong to different ways where their runs meet inside a beat, and
a block of fixed runs carries several ways in one request. That change was
not attempted.

13.6 Read latency beyond 30 cycles
----------------------------------

A table whose heavy way carries long runs merges at one element a cycle up
to a read latency of 35 cycles, because its runs follow one another and its
data goes up to five groups ahead (section 4.6). Above that the heavy way
runs out of its reader's beats and of its credits together, and more beats
alone would not move the knee (section 5.9). A heavy way with short runs
passes a group in more cycles than its run takes already below 30 cycles,
with light ways on its reader (section 13.7) and alone (section 13.8).

The rates of the skewed tables, with one element on every other way, are
listed in the following table, the least and greatest over heavy ways 0, 3,
5, 6, 9 and 11. The figures are from the merge unit testbench (full run,
seed 1), whose heavy way carries runs of 150 elements (section 5.9), and
from the tile testbench's fp32 run (seed 1), whose heavy way carries runs
of 160.

=============  ==================  ==================
Read latency   Merge unit          Tile testbench
=============  ==================  ==================
10 to 25       1.0000              1.0000
30             1.0000              1.0000
33             1.0000              not run
35             1.0000              not run
37             0.9965 to 1.0000    1.0000
40             0.9870 to 0.9934    not run
45             0.9583 to 0.9626    not run
=============  ==================  ==================

The tile testbench holds these tables to 0.98 at 37 cycles and the merge
unit testbench to 0.99 up to 37 cycles, and both pass them.

With the other ways empty the knee comes later, because the empty ways read
no entry and take no beat (section 5.8). Runs of 40 and 150 on one way alone
merge at 0.99 or more at 37 cycles (section 13.8), and the table with every
element on one way at 0.9946 and 0.9950 at 40 cycles (merge unit testbench,
full run, seed 1, heavy way 0 and 11). A table with runs on every way
spreads its requests over both readers and merges at 1.0000 up to 45
cycles in the same run.

13.7 Short runs on the heavy way
--------------------------------

The skewed tables of section 5.9 carry runs of 150 elements on the heavy
way, and the tile testbench's MERGE-rate run adds heavy runs of 48 and 63
elements, which merge at 1.0000 at 20 and 30 cycles (fp32 run, seed 1),
and ten tables of heavy runs of 48 with repeated keys at 30 cycles, which
merge at 0.9985 or more. Over 9,600 drawn tables of that kind the lowest
rate is 0.9923 (runs/far_lead_build.rst).

In those tables the heavy way's reader unpacks about 53 of every 59
elements, so its 16 beats are often all held. Its light ways, with one
element a group, may request their runs up to five groups ahead (section
4.6), and by the window-space priority of section 5.8 their far requests
would take each beat as it frees, ahead of the heavy way's next run, which
would then reach its leaf 2 to 5 cycles after the change of group. While
fewer than half of the beats are free, such far requests therefore yield
to the near data requests of the reader's other ways.

Shorter heavy runs, of 24, 28, 32, 33, 36 and 39 elements with one
element on every other way, are run by the tile testbench's kinds run on
heavy ways 0 and 11 at 10, 20 and 30 cycles (table of section 13), and by
the merge unit testbench on heavy ways 0, 3, 5, 6, 9 and 11 at 20, 30 and
37 cycles, with the heavy way first, in the middle and last on each reader.
Both hold them to 0.99 up to 30 cycles and 0.98 at 37.

The rates of the merge unit testbench, the least and greatest over the six
heavy ways, are listed in the following table (full run, seed 1).

==========  ================  ================  ================
Heavy run   20 cycles         30 cycles         37 cycles
==========  ================  ================  ================
24          0.9912 to 1.0000  0.8669 to 0.9032  0.7568 to 0.7977
28          1.0000            0.9341 to 0.9689  0.8309 to 0.8991
32          1.0000            0.9957 to 1.0000  0.9101 to 0.9477
33          1.0000            1.0000            0.9312 to 0.9631
36          1.0000            1.0000            0.9678 to 0.9779
39          1.0000            1.0000            0.9768 to 0.9852
==========  ================  ================  ================

Of these 108 tables, 45 miss the bar in seed 1: every table of runs of 24
and 28 at 30 cycles, and 33 of the 36 tables at 37 cycles. In the tile
testbench runs of 24 and 28 on both heavy ways miss at 30 cycles (kinds
run, seed 1). The fp32 run's table of runs of
24 on way 6 with one element on every other way gives 0.9933 at 20 cycles
(seed 1), but misses the bar in 136 of 150 drawn tables (floor 0.94),
because the heavy way reads only one entry ahead where its reader's other
ways have runs (see below).

The light ways of the heavy way's reader set both limits of these tables.
Because they hold a run in every group, the slot holds one entry of the
heavy way (section 5.8). Its next slot step is selected no earlier than the
cycle after the slot is written as its run, and that step's entry is
written L + 8 to L + 13 cycles later, depending on the data beats queued
ahead of it on the port. The heavy way passes a group in about L + 14
cycles, and with groups of R + 11 output cycles the table merges at most at
about

    (R + 11) / (L + 14)

elements a cycle in steady state. One entry ahead keeps one element a cycle
only for heavy runs of R >= L + 3, 33 elements at 30 cycles and 40 at 37.
With D entries ahead the heavy way passes D groups in about L + 14 cycles,
and one element a cycle needs

    D (R + 11) >= L + 14

The entries read ahead take no window space, because a run claims credits
only with its data requests. Two entries ahead would cover heavy runs of 11
elements or more at 30 cycles and 15 at 37. Slot steps deeper than one
entry come ahead of the light ways' steps, however, and cost them output,
so the slot's way reads more than one entry ahead only while the reader's
other ways have no run in its group (section 5.8).

The light ways themselves, W = k/2 - 1 of them, share the reader's park,
because the slot holds the heavy way's next run. A light way that owes one
entry passes a group every L + 18 cycles (section 13.3). A park is held
about L + 15 cycles from its step to the write of its run, and its way
passes two groups in about L + 24 cycles in place of one in L + 18 (section
5.8), so each use gains 2 - (L + 24) / (L + 18) groups, 0.875 at 30 cycles.
With P parks the light ways let the table merge at most at about

    (R + 11) (1 / (L + 18) + P (2 - (L + 24) / (L + 18)) / (W (L + 15)))

elements a cycle. This is an estimate, with W = 5 and P = 1 on the heavy
way's reader at k = 12. On the other reader, six light ways with the park
and the slot as a second park (P = 2) give 0.956 for runs of 24 at 30
cycles. The same estimate with W = 6 and P = 2 bounds every table whose
ways all carry short runs, which section 13.3 covers.

The bounds at 30 cycles are listed in the following table beside the rates
of the merge unit testbench above.

==========  ================  ================  ================
Heavy run   Heavy way         Light ways,       Measured
                              heavy reader
==========  ================  ================  ================
24          0.795             0.865             0.8669 to 0.9032
28          0.886             0.964             0.9341 to 0.9689
32          0.977             above 1           0.9957 to 1.0000
33          1.000             above 1           1.0000
==========  ================  ================  ================

At 37 cycles the heavy way's bound lies below one element a cycle for every
heavy run of the merge unit testbench, and the light ways' bound on the
heavy way's reader for runs of 24 to 33. The bounds are listed in the
following table, the light ways' bound for the heavy way's reader (W = 5,
P = 1) and for the other reader (W = 6, P = 2).

==========  ==========  ================  ================  ================
Heavy run   Heavy way   Light ways,       Light ways,       Measured
                        heavy reader      other reader
==========  ==========  ================  ================  ================
24          0.686       0.756             0.836             0.7568 to 0.7977
28          0.765       0.843             0.932             0.8309 to 0.8991
32          0.843       0.929             above 1           0.9101 to 0.9477
33          0.863       0.951             above 1           0.9312 to 0.9631
36          0.922       above 1           above 1           0.9678 to 0.9779
39          0.980       above 1           above 1           0.9768 to 0.9852
==========  ==========  ================  ================  ================

Rates over the output span can exceed the heavy way's bound (0.9032 with
heavy way 9 at 30 cycles, against 0.795 for runs of 24), because the span
leaves out the start. The heavy way's first runs are read before the first
element goes out, and the start gate waits for its third run (section
5.7), which gives it a head start of about two groups in a table of 16,
and the span rate can then reach about 16 / 14 of the steady state. A
table whose steady state lies just below one element a cycle can therefore
pass the bar, so the steady state is given by the bounds and not by the
rates of 16-group tables.

Runs of 33 at 30 cycles sit exactly at the heavy way's bound (44 / 44), so
a cycle in which the issue pipeline is held in a group, such as a light
way's table entry applied at t + 1 of the example below, costs an output
cycle there. At 20 cycles the heavy way passes a group in about 34 cycles,
one less than the shortest group of 35, so neither bound limits runs of 24
there, but a group in which the heavy way's entry comes two cycles late
costs output. On reader A the sweep's third request can take the port from
the heavy way in such a group (section 5.8). The few cycles that these
tables lose at 20 cycles (0.9912 at worst in the merge unit testbench) were
not traced.

In the following example of the slot step's priority the read latency L is
30 cycles and the heavy way has runs of 24 elements. Its run of group g was
requested whole, so the slot's entry of group g + 1 arrives while the way
has no run and is written to it at cycle t. The cycles are estimates from
the pipeline stages.

=========  ==================================================================
Cycle      Event
=========  ==================================================================
t          the entry of g + 1 is written as the heavy way's run
t + 1      the heavy way's slot step for g + 2 is selected, ahead of the
           light ways' steps and of its own data request of g + 1
t + 2      the data request of g + 1, 24 elements, is selected
t + 44     the entry of g + 2 arrives and is written as the way's run,
           because the run of g + 1 has been requested whole
=========  ==================================================================

The heavy way therefore passes a group in L + 14 = 44 cycles, against a
group of R + 11 = 35 output cycles. Without the priority the step of t + 1
would be selected after the steps and one-element requests of the five
light ways, which have emptier windows.

A second way with runs of five or more elements competes with the heavy
way for the slot. Among the ways of a reader with a run that may step, the
one with the emptiest window takes it, with round robin among equals
(section 5.8). The way that goes without it reads its next entry after its
run and passes a group in about L + 18 cycles, so a group of G output
cycles in which one of them goes without the slot merges at most at about
G / (L + 18), 47 / 48 = 0.979 for runs of 32 on way 0 and 5 on way 1 at 30
cycles. In that table of the merge unit testbench (``slot shared with runs
of 5``, full run, seed 1) way 1 takes the slot twice and way 0 fifteen
times, and the table merges at 1.0000.

13.8 One way alone with short runs
----------------------------------

A table in which one way carries a run of R elements in every group and the
other ways are empty needs the way's data and table entries far ahead of
its output. From a move of sort_group to the first output of the group that
it admits, a data request takes about L + 20 cycles, and the entry of that
group's run must have arrived before the request, one round trip of about
L + 14 cycles earlier. The way's runs follow one another, so it requests
data up to five groups ahead of sort_group (section 4.6), and as the only
way of its reader with a run it reads its entries up to ten groups ahead
(section 5.8). One element a cycle then needs

    5R >= L + 20    and    10R >= 2L + 34

which runs of 12 meet up to 40 and 43 cycles. The slot's four entries
cover an entry round trip of up to 4R cycles, 48 for runs of 12, so runs of
12 reach that limit at about 34 cycles and can lose a cycle at 37. The
lead of five takes the six run records a way of section 5.2.

Three rules keep such a table free of other losses, also at latencies
where the leads do not bind. They are listed below with the loss that each
avoids.

1. Once the sweep has ended, the passes of the reader's empty ways, which
   hold full credit, have the lowest refill priority (section 5.8). In a
   table shorter than the sweep ring they would otherwise go ahead of the
   lone way's data request after every move of sort_group, 8 to 19 cycles
   at 10 cycles.
2. Only the words past the end of the table in its last beat count as the
   ways' own (section 5.8). The empty ways would otherwise read their
   entries of the last group, at most four tags ahead, and keep their rest
   bounds a group behind, which would hold back the lone way's last groups
   by 9 to 22 cycles at 37 cycles.
3. A way with short first runs is primed by the fourth or the last element
   of its third run (section 5.7). The first elements of the second and of
   the third run can each share a beat with the end of the run before. A
   gate primed on such an element would open about a read round trip
   before the rest of that run, which would cost the second or the third
   group 4 to 25 cycles.

The fp32 run of the tile testbench runs such tables on heavy way 3 (reader
A) and heavy way 11 (reader B) with runs of 12, 24, 40 and 150, in 16 groups
of 12 runs, and the one-way run repeats them after the groups run. The
rates of the fp32 run (seed 1) are listed in the following table, way 3
first and way 11 second.

=====  ===============  ===============  ===============  ===============
R      10 cycles        20 cycles        30 cycles        37 cycles
=====  ===============  ===============  ===============  ===============
12     1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000
24     1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000  0.9897 / 0.9974
40     1.0000 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000  0.9969 / 0.9969
150    not run          not run          0.9992 / 0.9992  0.9963 / 0.9963
=====  ===============  ===============  ===============  ===============

Every such table of the fp32 run meets the bar. The one-way test of the
groups run draws the same tables at other addresses, and every one of its 28
tables meets the bar in seed 1. Over 1,800 drawn tables (seeds 1 to 900 of
the one-way test, RTL of commit db07a3a), runs of 12 merge at 1.0000 at 30
cycles and at 0.9948 or more at 37, and every other one-way table meets the
bar in every draw.

14. Verification plan
=====================

The specification and a reference model come before the RTL. The
self-checking top-level testbench is written from this specification and the
interface datasheet, independently of the RTL, and compares every result with
the reference model. Its runs are listed in the testbench's own README. They
include a sustained workload run, which measures the throughput of section 12
and gives the activity for power, an idle run for the idle ratio, each reset
alone in mid-traffic with an access in the first cycle after it, and both
phases of clk_cfg. Every case of the abacot-smt design review has a run that
shows its fix.

The coverage and mutant bars are listed in the following table. Coverage is
counted from RTL freeze on, and mutants from the first testbench that passes.

=========================================================  ============
Measure                                                    Bar
=========================================================  ============
RTL lines covered                                          at least 90%
RTL branches covered                                       at least 90%
Toggles covered                                            at least 85%
Mutants caught, of 30 over all modules                     at least 85%
Mutants caught, of 20 more in control logic                at least 70%
=========================================================  ============

Toggles are counted over the twelve runs of the top-level testbench taken
together, on the RTL as the simulator builds it for those runs. Every named
bit of the tile's own modules counts, ports included, and it is covered when
it has both risen and fallen in some run. The testbench, the reference model
and the models of the macros and of the clock-gate cell are not counted. The
simulator joins the instances of one module with the same parameters into
one set of points, so such a bit counts once and is covered when its two
transitions were seen in any of the instances. ``make toggles`` measures the
share and fails below the bar.

The mutant bars apply to the sign-off command's own draw. Draws with other
seeds are run for review. A mutant that survives any draw gets a test that
catches it, or a written reason why no input can show it, in the testbench
README.

Equivalence between the RTL and each netlist, the clock-domain crossings and
timing in both modes are checked by sign-off. The project's own scripts cover
the scan shift through every chain, the four-state reset simulation and each
target of section 12 that sign-off does not measure.
