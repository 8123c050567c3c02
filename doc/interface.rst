..
   ============================================================================
   interface.rst
   Ports, registers, descriptors and memory formats
   ============================================================================

==============================
abacot-smt interface datasheet
==============================

1. Overview
===========

abacot-smt is one node tile of a 64-tile graph-analytics processor. The chip
controller writes descriptors into the tile over an AXI4-Lite slave port. The
tile reads matrices over an AXI4 256-bit read port, merges and combines them,
and writes results over an AXI4 256-bit write port. Partial products owned by
another tile leave as single-element packets on a 96-bit valid/ready link, and
packets from other tiles arrive on a second link of the same width.

This document gives everything that is seen at the tile's ports. Element
values follow IEEE 754 binary32 with the exceptions of section 8.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
clk_core      in     1      Core clock, 800 MHz
clk_cfg       in     1      Configuration clock, 400 MHz, clk_core divided by
                            two outside the tile, rising edges aligned with
                            clk_core rising edges at the tile pins
clk_net       in     1      Link clock, 1.0 GHz, asynchronous to the others
rst_core_n    in     1      Core domain reset, active low
rst_cfg_n     in     1      Configuration domain reset, active low
rst_net_n     in     1      Link domain reset, active low
scan_en       in     1      Scan shift enable, 0 in functional mode
scan_in       in     12     Scan chain inputs
scan_out      out    12     Scan chain outputs
============  =====  =====  ==================================================

Each reset is synchronized to its own clock by two flip-flops and acts
synchronously. A reset must be held low for at least four cycles of its own
clock, with that clock running.

2.2 Memory read port (clk_core)
-------------------------------

The read port is an AXI4 master with a 256-bit data bus. AxSIZE, AxBURST,
AxLOCK, AxCACHE, AxPROT and AxQOS are not present. Every burst is INCR with
32-byte beats, as the AXI4 defaults for absent signals give.

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
m_axi_arid      out    4      0 for reader A, 1 for reader B
m_axi_araddr    out    40     Byte address, 32-byte aligned
m_axi_arlen     out    8      Beats minus one, at most 15
m_axi_arvalid   out    1
m_axi_arready   in     1
m_axi_rid       in     4
m_axi_rdata     in     256
m_axi_rresp     in     2      Any value other than OKAY marks the descriptor
                              as failed
m_axi_rlast     in     1
m_axi_rvalid    in     1
m_axi_rready    out    1      High whenever the core domain is out of reset
==============  =====  =====  ================================================

A read request is issued only when buffer space for the whole burst is
reserved, so m_axi_rready is never low outside reset. Responses with one ID
must return in order. Responses with different IDs may interleave. No burst
crosses a 4 KiB boundary.

2.3 Memory write port (clk_core)
--------------------------------

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
m_axi_awid      out    4      0 result elements, 1 run table and row pointers,
                              2 inbox
m_axi_awaddr    out    40     Byte address, 32-byte aligned
m_axi_awlen     out    8      Beats minus one, at most 15
m_axi_awvalid   out    1
m_axi_awready   in     1
m_axi_wdata     out    256
m_axi_wstrb     out    32     One bit per byte, partial beats use strobes
m_axi_wlast     out    1
m_axi_wvalid    out    1
m_axi_wready    in     1
m_axi_bid       in     4
m_axi_bresp     in     2      Any value other than OKAY marks the descriptor
                              (or, for ID 2, the inbox beat) as failed
m_axi_bvalid    in     1
m_axi_bready    out    1
==============  =====  =====  ================================================

Write data of a burst may be presented before or after its address. Bursts
of different IDs are never interleaved on the W channel. No burst crosses a
4 KiB boundary. Write responses with one ID must return in order.

2.4 Configuration port (clk_cfg)
--------------------------------

