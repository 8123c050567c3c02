// ============================================================================
// mwriter.sv
// Matrix writer, staging, run table, row pointers, inbox
// ============================================================================

module mwriter
  import abacot_pkg::*;
(
  input  logic                 clk,
  input  logic                 desc_clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [DESC_BITS-1:0] desc,
  input  logic                 desc_start,
  input  logic                 clear,
  input  logic [7:0]           desc_base_hi,
  input  logic [7:0]           mem_base_hi,
  input  logic [31:0]          inbox_addr,
  input  logic [31:0]          inbox_limit,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [ELEM_BITS-1:0] in_elem,
  input  logic                 in_run_end,
  input  logic                 in_desc_end,
  input  logic                 in_empty,

  input  logic                 rx_valid,
  output logic                 rx_ready,
  input  logic [ELEM_BITS-1:0] rx_elem,

  output logic [3:0]           m_axi_awid,
  output logic [39:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [255:0]         m_axi_wdata,
  output logic [31:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [3:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,

  output logic                 wr_done,
  output logic                 wr_error,
  output logic [31:0]          wr_elements,
  output logic [31:0]          wr_runs,
  output logic                 wr_drop,
  output logic [95:0]          counters
);

  localparam int BURSTS_MAX = 31;

  localparam logic [1:0] ST_IDLE   = 2'd0;
  localparam logic [1:0] ST_RUN    = 2'd1;
  localparam logic [1:0] ST_FINISH = 2'd2;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------
  logic [1:0]  kind;
  logic [1:0]  format;
  logic [15:0] rows;
  logic [31:0] out_addr;
  logic [31:0] aux_addr;

  assign kind     = desc[DESC_KIND_LSB +: 2];
  assign format   = desc[DESC_FORMAT_LSB +: 2];
  assign rows     = desc[DESC_ROWS_LSB +: 16];
  assign out_addr = desc[DESC_OUT_ADDR_LSB +: 32];
  assign aux_addr = desc[DESC_AUX_ADDR_LSB +: 32];

  logic [1:0] state;
  logic       mode_csr;

  // ---------------------------------------------------------------------------
  // Data path clock gate
  // ---------------------------------------------------------------------------
  // The descriptor path runs on desc_clk, which stops while no descriptor runs.
  // The write channel registers, the response count and the inbox stay on clk
  // because inbox packets are written at any time.
  logic data_clk;
  logic data_on;
  logic inbox_busy;

  assign data_on = (state != ST_IDLE) | inbox_busy | m_axi_wvalid | desc_start;

  clock_gate u_data_gate (
    .clk_in     (clk),
    .enable     (data_on),
    .test_enable(scan_en),
    .clk_out    (data_clk)
  );

  // ---------------------------------------------------------------------------
  // Input queue, two tokens behind a registered ready
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] elem;
    logic [15:0] target;
    logic        run_end;
    logic        desc_end;
    logic        empty;
  } token_t;

  token_t     tokens [2];
  token_t     head;
  token_t     incoming;
  logic       tok_wr;
  logic       tok_rd;
  logic [1:0] tok_count;
  logic [1:0] tok_count_next;
  logic       tok_push;
  logic       tok_pop;

  // Row-pointer target is clamped to ROWS on entry to keep the fill path short
  always_comb begin
    incoming.elem     = in_elem;
    incoming.target   = (in_elem[ELEM_ROW_MSB:ELEM_ROW_LSB] < rows) ? in_elem[ELEM_ROW_MSB:ELEM_ROW_LSB] : rows;
    incoming.run_end  = in_run_end;
    incoming.desc_end = in_desc_end;
    incoming.empty    = in_empty;
  end

  assign tok_push       = in_valid & in_ready;
  assign tok_count_next = tok_count + {1'b0, tok_push} - {1'b0, tok_pop};
  assign head           = tokens[tok_rd];

  always_ff @(posedge desc_clk) begin
    if (reset || desc_start) begin
      tok_wr    <= 1'b0;
      tok_rd    <= 1'b0;
      tok_count <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      tok_count <= tok_count_next;
      in_ready  <= (state == ST_RUN) & (tok_count_next != 2'd2);
      if (tok_push) begin
        tok_wr <= ~tok_wr;
      end
      if (tok_pop) begin
        tok_rd <= ~tok_rd;
      end
    end
  end

  always_ff @(posedge desc_clk) begin
    if (tok_push) begin
      tokens[tok_wr] <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor state
  // ---------------------------------------------------------------------------
  logic [31:0] elements;
  logic [31:0] run_start;
  logic [31:0] run_len;
  logic [16:0] next_row;
  logic        finish_done;
  logic [1:0]  state_next;

  always_comb begin
    state_next = state;
    case (state)
      ST_RUN: begin
        if (tok_pop && head.desc_end) begin
          state_next = ST_FINISH;
        end
      end
      ST_FINISH: begin
        if (finish_done) begin
          state_next = ST_IDLE;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge desc_clk) begin
    if (reset) begin
      state    <= ST_IDLE;
      mode_csr <= 1'b0;
    end else if (desc_start) begin
      state    <= (kind == KIND_MULTIPLY && format == FORMAT_REMOTE) ? ST_IDLE : ST_RUN;
      mode_csr <= format == FORMAT_CSR;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Auxiliary beat: run-table entries or row pointers
  // ---------------------------------------------------------------------------
  logic [31:0]  aux_data [8];
  logic [7:0]   aux_lanes;
  logic [2:0]   aux_lane;
  logic [26:0]  aux_beat;
  logic         aux_pending;
  logic         aux_take;

  // Row-pointer fill: every pointer up to the target gets the element count.
  // row_edge is the first row whose pointer falls in the next beat, which
  // keeps a subtraction out of the fill decision.
  logic        fill_active;
  logic [16:0] fill_target;
  logic        fill_reaches;
  logic        fill_go;
  logic [7:0]  fill_mask;
  logic        fill_need;
  logic [2:0]  target_lane;
  logic [16:0] row_edge;

  assign fill_target  = (state == ST_FINISH) ? {1'b0, rows} : {1'b0, head.target};
  assign fill_need    = mode_csr & (next_row <= fill_target) &
                        ((state == ST_FINISH) | ((state == ST_RUN) & (tok_count != 2'd0) & ~head.empty));
  assign fill_reaches = fill_target < row_edge;
  assign target_lane  = fill_target[2:0] + aux_addr[4:2];
  assign fill_go      = fill_need & ~aux_pending;
  assign fill_active  = fill_need & ~(fill_go & fill_reaches);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fill_mask[i] = (3'(i) >= aux_lane) & (~fill_reaches | (3'(i) <= target_lane));
    end
  end

  // ---------------------------------------------------------------------------
  // Token processing
  // ---------------------------------------------------------------------------
  logic        fill_free;
  logic        elem_here;
  logic        run_close;
  logic        record;
  logic        tok_ok;
  logic [31:0] elements_next;
  logic [31:0] run_len_next;

  assign elem_here     = ~head.empty;
  assign elements_next = elements + {31'd0, elem_here};
  assign run_len_next  = run_len + {31'd0, elem_here};
  assign run_close     = (head.run_end | head.desc_end) & ((run_len != 32'd0) | elem_here);
  assign record        = run_close & ~mode_csr;
  assign tok_ok        = (~elem_here | fill_free) & (~record | ~aux_pending) & ~fill_active;
  assign tok_pop       = (state == ST_RUN) & (tok_count != 2'd0) & tok_ok;

  always_ff @(posedge desc_clk) begin
    if (reset || desc_start) begin
      elements  <= 32'd0;
      run_start <= 32'd0;
      run_len   <= 32'd0;
      wr_runs   <= 32'd0;
    end else if (tok_pop) begin
      elements <= elements_next;
      if (head.run_end || head.desc_end) begin
        run_start <= elements_next;
        run_len   <= 32'd0;
      end else begin
        run_len <= run_len_next;
      end
      if (record) begin
        wr_runs <= wr_runs + 32'd1;
      end
    end
  end

  assign wr_elements = elements;

  // Lanes of the auxiliary beat
  logic aux_full;
  logic aux_flush;

  assign aux_full  = (tok_pop & record & (aux_lane == 3'd6)) |
                     (fill_go & (~fill_reaches | (target_lane == 3'd7)));
  assign aux_flush = (state == ST_FINISH) & ~fill_need & (aux_lanes != 8'd0) & ~aux_pending;

  always_ff @(posedge desc_clk) begin
    if (desc_start) begin
      aux_lane    <= aux_addr[4:2];
      aux_beat    <= aux_addr[31:5];
      aux_lanes   <= 8'd0;
      aux_pending <= 1'b0;
      next_row    <= 17'd0;
      row_edge    <= 17'd8 - {14'd0, aux_addr[4:2]};
    end else begin
      if (aux_take) begin
        aux_lanes   <= 8'd0;
        aux_pending <= 1'b0;
        aux_beat    <= aux_beat + 27'd1;
      end else if (aux_full || aux_flush) begin
        aux_pending <= 1'b1;
      end
      if (tok_pop && record) begin
        aux_lanes[aux_lane]        <= 1'b1;
        aux_lanes[aux_lane + 3'd1] <= 1'b1;
        aux_lane                   <= aux_lane + 3'd2;
      end
      if (fill_go) begin
        aux_lanes <= aux_lanes | fill_mask;
        aux_lane  <= fill_reaches ? target_lane + 3'd1 : 3'd0;
        next_row  <= fill_reaches ? fill_target + 17'd1 : row_edge;
        if (!fill_reaches || target_lane == 3'd7) begin
          row_edge <= row_edge + 17'd8;
        end
      end
    end
    // Only the pending flag is reset, since the write channel and the response
    // count depend on it before the first descriptor loads the rest.
    if (reset) begin
      aux_pending <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (tok_pop && record && aux_lane == 3'(i)) begin
        aux_data[i] <= run_start;
      end
      if (tok_pop && record && aux_lane + 3'd1 == 3'(i)) begin
        aux_data[i] <= run_len_next;
      end
      if (fill_go && fill_mask[i]) begin
        aux_data[i] <= elements;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging: two macros filled in turn, drained by block
  // ---------------------------------------------------------------------------
  logic [7:0] fill_word;
  logic       fill_macro;
  logic [1:0] block_first;
  logic [1:0] busy;
  logic       fill_write;
  logic       block_full;
  logic       block_flush;
  logic       enqueue;
  logic [7:0] enqueue_last;

  assign fill_free    = ~busy[fill_macro];
  assign fill_write   = tok_pop & elem_here;
  assign block_full   = fill_write & (fill_word == 8'd255);
  assign block_flush  = tok_pop & head.desc_end & ~block_full & (fill_write | (fill_word != {6'd0, block_first}));
  assign enqueue      = block_full | block_flush;
  assign enqueue_last = fill_write ? fill_word : fill_word - 8'd1;

  always_ff @(posedge desc_clk) begin
    if (desc_start) begin
      fill_word   <= {6'd0, out_addr[4:3]};
      block_first <= out_addr[4:3];
      fill_macro  <= 1'b0;
    end else if (fill_write) begin
      fill_word <= fill_word + 8'd1;
      if (block_full) begin
        fill_macro  <= ~fill_macro;
        block_first <= 2'd0;
      end
    end
  end

  // Block queue. A block starts within its first beat, so only the word
  // of its first element is kept.
  logic       bq_macro [2];
  logic [1:0] bq_first [2];
  logic [7:0] bq_last  [2];
  logic       bq_wr;
  logic       bq_rd;
  logic [1:0] bq_count;
  logic       bq_pop;
  logic [7:0] ob_beats;
  logic [26:0] ob_addr;
  logic [6:0] enqueue_beats;
  logic [4:0] burst_len;
  logic       len_stale;
  logic       out_start;

  assign enqueue_beats = {1'b0, enqueue_last[7:2]} + 7'd1;

  always_ff @(posedge desc_clk) begin
    if (reset) begin
      bq_wr    <= 1'b0;
      bq_rd    <= 1'b0;
      bq_count <= 2'd0;
      busy     <= 2'b00;
    end else begin
      if (enqueue) begin
        bq_wr            <= ~bq_wr;
        busy[fill_macro] <= 1'b1;
      end
      if (bq_pop) begin
        bq_rd                <= ~bq_rd;
        busy[bq_macro[bq_rd]] <= 1'b0;
      end
      bq_count <= bq_count + {1'b0, enqueue} - {1'b0, bq_pop};
    end
  end

  always_ff @(posedge desc_clk) begin
    if (enqueue) begin
      bq_macro[bq_wr] <= fill_macro;
      bq_first[bq_wr] <= block_first;
      bq_last[bq_wr]  <= enqueue_last;
    end
  end

  always_ff @(posedge desc_clk) begin
    if (desc_start) begin
      ob_beats <= 8'd0;
      ob_addr  <= out_addr[31:5];
    end else begin
      ob_beats <= ob_beats + (enqueue ? {1'b0, enqueue_beats} : 8'd0) - (out_start ? {3'd0, burst_len} : 8'd0);
      if (out_start) begin
        ob_addr <= ob_addr + {22'd0, burst_len};
      end
    end
  end

  // Drain reads
  logic [7:0] drain_word;
  logic       beat_open;
  logic       drain_read;
  logic       drain_macro;
  logic [7:0] drain_last;
  logic [1:0] lane_last;
  logic       lane_is_last;
  logic       beat_is_last;
  logic [1:0] asm_count;
  logic       asm_alloc;
  logic       asm_free;
  logic       drain_start;
  logic       drain_follow;

  assign drain_macro  = bq_macro[bq_rd];
  assign drain_last   = bq_last[bq_rd];
  assign beat_is_last = drain_word[7:2] == drain_last[7:2];
  assign lane_last    = beat_is_last ? drain_last[1:0] : 2'd3;
  assign lane_is_last = drain_word[1:0] == lane_last;
  assign drain_read   = (bq_count != 2'd0) & (beat_open | (asm_count != 2'd2));
  assign asm_alloc    = drain_read & ~beat_open;
  assign bq_pop       = drain_read & lane_is_last & beat_is_last;

  // The fill of a macro waits for the drain of its previous block, so the
  // drain takes the next block in the cycle after the last read of the one
  // before, from the queue or straight from the enqueue.
  assign drain_start  = enqueue & ((bq_count == 2'd0) | ((bq_count == 2'd1) & bq_pop));
  assign drain_follow = bq_pop & (bq_count == 2'd2);

  always_ff @(posedge desc_clk) begin
    if (reset) begin
      beat_open <= 1'b0;
    end else if (drain_read) begin
      beat_open <= ~lane_is_last;
    end
  end

  always_ff @(posedge desc_clk) begin
    if (drain_start) begin
      drain_word <= {6'd0, block_first};
    end else if (drain_follow) begin
      drain_word <= {6'd0, bq_first[~bq_rd]};
    end else if (drain_read) begin
      drain_word <= lane_is_last ? {drain_word[7:2] + 6'd1, 2'd0} : drain_word + 8'd1;
    end
  end

`ifndef SYNTHESIS
  // The check waits for the first reset, because a random power-up state
  // can break it while the reset synchronizer still shows no reset. The
  // flag stands in the property, which samples it before the edge, and not
  // in disable iff, which would see it set on the edge of that first reset.
  bit reset_applied = 1'b0;

  always @(posedge desc_clk) begin
    if (reset) begin
      reset_applied <= 1'b1;
    end
  end

  enqueue_overflow : assert property (@(posedge desc_clk) disable iff (reset)
    reset_applied |-> !(enqueue && bq_count == 2'd2));
`endif

  // Macros, driven from flops to keep their input pins off logic paths
  logic [63:0] stage_data  [2];
  logic        stage_on    [2];
  logic        stage_write [2];
  logic [7:0]  stage_addr  [2];
  logic [63:0] stage_wdata;

  always_ff @(posedge data_clk) begin
    if (fill_write) begin
      stage_wdata <= head.elem;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_stage
    logic reading;
    logic writing;

    assign reading = drain_read & (drain_macro == 1'(m));
    assign writing = fill_write & (fill_macro == 1'(m));

    always_ff @(posedge desc_clk) begin
      if (reset) begin
        stage_on[m]    <= 1'b0;
        stage_write[m] <= 1'b0;
      end else begin
        stage_on[m]    <= reading | writing;
        stage_write[m] <= writing;
      end
    end

    always_ff @(posedge desc_clk) begin
      if (reading || writing) begin
        stage_addr[m] <= reading ? drain_word : fill_word;
      end
    end

    sram_stage u_stage (
      .clk       (desc_clk),
      .enable    (stage_on[m]),
      .write_en  (stage_write[m]),
      .addr      (stage_addr[m]),
      .write_data(stage_wdata),
      .read_data (stage_data[m])
    );
  end

  // Read tags follow the input register and the two-cycle macro latency
  logic       tag_valid [3];
  logic       tag_macro [3];
  logic       tag_entry [3];
  logic [1:0] tag_lane  [3];
  logic       tag_last  [3];
  logic       asm_wr;
  logic       asm_rd;

  always_ff @(posedge desc_clk) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
    end else begin
      tag_valid[0] <= drain_read;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge desc_clk) begin
    if (drain_read) begin
      tag_macro[0] <= drain_macro;
      tag_entry[0] <= asm_alloc ? asm_wr : ~asm_wr;
      tag_lane[0]  <= drain_word[1:0];
      tag_last[0]  <= lane_is_last;
    end
    for (int i = 1; i < 3; i++) begin
      if (tag_valid[i - 1]) begin
        tag_macro[i] <= tag_macro[i - 1];
        tag_entry[i] <= tag_entry[i - 1];
        tag_lane[i]  <= tag_lane[i - 1];
        tag_last[i]  <= tag_last[i - 1];
      end
    end
  end

  // Beat assembly, two entries
  logic [63:0] asm_data  [2][4];
  logic [3:0]  asm_lanes [2];
  logic [1:0]  asm_done;
  logic        out_load;

  assign asm_free = out_start | out_load;

  always_ff @(posedge desc_clk) begin
    if (reset) begin
      asm_wr    <= 1'b0;
      asm_rd    <= 1'b0;
      asm_count <= 2'd0;
      asm_done  <= 2'b00;
    end else begin
      if (asm_alloc) begin
        asm_wr            <= ~asm_wr;
        asm_done[asm_wr]  <= 1'b0;
      end
      if (tag_valid[2] && tag_last[2]) begin
        asm_done[tag_entry[2]] <= 1'b1;
      end
      if (asm_free) begin
        asm_rd <= ~asm_rd;
      end
      asm_count <= asm_count + {1'b0, asm_alloc} - {1'b0, asm_free};
    end
  end

  always_ff @(posedge desc_clk) begin
    if (asm_alloc) begin
      asm_lanes[asm_wr] <= 4'd0;
    end
    if (tag_valid[2]) begin
      asm_lanes[tag_entry[2]][tag_lane[2]] <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (tag_valid[2]) begin
      asm_data[tag_entry[2]][tag_lane[2]] <= stage_data[tag_macro[2]];
    end
  end

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------
  logic         inbox_valid;
  logic [34:0]  inbox_beat;
  logic [255:0] inbox_data;
  logic [31:0]  inbox_strb;
  logic         inbox_take;
  logic         inbox_resp;
  logic         data_resp;
  logic [4:0]   bursts;
  logic         channel_free;
  logic         aux_start;
  logic         inbox_start;
  logic         out_active;
  logic [3:0]   out_left;
  logic [7:0]   burst_cap;
  logic [7:0]   page_room;
  logic [7:0]   len_a;
  logic [7:0]   len_now;
  logic         asm_ready;
  logic         out_want;

  // An output burst holds the W channel for four cycles a beat, so it is kept
  // to one beat while inbox beats flow or auxiliary lanes were written lately.
  logic [5:0] aux_quiet;

  always_ff @(posedge desc_clk) begin
    if (reset || desc_start || (tok_pop && record) || fill_go) begin
      aux_quiet <= 6'd0;
    end else if (aux_quiet != 6'd63) begin
      aux_quiet <= aux_quiet + 6'd1;
    end
  end

  assign burst_cap    = (inbox_valid | inbox_busy | rx_valid | aux_pending | (aux_quiet != 6'd63)) ? 8'd1 : 8'd16;
  assign page_room    = 8'd128 - {1'b0, ob_addr[6:0]};
  assign len_a        = (ob_beats < burst_cap) ? ob_beats : burst_cap;
  assign len_now      = (len_a < page_room) ? len_a : page_room;
  assign asm_ready    = (asm_count != 2'd0) & asm_done[asm_rd];
  assign channel_free = (~m_axi_awvalid | m_axi_awready) & (~m_axi_wvalid | m_axi_wready) & ~out_active;
  // Output beats go ahead of inbox and table beats. The staging drains one
  // word a cycle into two assembly entries, so an output beat that waits a
  // cycle for the channel stops the drain, and with it the fill and the
  // sorter.
  assign out_want     = (burst_len != 5'd0) & ~len_stale & asm_ready & (bursts != 5'(BURSTS_MAX));
  assign out_start    = channel_free & out_want;
  assign inbox_start  = channel_free & ~out_want & inbox_valid;
  assign aux_start    = channel_free & ~out_want & ~inbox_valid & aux_pending & (bursts != 5'(BURSTS_MAX));
  assign out_load     = out_active & (~m_axi_wvalid | m_axi_wready) & asm_ready;
  assign inbox_take   = inbox_start;
  assign aux_take     = aux_start;

  // Burst length is sized a cycle ahead. It can only grow until the next
  // start, so the cycle after a start takes no new burst. It is at most
  // burst_cap, 16 beats.
  always_ff @(posedge desc_clk) begin
    if (reset) begin
      burst_len <= 5'd0;
      len_stale <= 1'b0;
    end else begin
      burst_len <= len_now[4:0];
      len_stale <= out_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else begin
      if (inbox_start || aux_start || out_start) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (inbox_start || aux_start || out_start || out_load) begin
        m_axi_wvalid <= 1'b1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  // Output burst in progress
  always_ff @(posedge desc_clk) begin
    if (reset) begin
      out_active <= 1'b0;
    end else if (out_start || (out_load && out_left == 4'd1)) begin
      out_active <= out_start & (burst_len != 5'd1);
    end
  end

  always_ff @(posedge desc_clk) begin
    if (out_start || out_load) begin
      out_left <= 4'((out_start ? burst_len : {1'b0, out_left}) - 5'd1);
    end
  end

  // Write IDs fit in two bits, bursts are at most 16 beats, addresses are
  // beat aligned and every strobe covers a whole 32-bit word, so only the
  // bits that can change are registered.
  logic [1:0]  aw_id;
  logic [39:5] aw_addr;
  logic [3:0]  aw_len;
  logic [7:0]  word_strobes;

  always_ff @(posedge clk) begin
    if (inbox_start) begin
      aw_id   <= AXI_ID_INBOX[1:0];
      aw_addr <= inbox_beat;
      aw_len  <= 4'd0;
    end else if (aux_start) begin
      aw_id   <= AXI_ID_AUX[1:0];
      aw_addr <= {desc_base_hi, aux_beat};
      aw_len  <= 4'd0;
    end else if (out_start) begin
      aw_id   <= AXI_ID_OUTPUT[1:0];
      aw_addr <= {desc_base_hi, ob_addr};
      aw_len  <= 4'(burst_len - 5'd1);
    end
  end

  // Inbox strobes come in 64-bit lanes, so every fourth bit gives its word.
  always_ff @(posedge data_clk) begin
    if (inbox_start) begin
      m_axi_wdata <= inbox_data;
      for (int i = 0; i < 8; i++) begin
        word_strobes[i] <= inbox_strb[4 * i];
      end
      m_axi_wlast <= 1'b1;
    end else if (aux_start) begin
      for (int i = 0; i < 8; i++) begin
        m_axi_wdata[32 * i +: 32] <= aux_data[i];
        word_strobes[i]           <= aux_lanes[i];
      end
      m_axi_wlast <= 1'b1;
    end else if (out_start || out_load) begin
      for (int i = 0; i < 4; i++) begin
        m_axi_wdata[64 * i +: 64] <= asm_data[asm_rd][i];
        word_strobes[2 * i +: 2]  <= {2{asm_lanes[asm_rd][i]}};
      end
      m_axi_wlast <= out_start ? (burst_len == 5'd1) : (out_left == 4'd1);
    end
  end

  assign m_axi_awid   = {2'd0, aw_id};
  assign m_axi_awaddr = {aw_addr, 5'd0};
  assign m_axi_awlen  = {4'd0, aw_len};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      m_axi_wstrb[4 * i +: 4] = {4{word_strobes[i]}};
    end
  end

  // Responses
  assign inbox_resp = m_axi_bvalid & m_axi_bready & (m_axi_bid == AXI_ID_INBOX);
  assign data_resp  = m_axi_bvalid & m_axi_bready &
                      ((m_axi_bid == AXI_ID_OUTPUT) | (m_axi_bid == AXI_ID_AUX));

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_bready <= 1'b0;
      bursts       <= 5'd0;
    end else begin
      m_axi_bready <= 1'b1;
      bursts       <= bursts + {4'd0, aux_start | out_start} - {4'd0, data_resp};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      wr_error <= 1'b0;
    end else if (data_resp && m_axi_bresp != 2'b00) begin
      wr_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  assign finish_done = ~fill_need & (aux_lanes == 8'd0) & ~aux_pending & (bq_count == 2'd0) &
                       (asm_count == 2'd0) & (ob_beats == 8'd0) & ~out_active &
                       ~m_axi_awvalid & ~m_axi_wvalid & (bursts == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_done <= 1'b0;
    end else begin
      wr_done <= (state == ST_FINISH) & finish_done & ~desc_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Inbox
  // ---------------------------------------------------------------------------
  logic [31:0] pkt_recv;
  logic [31:0] drop_overflow;
  logic [31:0] drop_write;

  mwriter_inbox u_inbox (
    .clk          (clk),
    .data_clk     (data_clk),
    .reset        (reset),
    .clear        (clear),
    .mem_base_hi  (mem_base_hi),
    .inbox_addr   (inbox_addr),
    .inbox_limit  (inbox_limit),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_elem      (rx_elem),
    .beat_valid   (inbox_valid),
    .beat_addr    (inbox_beat),
    .beat_data    (inbox_data),
    .beat_strb    (inbox_strb),
    .beat_take    (inbox_take),
    .resp_valid   (inbox_resp),
    .resp_ok      (m_axi_bresp == 2'b00),
    .busy         (inbox_busy),
    .drop         (wr_drop),
    .pkt_recv     (pkt_recv),
    .drop_overflow(drop_overflow),
    .drop_write   (drop_write)
  );

  assign counters = {drop_write, drop_overflow, pkt_recv};

endmodule
