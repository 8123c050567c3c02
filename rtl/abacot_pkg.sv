// ============================================================================
// abacot_pkg.sv
// Shared sizes, field positions and codes
// ============================================================================

package abacot_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SORTER_WAYS   = 12;
  localparam int WAY_BITS      = 5;
  localparam int GROUP_BITS    = 3;
  localparam int WINDOW_DEPTH  = 64;
  localparam int RUN_CUT       = 21;
  localparam int SWEEP_RING    = 16;
  localparam int SWEEP_DEPTH   = 3;
  localparam int RUNBUF_MACROS = SORTER_WAYS / 2;
  localparam int ELEM_BITS     = 64;
  localparam int DESC_BITS     = 256;
  localparam int NODE_BITS     = 6;
  localparam int COUNT_BITS    = 32;

  // ---------------------------------------------------------------------------
  // Element fields
  // ---------------------------------------------------------------------------
  localparam int ELEM_ROW_MSB   = 63;
  localparam int ELEM_ROW_LSB   = 48;
  localparam int ELEM_COL_MSB   = 47;
  localparam int ELEM_COL_LSB   = 32;
  localparam int ELEM_VALUE_MSB = 31;
  localparam int ELEM_VALUE_LSB = 0;

  // ---------------------------------------------------------------------------
  // Descriptor fields (bit positions in the 256-bit descriptor)
  // ---------------------------------------------------------------------------
  localparam int DESC_KIND_LSB     = 0;    // 2 bits
  localparam int DESC_SEMIRING_LSB = 2;    // 2 bits
  localparam int DESC_FORMAT_LSB   = 4;    // 2 bits
  localparam int DESC_DEST_LSB     = 6;    // 6 bits
  localparam int DESC_PRIORITY_LSB = 12;   // 2 bits
  localparam int DESC_FIXED_BIT    = 14;
  localparam int DESC_ROWS_LSB     = 16;   // 16 bits
  localparam int DESC_A_ADDR_LSB   = 32;
  localparam int DESC_A_COUNT_LSB  = 64;
  localparam int DESC_B_ADDR_LSB   = 96;
  localparam int DESC_B_COUNT_LSB  = 128;
  localparam int DESC_OUT_ADDR_LSB = 160;
  localparam int DESC_AUX_ADDR_LSB = 192;

  localparam logic [1:0] KIND_MULTIPLY = 2'd0;
  localparam logic [1:0] KIND_MERGE    = 2'd1;
  localparam logic [1:0] KIND_ADD      = 2'd2;
  localparam logic [1:0] KIND_EMUL     = 2'd3;

  localparam logic [1:0] SEMIRING_PLUS_TIMES = 2'd0;
  localparam logic [1:0] SEMIRING_MIN_PLUS   = 2'd1;
  localparam logic [1:0] SEMIRING_OR_AND     = 2'd2;

  localparam logic [1:0] FORMAT_COO    = 2'd0;
  localparam logic [1:0] FORMAT_CSR    = 2'd1;
  localparam logic [1:0] FORMAT_REMOTE = 2'd2;

  // ---------------------------------------------------------------------------
  // AXI identifiers
  // ---------------------------------------------------------------------------
  localparam logic [3:0] AXI_ID_READER_A = 4'd0;
  localparam logic [3:0] AXI_ID_READER_B = 4'd1;
  localparam logic [3:0] AXI_ID_OUTPUT   = 4'd0;
  localparam logic [3:0] AXI_ID_AUX      = 4'd1;
  localparam logic [3:0] AXI_ID_INBOX    = 4'd2;

  // ---------------------------------------------------------------------------
  // Counter indices (core-domain event counters read by the register block)
  // ---------------------------------------------------------------------------
  localparam int CNT_DESC_DONE         = 0;
  localparam int CNT_SORTER_IN         = 1;
  localparam int CNT_SORTER_OUT        = 2;
  localparam int CNT_SORTER_IN_CYCLES  = 3;
  localparam int CNT_SORTER_OUT_CYCLES = 4;
  localparam int CNT_BUSY_CYCLES       = 5;
  localparam int CNT_PKT_SENT          = 6;
  localparam int CNT_PKT_RECV          = 7;
  localparam int CNT_DROP_ECC          = 8;
  localparam int CNT_DROP_DEST         = 9;
  localparam int CNT_CORRECTED         = 10;
  localparam int CNT_DROP_OVERFLOW     = 11;
  localparam int CNT_LOST_TX           = 12;
  localparam int CNT_LOST_RX           = 13;
  localparam int CNT_DROP_WRITE        = 14;
  localparam int COUNTERS              = 15;

endpackage