The configuration port is an AXI4-Lite slave with 32-bit data and a 12-bit
byte address. Only 32-bit aligned accesses are decoded. Address bits [1:0]
are ignored. Write strobes are honoured per byte on read-write registers, and
command and clear-on-write registers act on any write whose strobe for the
affected byte is set.

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
s_axil_awaddr   in     12
s_axil_awvalid  in     1
s_axil_awready  out    1
s_axil_wdata    in     32
s_axil_wstrb    in     4
s_axil_wvalid   in     1
s_axil_wready   out    1
s_axil_bresp    out    2      Always OKAY
s_axil_bvalid   out    1
s_axil_bready   in     1
s_axil_araddr   in     12
s_axil_arvalid  in     1
s_axil_arready  out    1
s_axil_rdata    out    32     Unmapped addresses read 0
s_axil_rresp    out    2      Always OKAY
s_axil_rvalid   out    1
s_axil_rready   in     1
cfg_irq         out    1      Level interrupt, high while any enabled
                              interrupt status bit is set
==============  =====  =====  ================================================

At most one write and one read are outstanding. A write takes effect when
its response is issued. When a read and a write arrive in the same cycle, the
write takes effect first, so the read returns the written value.

2.5 Router link (clk_net)
-------------------------

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
net_tx_valid    out    1      Packet to the router
net_tx_ready    in     1
net_tx_data     out    96     Packet, section 6
net_rx_valid    in     1      Packet from the router
net_rx_ready    out    1
net_rx_data     in     96     Packet, section 6
==============  =====  =====  ================================================

A packet moves on a rising clk_net edge at which valid and ready are both
high. Valid, once high, stays high with stable data until the transfer. Both
links are idle (net_tx_valid and net_rx_ready low) while the link is
disabled (CTRL.LINK_EN is 0) or while the link domain or core domain is in
reset.

3. Data formats
===============

3.1 Element
-----------

An element is 64 bits. Its key is the pair (row, column), compared row
first, which is the unsigned order of bits [63:32].

========  ======  ===========================================================
Bits      Field   Description
========  ======  ===========================================================
[63:48]   row     Local row index
[47:32]   col     Local column index
[31:0]    value   FP32 value, or a 32-bit Boolean word for or-and
========  ======  ===========================================================

In memory, element i of an array at byte address A is at A + 8i. Within a
256-bit beat the element at byte offset 8j occupies bits [64j+63:64j]
(little-endian byte order).

3.2 Matrix forms
----------------

Coordinate form is an array of elements. CSC order sorts by (column, row) and
CSR order by (row, column). Input matrices are element arrays in the order
that each descriptor kind states. Every input array address is 8-byte
aligned. A CSR result is an element array in (row, column) order together
with a row-pointer array of ROWS + 1 unsigned 32-bit entries, in which entry
r is the number of result elements whose row is below r. Entry r of the
row-pointer array at byte address P is at P + 4r. The row pointers are defined
only for a result of one run. A MERGE of more than SORTER_WAYS runs gives
several, and its row pointers are then undefined.

3.3 Run table
-------------

A run table lists sorted runs inside an element array. Entry r is 64 bits at
byte address T + 8r.

========  =======  ==========================================================
Bits      Field    Description
========  =======  ==========================================================
[31:0]    start    Index of the run's first element in the element array
[63:32]   length   Number of elements, 0 allowed on input
========  =======  ==========================================================

The tile writes one entry for every non-empty result run, in the order in
which the runs are written. Runs are written back to back, so entry r + 1
starts where entry r ends.

3.4 Addresses
-------------

Descriptors and registers hold the low 32 bits of a byte address. The
register MEM_BASE_HI supplies bits [39:32] of every memory access. A
descriptor takes the value that MEM_BASE_HI holds when it starts, and keeps
it for all its reads and writes. An inbox write takes the value that the
register holds when its beat opens. An array
must not cross a 4 GiB boundary.

4. Registers
============

