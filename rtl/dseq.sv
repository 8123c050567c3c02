// ============================================================================
// dseq.sv
// Descriptor sequencer and configuration clock events
// ============================================================================

module dseq
  import abacot_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Register block, configuration clock
  input  logic                   cfg_toggle,
  input  logic                   desc_valid,
  input  logic [DESC_BITS-1:0]   desc_word,
  input  logic                   cmd_clear,
  input  logic [7:0]             mem_base_hi,
  output logic                   desc_pop,
  output logic                   done_event,
  output logic                   done_error,
  output logic [31:0]            done_elements,
  output logic [31:0]            done_runs,
  output logic                   core_busy,
  output logic                   drop_event,
  output logic [COUNTERS*32-1:0] counters,

  // Core units
  output logic [DESC_BITS-1:0]   desc,
  output logic [7:0]             desc_base_hi,
  output logic                   desc_start,
  output logic                   clear,
  output logic                   sort_clear,
  output logic                   unit_enable,
  input  logic                   wr_done,
  input  logic                   wr_error,
  input  logic [31:0]            wr_elements,
  input  logic [31:0]            wr_runs,
  input  logic                   gen_done,
  input  logic                   rda_error,
  input  logic                   rdb_error,
  input  logic                   rda_busy,
  input  logic                   rdb_busy,
  input  logic                   net_drop,
  input  logic                   wr_drop,
  input  logic [4*32-1:0]        sort_counters,
  input  logic [6*32-1:0]        net_counters,
  input  logic [3*32-1:0]        wr_counters
);

  // ---------------------------------------------------------------------------
  // Configuration clock phase
  // ---------------------------------------------------------------------------
  logic toggle_seen;
  logic flip;
  logic second_half;
  logic aligned;
  logic cfg_edge;

  // flip marks the first core cycle of each configuration cycle. The half
  // counter runs on through a configuration reset, when the toggle stops.
  // toggle_seen has no reset, so no false flip follows a core reset.
  assign flip     = cfg_toggle != toggle_seen;
  assign cfg_edge = aligned && second_half && !flip;

  always_ff @(posedge clk) begin
    toggle_seen <= cfg_toggle;
    second_half <= flip || !second_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
    end else if (flip) begin
      aligned <= 1'b1;
    end
  end

  // Clear is held for one configuration cycle and taken in its first half
  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= cmd_clear && flip;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit clock enable
  // ---------------------------------------------------------------------------
  logic units_wanted;
  logic units_on;

  // The readers and the sorter run from a clock gated by unit_enable. A queued
  // descriptor is seen at least one core cycle before its take, and cmd_clear
  // one cycle before sort_clear, so the gate is open before the units' inputs
  // move. The gate then stays open until the completion has been reported and
  // no read is owed.
  assign units_wanted = desc_valid || core_busy || cmd_clear || clear || sort_clear
                        || rda_busy || rdb_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      units_on <= 1'b1;
    end else begin
      units_on <= units_wanted;
    end
  end

  // Synchronous resets need the clock from the first reset cycle on
  assign unit_enable = reset || units_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      sort_clear <= 1'b0;
    end else begin
      sort_clear <= clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor check
  // ---------------------------------------------------------------------------
  logic [1:0]  word_kind;
  logic [1:0]  word_semiring;
  logic [1:0]  word_format;
  logic        word_fixed;
  logic [2:0]  word_a_low;
  logic [2:0]  word_b_low;
  logic [31:0] word_b_count;
  logic [2:0]  word_out_low;
  logic [2:0]  word_aux_low;
  logic        word_remote;
  logic        uses_b;
  logic        uses_out;
  logic        bad_mode;
  logic        bad_address;
  logic        word_good;

  assign word_kind     = desc_word[DESC_KIND_LSB +: 2];
  assign word_semiring = desc_word[DESC_SEMIRING_LSB +: 2];
  assign word_format   = desc_word[DESC_FORMAT_LSB +: 2];
  assign word_fixed    = desc_word[DESC_FIXED_BIT];
  assign word_a_low    = desc_word[DESC_A_ADDR_LSB +: 3];
  assign word_b_low    = desc_word[DESC_B_ADDR_LSB +: 3];
  assign word_b_count  = desc_word[DESC_B_COUNT_LSB +: 32];
  assign word_out_low  = desc_word[DESC_OUT_ADDR_LSB +: 3];
  assign word_aux_low  = desc_word[DESC_AUX_ADDR_LSB +: 3];

  assign word_remote = word_format == FORMAT_REMOTE;
  assign uses_b      = !(word_kind == KIND_MERGE && word_fixed);
  assign uses_out    = !word_remote;

  assign bad_mode = word_semiring == 2'd3
                    || word_format == 2'd3
                    || (word_remote && word_kind != KIND_MULTIPLY)
                    || (word_format == FORMAT_CSR && word_kind == KIND_MULTIPLY)
                    || (word_fixed && word_kind != KIND_MERGE)
                    || (word_fixed && word_b_count == '0);

  // Row pointers need only 4-byte alignment
  assign bad_address = word_a_low != '0
                       || (uses_b && word_b_low != '0)
                       || (uses_out && word_out_low != '0)
                       || (uses_out && word_aux_low[1:0] != '0)
                       || (uses_out && word_format != FORMAT_CSR && word_aux_low[2]);

  assign word_good = !bad_mode && !bad_address;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic take;
  logic remote;
  logic active;
  logic remote_end;
  logic remote_last;
  logic done_pending;
  logic read_error;
  logic desc_clk;

  // A pop raised at one configuration edge is taken by the register block at
  // the next. The busy flag keeps the next pop back until the queue head has
  // moved.
  assign take = cfg_edge && !core_busy && desc_valid;

  clock_gate u_desc_gate (
    .clk_in     (clk),
    .enable     (take),
    .test_enable(scan_en),
    .clk_out    (desc_clk)
  );

  // The descriptor keeps the window it started in, since a configuration
  // reset clears MEM_BASE_HI while the descriptor runs on to its end.
  always_ff @(posedge desc_clk) begin
    if (take) begin
      desc         <= desc_word;
      desc_base_hi <= mem_base_hi;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_start  <= 1'b0;
      active      <= 1'b0;
      remote      <= 1'b0;
      remote_end  <= 1'b0;
      remote_last <= 1'b0;
    end else begin
      desc_start  <= take && word_good;
      remote_end  <= active && remote && gen_done;
      remote_last <= remote_end;
      if (take) begin
        active <= word_good;
        remote <= word_remote;
      end else if (active && (remote ? gen_done : wr_done)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      read_error <= 1'b0;
    end else if (active && (rda_error || rdb_error)) begin
      read_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic        result_error;
  logic [31:0] result_elements;
  logic [31:0] result_runs;
  logic [31:0] sent_base;
  logic [31:0] pkt_sent;

  assign pkt_sent = net_counters[31:0];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sent_base <= '0;
    end else if (desc_start) begin
      sent_base <= pkt_sent;
    end
  end

  // A remote result takes the packet counter one cycle after gen_done, when
  // it holds the descriptor's last packet, and subtracts the base a cycle
  // later. The result stays until the next descriptor ends, so it is stable
  // while done_event is raised.
  always_ff @(posedge clk) begin
    if (take && !word_good) begin
      result_error    <= 1'b1;
      result_elements <= '0;
      result_runs     <= '0;
    end else if (active && !remote && wr_done) begin
      result_error    <= read_error || rda_error || rdb_error || wr_error;
      result_elements <= wr_elements;
      result_runs     <= wr_runs;
    end else if (remote_end) begin
      result_error    <= read_error || rda_error || rdb_error;
      result_elements <= pkt_sent;
      result_runs     <= '0;
    end else if (remote_last) begin
      result_elements <= result_elements - sent_base;
    end
  end

  assign done_error    = result_error;
  assign done_elements = result_elements;
  assign done_runs     = result_runs;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
    end else if (cfg_edge && done_pending) begin
      done_pending <= 1'b0;
    end else if ((take && !word_good) || (active && !remote && wr_done) || remote_last) begin
      done_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Events to the register block, one configuration cycle each
  // ---------------------------------------------------------------------------
  logic drop_pending;
  logic drop_now;

  assign drop_now = net_drop || wr_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_pop     <= 1'b0;
      done_event   <= 1'b0;
      drop_event   <= 1'b0;
      drop_pending <= 1'b0;
      core_busy    <= 1'b0;
    end else if (cfg_edge) begin
      desc_pop     <= take;
      done_event   <= done_pending;
      drop_event   <= drop_pending || drop_now;
      drop_pending <= 1'b0;
      if (take) begin
        core_busy <= 1'b1;
      end else if (done_pending) begin
        core_busy <= 1'b0;
      end
    end else if (drop_now) begin
      drop_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [31:0] desc_done;
  logic [31:0] busy_cycles;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      desc_done   <= '0;
      busy_cycles <= '0;
    end else begin
      if (cfg_edge && done_pending) begin
        desc_done <= desc_done + 32'd1;
      end
      if (active) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

  always_comb begin
    counters = '0;
    counters[32*CNT_DESC_DONE         +: 32] = desc_done;
    counters[32*CNT_SORTER_IN         +: 32] = sort_counters[31:0];
    counters[32*CNT_SORTER_OUT        +: 32] = sort_counters[63:32];
    counters[32*CNT_SORTER_IN_CYCLES  +: 32] = sort_counters[95:64];
    counters[32*CNT_SORTER_OUT_CYCLES +: 32] = sort_counters[127:96];
    counters[32*CNT_BUSY_CYCLES       +: 32] = busy_cycles;
    counters[32*CNT_PKT_SENT          +: 32] = net_counters[31:0];
    counters[32*CNT_PKT_RECV          +: 32] = wr_counters[31:0];
    counters[32*CNT_DROP_ECC          +: 32] = net_counters[63:32];
    counters[32*CNT_DROP_DEST         +: 32] = net_counters[95:64];
    counters[32*CNT_CORRECTED         +: 32] = net_counters[127:96];
    counters[32*CNT_DROP_OVERFLOW     +: 32] = wr_counters[63:32];
    counters[32*CNT_LOST_TX           +: 32] = net_counters[159:128];
    counters[32*CNT_LOST_RX           +: 32] = net_counters[191:160];
    counters[32*CNT_DROP_WRITE        +: 32] = wr_counters[95:64];
  end

endmodule
