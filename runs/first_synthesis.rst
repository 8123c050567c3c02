..
   ============================================================================
   first_synthesis.rst
   First full synthesis and the choice of SORTER_WAYS
   ============================================================================

======================================
Run record: first synthesis, ways set
======================================

1. Result
=========

The first synthesis of the complete RTL (``make synth``, slow corner of the
reduced cell set, clock gates inferred) counted 85,483 logic cells at
SORTER_WAYS = 16, against the planned 48,000. The same RTL at 12 ways gives
79,362. The count moves by about 1,530 cells a way, so every setting from 12
to 20 stays above the plan, and 12 comes nearest. SORTER_WAYS is set to 12,
which leaves six run-buffer macros and ten macros in all.

The counts are listed in the following table. Logic cells leave out buffers
and ties, as the sign-off size check does.

================  ==========  ==========
Figure            16 ways     12 ways
================  ==========  ==========
Logic cells       85,483      79,362
Flops             26,388      24,352
Clock gates       3,608       3,314
Gated flops       96.6%       96.5%
SLVT share        2.6%        2.7%
Macros            12          10
================  ==========  ==========

2. Units against the plan
=========================

A synthesis at 16 ways with the hierarchy kept gives the split in the
following table, against the plan's estimates.

==========  =======  ========  ==========================================
Unit        Cells    Plan      Main cost
==========  =======  ========  ==========================================
msort       28,048   21,000    leaf FIFOs, run records, insertion array
mreader x2  20,292   5,000     eight-beat read buffers with element select
salu        11,849   8,000     three FP32 adders and a multiplier
ppgen       11,348   10,000    FP32 multiplier, segment buffers
mwriter     7,137    5,500     beat buffers, burst control
regblk      5,950    4,500     four-entry descriptor queue
netif       4,501    3,500     header side queue, link checks
dseq        1,465    none      counters, phase tracking
axi_rd_arb  710      500       read data capture
==========  =======  ========  ==========================================

The readers carry the largest overrun. Each held eight 256-bit beats so
that 40 cycles of read latency would still let both readers together feed
the sorter at one element a cycle. Four beats would have saved about 2,000
cells a reader but fallen below that rate. The workload run later showed
that eight beats cap one reader at about 0.94 elements a cycle at 24 cycles
of latency, because a beat is held for the latency and the unpacking, so the
buffers were raised to twelve beats (about 5,000 cells for both readers).

3. Consequences
===============

The planned size in the specification is corrected to about 79,000 logic
cells. The locked limit of the size check (1.5 times 64,000) leaves 17%
of headroom at 12 ways. The floorplan is sized from this netlist.