All registers are 32 bits wide and reset to 0 by rst_cfg_n, except the
counters, which are reset by rst_core_n. The registers are listed in the
following table.

=======  =================  ======  ==========================================
Offset   Name               Access  Description
=======  =================  ======  ==========================================
0x000    ID                 RO      [31:16] 0xABAC, [15:8] version 1,
                                    [7:0] SORTER_WAYS
0x004    CTRL               RW      [0] LINK_EN, link enable
0x008    NODE               RW      [5:0] this tile's node number
0x00C    MEM_BASE_HI        RW      [7:0] address bits [39:32]
0x010    INBOX_ADDR         RW      Inbox byte address, bits [2:0] read 0
0x014    INBOX_LIMIT        RW      Inbox size in elements
0x018    CMD                WO      [0] PUSH, [1] CLEAR, section 4.1
0x01C    STATUS             RO      Section 4.2
0x020    IRQ_STATUS         RW1C    Section 4.3
0x024    IRQ_ENABLE         RW      Same bit positions as IRQ_STATUS
0x028    LAST_STATUS        RO      [0] last completed descriptor failed,
                                    [1] it was aborted by a core reset
0x02C    LAST_ELEMENTS      RO      Elements written (or packets sent) by the
                                    last completed descriptor
0x030    LAST_RUNS          RO      Run-table entries written by the last
                                    completed descriptor
0x040    DESC0 to DESC7     RW      Descriptor staging words, DESC0 at 0x040,
                                    DESC7 at 0x05C
0x080    CNT_DESC_DONE      RO      Descriptors completed, failed ones too
0x084    CNT_SORTER_IN      RO      Elements accepted by the sorter
0x088    CNT_SORTER_OUT     RO      Elements emitted by the sorter
0x08C    CNT_SORTER_IN\_    RO      Core cycles from the first to the last
         CYCLES                     element accepted by the sorter in each
                                    descriptor, both included, summed
0x090    CNT_SORTER_OUT\_   RO      The same for elements emitted
         CYCLES
0x094    CNT_BUSY_CYCLES    RO      Core cycles with a descriptor running
0x098    CNT_PKT_SENT       RO      Packets entered into the transmit queue
0x09C    CNT_PKT_RECV       RO      Packets whose inbox write has completed
0x0A0    CNT_DROP_ECC       RO      Packets dropped for an uncorrectable error
0x0A4    CNT_DROP_DEST      RO      Packets dropped for a wrong destination
0x0A8    CNT_CORRECTED      RO      Packets with a corrected single-bit error
0x0AC    CNT_DROP_OVERFLOW  RO      Packets dropped because the inbox was full
0x0B0    CNT_LOST_TX        RO      Packets of the transmit queue lost to a
                                    link reset, section 6.1
0x0B4    CNT_LOST_RX        RO      Received packets lost to a link reset,
                                    section 6.1
0x0B8    CNT_DROP_WRITE     RO      Packets of inbox beats whose write
                                    response was an error, section 6.1
=======  =================  ======  ==========================================

Bits that the table does not name read 0 and ignore writes. CMD reads 0.

Counters are 32 bits and wrap. CMD.CLEAR sets every counter and the inbox
index to 0. Every counter is kept in the core domain (the link-domain
counters are copied into it as Gray codes), and a read returns a value that
the counter held within the last two clk_cfg cycles.

4.1 Commands
------------

A write to CMD with bit 0 set pushes DESC0 to DESC7 as one descriptor into
the four-entry descriptor queue. The push is refused, and IRQ_STATUS.REJECT
is set, when the queue is full or the core domain is in reset. A write with
bit 1 set clears the counters and the inbox index. Both bits may be set in
one write, and the push then takes place after the clear.

4.2 Status
----------

======  ============  ========================================================
Bits    Field         Description
======  ============  ========================================================
[2:0]   QUEUE         Descriptors waiting in the queue, 0 to 4
[3]     BUSY          A descriptor is running in the core
[4]     CORE_RESET    The core domain is in reset
======  ============  ========================================================

