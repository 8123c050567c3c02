// ============================================================================
// merge_tb.sv
// Readers, read arbiter and merge sorter together
// ============================================================================

`timescale 1ns/1ps

module merge_tb;
  import abacot_pkg::*;
  import abacot_random_pkg::*;

  localparam int K     = SORTER_WAYS;
  localparam int SPLIT = 2 * ((K + 3) / 4);

  // ---------------------------------------------------------------------------
  // Clock, reset, settings
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic reset = 1'b1;
  real  period_ns = 1.25;

  always #(period_ns / 2.0) clk = ~clk;

  int unsigned seed = 1;

  // One stream a drawing process
  random_stream sequence_draws = open_stream(0);
  random_stream memory_draws   = open_stream(1);
  random_stream output_draws   = open_stream(2);
  int max_latency  = 40;
  int min_latency  = 2;
  int ar_ready_pct = 80;
  int r_pct        = 85;
  int out_pct      = 90;
  bit reset_between = 0;
  int errors       = 0;
  longint cycle    = 0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic [DESC_BITS-1:0] desc = '0;
  logic                 desc_start = 1'b0;

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic         rda_ar_valid, rda_ar_ready, rdb_ar_valid, rdb_ar_ready;
  logic [39:0]  rda_ar_addr, rdb_ar_addr;
  logic [7:0]   rda_ar_len, rdb_ar_len;
  logic         rda_r_valid, rdb_r_valid, rda_r_last, rdb_r_last;
  logic [255:0] rda_r_data, rdb_r_data;
  logic [1:0]   rda_r_resp, rdb_r_resp;
  logic         rda_out_valid, rdb_out_valid, rda_out_last, rdb_out_last;
  logic [63:0]  rda_out_elem, rdb_out_elem;

  logic         rda_ld_valid, rdb_ld_valid, rda_ld_ready, rdb_ld_ready;
  logic [63:0]  rda_ld_elem, rdb_ld_elem;
  logic [4:0]   rda_ld_way, rdb_ld_way;
  logic [2:0]   rda_ld_group, rdb_ld_group;
  logic         rda_ld_last, rdb_ld_last, rda_ld_end, rdb_ld_end, rda_ld_skip, rdb_ld_skip;
  logic         rda_side_valid, rdb_side_valid;
  logic [WAY_BITS-1:0]   rda_side_way, rdb_side_way;
  logic [GROUP_BITS-1:0] rda_side_group, rdb_side_group;
  logic [K-1:0] win_release;
  logic [2:0]   sort_group;
  logic         rda_error, rdb_error;
  logic [SWEEP_RING-1:0][SORTER_WAYS-1:0] sweep_own;
  logic [SWEEP_RING-1:0]         sweep_ring;
  logic [SWEEP_RING-1:0]         sweep_short;
  logic [$clog2(SWEEP_RING):0]   sweep_wr;
  logic                         sweep_done;
  logic                         fold_valid, fold_held_b;
  logic [$clog2(SWEEP_RING):0]   fold_pos;
  logic [15:0]                  fold_skip;
  logic [SWEEP_DEPTH-1:0]        sweep_room_b;
  logic         gen_ready;

  logic         srt_valid;
  logic         srt_ready = 1'b0;
  logic [63:0]  srt_elem;
  logic [4:0]   srt_way;
  logic         srt_group_end, srt_desc_end, srt_empty;
  logic [127:0] sort_counters;

  axi_rd_arb u_arb (
    .clk(clk), .clk_unit(clk), .reset(reset), .scan_en(1'b0), .multiply_start(1'b0),
    .a_ar_valid(rda_ar_valid), .a_ar_ready(rda_ar_ready), .a_ar_addr(rda_ar_addr), .a_ar_len(rda_ar_len),
    .a_r_valid(rda_r_valid), .a_r_data(rda_r_data), .a_r_last(rda_r_last), .a_r_resp(rda_r_resp),
    .b_ar_valid(rdb_ar_valid), .b_ar_ready(rdb_ar_ready), .b_ar_addr(rdb_ar_addr), .b_ar_len(rdb_ar_len),
    .b_r_valid(rdb_r_valid), .b_r_data(rdb_r_data), .b_r_last(rdb_r_last), .b_r_resp(rdb_r_resp),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid), .m_axi_rdata(m_axi_rdata), .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast), .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready)
  );

  mreader #(.READER(0)) u_reader_a (
    .clk(clk), .reset(reset), .scan_en(1'b0), .desc(desc), .desc_start(desc_start), .mem_base_hi(8'h00),
    .ar_valid(rda_ar_valid), .ar_ready(rda_ar_ready), .ar_addr(rda_ar_addr), .ar_len(rda_ar_len),
    .r_valid(rda_r_valid), .r_data(rda_r_data), .r_last(rda_r_last), .r_resp(rda_r_resp),
    .out_valid(rda_out_valid), .out_ready(1'b0), .out_elem(rda_out_elem), .out_last(rda_out_last),
    .rewind(1'b0), .rewind_index(32'd0),
    .ld_valid(rda_ld_valid), .ld_ready(rda_ld_ready), .ld_elem(rda_ld_elem), .ld_way(rda_ld_way),
    .ld_group(rda_ld_group), .ld_last(rda_ld_last), .ld_end(rda_ld_end), .ld_skip(rda_ld_skip),
    .side_valid(rda_side_valid), .side_way(rda_side_way), .side_group(rda_side_group),
    .win_release(win_release), .sort_group(sort_group),
    .sweep_ring_out(sweep_ring), .sweep_short_out(sweep_short), .sweep_own_out(sweep_own),
    .sweep_wr_out(sweep_wr), .sweep_done_out(sweep_done), .sweep_room_out(),
    .sweep_ring_in('0), .sweep_short_in('0), .sweep_own_in('0), .sweep_wr_in('0), .sweep_done_in(1'b0),
    .sweep_room_in(sweep_room_b),
    .fold_valid_out(fold_valid), .fold_pos_out(fold_pos), .fold_skip_out(fold_skip), .fold_held_out(),
    .fold_valid_in(1'b0), .fold_pos_in('0), .fold_skip_in('0), .fold_held_in(fold_held_b),
    .rd_error(rda_error)
  );

  mreader #(.READER(1)) u_reader_b (
    .clk(clk), .reset(reset), .scan_en(1'b0), .desc(desc), .desc_start(desc_start), .mem_base_hi(8'h00),
    .ar_valid(rdb_ar_valid), .ar_ready(rdb_ar_ready), .ar_addr(rdb_ar_addr), .ar_len(rdb_ar_len),
    .r_valid(rdb_r_valid), .r_data(rdb_r_data), .r_last(rdb_r_last), .r_resp(rdb_r_resp),
    .out_valid(rdb_out_valid), .out_ready(1'b0), .out_elem(rdb_out_elem), .out_last(rdb_out_last),
    .rewind(1'b0), .rewind_index(32'd0),
    .ld_valid(rdb_ld_valid), .ld_ready(rdb_ld_ready), .ld_elem(rdb_ld_elem), .ld_way(rdb_ld_way),
    .ld_group(rdb_ld_group), .ld_last(rdb_ld_last), .ld_end(rdb_ld_end), .ld_skip(rdb_ld_skip),
    .side_valid(rdb_side_valid), .side_way(rdb_side_way), .side_group(rdb_side_group),
    .win_release(win_release), .sort_group(sort_group),
    .sweep_ring_out(), .sweep_short_out(), .sweep_own_out(),
    .sweep_wr_out(), .sweep_done_out(), .sweep_room_out(sweep_room_b),
    .sweep_ring_in(sweep_ring), .sweep_short_in(sweep_short), .sweep_own_in(sweep_own), .sweep_wr_in(sweep_wr), .sweep_done_in(sweep_done),
    .sweep_room_in('1),
    .fold_valid_out(), .fold_pos_out(), .fold_skip_out(), .fold_held_out(fold_held_b),
    .fold_valid_in(fold_valid), .fold_pos_in(fold_pos), .fold_skip_in(fold_skip), .fold_held_in(1'b0),
    .rd_error(rdb_error)
  );

  msort u_msort (
    .clk(clk), .reset(reset), .scan_en(1'b0), .desc(desc), .desc_start(desc_start), .clear(1'b0),
    .gen_valid(1'b0), .gen_ready(gen_ready), .gen_elem(64'd0), .gen_way(5'd0), .gen_group(3'd0),
    .gen_last(1'b0), .gen_end(1'b0),
    .rda_valid(rda_ld_valid), .rda_ready(rda_ld_ready), .rda_elem(rda_ld_elem), .rda_way(rda_ld_way),
    .rda_group(rda_ld_group), .rda_last(rda_ld_last), .rda_end(rda_ld_end), .rda_skip(rda_ld_skip),
    .rda_side_valid(rda_side_valid), .rda_side_way(rda_side_way), .rda_side_group(rda_side_group),
    .rdb_valid(rdb_ld_valid), .rdb_ready(rdb_ld_ready), .rdb_elem(rdb_ld_elem), .rdb_way(rdb_ld_way),
    .rdb_group(rdb_ld_group), .rdb_last(rdb_ld_last), .rdb_end(rdb_ld_end), .rdb_skip(rdb_ld_skip),
    .rdb_side_valid(rdb_side_valid), .rdb_side_way(rdb_side_way), .rdb_side_group(rdb_side_group),
    .win_release(win_release), .sort_group(sort_group),
    .out_valid(srt_valid), .out_ready(srt_ready), .out_elem(srt_elem), .out_way(srt_way),
    .out_group_end(srt_group_end), .out_desc_end(srt_desc_end), .out_empty(srt_empty),
    .counters(sort_counters)
  );

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------
  logic [63:0] mem_table [longint];

  function automatic logic [63:0] mem_word(input longint addr);
    if (mem_table.exists(addr)) begin
      return mem_table[addr];
    end
    return 64'hDEAD_0000_0000_0000 | 64'(addr);
  endfunction

  // Reads accepted before a reset are answered after it, unless
  // memory_resets is set, which resets the memory with the readers
  bit     memory_resets = 0;
  bit     trace_on      = 0;
  bit     reset_q;
  int     stale_beats [2];

  always @(posedge clk) reset_q <= reset;

  longint req_addr  [2][$];
  int     req_beats [2][$];
  longint req_due   [2][$];
  int     req_sent  [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      req_sent[0] = 0;
      req_sent[1] = 0;
      if (memory_resets) begin
        for (int id = 0; id < 2; id++) begin
          req_addr[id].delete();
          req_beats[id].delete();
          req_due[id].delete();
        end
      end
    end else begin
      if (reset_q) begin
        stale_beats[0] = 0;
        stale_beats[1] = 0;
        foreach (req_beats[0][i]) stale_beats[0] += req_beats[0][i];
        foreach (req_beats[1][i]) stale_beats[1] += req_beats[1][i];
      end
      if (m_axi_arvalid && m_axi_arready) begin
        int id;
        id = int'(m_axi_arid);
        if (trace_on) begin
          $display("TRACE %0d memory read ID %0d at %h, %0d beats", cycle, id, m_axi_araddr, int'(m_axi_arlen) + 1);
        end
        req_addr[id].push_back(longint'(m_axi_araddr));
        req_beats[id].push_back(int'(m_axi_arlen) + 1);
        req_due[id].push_back(cycle + longint'(min_latency) +
                              longint'(memory_draws.range(0, max_latency - min_latency)));
      end
      m_axi_arready <= (memory_draws.range(0, 99) < ar_ready_pct);
      m_axi_rvalid  <= 1'b0;
      if (memory_draws.range(0, 99) < r_pct) begin
        int choice;
        bit ready0;
        bit ready1;
        ready0 = req_addr[0].size() > 0 && req_due[0][0] <= cycle;
        ready1 = req_addr[1].size() > 0 && req_due[1][0] <= cycle;
        choice = (ready0 && ready1) ? int'(memory_draws.range(0, 1)) : (ready0 ? 0 : (ready1 ? 1 : -1));
        if (choice >= 0) begin
          longint beat;
          logic [255:0] data;
          beat = req_addr[choice][0] + 32 * req_sent[choice];
          for (int e = 0; e < 4; e++) begin
            data[64 * e +: 64] = mem_word(beat + 8 * e);
          end
          m_axi_rvalid <= 1'b1;
          m_axi_rid    <= 4'(choice);
          m_axi_rdata  <= data;
          m_axi_rresp  <= 2'b00;
          m_axi_rlast  <= (req_sent[choice] == req_beats[choice][0] - 1);
          if (trace_on) begin
            $display("TRACE %0d memory beat ID %0d at %h, beat %0d of %0d", cycle, choice, beat,
                     req_sent[choice] + 1, req_beats[choice][0]);
          end
          req_sent[choice]++;
          if (req_sent[choice] == req_beats[choice][0]) begin
            req_sent[choice] = 0;
            void'(req_addr[choice].pop_front());
            void'(req_beats[choice].pop_front());
            void'(req_due[choice].pop_front());
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sorter output against the expected merge
  // ---------------------------------------------------------------------------
  logic [64:0] expect_q [$];
  logic [64:0] got_q    [$];
  int          desc_ends;
  longint      first_out;
  longint      last_out;
  longint      longest_gap;
  longint      gate_open;
  longint      desc_begin;
  bit          running;
  int          gap_limit   = -1;
  int          start_limit = -1;
  int          rate_latency = -1;
  real         rate_floor   = -1.0;
  real         rate_bar     = 0.99;
  bit          rate_only    = 0;
  string       trace_case   = "";
  string       select_case  = "";
  string       rate_set     = "";
  logic [31:0] count_out_start;
  logic [31:0] cycles_out_start;

  // Start gate of the sorter, for the wait from its opening to the first
  // element. The gate of the previous descriptor can still read open in the
  // first cycles, so only an opening after it was seen shut counts.
  bit gate_shut;

  always @(posedge clk) begin
    if (running && u_msort.hold) begin
      gate_shut = 1'b1;
    end
    if (running && gate_shut && gate_open < 0 && !u_msort.hold) begin
      gate_open = cycle;
    end
  end

  int skip_tokens;
  int skip_beats;

  // A skip token claims no beat of the reader's buffer
  always @(posedge clk) begin
    if ((u_reader_a.fire && u_reader_a.fire_op == 3'd4 && u_reader_a.beat_claim) ||
        (u_reader_a.reserve_fit && u_reader_a.s2_op == 3'd4 && u_reader_a.fit_reserve != 4'd0)) begin
      skip_beats++;
    end
    if ((u_reader_b.fire && u_reader_b.fire_op == 3'd4 && u_reader_b.beat_claim) ||
        (u_reader_b.reserve_fit && u_reader_b.s2_op == 3'd4 && u_reader_b.fit_reserve != 4'd0)) begin
      skip_beats++;
    end
  end

  // Skip tokens by their tag's lead over sort_group as they leave a reader
  int skip_leads [8];

  always @(posedge clk) begin
    if (rda_ld_valid && rda_ld_ready && rda_ld_skip) begin
      skip_leads[3'(rda_ld_group - sort_group)]++;
    end
    if (rdb_ld_valid && rdb_ld_ready && rdb_ld_skip) begin
      skip_leads[3'(rdb_ld_group - sort_group)]++;
    end
  end

  always @(posedge clk) begin
    if (rda_ld_valid && rda_ld_ready && rda_ld_skip) begin
      skip_tokens++;
    end
    if (rdb_ld_valid && rdb_ld_ready && rdb_ld_skip) begin
      skip_tokens++;
    end
    if (rda_side_valid && rda_ld_ready) begin
      skip_tokens++;
    end
    if (rdb_side_valid && rdb_ld_ready) begin
      skip_tokens++;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      srt_ready <= 1'b0;
    end else begin
      // first_out and desc_ends take their new value after the edge, so that
      // the processes that count cycles from them read the same value in
      // every simulator, whichever of them runs first
      if (srt_valid && srt_ready) begin
        if (!srt_empty) begin
          got_q.push_back({srt_group_end, srt_elem});
          if (first_out < 0) begin
            first_out <= cycle;
          end else if (cycle - last_out - 1 > longest_gap) begin
            longest_gap = cycle - last_out - 1;
          end
          last_out = cycle;
        end else if (srt_group_end && got_q.size() > 0) begin
          got_q[got_q.size() - 1][64] = 1'b1;
        end
        if (srt_desc_end) begin
          desc_ends <= desc_ends + 1;
          credits_at_end();
          entries_free("the end token");
        end
      end
      srt_ready <= (output_draws.range(0, 99) < out_pct);
    end
  end

  // The next descriptor's start sets every credit to 64. Every window must
  // be empty by this descriptor's end token, which comes before the
  // writer's end and thus before any next start, so that no release pulse
  // can raise a credit past 64. Credit that requests took without filling
  // the window is only counted.
  int credits_short;

  function automatic void credits_at_end();
    for (int w = 0; w < K; w++) begin
      if (u_msort.occupied[w] != 7'd0) begin
        $error("way %0d holds %0d window entries at the end token", w, u_msort.occupied[w]);
        errors++;
      end
    end
    for (int j = 0; j < SPLIT; j++) begin
      credits_short += 64 - int'(u_reader_a.way_credit[j]);
    end
    for (int j = 0; j < K - SPLIT; j++) begin
      credits_short += 64 - int'(u_reader_b.way_credit[j]);
    end
  endfunction

  // Largest fill of each reader's queue of table and sweep requests, and
  // the most data beats owed ahead of a queued request
  int queue_most [2];
  int owed_most  [2];

  always @(posedge clk) begin
    if (!reset) begin
      if (int'(u_reader_a.other_count) > queue_most[0]) queue_most[0] = int'(u_reader_a.other_count);
      if (int'(u_reader_b.other_count) > queue_most[1]) queue_most[1] = int'(u_reader_b.other_count);
      for (int i = 0; i < u_reader_a.OTHERS; i++) begin
        if (int'(u_reader_a.other_before[i]) > owed_most[0]) owed_most[0] = int'(u_reader_a.other_before[i]);
      end
      for (int i = 0; i < u_reader_b.OTHERS; i++) begin
        if (int'(u_reader_b.other_before[i]) > owed_most[1]) owed_most[1] = int'(u_reader_b.other_before[i]);
      end
    end
  end

  // No credit may move between the end token and the next start
  logic [6:0] credit_end [K];

  always @(posedge clk) begin
    for (int w = 0; w < K; w++) begin
      logic [6:0] now;
      now = (w < SPLIT) ? u_reader_a.way_credit[w] : u_reader_b.way_credit[w - SPLIT];
      if (!reset && desc_ends > 0 && !desc_start && now != credit_end[w]) begin
        $error("way %0d credit moved from %0d to %0d after the end token", w, credit_end[w], now);
        errors++;
      end
      credit_end[w] = now;
    end
  end

  always @(posedge clk) begin
    for (int j = 0; j < SPLIT; j++) begin
      if (!reset && u_reader_a.way_credit[j] > 7'd64) begin
        $error("way %0d holds %0d credits", j, u_reader_a.way_credit[j]);
        errors++;
      end
    end
    for (int j = 0; j < K - SPLIT; j++) begin
      if (!reset && u_reader_b.way_credit[j] > 7'd64) begin
        $error("way %0d holds %0d credits", SPLIT + j, u_reader_b.way_credit[j]);
        errors++;
      end
    end
  end


  // Cycles of each reader's unpacker by what it did
  int unpack_data  [2];
  int unpack_table [2];
  int unpack_drop  [2];
  int unpack_wait  [2];
  int unpack_idle  [2];

  always @(posedge clk) begin
    if (running && first_out >= 0) begin
      unpack_data[0]  += int'(u_reader_a.act_data);
      unpack_table[0] += int'(u_reader_a.act_elem && !u_reader_a.act_data);
      unpack_drop[0]  += int'(u_reader_a.act_drop);
      unpack_wait[0]  += int'(u_reader_a.cur_valid && !u_reader_a.act_elem && !u_reader_a.act_drop);
      unpack_idle[0]  += int'(!u_reader_a.cur_valid);
      unpack_data[1]  += int'(u_reader_b.act_data);
      unpack_table[1] += int'(u_reader_b.act_elem && !u_reader_b.act_data);
      unpack_drop[1]  += int'(u_reader_b.act_drop);
      unpack_wait[1]  += int'(u_reader_b.cur_valid && !u_reader_b.act_elem && !u_reader_b.act_drop);
      unpack_idle[1]  += int'(!u_reader_b.cur_valid);
    end
  end

  // Cycles without an element from the array, from the first element to the
  // last, by the state of cell 0 and of its way. Cycles after the last
  // element are dropped at the next element or at the end.
  localparam int LOST_KINDS = 12;

  string lost_name [LOST_KINDS] = '{
    "skip cell", "hole, entry in leaf", "hole, window refill", "hole, skip or end in reader",
    "hole, data in flight", "hole, data not requested", "hole, table entry owed",
    "hole, way waits for sweep", "hole, way held by tag lead", "hole, skip not due",
    "array stopped", "other"};

  int lost_count [LOST_KINDS];
  int lost_since [LOST_KINDS];

  function automatic int lost_kind();
    int w;
    int j;
    bit a;
    bit has_run;
    bit pending;
    bit swept;
    bit done;
    logic [6:0] credit;
    logic [2:0] floor_ahead;
    logic [2:0] next_ahead;
    w = int'(u_msort.u_array.cells[0].way);
    a = w < SPLIT;
    j = a ? w : w - SPLIT;
    if (!u_msort.advance) begin
      return 10;
    end
    if (!u_msort.u_array.cells[0].hole) begin
      return (!u_msort.u_array.cells[0].keyed && !u_msort.u_array.cells[0].ended) ? 0 : 11;
    end
    if (u_msort.leaf_has_head[w]) begin
      return 1;
    end
    if (u_msort.occupied[w] != 7'd0) begin
      return 2;
    end
    has_run     = a ? u_reader_a.way_has_run[j] : u_reader_b.way_has_run[j];
    pending     = a ? u_reader_a.way_pending[j] : u_reader_b.way_pending[j];
    done        = a ? u_reader_a.way_done[j] : u_reader_b.way_done[j];
    credit      = a ? u_reader_a.way_credit[j] : u_reader_b.way_credit[j];
    floor_ahead = (a ? u_reader_a.way_floor[j] : u_reader_b.way_floor[j]) - u_msort.u_array.cells[0].group;
    next_ahead  = (a ? u_reader_a.way_next_group[j] : u_reader_b.way_next_group[j]) - sort_group;
    swept       = a ? (u_reader_a.way_ring[j] != u_reader_a.sweep_wr) || u_reader_a.sweep_done
                    : (u_reader_b.way_ring[j] != u_reader_b.sweep_wr) || u_reader_b.sweep_done;
    if (has_run) begin
      return (credit != 7'd64) ? 4 : 5;
    end
    if (done || floor_ahead <= 3'd3) begin
      return 3;
    end
    if (pending) begin
      return 6;
    end
    if (!swept) begin
      return 7;
    end
    if (next_ahead > 3'd4) begin
      return 8;
    end
    return 9;
  endfunction

  always @(posedge clk) begin
    if (running && first_out >= 0 && desc_ends == 0) begin
      if (u_msort.u_array.token_valid && !u_msort.u_array.token_empty) begin
        for (int i = 0; i < LOST_KINDS; i++) begin
          lost_count[i] += lost_since[i];
          lost_since[i] = 0;
        end
      end else begin
        lost_since[lost_kind()]++;
      end
    end
  end

  // Cycle trace of one case (+trace=NAME) and one way (+trace_way=N)
  int trace_way = 0;

  always @(posedge clk) begin
    if (trace_on) begin
      int j;
      string reader;
      string cell_list;
      string bound_list;
      j = (trace_way < SPLIT) ? trace_way : trace_way - SPLIT;
      if (trace_way < SPLIT) begin
        reader = $sformatf("A fire=%b op=%0d w=%0d | ar=%b %h+%0d | r=%b | beats free=%0d held=%0d seg=%0d cur=%0d/%0d | way has_run=%b pend=%b rem=%0d credit=%0d group=%0d",
          u_reader_a.fire, u_reader_a.fire_op, u_reader_a.fire_way, u_reader_a.ar_take, u_reader_a.ar_addr,
          u_reader_a.ar_len, u_reader_a.r_keep, u_reader_a.free_beats, u_reader_a.beat_count,
          u_reader_a.seg_count, u_reader_a.cur_valid ? u_reader_a.cur_kind : 3'd7, u_reader_a.cur_way,
          u_reader_a.way_has_run[j], u_reader_a.way_pending[j], u_reader_a.way_rem[j], u_reader_a.way_credit[j],
          u_reader_a.way_group[j]);
      end else begin
        reader = $sformatf("B fire=%b op=%0d w=%0d | ar=%b %h+%0d | r=%b | beats free=%0d held=%0d seg=%0d cur=%0d/%0d | way has_run=%b pend=%b rem=%0d credit=%0d group=%0d",
          u_reader_b.fire, u_reader_b.fire_op, u_reader_b.fire_way, u_reader_b.ar_take, u_reader_b.ar_addr,
          u_reader_b.ar_len, u_reader_b.r_keep, u_reader_b.free_beats, u_reader_b.beat_count,
          u_reader_b.seg_count, u_reader_b.cur_valid ? u_reader_b.cur_kind : 3'd7, u_reader_b.cur_way,
          u_reader_b.way_has_run[j], u_reader_b.way_pending[j], u_reader_b.way_rem[j], u_reader_b.way_credit[j],
          u_reader_b.way_group[j]);
      end
      cell_list = "";
      for (int c = 0; c < K; c++) begin
        cell_list = {cell_list, $sformatf(" %0d%s%0d%s", u_msort.u_array.cells[c].way,
                     u_msort.u_array.cells[c].ended ? "E" : u_msort.u_array.cells[c].rest ? "R" :
                     u_msort.u_array.cells[c].hole ? (u_msort.u_array.cells[c].row[15] ? "F" : "H") :
                     u_msort.u_array.cells[c].keyed ? "k" : "S", u_msort.u_array.cells[c].group,
                     u_msort.u_array.cells[c].keyed ? $sformatf(":%h%s", {u_msort.u_array.cells[c].row,
                     u_msort.u_array.cells[c].col}, u_msort.u_array.cells[c].last ? "L" : "") : "")};
      end
      bound_list = "";
      for (int w = 0; w < K; w++) begin
        bound_list = {bound_list, $sformatf("%0d", u_msort.u_array.rest_group[w])};
      end
      $display("CELLS %0d adv=%b x=%0d%s%0d waiting=%b wake=%b release=%b resting=%b bound=%s |%s", cycle,
               u_msort.u_array.advance_taken, u_msort.u_array.x.way,
               u_msort.u_array.x.rest ? "R" : u_msort.u_array.x.hole ? "H" : u_msort.u_array.x.keyed ? "k" : "S",
               u_msort.u_array.x.group, u_msort.u_array.x_waiting, u_msort.u_array.wake,
               u_msort.u_array.release_cell, u_msort.u_array.resting, bound_list,
               cell_list);
      $display("TRACE %0d out=%b sg=%0d cell0=w%0d%s%s g%0d | win=%0d leaf=%b | sweep=%0d ring=%0d next=%0d | %s", cycle,
               srt_valid && srt_ready && !srt_empty, sort_group, u_msort.u_array.cells[0].way,
               u_msort.u_array.cells[0].hole ? string'(" hole") : string'(""), u_msort.u_array.cells[0].keyed ? string'("") : string'(" unkeyed"),
               u_msort.u_array.cells[0].group, u_msort.occupied[trace_way], u_msort.leaf_has_head[trace_way],
               u_reader_a.sweep_wr, (trace_way < SPLIT) ? u_reader_a.way_ring[j] : u_reader_b.way_ring[j],
               (trace_way < SPLIT) ? u_reader_a.way_next_group[j] : u_reader_b.way_next_group[j], reader);
    end
  end

  // Slot and park of each reader. A slot or park step that finds the end
  // of the table frees its slot or park at the commit, a step over a group
  // without a run takes neither, and an entry that arrives after its way's
  // run has been requested is written as the way's run on arrival.
  int park_end_steps;
  int slot_end_steps;
  int empty_group_steps;
  int late_slot_entries;
  int late_park_entries;

  `define ENTRY_WATCH(R, NAME) \
  always @(posedge clk) begin \
    static bit park_end = 1'b0; \
    static bit slot_end = 1'b0; \
    static bit late_slot = 1'b0; \
    static bit late_park = 1'b0; \
    static bit late_more = 1'b0; \
    static int late_way = 0; \
    static logic [31:0] late_length = '0; \
    static logic [2:0] late_group = '0; \
    if (reset) begin \
      park_end  = 1'b0; \
      slot_end  = 1'b0; \
      late_slot = 1'b0; \
      late_park = 1'b0; \
    end else begin \
      if ((park_end && R.park_wait) || (slot_end && R.slot_step)) begin \
        $error("reader %s: %s still taken after its step found the end of the table", NAME, \
               park_end ? "park" : "slot"); \
        errors++; \
      end \
      if ((late_slot && (R.slot_full || (R.slot_wait && !late_more))) || \
          (late_park && (R.park_wait || R.park_full))) begin \
        $error("reader %s: slot or park still taken after its entry was written to way %0d", NAME, late_way); \
        errors++; \
      end \
      if ((late_slot || late_park) && \
          (R.way_has_run[late_way] != (late_length != 32'd0) || \
           (late_length != 32'd0 && R.way_group[late_way] != late_group))) begin \
        $error("reader %s: way %0d not given its entry on arrival (run %b, group %0d, expected %0d)", NAME, \
               late_way, R.way_has_run[late_way], R.way_group[late_way], late_group); \
        errors++; \
      end \
      park_end  = R.commit_table && !R.s3_ok && R.park_wait && !R.park_sent && R.s3_way == R.park_way; \
      slot_end  = R.commit_table && !R.s3_ok && R.slot_wait && !R.slot_sent && R.s3_way == R.slot_way; \
      park_end_steps += int'(park_end); \
      slot_end_steps += int'(slot_end); \
      if (R.fire && R.fire_op == 3'd2 && R.fire_pending && !R.fire_has_run && !R.fire_group_any) begin \
        empty_group_steps++; \
        if (R.park_fire || R.slot_fire) begin \
          $error("reader %s: way %0d took the slot or park at a group without a run", NAME, R.fire_way); \
          errors++; \
        end \
      end \
      late_slot   = R.slot_arrive && !R.entry_ahead; \
      late_park   = R.park_arrive && !R.entry_ahead; \
      late_more   = R.slot_owed > 3'd1; \
      late_way    = int'(R.entry_way); \
      late_length = R.entry_length; \
      late_group  = R.entry_group; \
      late_slot_entries += int'(late_slot); \
      late_park_entries += int'(late_park); \
    end \
  end

  `ENTRY_WATCH(u_reader_a, "A")
  `ENTRY_WATCH(u_reader_b, "B")

  // Slot steps of reader A by way
  int slot_takes [SPLIT];

  always @(posedge clk) begin
    if (!reset && u_reader_a.slot_fire) begin
      slot_takes[int'(u_reader_a.fire_way)]++;
    end
  end

  // A descriptor leaves the slot and the park of both readers free, at its
  // end token and at the next start
  function automatic void entries_free(input string at);
    if (u_reader_a.slot_wait || u_reader_a.slot_full || u_reader_a.slot_due ||
        u_reader_a.park_wait || u_reader_a.park_full || u_reader_a.park_due ||
        u_reader_b.slot_wait || u_reader_b.slot_full || u_reader_b.slot_due ||
        u_reader_b.park_wait || u_reader_b.park_full || u_reader_b.park_due) begin
      $error("slot or park taken at %s: A slot %b%b%b park %b%b%b (way %0d), B slot %b%b%b park %b%b%b (way %0d)", at,
             u_reader_a.slot_wait, u_reader_a.slot_full, u_reader_a.slot_due,
             u_reader_a.park_wait, u_reader_a.park_full, u_reader_a.park_due, u_reader_a.park_way,
             u_reader_b.slot_wait, u_reader_b.slot_full, u_reader_b.slot_due,
             u_reader_b.park_wait, u_reader_b.park_full, u_reader_b.park_due, u_reader_b.park_way);
      errors++;
    end
  endfunction

  bit desc_start_q;

  always @(posedge clk) begin
    if (!reset && desc_start) begin
      entries_free("desc_start");
    end
    if (!reset && desc_start_q) begin
      entries_free("the cycle after desc_start");
    end
    desc_start_q = desc_start;
  end

  // ---------------------------------------------------------------------------
  // Fold record and sweep state
  // ---------------------------------------------------------------------------
  // A descriptor must start with no table entry or sweep response owed,
  // and in the cycle after desc_start the fold record, the sweep and every
  // way's ring state must be clear, or a record left by the previous table
  // would be applied to the new one.
  int fold_stale_records;
  int fold_steps [2];
  int fold_skip_most;
  bit fold_end_valid;
  int fold_end_pos;
  int fold_end_skip;
  int fold_end_sweep;
  bit fold_started;

  always @(posedge clk) begin
    fold_started <= !reset && desc_start;
    if (!reset && desc_start) begin
      if (fold_valid) begin
        fold_stale_records++;
        $display("FIGURE merge_fold_start cycle %0d: record set at desc_start, position %0d, skip %0d, sweep pointer %0d",
                 cycle, fold_pos, fold_skip, sweep_wr);
      end
      if (u_reader_a.other_count != '0 || u_reader_b.other_count != '0 || u_reader_a.g_sweep.owed != '0) begin
        $error("responses owed at desc_start (cycle %0d): A %0d queued, %0d sweep beats, B %0d queued", cycle,
               u_reader_a.other_count, u_reader_a.g_sweep.owed, u_reader_b.other_count);
        errors++;
      end
    end
    if (!reset && fold_started) begin
      if (fold_valid || fold_pos != '0 || fold_skip != '0 || sweep_wr != '0 ||
          u_reader_a.g_sweep.sweep_gap != '0 || u_reader_a.g_sweep.owed != '0 ||
          u_reader_a.g_sweep.requests != '0 || u_reader_a.g_sweep.tail) begin
        $error("sweep not clear after desc_start (cycle %0d): record %b position %0d skip %0d, sweep pointer %0d, gap %0d, owed %0d, requests %0d, tail %b",
               cycle, fold_valid, fold_pos, fold_skip, sweep_wr, u_reader_a.g_sweep.sweep_gap,
               u_reader_a.g_sweep.owed, u_reader_a.g_sweep.requests, u_reader_a.g_sweep.tail);
        errors++;
      end
      for (int j = 0; j < SPLIT; j++) begin
        if (u_reader_a.way_folded[j] || u_reader_a.way_ring[j] != '0 || u_reader_a.way_table_end[j]) begin
          $error("reader A way %0d not clear after desc_start: fold flag %b, ring pointer %0d, table end %b", j,
                 u_reader_a.way_folded[j], u_reader_a.way_ring[j], u_reader_a.way_table_end[j]);
          errors++;
        end
      end
      for (int j = 0; j < K - SPLIT; j++) begin
        if (u_reader_b.way_folded[j] || u_reader_b.way_ring[j] != '0 || u_reader_b.way_table_end[j]) begin
          $error("reader B way %0d not clear after desc_start: fold flag %b, ring pointer %0d, table end %b",
                 SPLIT + j, u_reader_b.way_folded[j], u_reader_b.way_ring[j], u_reader_b.way_table_end[j]);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (running && !desc_start && fold_valid && int'(fold_skip) > fold_skip_most) fold_skip_most = int'(fold_skip);
      if (u_reader_a.fire && u_reader_a.fire_op == 3'd2 && u_reader_a.fire_fold) fold_steps[0]++;
      if (u_reader_b.fire && u_reader_b.fire_op == 3'd2 && u_reader_b.fire_fold) fold_steps[1]++;
      if (srt_valid && srt_ready && srt_desc_end) begin
        fold_end_valid = fold_valid;
        fold_end_pos   = int'(fold_pos);
        fold_end_skip  = int'(fold_skip);
        fold_end_sweep = int'(sweep_wr);
      end
    end
  end

  // Keys sort ahead of ways, ways ahead of the position in the run
  typedef struct {
    logic [31:0] key;
    int          way;
    int          pos;
    logic [63:0] elem;
  } item_t;

  task automatic add_group(ref item_t items [$]);
    items.sort() with ({item.key, 8'(item.way), 32'(item.pos)});
    for (int i = 0; i < items.size(); i++) begin
      expect_q.push_back({i == items.size() - 1, items[i].elem});
    end
    items.delete();
  endtask

  // Sorted runs; keys drawn from a small range so that equal keys meet
  function automatic void fill_run(input logic [31:0] base, input longint first, input longint len,
                                   input int key_range);
    logic [31:0] keys [$];
    for (longint i = 0; i < len; i++) begin
      keys.push_back(sequence_draws.range(0, key_range));
    end
    keys.sort();
    for (longint i = 0; i < len; i++) begin
      mem_table[longint'(base + 32'((first + i) * 8))] = {keys[i], sequence_draws.word()};
    end
  endfunction

  function automatic int unsigned name_seed(input string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 32'(name[i])) * 32'd16777619;
    end
    return hash;
  endfunction

  function automatic bit name_has(input string name, input string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_merge(input string name, input logic [1:0] kind, input bit fixed,
                           input logic [31:0] a_addr, input longint a_count, input logic [31:0] b_addr,
                           input longint b_count, input longint starts [$], input longint lens [$]);
    longint t0;
    item_t items [$];
    int runs;
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    expect_q.delete();
    got_q.delete();
    desc_ends = 0;
    skip_tokens = 0;
    skip_beats = 0;
    first_out = -1;
    longest_gap = 0;
    gate_open = -1;
    gate_shut = 1'b0;
    runs = starts.size();
    count_out_start  = u_msort.count_out;
    cycles_out_start = u_msort.cycles_out;
    trace_on = (trace_case != "" && trace_case == name);
    for (int i = 0; i < LOST_KINDS; i++) begin
      lost_count[i] = 0;
      lost_since[i] = 0;
    end
    for (int r = 0; r < 2; r++) begin
      unpack_data[r]  = 0;
      unpack_table[r] = 0;
      unpack_drop[r]  = 0;
      unpack_wait[r]  = 0;
      unpack_idle[r]  = 0;
    end
    for (int n = 0; n < runs; n++) begin
      for (longint i = 0; i < lens[n]; i++) begin
        item_t it;
        it.elem = mem_word(longint'(((kind == KIND_MERGE || n == 0) ? a_addr : b_addr) + 32'((starts[n] + i) * 8)));
        it.key  = it.elem[63:32];
        it.way  = (kind == KIND_MERGE) ? n % K : (n == 0 ? 0 : SPLIT);
        it.pos  = int'(i);
        items.push_back(it);
      end
      if (kind != KIND_MERGE ? n == runs - 1 : (n % K == K - 1 || n == runs - 1)) begin
        if (items.size() > 0) begin
          add_group(items);
        end
      end
    end
    // The memory's and the output's draws start from the case's own seed too
    if (rate_latency >= 0) begin
      memory_draws.restart(seed ^ ~name_seed(name));
      output_draws.restart(seed ^ ~name_seed(name));
    end
    @(negedge clk);
    desc <= '0;
    desc[DESC_KIND_LSB +: 2]     <= kind;
    desc[DESC_FIXED_BIT]         <= fixed;
    desc[DESC_A_ADDR_LSB +: 32]  <= a_addr;
    desc[DESC_A_COUNT_LSB +: 32] <= 32'(a_count);
    desc[DESC_B_ADDR_LSB +: 32]  <= b_addr;
    desc[DESC_B_COUNT_LSB +: 32] <= 32'(b_count);
    desc_start <= 1'b1;
    @(negedge clk);
    desc_start <= 1'b0;
    running = 1'b1;
    t0 = cycle;
    desc_begin = cycle;
    while (desc_ends == 0 && cycle - t0 < 100000) begin
      @(negedge clk);
    end
    if (desc_ends == 0) begin
      $error("%s: no end of descriptor, %0d of %0d elements out", name, got_q.size(), expect_q.size());
      errors++;
    end else if (got_q.size() != expect_q.size()) begin
      $error("%s: %0d elements out, expected %0d", name, got_q.size(), expect_q.size());
      errors++;
    end else begin
      for (int i = 0; i < got_q.size(); i++) begin
        if (got_q[i][63:32] !== expect_q[i][63:32] || got_q[i][64] !== expect_q[i][64]) begin
          $error("%s: output %0d key %h end %b, expected key %h end %b", name, i, got_q[i][63:32],
                 got_q[i][64], expect_q[i][63:32], expect_q[i][64]);
          errors++;
          break;
        end
      end
    end
    running = 1'b0;
    trace_on = 1'b0;

    // Rate at a fixed read latency, from the sorter's own counters
    if (rate_latency >= 0) begin
      longint elements;
      longint span;
      elements = longint'(u_msort.count_out - count_out_start);
      span     = longint'(u_msort.cycles_out - cycles_out_start);
      $display("FIGURE merge_fixed_latency %s latency %0d: rate %0.4f (%0d elements in %0d cycles), longest gap %0d, first element %0d cycles after the gate and %0d after the start, %0d skip tokens",
               name, rate_latency, real'(elements) / real'(span), elements, span, longest_gap,
               first_out - gate_open, first_out - desc_begin, skip_tokens);
      for (int r = 0; r < 2; r++) begin
        $display("FIGURE merge_unpacker %s reader %s: %0d element, %0d table, %0d drop, %0d waiting, %0d empty cycles",
                 name, r == 0 ? "A" : "B", unpack_data[r], unpack_table[r], unpack_drop[r], unpack_wait[r],
                 unpack_idle[r]);
      end
      begin
        string lost;
        int total;
        lost = "";
        total = 0;
        for (int i = 0; i < LOST_KINDS; i++) begin
          if (lost_count[i] != 0) begin
            lost = {lost, $sformatf(", %0d %s", lost_count[i], lost_name[i])};
            total += lost_count[i];
          end
        end
        $display("FIGURE merge_lost %s: %0d cycles%s", name, total, lost);
      end
      if (rate_floor > 0.0 && real'(elements) / real'(span) < rate_floor) begin
        $error("%s: rate %0.4f at a read latency of %0d, below %0.2f", name, real'(elements) / real'(span),
               rate_latency, rate_floor);
        errors++;
      end
    end
    if (got_q.size() > 1) begin
      $display("FIGURE merge_rate %s %0.3f (%0d elements, %0d skip tokens)", name,
               real'(got_q.size()) / real'(last_out - first_out + 1), got_q.size(), skip_tokens);
    end

    // Idle limits of the throughput and start gate sections
    if (gap_limit >= 0 || start_limit >= 0) begin
      $display("FIGURE merge_idle %s: longest gap %0d cycles, first element %0d cycles after the gate",
               name, longest_gap, first_out - gate_open);
    end
    if (skip_beats != 0) begin
      $error("%s: %0d skip tokens claimed a beat", name, skip_beats);
      errors++;
    end
    if (gap_limit >= 0 && longest_gap > longint'(gap_limit)) begin
      $error("%s: %0d cycles without output, limit %0d", name, longest_gap, gap_limit);
      errors++;
    end
    if (start_limit >= 0 && (gate_open < 0 || first_out - gate_open > longint'(start_limit))) begin
      $error("%s: first element %0d cycles after the start gate opened, limit %0d", name,
             first_out - gate_open, start_limit);
      errors++;
    end
    // With +reset_between the design is reset before the next descriptor,
    // which gets past a sorter that stays finished after a new start.
    repeat (200) @(negedge clk);
    if (reset_between) begin
      reset <= 1'b1;
      repeat (4) @(negedge clk);
      reset <= 1'b0;
      repeat (10) @(negedge clk);
    end
  endtask

  task automatic merge_fixed(input string name, input logic [31:0] a_addr, input longint count,
                             input longint run_len, input int key_range);
    longint starts [$];
    longint lens [$];
    for (longint first = 0; first < count; first += run_len) begin
      longint len;
      len = (count - first < run_len) ? count - first : run_len;
      fill_run(a_addr, first, len, key_range);
      starts.push_back(first);
      lens.push_back(len);
    end
    run_merge(name, KIND_MERGE, 1, a_addr, count, 32'h0, run_len, starts, lens);
  endtask

  task automatic merge_table(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                             input int runs, input int max_len, input int zero_pct, input int key_range,
                             input int empty_limit = 3);
    longint starts [$];
    longint lens [$];
    int empty_before [K];
    longint place;
    place = 3;
    for (int w = 0; w < K; w++) begin
      empty_before[w] = 0;
    end
    for (int n = 0; n < runs; n++) begin
      longint len;
      len = longint'(sequence_draws.range(1, max_len));
      if (sequence_draws.range(0, 99) < zero_pct) begin
        len = 0;
      end
      if (len == 0 && empty_before[n % K] == empty_limit) begin
        len = 1;
      end
      empty_before[n % K] = (len == 0) ? empty_before[n % K] + 1 : 0;
      fill_run(a_addr, place, len, key_range);
      mem_table[longint'(table_addr + 32'(n * 8))] = {32'(len), 32'(place)};
      starts.push_back(place);
      lens.push_back(len);
      place += len + longint'(sequence_draws.range(0, 5));
    end
    run_merge(name, KIND_MERGE, 0, a_addr, runs, table_addr, 0, starts, lens);
  endtask

  // Run table with the lengths given, -1 for a random length of 1 to max_len.
  // Runs lie apart by 0 to gap_max elements, and back to back at 0, as the
  // tile's writer writes them. A gap_max of -1 starts every run on a beat of
  // its own.
  task automatic merge_lengths(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                               input int lengths [$], input int max_len, input int key_range,
                               input int gap_max = 5, input longint first_place = 5);
    longint starts [$];
    longint lens [$];
    longint place;
    // Each table at a fixed latency draws from a seed of its own name, so that
    // +select runs and traces give exactly the table of the full run
    if (rate_latency >= 0) begin
      sequence_draws.restart(seed ^ name_seed(name));
    end
    place = first_place;
    for (int n = 0; n < lengths.size(); n++) begin
      longint len;
      len = (lengths[n] < 0) ? longint'(sequence_draws.range(1, max_len)) : longint'(lengths[n]);
      fill_run(a_addr, place, len, key_range);
      mem_table[longint'(table_addr + 32'(n * 8))] = {32'(len), 32'(place)};
      starts.push_back(place);
      lens.push_back(len);
      if (gap_max < 0) begin
        place = (place + len + 3) & ~longint'(3);
      end else begin
        place += len + longint'(sequence_draws.range(0, gap_max));
      end
    end
    run_merge(name, KIND_MERGE, 0, a_addr, lengths.size(), table_addr, 0, starts, lens);
  endtask

  // Empty runs on the ways listed, for the groups from first to last
  task automatic merge_empty(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                             input int groups, input int ways [$], input int first, input int last,
                             input int max_len);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      bit empty;
      empty = 1'b0;
      foreach (ways[i]) begin
        if (n % K == ways[i] && n / K >= first && n / K <= last) begin
          empty = 1'b1;
        end
      end
      lengths.push_back(empty ? 0 : -1);
    end
    merge_lengths(name, a_addr, table_addr, lengths, max_len, 3000);
  endtask

  // One heavy way with the run length given, every other way one element a group
  task automatic merge_skew(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                            input int heavy, input int groups, input int heavy_len);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back((n % K == heavy) ? heavy_len : 1);
    end
    merge_lengths(name, a_addr, table_addr, lengths, 1, 1 << 30);
  endtask

  // Groups empty on every way from first for count groups, runs of 1 to
  // max_len elements elsewhere
  task automatic merge_stretch(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                               input int groups, input int first, input int count, input int max_len);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back((n / K >= first && n / K < first + count) ? 0 : -1);
    end
    merge_lengths(name, a_addr, table_addr, lengths, max_len, 1 << 30);
  endtask

  // One way carrying every element, the other ways empty
  task automatic merge_alone(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                             input int way, input int groups, input int run_len);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back((n % K == way) ? run_len : 0);
    end
    merge_lengths(name, a_addr, table_addr, lengths, 1, 1 << 30);
  endtask

  // Runs of one length on every way
  task automatic merge_short(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                             input int groups, input int run_len, input int gap_max = 5,
                             input longint first_place = 5);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back(run_len);
    end
    merge_lengths(name, a_addr, table_addr, lengths, 1, 1 << 30, gap_max, first_place);
  endtask

  // One run a group, on way g mod k in group g
  task automatic merge_rotate(input string name, input logic [31:0] a_addr, input logic [31:0] table_addr,
                              input int groups, input int run_len);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back((n % K == (n / K) % K) ? run_len : 0);
    end
    merge_lengths(name, a_addr, table_addr, lengths, 1, 1 << 30);
  endtask

  // Slot and park at the end of the table and at groups without a run, at
  // 30 cycles. Each table starts one entry into its first beat, so that its
  // last beat holds three entries past the end, which the sweep marks as a
  // group with a run. Steps there find no entry.
  task automatic entry_cases();
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    min_latency  = 30;
    max_latency  = 30;
    rate_latency = 30;
    park_end_steps    = 0;
    slot_end_steps    = 0;
    empty_group_steps = 0;
    late_slot_entries = 0;
    late_park_entries = 0;
    merge_short("park at table end", 32'h01A0_0000, 32'h01A8_0008, 16, 1);
    merge_stretch("park by empty groups", 32'h01B0_0000, 32'h01B8_0008, 20, 6, 3, 1);
    // Group steps read the table above with no way's own step. A run of
    // eight on each reader's first way in group 0 hands the ways their own
    // steps there, so that the park is still taken next to empty groups.
    begin
      int lengths [$];
      for (int n = 0; n < 20 * K; n++) begin
        lengths.push_back((n / K >= 6 && n / K < 9) ? 0 : (n < K && n % SPLIT == 0) ? 8 : 1);
      end
      merge_lengths("park by empty groups after a long run", 32'h01B4_0000, 32'h01BC_0008, lengths, 1, 1 << 30);
    end
    merge_skew("slot at table end", 32'h01C0_0000, 32'h01C8_0008, 0, 16, 24);
    merge_skew("slot at table end on reader B", 32'h01C0_0000, 32'h01C8_0008, K - 1, 16, 24);

    // Runs of 5 on way 1 beside the heavy way 0, both taking the slot
    begin
      int lengths [$];
      for (int n = 0; n < 16 * K; n++) begin
        lengths.push_back((n % K == 0) ? 32 : (n % K == 1) ? 5 : 1);
      end
      foreach (slot_takes[w]) begin
        slot_takes[w] = 0;
      end
      merge_lengths("slot shared with runs of 5", 32'h01D0_0000, 32'h01D8_0008, lengths, 1, 1 << 30);
      $display("FIGURE merge_slot_takes slot shared with runs of 5: way 0 %0d, way 1 %0d, other ways %0d",
               slot_takes[0], slot_takes[1], slot_takes.sum() - slot_takes[0] - slot_takes[1]);
    end
    $display("FIGURE merge_entries park steps at the table end %0d, slot steps at the table end %0d, steps of a way owing an entry at a group without a run %0d, slot entries written on arrival %0d, park entries written on arrival %0d",
             park_end_steps, slot_end_steps, empty_group_steps, late_slot_entries, late_park_entries);
    // A run of selected tables need not reach these events
    if (select_case == "" && (park_end_steps == 0 || slot_end_steps == 0 || empty_group_steps == 0 ||
                              late_slot_entries == 0 || late_park_entries == 0)) begin
      $error("entry cases: a slot or park event was not reached");
      errors++;
    end
    rate_latency = -1;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // Tables of the design review of release 1.1, measured at fixed read
  // latencies. Only the tables that one element a cycle is claimed for
  // carry the bar.
  task automatic review_cases();
    int latencies [$] = '{10, 20, 30, 37, 40};
    int short_lengths [$] = '{1, 2, 3, 4, 8};
    int long_stretches [$] = '{64, 100};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      rate_floor   = (latencies[l] <= 37) ? rate_bar : -1.0;
      merge_alone($sformatf("alone way 0 at %0d", latencies[l]), 32'h0140_0000, 32'h0148_0000, 0, 16, 150);
      merge_alone($sformatf("alone way %0d at %0d", K - 1, latencies[l]), 32'h0140_0000, 32'h0148_0000, K - 1,
                  16, 150);
      add_pair($sformatf("add a nearly all at %0d", latencies[l]), 32'h0150_0000, 2400, 32'h0158_0000, 24);
      add_pair($sformatf("add b nearly all at %0d", latencies[l]), 32'h0150_0000, 24, 32'h0158_0000, 2400);
      rate_floor = -1.0;
      foreach (short_lengths[n]) begin
        merge_short($sformatf("runs of %0d at %0d", short_lengths[n], latencies[l]), 32'h0160_0000,
                    32'h0168_0000, 32, short_lengths[n]);
        merge_short($sformatf("runs of %0d back to back at %0d", short_lengths[n], latencies[l]), 32'h0160_0000,
                    32'h0168_0000, 32, short_lengths[n], 0);
      end
      rate_floor = (latencies[l] <= 30) ? rate_bar : -1.0;
      merge_rotate($sformatf("rotating run of 24 at %0d", latencies[l]), 32'h0170_0000, 32'h0178_0000, 48, 24);
      foreach (long_stretches[n]) begin
        merge_stretch($sformatf("empty %0d at start at %0d", long_stretches[n], latencies[l]), 32'h0190_0000,
                      32'h0198_0000, 16 + long_stretches[n], 0, long_stretches[n], 40);
        merge_stretch($sformatf("empty %0d in middle at %0d", long_stretches[n], latencies[l]), 32'h0180_0000,
                      32'h0188_0000, 16 + long_stretches[n], 6, long_stretches[n], 40);
      end
    end
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // Short runs as the tile testbench lays them: packed from element 0 as the
  // tile's writer writes a result, or each run on a beat of its own. The bar
  // is that of the tile testbench. Runs of one on their own beats are held
  // to the read port's bound of 0.8 elements a cycle less 1% at every
  // latency, because the bound does not depend on it.
  localparam real OWN_BEATS_BAR = 0.792;

  task automatic short_cases();
    int latencies [$] = '{10, 20, 30, 37};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      for (int length = 1; length <= 4; length++) begin
        rate_floor = (latencies[l] <= 30) ? 0.99 : 0.98;
        merge_short($sformatf("short %0d packed at %0d", length, latencies[l]), 32'h01E0_0000, 32'h01E8_0000,
                    32, length, 0, 0);
        rate_floor = (length == 1) ? OWN_BEATS_BAR : (latencies[l] <= 30) ? 0.99 : 0.98;
        merge_short($sformatf("short %0d own beats at %0d", length, latencies[l]), 32'h01E0_0000,
                    32'h01E8_0000, 32, length, -1, 0);
      end
    end
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // Run tables that start at each word of a beat, with empty runs on one
  // way, and short-run tables that cross a 4 KB page, under the random
  // stalls of the memory and the sorter
  task automatic layout_cases();
    for (int word = 0; word < 4; word++) begin
      merge_empty($sformatf("empty way 4 from word %0d", word), 32'h0190_0000, 32'h0198_0000 + 32'(8 * word), 5,
                  '{4}, 1, 3, 4);
      merge_empty($sformatf("empty way 3 first from word %0d", word), 32'h0190_0000, 32'h0198_0000 + 32'(8 * word),
                  6, '{3}, 0, 3, 4);
      merge_empty($sformatf("empty way 7 from word %0d", word), 32'h0190_0000, 32'h0198_0000 + 32'(8 * word), 8,
                  '{7}, 2, 5, 4);
      merge_short($sformatf("runs of 1 across a page from word %0d", word), 32'h0190_0000,
                  32'h0198_0C00 + 32'(8 * word), 32, 1, 0, 0);
      merge_short($sformatf("runs of 2 on own beats across a page from word %0d", word), 32'h0190_0000,
                  32'h0198_0F40 + 32'(8 * word), 32, 2, -1, 0);
    end
  endtask

  `include "review_group.svh"

  // Skewed tables and empty stretches at fixed read latencies, with the
  // memory, the arbiter and the sorter's output always ready
  task automatic rate_cases();
    int latencies [$] = '{10, 20, 25, 30, 33, 35, 37, 40, 45};
    int heavy_ways [$];
    int stretches [$] = '{3, 4, 8};
    heavy_ways = '{0, SPLIT / 2, SPLIT - 1, SPLIT, SPLIT + (K - SPLIT) / 2, K - 1};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      rate_floor   = (latencies[l] <= 37) ? rate_bar : -1.0;
      foreach (heavy_ways[h]) begin
        merge_skew($sformatf("skew way %0d at %0d", heavy_ways[h], latencies[l]), 32'h0100_0000, 32'h0108_0000,
                   heavy_ways[h], 16, 150);
      end
      merge_stretch($sformatf("no empty groups at %0d", latencies[l]), 32'h0110_0000, 32'h0118_0000,
                    16, 0, 0, 40);
      foreach (stretches[n]) begin
        merge_stretch($sformatf("empty %0d at start at %0d", stretches[n], latencies[l]), 32'h0120_0000,
                      32'h0128_0000, 16 + stretches[n], 0, stretches[n], 40);
        merge_stretch($sformatf("empty %0d in middle at %0d", stretches[n], latencies[l]), 32'h0130_0000,
                      32'h0138_0000, 16 + stretches[n], 6, stretches[n], 40);
      end
    end
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // Heavy runs of 24 to 39 elements, one element on every other way, with
  // the heavy way on each reader
  task automatic heavy_cases();
    int latencies [$] = '{20, 30, 37};
    int heavy_lengths [$] = '{24, 28, 32, 33, 36, 39};
    int heavy_ways [$];
    heavy_ways = '{0, SPLIT / 2, SPLIT - 1, SPLIT, SPLIT + (K - SPLIT) / 2, K - 1};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      rate_floor   = (latencies[l] <= 30) ? rate_bar : 0.98;
      foreach (heavy_lengths[n]) begin
        foreach (heavy_ways[h]) begin
          merge_skew($sformatf("heavy %0d way %0d at %0d", heavy_lengths[n], heavy_ways[h], latencies[l]),
                     32'h0190_0000, 32'h0198_0000, heavy_ways[h], 16, heavy_lengths[n]);
        end
      end
    end
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // One way carrying a run of R elements in every group and the others
  // empty, back to back, and heavy runs of 24 on way 6 at 20 cycles with one
  // element on every other way (+rate_set=alone)
  task automatic alone_cases();
    int latencies [$] = '{10, 20, 30, 37};
    int run_lengths [$] = '{12, 24, 40, 150};
    int heavy_ways [$] = '{3, 0, 5, 6, 9, 11};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      rate_floor   = (latencies[l] <= 30) ? rate_bar : 0.98;
      foreach (run_lengths[n]) begin
        foreach (heavy_ways[h]) begin
          int lengths [$];
          for (int r = 0; r < 16 * K; r++) begin
            lengths.push_back((r % K == heavy_ways[h]) ? run_lengths[n] : 0);
          end
          merge_lengths($sformatf("alone %0d way %0d at %0d", run_lengths[n], heavy_ways[h], latencies[l]),
                        32'h01A0_0000, 32'h01A8_0000, lengths, 1, 1 << 30, 0, 0);
        end
      end
    end
    min_latency  = 20;
    max_latency  = 20;
    rate_latency = 20;
    rate_floor   = rate_bar;
    merge_skew("alone skew 24 way 6 at 20", 32'h0190_0000, 32'h0198_0000, 6, 16, 24);
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // Heavy tables of 64 groups, where the heavy way's head start of about two
  // groups no longer hides its steady rate. Run alone (+rate_set=heavy_long).
  task automatic heavy_long_cases();
    int heavy_lengths [$] = '{24, 28, 32, 33};
    int heavy_ways [$];
    heavy_ways = '{0, K - 1};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    min_latency  = 30;
    max_latency  = 30;
    rate_latency = 30;
    rate_floor   = rate_bar;
    foreach (heavy_lengths[n]) begin
      foreach (heavy_ways[h]) begin
        merge_skew($sformatf("long heavy %0d way %0d at 30", heavy_lengths[n], heavy_ways[h]),
                   32'h0190_0000, 32'h0198_0000, heavy_ways[h], 64, heavy_lengths[n]);
      end
    end
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // ---------------------------------------------------------------------------
  // Long stretches behind a short head, and two stretches close together
  // ---------------------------------------------------------------------------
  // Groups listed as stretches (first group, count) are empty on every way.
  // The head groups hold runs of 1 to 4 elements, the others 1 to 40.
  task automatic stretch_table(input string name, input int head, input int groups, input int firsts [$],
                               input int counts [$]);
    int lengths [$];
    for (int n = 0; n < groups * K; n++) begin
      int group;
      bit empty;
      group = n / K;
      empty = 1'b0;
      foreach (firsts[i]) begin
        if (group >= firsts[i] && group < firsts[i] + counts[i]) begin
          empty = 1'b1;
        end
      end
      lengths.push_back(empty ? 0 : (group < head) ? 1 + n % 4 : -1);
    end
    merge_lengths(name, 32'h0210_0000, 32'h0218_0000, lengths, 40, 1 << 30);
  endtask

  task automatic stretch_cases();
    int latencies [$] = '{20, 30, 37};
    int long_stretches [$] = '{64, 100};
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      rate_floor   = (latencies[l] <= 30) ? rate_bar : 0.98;

      // One stretch behind a head of one or two short groups
      foreach (long_stretches[n]) begin
        for (int head = 1; head <= 2; head++) begin
          stretch_table($sformatf("head %0d short, empty %0d at %0d", head, long_stretches[n], latencies[l]),
                        head, head + long_stretches[n] + 14, '{head}, '{long_stretches[n]});
        end
      end

      // One stretch after 24 groups, with the sweep in steady state
      stretch_table($sformatf("empty 100 after 24 groups at %0d", latencies[l]), 0, 24 + 100 + 14, '{24},
                    '{100});

      // Two stretches a few groups apart
      stretch_table($sformatf("empty 16, 2 groups, empty 16 at %0d", latencies[l]), 0, 6 + 16 + 2 + 16 + 10,
                    '{6, 24}, '{16, 16});
      stretch_table($sformatf("empty 16, 3 groups, empty 64 at %0d", latencies[l]), 0, 6 + 16 + 3 + 64 + 10,
                    '{6, 25}, '{16, 64});
      stretch_table($sformatf("empty 64, 2 groups, empty 16 at %0d", latencies[l]), 0, 6 + 64 + 2 + 16 + 10,
                    '{6, 72}, '{64, 16});
      stretch_table($sformatf("empty 64, 4 groups, empty 64 at %0d", latencies[l]), 0, 6 + 64 + 4 + 64 + 10,
                    '{6, 74}, '{64, 64});
    end
    rate_latency = -1;
    rate_floor   = -1.0;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // ---------------------------------------------------------------------------
  // Ways without a run behind a way out of credit
  // ---------------------------------------------------------------------------
  // Each run's keys are its index in the table, and the runs lie back to
  // back from element 0. The tables hang if a way without a run left gets
  // neither a skip token nor its end while the sweep waits for a way whose
  // run has spent its credit.
  task automatic runless_table(input string name, input int lengths [$]);
    longint starts [$];
    longint lens [$];
    longint place;
    place = 0;
    foreach (lengths[n]) begin
      for (int i = 0; i < lengths[n]; i++) begin
        mem_table[longint'(32'h0240_0000 + 32'((place + i) * 8))] = {32'(n), 32'(i)};
      end
      mem_table[longint'(32'h0248_0000 + 32'(n * 8))] = {32'(lengths[n]), 32'(place)};
      starts.push_back(place);
      lens.push_back(lengths[n]);
      place += lengths[n];
    end
    run_merge(name, KIND_MERGE, 0, 32'h0240_0000, lengths.size(), 32'h0248_0000, 0, starts, lens);
  endtask

  // Two groups of the pattern, a run-less stretch, one group with a run of
  // 24 on the last way only, and a run-less tail of 22 groups. Head and
  // back groups hold runs of 1 to head_len on every way, and the last head
  // group runs of one, so that the sorter can pass it before the ways
  // without a run have read the pattern's groups.
  task automatic runless_shape(input string name, input int pattern [$], input int stretch, input int head,
                               input int back, input int head_len = 40);
    int lengths [$];
    sequence_draws.restart(seed ^ name_seed(name));
    for (int n = 0; n < head * K; n++) begin
      lengths.push_back((n / K == head - 1) ? 1 : int'(sequence_draws.range(1, head_len)));
    end
    for (int g = 0; g < 2; g++) begin
      foreach (pattern[w]) begin
        lengths.push_back(pattern[w]);
      end
    end
    for (int n = 0; n < stretch * K; n++) begin
      lengths.push_back(0);
    end
    for (int w = 0; w < K; w++) begin
      lengths.push_back((w == K - 1) ? 24 : 0);
    end
    for (int n = 0; n < 22 * K; n++) begin
      lengths.push_back(0);
    end
    for (int n = 0; n < back * K; n++) begin
      lengths.push_back(int'(sequence_draws.range(1, 40)));
    end
    runless_table(name, lengths);
  endtask

  // Random groups: run-less stretches of up to 24 groups, and runs of up to
  // 70 elements, which spend a way's credit within two groups, among ways
  // without a run
  task automatic runless_random(input string name, input int groups);
    int lengths [$];
    int g;
    sequence_draws.restart(seed ^ name_seed(name));
    g = 0;
    while (g < groups) begin
      int kind;
      kind = int'(sequence_draws.range(0, 99));
      if (kind < 15) begin
        int count;
        count = int'(sequence_draws.range(1, 24));
        for (int n = 0; n < count * K; n++) begin
          lengths.push_back(0);
        end
        g += count;
      end else begin
        int empty_pct;
        empty_pct = int'(sequence_draws.range(0, 90));
        for (int w = 0; w < K; w++) begin
          lengths.push_back((int'(sequence_draws.range(0, 99)) < empty_pct) ? 0 : int'(sequence_draws.range(1, 70)));
        end
        g++;
      end
    end
    runless_table(name, lengths);
  endtask

  task automatic runless_cases();
    int latencies [$] = '{10, 30};
    int pattern [$] = '{52, 0, 59, 0, 0, 47, 0, 57, 54, 0, 60, 34};
    int one_way [$] = '{52, 0, 59, 45, 41, 47, 38, 57, 54, 49, 60, 34};
    int stretches [$] = '{3, 20};
    foreach (skip_leads[i]) begin
      skip_leads[i] = 0;
    end
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      foreach (stretches[s]) begin
        int stretch;
        stretch = stretches[s];
        runless_shape($sformatf("runless five ways, %0d empty, at start at %0d", stretch, latencies[l]),
                      pattern, stretch, 0, 0);
        runless_shape($sformatf("runless way 1, %0d empty, at start at %0d", stretch, latencies[l]),
                      one_way, stretch, 0, 0);
        runless_shape($sformatf("runless five ways, %0d empty, in middle at %0d", stretch, latencies[l]),
                      pattern, stretch, 6, 6);
        runless_shape($sformatf("runless way 1, %0d empty, in middle at %0d", stretch, latencies[l]),
                      one_way, stretch, 6, 6);
        runless_shape($sformatf("runless five ways, %0d empty, after short runs at %0d", stretch, latencies[l]),
                      pattern, stretch, 6, 6, 4);
        runless_shape($sformatf("runless way 1, %0d empty, after short runs at %0d", stretch, latencies[l]),
                      one_way, stretch, 6, 6, 4);
      end
      for (int n = 0; n < 6; n++) begin
        runless_random($sformatf("runless random %0d at %0d", n, latencies[l]), 48);
      end
    end

    // A way out of credit in the first group ahead of more run-less groups
    // than the fold record can count, which then take ring positions
    begin
      int lengths [$];
      for (int w = 0; w < K; w++) begin
        lengths.push_back((w == K - 1) ? 70 : (w % 3 == 0) ? 20 : 0);
      end
      for (int n = 0; n < 2800 * K; n++) begin
        lengths.push_back(0);
      end
      for (int w = 0; w < K; w++) begin
        lengths.push_back((w % 2 == 0) ? 5 : 0);
      end
      runless_table("runless long stretch at 30", lengths);
    end

    // Random tables under random latency and stalls
    rate_latency = -1;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
    for (int n = 0; n < 6; n++) begin
      runless_random($sformatf("runless random %0d with stalls", n), 48);
    end
    $display("FIGURE merge_runless skip tokens by lead over sort_group: %0d at 0, %0d at 1, %0d at 2, %0d at 3, %0d other",
             skip_leads[0], skip_leads[1], skip_leads[2], skip_leads[3],
             skip_leads[4] + skip_leads[5] + skip_leads[6] + skip_leads[7]);
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // ---------------------------------------------------------------------------
  // Fold record at the end of a table, at desc_start and across a reset
  // ---------------------------------------------------------------------------
  // Lengths of a table of groups, empty on every way from first_empty to
  // last_empty, with extra run-less entries after the last full group
  function automatic void fold_lengths(output int lengths [$], input int groups, input int first_empty,
                                       input int last_empty, input int extra = 0);
    lengths.delete();
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back((n / K >= first_empty && n / K <= last_empty) ? 0 : -1);
    end
    for (int n = 0; n < extra; n++) begin
      lengths.push_back(0);
    end
  endfunction

  task automatic fold_table(input string name, input logic [31:0] table_addr, input int lengths [$]);
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    fold_steps[0]  = 0;
    fold_steps[1]  = 0;
    fold_skip_most = 0;
    fold_end_valid = 1'b0;
    merge_lengths(name, 32'h0200_0000, table_addr, lengths, 40, 1 << 30);
    $display("FIGURE merge_fold %s: %0d entries, largest skip %0d, fold steps A %0d B %0d, record at the end token %s position %0d skip %0d, sweep pointer %0d",
             name, lengths.size(), fold_skip_most, fold_steps[0], fold_steps[1],
             fold_end_valid ? string'("set") : string'("free"), fold_end_pos, fold_end_skip, fold_end_sweep);
  endtask

  // A reset of the readers while reader A owes sweep beats and reader B
  // owes table entries, then a table checked as any other
  task automatic fold_reset(input string name, input bit memory_too, input logic [31:0] table_addr);
    int lengths [$];
    longint place;
    longint t0;
    int owed_sweep;
    int queued_a;
    int queued_b;
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    fold_lengths(lengths, 40, 6, 39);
    place = 5;
    foreach (lengths[n]) begin
      longint len;
      len = (lengths[n] < 0) ? longint'(sequence_draws.range(1, 40)) : 0;
      fill_run(32'h0200_0000, place, len, 1 << 30);
      mem_table[longint'(table_addr + 32'(n * 8))] = {32'(len), 32'(place)};
      place += len + longint'(sequence_draws.range(0, 5));
    end

    @(negedge clk);
    desc <= '0;
    desc[DESC_KIND_LSB +: 2]     <= KIND_MERGE;
    desc[DESC_A_ADDR_LSB +: 32]  <= 32'h0200_0000;
    desc[DESC_A_COUNT_LSB +: 32] <= 32'(lengths.size());
    desc[DESC_B_ADDR_LSB +: 32]  <= table_addr;
    desc_start <= 1'b1;
    @(negedge clk);
    desc_start <= 1'b0;
    t0 = cycle;
    while (!(u_reader_a.g_sweep.owed != '0 && u_reader_b.other_count != '0) && cycle - t0 < 20000) begin
      @(negedge clk);
    end
    if (cycle - t0 >= 20000) begin
      $error("%s: reader A never owed sweep beats while reader B owed table entries", name);
      errors++;
      return;
    end
    owed_sweep = int'(u_reader_a.g_sweep.owed);
    queued_a   = int'(u_reader_a.other_count);
    queued_b   = int'(u_reader_b.other_count);

    memory_resets = memory_too;
    $display("FIGURE merge_fold_reset %s: reset at cycle %0d, %0d cycles into the table, A owed %0d sweep beats with %0d requests queued, B %0d queued, memory %s",
             name, cycle, cycle - t0, owed_sweep, queued_a, queued_b, memory_too ? string'("reset too") : string'("keeps its reads"));
    trace_on = (trace_case != "" && name_has(trace_case, name));
    reset <= 1'b1;
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);
    memory_resets = 1'b0;
    $display("FIGURE merge_fold_reset %s: %0d beats of ID 0 and %0d of ID 1 still to be answered after the reset",
             name, stale_beats[0], stale_beats[1]);
    repeat (8) @(negedge clk);

    fold_lengths(lengths, 16, 3, 10);
    fold_table({name, " after"}, table_addr + 32'h0000_4000, lengths);
  endtask

  task automatic fold_cases();
    int lengths [$];
    int second [$];
    int runs [$];
    int stretch_first [$];
    int runless [$];
    logic [31:0] place;
    place = 32'h0210_0000;
    fold_lengths(runs, 16, -1, -1);
    fold_lengths(stretch_first, 60, 0, 49);
    fold_lengths(runless, 106, 0, 105);

    // Stretch to the last group, the table ending at each word of a beat
    for (int word = 0; word < 4; word++) begin
      fold_lengths(lengths, 106, 6, 105);
      fold_table($sformatf("fold to the end from word %0d", word), place + 32'(8 * word), lengths);
      place += 32'h0001_0000;
    end

    // Table ending inside a partial run-less group
    for (int extra = 1; extra <= 4; extra++) begin
      fold_lengths(lengths, 106, 6, 105, extra);
      fold_table($sformatf("fold to a partial group of %0d", extra), place, lengths);
      place += 32'h0001_0000;
    end

    fold_table("fold run-less only", place, runless);
    place += 32'h0001_0000;
    fold_table("fold run-less only from word 2", place + 32'd16, runless);
    place += 32'h0001_0000;
    fold_lengths(lengths, 106, 6, 104);
    fold_table("fold ends one group early", place, lengths);
    place += 32'h0001_0000;

    // Back to back, with and without a record left by the first table
    fold_lengths(lengths, 106, 6, 105);
    fold_table("fold pair 1 stretch at end", place, lengths);
    fold_table("fold pair 1 then runs", place + 32'h8000, runs);
    place += 32'h0001_0000;
    fold_table("fold pair 2 stretch at end", place, lengths);
    fold_table("fold pair 2 then stretch first", place + 32'h8000, stretch_first);
    place += 32'h0001_0000;
    fold_table("fold pair 3 runs", place, runs);
    fold_table("fold pair 3 then stretch first", place + 32'h8000, stretch_first);
    place += 32'h0001_0000;
    fold_table("fold pair 4 run-less only", place, runless);
    fold_table("fold pair 4 then stretch first", place + 32'h8000, stretch_first);
    place += 32'h0001_0000;
    fold_lengths(second, 106, 6, 104);
    fold_table("fold pair 5 one group early", place, second);
    fold_table("fold pair 5 then runs", place + 32'h8000, runs);
    place += 32'h0001_0000;

    fold_reset("fold reset memory reset", 1'b1, place);
    $display("FIGURE merge_fold totals: %0d records set at desc_start", fold_stale_records);
  endtask

  // Run last, because beats of reads made before the reset hang the next
  // table and can end the run at the error limit
  task automatic fold_reset_kept();
    fold_reset("fold reset memory kept", 1'b0, 32'h0230_0000);
  endtask

  task automatic add_pair(input string name, input logic [31:0] a_addr, input longint a_count,
                          input logic [31:0] b_addr, input longint b_count);
    longint starts [$];
    longint lens [$];
    fill_run(a_addr, 0, a_count, 5000);
    fill_run(b_addr, 0, b_count, 5000);
    starts.push_back(0);
    lens.push_back(a_count);
    starts.push_back(0);
    lens.push_back(b_count);
    run_merge(name, KIND_ADD, 0, a_addr, a_count, b_addr, b_count, starts, lens);
  endtask

  // ---------------------------------------------------------------------------
  // One way holding the park and the slot
  // ---------------------------------------------------------------------------
  // Checked in every table. A way that holds the park while it owes only the
  // park's entry and has no run meets every other condition of a step into
  // the free slot in case A (after a run of its own) and case B (after an
  // empty entry). Such cycles are counted to show that the tables reach them.
  typedef struct {
    int     episodes;
    int     cycles;
    longint first_cycle;
    int     first_way;
  } holder_reach_t;

  holder_reach_t reach_a    [2];
  holder_reach_t reach_b    [2];
  holder_reach_t reach_slot [2];
  int            double_holds;
  int            owed_faults;
  int            runs_twice;
  int            holder_slot_steps;

  function automatic void reach_clear();
    for (int r = 0; r < 2; r++) begin
      reach_a[r]    = '{0, 0, -1, -1};
      reach_b[r]    = '{0, 0, -1, -1};
      reach_slot[r] = '{0, 0, -1, -1};
    end
  endfunction

  function automatic holder_reach_t reach_step(input holder_reach_t reach, input bit fresh, input int way,
                                               input longint now);
    holder_reach_t next;
    next = reach;
    next.cycles++;
    if (fresh) begin
      next.episodes++;
      if (next.first_cycle < 0) begin
        next.first_cycle = now;
        next.first_way   = way;
      end
    end
    return next;
  endfunction

  `define HOLDER_WATCH(R, INDEX, NAME, BASE) \
  always @(posedge clk) begin \
    static bit held_both  [K]; \
    static bit park_run   [K]; \
    static bit park_empty [K]; \
    static bit in_a       [K]; \
    static bit in_b       [K]; \
    static bit in_slot    [K]; \
    static bit written [longint]; \
    if (reset || desc_start) begin \
      written.delete(); \
      for (int j = 0; j < K; j++) begin \
        held_both[j]  = 1'b0; \
        park_run[j]   = 1'b0; \
        park_empty[j] = 1'b0; \
        in_a[j]       = 1'b0; \
        in_b[j]       = 1'b0; \
        in_slot[j]    = 1'b0; \
      end \
    end else begin \
      for (int j = 0; j < R.NW; j++) begin \
        bit holds_park; \
        bit holds_slot; \
        bit step_rest; \
        bit parked_only; \
        bit slot_only; \
        holds_park = (R.park_wait || R.park_full || R.park_due) && int'(R.park_way) == j; \
        holds_slot = (R.slot_wait || R.slot_full || R.slot_due) && int'(R.slot_way) == j; \
        \
        /* holders and entries owed */ \
        if (holds_park && holds_slot && !held_both[j]) begin \
          $error("reader %s: way %0d holds the park (wsfd %b%b%b%b) and the slot (wsfd %b%b%b%b) at cycle %0d, owes %0d, run %b", \
                 NAME, BASE + j, R.park_wait, R.park_sent, R.park_full, R.park_due, \
                 R.slot_wait, R.slot_sent, R.slot_full, R.slot_due, cycle, R.way_owed[j], R.way_has_run[j]); \
          errors++; \
          double_holds++; \
        end \
        held_both[j] = holds_park && holds_slot; \
        if (R.way_owed[j] > 3'(R.SLOT_DEPTH) || (R.way_owed[j] > 3'd2 && !holds_slot) || \
            (R.way_owed[j] == 3'd2 && !holds_park && !holds_slot)) begin \
          $error("reader %s: way %0d owes %0d entries at cycle %0d, park %b, slot %b", NAME, BASE + j, \
                 R.way_owed[j], cycle, holds_park, holds_slot); \
          errors++; \
          owed_faults++; \
        end \
        if (R.fire && R.slot_fire && int'(R.fire_way) == j && holds_park) begin \
          holder_slot_steps++; \
        end \
        \
        /* first entry of a way that holds the park */ \
        if (R.entry_valid && int'(R.entry_way) == j && holds_park && !R.park_arrive) begin \
          park_empty[j] = !R.entry_ahead && R.entry_length == 32'd0; \
          park_run[j]   = !park_empty[j]; \
        end \
        if (!holds_park) begin \
          park_run[j]   = 1'b0; \
          park_empty[j] = 1'b0; \
        end \
        \
        /* second step open but for the holder */ \
        step_rest   = R.mode_table && !R.way_done[j] && R.fetch_ok[j] && R.swept[j] && \
                      !R.way_table_end[j] && R.beats_spare && !R.in_pipe[j] && \
                      R.ring_any[R.way_ring[j][$clog2(SWEEP_RING)-1:0]]; \
        parked_only = !R.way_has_run[j] && R.way_owed[j] == 2'd1 && R.park_wait && R.park_sent && \
                      int'(R.park_way) == j && !R.slot_wait && !R.slot_full && !R.any_long && step_rest; \
        slot_only   = !R.way_has_run[j] && R.way_owed[j] == 2'd1 && R.slot_wait && R.slot_sent && \
                      int'(R.slot_way) == j && !R.park_wait && !R.park_full && step_rest; \
        if (parked_only && park_run[j]) begin \
          reach_a[INDEX] = reach_step(reach_a[INDEX], !in_a[j], BASE + j, cycle); \
        end \
        if (parked_only && park_empty[j]) begin \
          reach_b[INDEX] = reach_step(reach_b[INDEX], !in_b[j], BASE + j, cycle); \
        end \
        if (slot_only) begin \
          reach_slot[INDEX] = reach_step(reach_slot[INDEX], !in_slot[j], BASE + j, cycle); \
        end \
        in_a[j]    = parked_only && park_run[j]; \
        in_b[j]    = parked_only && park_empty[j]; \
        in_slot[j] = slot_only; \
      end \
      \
      /* runs written to a way, by word address */ \
      begin \
        longint written_at; \
        bit     write; \
        write = 1'b1; \
        if (R.entry_valid && !R.entry_ahead && R.entry_length != 32'd0) begin \
          written_at = longint'(R.entry_addr); \
        end else if (R.slot_apply) begin \
          written_at = longint'(R.slot_addr[R.slot_rd]); \
        end else if (R.park_apply) begin \
          written_at = longint'(R.park_addr); \
        end else begin \
          write = 1'b0; \
        end \
        if (write && R.mode_table) begin \
          if (written.exists(written_at)) begin \
            $error("reader %s: run at word %h written to a way a second time at cycle %0d", NAME, written_at, cycle); \
            errors++; \
            runs_twice++; \
          end \
          written[written_at] = 1'b1; \
        end \
      end \
    end \
  end

  `HOLDER_WATCH(u_reader_a, 0, "A", 0)
  `HOLDER_WATCH(u_reader_b, 1, "B", SPLIT)

  function automatic string reach_first(input holder_reach_t reach);
    return reach.first_cycle < 0 ? "none" : $sformatf("cycle %0d way %0d", reach.first_cycle, reach.first_way);
  endfunction

  function automatic void reach_show(input string name);
    $display("FIGURE merge_holders %s: case A %0d times in %0d cycles (first on A %s, on B %s), case B %0d times in %0d cycles (first on A %s, on B %s), slot then park %0d times",
             name, reach_a[0].episodes + reach_a[1].episodes, reach_a[0].cycles + reach_a[1].cycles,
             reach_first(reach_a[0]), reach_first(reach_a[1]),
             reach_b[0].episodes + reach_b[1].episodes, reach_b[0].cycles + reach_b[1].cycles,
             reach_first(reach_b[0]), reach_first(reach_b[1]),
             reach_slot[0].episodes + reach_slot[1].episodes);
  endfunction

  // Holder flags of the traced way
  always @(posedge clk) begin
    if (trace_on) begin
      if (trace_way < SPLIT) begin
        $display("HOLD %0d way %0d run=%b owed=%0d | park wsfd=%b%b%b%b w%0d | slot wsfd=%b%b%b%b w%0d | long=%b step=%b fire=%b/%0d slot_fire=%b park_fire=%b entry=%b/%0d len=%0d",
                 cycle, trace_way, u_reader_a.way_has_run[trace_way], u_reader_a.way_owed[trace_way],
                 u_reader_a.park_wait, u_reader_a.park_sent, u_reader_a.park_full, u_reader_a.park_due,
                 u_reader_a.park_way, u_reader_a.slot_wait, u_reader_a.slot_sent, u_reader_a.slot_full,
                 u_reader_a.slot_due, u_reader_a.slot_way, u_reader_a.any_long, u_reader_a.step_ok[trace_way],
                 u_reader_a.fire, u_reader_a.fire_way, u_reader_a.slot_fire, u_reader_a.park_fire,
                 u_reader_a.entry_valid, u_reader_a.entry_way, u_reader_a.entry_length);
      end else begin
        $display("HOLD %0d way %0d run=%b owed=%0d | park wsfd=%b%b%b%b w%0d | slot wsfd=%b%b%b%b w%0d | long=%b step=%b fire=%b/%0d slot_fire=%b park_fire=%b entry=%b/%0d len=%0d",
                 cycle, trace_way, u_reader_b.way_has_run[trace_way - SPLIT], u_reader_b.way_owed[trace_way - SPLIT],
                 u_reader_b.park_wait, u_reader_b.park_sent, u_reader_b.park_full, u_reader_b.park_due,
                 u_reader_b.park_way, u_reader_b.slot_wait, u_reader_b.slot_sent, u_reader_b.slot_full,
                 u_reader_b.slot_due, u_reader_b.slot_way, u_reader_b.any_long, u_reader_b.step_ok[trace_way - SPLIT],
                 u_reader_b.fire, u_reader_b.fire_way, u_reader_b.slot_fire, u_reader_b.park_fire,
                 u_reader_b.entry_valid, u_reader_b.entry_way, u_reader_b.entry_length);
      end
    end
  end

  // Runs of one element on every way, with empty runs on one way of each
  // reader or at random, so that a way's first entry is empty in case B
  int holder_a_total;
  int holder_b_total;
  int holder_slot_total;

  task automatic holder_table(input string name, input int lengths [$]);
    reach_clear();
    merge_lengths(name, 32'h01F0_0000, 32'h01F8_0000, lengths, 1, 1 << 30);
    reach_show(name);
    holder_a_total    += reach_a[0].episodes + reach_a[1].episodes;
    holder_b_total    += reach_b[0].episodes + reach_b[1].episodes;
    holder_slot_total += reach_slot[0].episodes + reach_slot[1].episodes;
  endtask

  task automatic holder_cases();
    int latencies [$] = '{20, 30, 37};
    ar_ready_pct      = 100;
    r_pct             = 100;
    out_pct           = 100;
    holder_a_total    = 0;
    holder_b_total    = 0;
    holder_slot_total = 0;
    double_holds      = 0;
    owed_faults       = 0;
    runs_twice        = 0;
    holder_slot_steps = 0;

    foreach (latencies[l]) begin
      min_latency  = latencies[l];
      max_latency  = latencies[l];
      rate_latency = latencies[l];
      for (int w = 0; w < SPLIT; w++) begin
        for (int period = 2; period <= 3; period++) begin
          int lengths [$];
          for (int n = 0; n < 24 * K; n++) begin
            lengths.push_back(((n % K == w || n % K == SPLIT + w) && (n / K) % period == 1) ? 0 : 1);
          end
          holder_table($sformatf("holders way %0d empty 1 in %0d at %0d", w, period, latencies[l]), lengths);
        end
      end
      for (int percent = 10; percent <= 40; percent += 10) begin
        int lengths [$];
        for (int n = 0; n < 24 * K; n++) begin
          lengths.push_back((sequence_draws.range(0, 99) < percent) ? 0 : 1);
        end
        holder_table($sformatf("holders %0d%% empty at %0d", percent, latencies[l]), lengths);
      end
    end

    $display("FIGURE merge_holders totals: case A %0d, case B %0d, slot then park %0d, slot steps of a way holding the park %0d, ways holding both %0d, owed faults %0d, runs written twice %0d",
             holder_a_total, holder_b_total, holder_slot_total, holder_slot_steps, double_holds, owed_faults,
             runs_twice);
    // A way reads no empty entry, so case B must not be reached at all
    if (holder_a_total == 0 || holder_b_total != 0 || holder_slot_total == 0) begin
      $error("holder cases: case A or slot then park was not reached, or case B was");
      errors++;
    end
    rate_latency = -1;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  `include "review_answers.svh"

  initial begin
    #(20_000_000);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    reset_between = $test$plusargs("reset_between");
    rate_only     = $test$plusargs("rate_only");
    void'($value$plusargs("trace=%s", trace_case));
    void'($value$plusargs("trace_way=%d", trace_way));
    void'($value$plusargs("rate_set=%s", rate_set));
    void'($value$plusargs("select=%s", select_case));
    repeat (6) @(negedge clk);
    reset <= 1'b0;
    repeat (10) @(negedge clk);

    if (rate_set == "" || rate_set == "rate") rate_cases();
    if (rate_set == "" || rate_set == "heavy") heavy_cases();
    if (rate_set == "" || rate_set == "review") review_cases();
    if (rate_set == "" || rate_set == "stretches") stretch_cases();
    if (rate_set == "" || rate_set == "runless") runless_cases();
    if (rate_set == "entries") entry_cases();
    if (rate_set == "heavy_long") heavy_long_cases();
    if (rate_set == "alone") alone_cases();
    if (rate_set == "review_group") review_group_cases();
    if (rate_set == "holders") holder_cases();
    if (rate_set == "short") short_cases();
    if (rate_set == "layouts") layout_cases();
    if (rate_set == "answers_group") answers_group();
    if (rate_set == "answers_heavy") answers_heavy();
    if (rate_set == "folds") begin
      fold_cases();
      fold_reset_kept();
    end
    if (rate_only) begin
      random_report();
      $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
      $finish;
    end

    merge_empty("empty 4 middle", 32'h0040_0000, 32'h0041_0000, 10, '{3}, 3, 6, 20);
    merge_empty("empty 5 middle", 32'h0042_0000, 32'h0043_0000, 10, '{7}, 2, 6, 20);
    merge_empty("empty 8 middle", 32'h0044_0000, 32'h0045_0000, 12, '{0}, 2, 9, 20);
    merge_empty("empty 9 middle", 32'h0046_0000, 32'h0047_0000, 14, '{11}, 2, 10, 20);
    merge_empty("empty 4 first", 32'h0048_0000, 32'h0049_0000, 8, '{5}, 0, 3, 20);
    merge_empty("empty 5 last", 32'h004A_0000, 32'h004B_0000, 9, '{8}, 3, 7, 20);
    merge_empty("empty 6 two ways", 32'h004C_0000, 32'h004D_0000, 10, '{2, 9}, 2, 7, 20);
    merge_empty("empty 4 short runs", 32'h004E_0000, 32'h004F_0000, 12, '{1, 6}, 3, 7, 2);
    merge_empty("empty 20 every way", 32'h0050_0000, 32'h0051_0000, 24, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10},
                2, 21, 20);
    merge_empty("empty 3 to 9 all ways", 32'h0052_0000, 32'h0053_0000, 11,
                '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 3, 9, 20);
    merge_table("table empty uncapped", 32'h0054_0000, 32'h0055_0000, 240, 30, 70, 3000, 1000);
    merge_table("table empty short", 32'h0056_0000, 32'h0057_0000, 300, 3, 60, 300, 1000);

    entry_cases();
    holder_cases();
    fold_cases();
    merge_fixed("fixed 1", 32'h0010_0008, 200, 1, 50);
    merge_fixed("fixed 7", 32'h0011_0FF0, 500, 7, 2000);
    merge_fixed("fixed 64", 32'h0012_0000, 2100, 64, 100000);
    merge_fixed("fixed 300", 32'h0013_0008, 3000, 300, 100000);
    merge_fixed("fixed 150", 32'h0014_0018, 5000, 150, 1000);
    merge_table("table", 32'h0020_0000, 32'h0021_0008, 60, 100, 15, 3000);
    merge_table("table mostly empty", 32'h0022_0008, 32'h0023_0000, 90, 150, 60, 3000);
    merge_table("table short", 32'h0024_0000, 32'h0025_0018, 200, 6, 20, 300);
    begin
      int no_runs [$];
      merge_lengths("table of no runs", 32'h0026_0000, 32'h0027_0008, no_runs, 1, 300);
      for (int n = 0; n < 3 * K + 5; n++) begin
        no_runs.push_back(0);
      end
      merge_lengths("table of empty runs only", 32'h0026_0000, 32'h0027_0008, no_runs, 1, 300);
    end
    max_latency  = 40;
    ar_ready_pct = 100;
    r_pct        = 100;
    out_pct      = 100;
    merge_fixed("rate fixed 16", 32'h0030_0000, 8192, 16, 1 << 30);
    merge_fixed("rate fixed 200", 32'h0031_0000, 16000, 200, 1 << 30);
    merge_table("rate table", 32'h0032_0000, 32'h0033_0000, 64, 150, 0, 1 << 30);
    merge_empty("rate empty 8 one way", 32'h0060_0000, 32'h0068_0000, 14, '{4}, 3, 10, 150);
    merge_empty("rate empty 6 two ways", 32'h0070_0000, 32'h0078_0000, 12, '{2, 9}, 3, 8, 150);
    merge_empty("rate empty 2 one way", 32'h0080_0000, 32'h0088_0000, 12, '{7}, 4, 5, 150);

    // Design review cases C1 to C4, with the memory at its longest latency
    // and the limits of release 1.0, one table read for each group of a
    // stretch empty on every way and four at the start
    begin
      int every_way [$];
      int other_ways [$];
      int table_read;
      for (int w = 0; w < K; w++) begin
        every_way.push_back(w);
        if (w != 0) begin
          other_ways.push_back(w);
        end
      end
      min_latency = max_latency;
      table_read  = max_latency + 14;
      gap_limit   = 3 * table_read;
      merge_empty("C1 empty 11 to 13 every way", 32'h0090_0000, 32'h0098_0000, 15, every_way, 11, 13, 20);
      gap_limit   = 12 * table_read;
      merge_empty("C1 empty 11 to 22 every way", 32'h00A0_0000, 32'h00A8_0000, 24, every_way, 11, 22, 20);
      gap_limit   = -1;
      start_limit = 4 * table_read;
      merge_empty("C4 empty 0 to 3 every way", 32'h00B0_0000, 32'h00B8_0000, 8, every_way, 0, 3, 20);
      start_limit = -1;
      min_latency = 37;
      max_latency = 37;
      merge_empty("C3 skips in flight at 37", 32'h00C0_0000, 32'h00C8_0000, 16, other_ways, 0, 15, 150);
      begin
        int lengths [$];
        for (int n = 0; n < 16 * K; n++) begin
          lengths.push_back((n % K == 0) ? 150 : 1);
        end
        merge_lengths("C3 control without skips at 37", 32'h00D0_0000, 32'h00D8_0000, lengths, 150, 3000);
      end
      min_latency = 2;
      max_latency = 40;
    end
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
    add_pair("add short", 32'h0001_0008, 60, 32'h0002_0FF0, 50);
    add_pair("add empty b", 32'h0001_0008, 40, 32'h0002_0FF0, 0);
    add_pair("add long", 32'h0001_0008, 300, 32'h0002_0FF0, 211);
    fold_reset_kept();

    $display("FIGURE merge_queue reader A: at most %0d of %0d entries, %0d data beats owed ahead; reader B: at most %0d of %0d entries, %0d data beats owed ahead",
             queue_most[0], u_reader_a.OTHERS, owed_most[0], queue_most[1], u_reader_b.OTHERS, owed_most[1]);
    $display("FIGURE merge_credits_short %0d credits below 64 at end tokens, summed over every descriptor", credits_short);
    random_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