4.3 Interrupts
--------------

cfg_irq is high while (IRQ_STATUS & IRQ_ENABLE) is not zero. A status bit is
cleared by writing 1 to it. When an event and a clearing write meet in one
cycle, the bit stays set.

======  ============  ========================================================
Bit     Name          Set when
======  ============  ========================================================
[0]     DONE          A descriptor completes, failed or not
[1]     ERROR         A descriptor fails (section 5.4)
[2]     DROP          A packet is dropped, a queue entry is lost or an
                      inbox write response is an error
[3]     ABORT         A core reset discards a running or queued descriptor
[4]     REJECT        CMD.PUSH is refused
======  ============  ========================================================

5. Descriptors
==============

5.1 Format
----------

A descriptor is eight 32-bit words, DESC0 to DESC7.

======  ========  ===========================================================
Word    Bits      Field
======  ========  ===========================================================
DESC0   [1:0]     KIND: 0 MULTIPLY, 1 MERGE, 2 ADD, 3 EMUL
DESC0   [3:2]     SEMIRING: 0 plus-times, 1 min-plus, 2 or-and
DESC0   [5:4]     FORMAT: 0 coordinate, 1 CSR, 2 remote packets
DESC0   [11:6]    DEST, destination node of remote packets
DESC0   [13:12]   PRIORITY of remote packets
DESC0   [14]      FIXED, MERGE with fixed-length input runs
DESC0   [15]      Reserved, 0
DESC0   [31:16]   ROWS, number of rows for the CSR row pointers
DESC1   [31:0]    A_ADDR
DESC2   [31:0]    A_COUNT
DESC3   [31:0]    B_ADDR
DESC4   [31:0]    B_COUNT
DESC5   [31:0]    OUT_ADDR, result element array
DESC6   [31:0]    AUX_ADDR, result run table (coordinate form) or row
                  pointers (CSR)
DESC7   [31:0]    Reserved, 0
======  ========  ===========================================================

In the 256-bit descriptor that the core receives, DESCn occupies bits
[32n+31:32n].

5.2 Semirings
-------------

=============  ===============================  ============================
SEMIRING       Add (combines equal keys)        Multiply
=============  ===============================  ============================
plus-times     FP32 addition                    FP32 multiplication
min-plus       FP32 minimum                     FP32 addition
or-and         bitwise OR of the 32-bit words   bitwise AND
=============  ===============================  ============================

5.3 Kinds
---------

Every kind produces sorted runs in which each key appears once, so equal keys
are combined by the semiring's add. A result run is never combined with the
next one, and elements of different descriptors are never combined.

MULTIPLY computes the partial products of C = A B for one A sub-block and one
B row block. A (A_COUNT elements at A_ADDR) must be in CSC order, and B
(B_COUNT elements at B_ADDR) in CSR order. For every inner index k present in
both, the products A(i,k) x B(k,j) are formed for every pair, with key (i, j)
and the semiring's multiply on the values, i-major and j-minor. B(k,:) is
taken in segments of 16 elements, and for each segment A(:,k) is read again.
Each sequence of products for one k and one segment is cut into runs of at
most 21 elements. Run n goes to sorter way n mod SORTER_WAYS, and each group
of SORTER_WAYS consecutive runs (the last group may hold fewer) is merged into
one result run. With FORMAT remote, every product leaves as a packet to node
DEST with PRIORITY, in the order of generation, and nothing is written to
memory.

MERGE merges sorted runs of one element array at A_ADDR. With FIXED at 0,
A_COUNT runs are taken from the run table at B_ADDR, whose starts count from
A_ADDR. With FIXED at 1, A_COUNT elements are cut into runs of B_COUNT
elements, the last one shorter. Input run n goes to way n mod SORTER_WAYS,
and each group of SORTER_WAYS runs is merged into one result run.

ADD merges A and B, two sorted runs in CSR order, into one result run that
holds every key of either, equal keys combined by the semiring's add.

EMUL merges A and B into one result run that holds only the keys present in
both, with value a x b, where a is the first A element and b the first B
element of that key in arrival order. Other elements of that key are
ignored.

When equal keys meet, they are combined in the order of their ways, and
within a way in the order of the run. For ADD and EMUL, A precedes B. The
exact order of FP32 additions is given in section 8.2.

The result is written as an element array at OUT_ADDR. With FORMAT
coordinate, one run-table entry for every non-empty result run is written at
AUX_ADDR. With FORMAT CSR, ROWS + 1 row pointers are written at AUX_ADDR,
which then needs only 4-byte alignment, and no run table is written.

The result arrays must not overlap an input array or the run table.

5.4 Execution and completion
----------------------------

Descriptors run one at a time in queue order. A descriptor starts only after
every write response of the previous descriptor has returned. It completes
when all its writes have been answered (remote MULTIPLY: when its last packet
has entered the transmit queue). On completion LAST_STATUS, LAST_ELEMENTS
and LAST_RUNS are updated, CNT_DESC_DONE counts, and IRQ_STATUS.DONE is set.

A descriptor fails, writes nothing and completes at once, when KIND, SEMIRING
and FORMAT don't form a valid pair (SEMIRING 3, FORMAT 3, remote with a kind
other than MULTIPLY, CSR with MULTIPLY, FIXED with a kind other than MERGE,
FIXED with B_COUNT 0) or when an address field that the kind uses, whatever
its count, has bits [2:0] set (AUX_ADDR with CSR: bits [1:0]). A descriptor
that receives an error response still runs to its end, and then completes as
failed. A failed
descriptor sets IRQ_STATUS.ERROR and LAST_STATUS[0].

An empty input gives an empty result: no element and no run-table entry, and
with CSR ROWS + 1 zero row pointers.

6. Packets
==========

A packet is 96 bits.

========  ===========  =======================================================
Bits      Field        Description
========  ===========  =======================================================
[63:0]    element      Element (section 3.1)
[69:64]   dest         Destination node
[71:70]   priority     Priority, used by the router only
[79:72]   check        SEC-DED check byte over bits [71:0]
[95:80]   reserved     Sent as 0, ignored on receipt
========  ===========  =======================================================

The check byte is an extended Hamming code. The 72 data bits d[71:0] are
placed at code positions 3 to 79 that are not powers of two, in increasing
order (d0 at position 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9 and so on). Check
bit c_i (i = 0 to 6) is the XOR of all data bits whose position has bit i
set. Bit p is the XOR of all 72 data bits and the seven check bits. The check
byte holds c_i at bit [72+i] and p at bit [79].

On receipt the syndrome s is the XOR of the received and recomputed c, and q
is the XOR of all 80 received bits. With s = 0 and q = 0 the packet is
correct. With q = 1 and s = 0, or s at a check-bit position, only the check
byte was hit and the packet is counted as corrected. With q = 1 and s at a
data position, that data bit is inverted and the packet is counted as
corrected. With q = 0 and s not 0, or q = 1 and s above 79, the packet is
dropped and counted in CNT_DROP_ECC. A packet that survives the check and
whose dest differs from NODE is dropped and counted in CNT_DROP_DEST.

Accepted elements are written to the inbox at INBOX_ADDR + 8n, where n is the
inbox index, which then counts up. When n has reached INBOX_LIMIT the packet
is dropped and counted in CNT_DROP_OVERFLOW. The inbox is written in 32-byte
beats with byte strobes, and a partial beat is written whenever the receive
queue runs empty. CNT_PKT_RECV counts a packet once the write response of its
beat has returned with OKAY. When the response is an error (SLVERR or
DECERR), the beat's packets are counted in CNT_DROP_WRITE instead, and the
inbox index is not moved back. Every drop, every lost packet and every
inbox write error sets IRQ_STATUS.DROP.

The link domain keeps its own copy of NODE, loaded only while the link is
disabled. Software sets NODE before LINK_EN.

6.1 Packet totals
-----------------

The tile counts every packet exactly once, from the moment the counters
start. After a core reset they start at the end of the network queue reset
(section 7.3), where net_rx_ready can rise again. After a CMD.CLEAR they
start at once, under the rule given at the end of this section. A transmit packet
counts when it enters the transmit queue, and a received packet when the
tile accepts it at the link (a net_rx handshake). The counters that take
each packet are listed in the following table.

=================  ==========================================================
Counter            Counts
=================  ==========================================================
CNT_PKT_SENT       Packets entered into the transmit queue
CNT_LOST_TX        Transmit packets not taken by the router when a link
                   reset cleared the transmit queue, the one on net_tx_data
                   included
CNT_PKT_RECV       Accepted packets written to the inbox, on the write
                   response of their beat
CNT_DROP_ECC       Accepted packets with an uncorrectable error
CNT_DROP_DEST      Accepted packets, correct or corrected, whose dest differs
                   from NODE
CNT_DROP_OVERFLOW  Accepted packets that found the inbox full
CNT_DROP_WRITE     Accepted packets whose inbox beat got an error write
                   response
CNT_LOST_RX        Accepted packets cleared by a link reset, from the
                   receive queue or from the link stages before it
CNT_CORRECTED      Accepted packets with a corrected error, also counted in
                   one of the rows above
=================  ==========================================================

A link reset loses the received packets that are still in the tile's three
link stages, which are at most three: the one accepted at the first clk_net
edge of the internal reset and the two accepted at the two edges before it.
A packet that moves at that edge on the transmit link has been taken by the
router and is not lost, and a packet that is written to the receive queue or
dropped at that edge is counted like any other. Once the packets in flight have arrived, which is
after the write responses of the inbox beats have returned and with the
transmit queue empty, the following totals hold.

==========  ==================================================================
Side        Total
==========  ==================================================================
Transmit    CNT_PKT_SENT = packets taken by the router + CNT_LOST_TX
Receive     packets accepted = CNT_PKT_RECV + CNT_DROP_ECC + CNT_DROP_DEST +
            CNT_DROP_OVERFLOW + CNT_DROP_WRITE + CNT_LOST_RX
==========  ==================================================================

While traffic moves, the packets in the transmit queue, in the link stages,
in the receive queue and in inbox beats not yet answered are in no count
yet. When the router loses no packet, the chip controller can wait until,
over all tiles, the packets sent less CNT_LOST_TX equal the packets
received, dropped and lost, and then knows that the data is in memory.

The link-domain counts reach the core domain as Gray-coded event counts,
each step one event, and the core adds them to its counters (section 4).
The losses of a link reset are added to CNT_LOST_TX and CNT_LOST_RX before
the link leaves the queue reset, that is before net_rx_ready and
net_tx_valid can rise again, and a register read returns them at most two
clk_cfg cycles after that.

A core reset sets every counter to 0, and packets in the queues and in the
link stages at that time are in no count. This holds also when a link reset
overlaps the core reset, and no loss of that link reset is counted. The link
drops net_rx_ready and net_tx_valid up to six clk_net cycles after the core
domain's synchronized reset begins, which can be after the shortest core
reset (section 2.1) has ended. Packets accepted in that time are cleared by
the queue reset and are in no count, which is why the counters start only
where the queue reset ends. Totals that span a core reset of any tile do
not add up, and the chip controller starts its comparison again from zero
after one.

CMD.CLEAR must be made while no packet is in flight, because a packet in
flight at the clear is counted only where it arrives afterwards. No
register shows this directly. Software knows it when no descriptor is
running or queued on any tile (STATUS.BUSY and STATUS.QUEUE at 0) and the
totals above match over all tiles. Every packet counted as sent has then
been counted as received, dropped or lost, so none is left in a transmit
queue, the router, the link stages, a receive queue or an unanswered inbox
beat.

7. Resets and clocks
====================

7.1 The configuration clock
---------------------------

clk_cfg must be clk_core divided by two, with its rising edges aligned to
clk_core rising edges at the tile's pins within the skew that the integration
notes allow. Either phase of clk_cfg relative to the reset of either domain is
allowed. Every event from the core reaches the register block exactly once,
and every command reaches the core exactly once, in both phases.

7.2 Reset of one domain alone
-----------------------------

While a domain is in reset, every port that it clocks accepts nothing and
offers nothing (every valid and ready that it drives is low).

A core reset (rst_core_n) clears the running descriptor, the counters, the
inbox index, and the receive queue's reader, and starts a network queue
reset (section 7.3). The register block
discards the running and the queued descriptors and refuses pushes until the
core has left reset. If any descriptor was running or queued, it sets
IRQ_STATUS.ABORT, sets LAST_STATUS to 2 and leaves LAST_ELEMENTS and
LAST_RUNS unchanged. The link domain holds both queues in reset until the
core has left reset (section 7.3). Packets that arrive meanwhile
wait at the link, since net_rx_ready is low.

A configuration reset (rst_cfg_n) clears every register of section 4 but the
counters and discards the queued descriptors. A descriptor already running
in the core runs to its end in its own address window (section 3.4), and
its completion is not reported. CNT_DESC_DONE counts it, and DONE,
LAST_STATUS, LAST_ELEMENTS and LAST_RUNS are not set. CTRL.LINK_EN falls to
0, so the link stops after the packet in flight. Received packets already
in an inbox beat are written to it. The rest find INBOX_LIMIT at 0 and are
counted in CNT_DROP_OVERFLOW.

A link reset (rst_net_n) clears the link registers and both network queues.
The transmit packets that were in the queue are counted in CNT_LOST_TX, the
received packets that were in the queue or in the link stages are counted in
CNT_LOST_RX (section 6.1), and IRQ_STATUS.DROP is set if any was lost. A
running remote MULTIPLY waits while the transmit queue is in reset and goes
on afterwards.

7.3 Network queue reset
-----------------------

Each network queue is reset as a unit. A reset of either side, however short
(at least one cycle of its own clock as seen by its synchronizer), puts both
sides of both queues in reset. Each side holds its valid and ready low, and
its pointers keep their values until the two sides exchange an
acknowledge. The core side counts the entries not yet passed on as lost,
both sides then set their pointers to zero, and the queues are released on
both sides once each side has seen the other's acknowledge and both domain
resets have ended. No entry is sent twice, and none is sent after the reset
that was written before it.

8. Arithmetic
=============

8.1 FP32
--------

FP32 addition, multiplication and minimum follow IEEE 754 binary32 with
rounding to nearest, ties to even, and with these exceptions:

- A subnormal input is taken as zero of the same sign.
- A result whose magnitude, rounded to 24 significant bits with an unbounded
  exponent, is below 2^-126 is returned as zero of the result's sign.
- Every NaN result is the canonical 0x7FC00000. A NaN input, infinity minus
  infinity, and zero times infinity give it.
- An exact zero sum of operands of opposite sign is +0.
- The minimum of two values is NaN if either is NaN. The minimum of -0 and +0
  is -0.

8.2 Order of additions
----------------------

Equal keys arrive at the semiring ALU back to back. For plus-times, element n
of a key's sequence (n counted from 0) is added into partial sum n mod 3, and
the key's value is (s0 + s1) + s2. A partial sum that received no element is
left out, so a single element passes unchanged and two elements give s0 + s1.
Within a partial sum the additions are made in arrival order. Minimum and OR
are exact and need no order.
