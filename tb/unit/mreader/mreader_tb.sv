// ============================================================================
// mreader_tb.sv
// Unit testbench for both readers and the read arbiter
// ============================================================================

`timescale 1ns/1ps

module mreader_tb;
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


  // One stream a drawing process
  random_stream sequence_draws  = open_stream(0);
  random_stream memory_draws    = open_stream(1);
  random_stream generator_draws = open_stream(2);
  random_stream loader_draws    = open_stream(3);
  int max_latency   = 40;
  int ar_ready_pct  = 70;
  int r_pct         = 80;
  int ready_pct     = 85;
  int consume_pct   = 90;
  int errors        = 0;
  longint cycle     = 0;

  // ---------------------------------------------------------------------------
  // Design under test: both readers and the arbiter, wired as at the top
  // ---------------------------------------------------------------------------
  logic [DESC_BITS-1:0]   desc = '0;
  logic                   desc_start = 1'b0;
  logic [7:0]             mem_base_hi = 8'h00;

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

  logic         rda_out_valid, rdb_out_valid;
  logic         rda_out_ready = 1'b0;
  logic         rdb_out_ready = 1'b0;
  logic [63:0]  rda_out_elem, rdb_out_elem;
  logic         rda_out_last, rdb_out_last;
  logic         rewind = 1'b0;
  logic [31:0]  rewind_index = '0;

  logic         rda_ld_valid, rdb_ld_valid;
  logic         rda_ld_ready = 1'b0;
  logic         rdb_ld_ready = 1'b0;
  logic [63:0]  rda_ld_elem, rdb_ld_elem;
  logic [4:0]   rda_ld_way, rdb_ld_way;
  logic [2:0]   rda_ld_group, rdb_ld_group;
  logic         rda_ld_last, rdb_ld_last, rda_ld_end, rdb_ld_end, rda_ld_skip, rdb_ld_skip;
  logic         rda_side_valid, rdb_side_valid;
  logic [WAY_BITS-1:0]   rda_side_way, rdb_side_way;
  logic [GROUP_BITS-1:0] rda_side_group, rdb_side_group;
  logic [K-1:0] win_release = '0;
  logic [2:0]   sort_group = '0;
  logic         rda_error, rdb_error;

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

  logic [SWEEP_RING-1:0][SORTER_WAYS-1:0] sweep_own;
  logic [SWEEP_RING-1:0]       sweep_ring;
  logic [SWEEP_RING-1:0]       sweep_short;
  logic [$clog2(SWEEP_RING):0] sweep_wr;
  logic                       sweep_done;
  logic                       fold_valid, fold_held_b;
  logic [$clog2(SWEEP_RING):0] fold_pos;
  logic [15:0]                fold_skip;
  logic [SWEEP_DEPTH-1:0]      sweep_room_b;

  mreader #(.READER(0)) u_reader_a (
    .clk(clk), .reset(reset), .scan_en(1'b0), .desc(desc), .desc_start(desc_start),
    .mem_base_hi(mem_base_hi),
    .ar_valid(rda_ar_valid), .ar_ready(rda_ar_ready), .ar_addr(rda_ar_addr), .ar_len(rda_ar_len),
    .r_valid(rda_r_valid), .r_data(rda_r_data), .r_last(rda_r_last), .r_resp(rda_r_resp),
    .out_valid(rda_out_valid), .out_ready(rda_out_ready), .out_elem(rda_out_elem), .out_last(rda_out_last),
    .rewind(rewind), .rewind_index(rewind_index),
    .ld_valid(rda_ld_valid), .ld_ready(rda_ld_ready), .ld_elem(rda_ld_elem), .ld_way(rda_ld_way),
    .ld_group(rda_ld_group), .ld_last(rda_ld_last), .ld_end(rda_ld_end), .ld_skip(rda_ld_skip),
    .side_valid(rda_side_valid), .side_way(rda_side_way), .side_group(rda_side_group),
    .win_release(win_release), .sort_group(sort_group),
    .sweep_ring_out(sweep_ring), .sweep_short_out(sweep_short), .sweep_own_out(sweep_own),
    .sweep_wr_out(sweep_wr), .sweep_done_out(sweep_done), .sweep_room_out(),
    .sweep_ring_in('0), .sweep_short_in('0), .sweep_own_in('0), .sweep_wr_in('0), .sweep_done_in(1'b0), .sweep_room_in(sweep_room_b),
   
    .fold_valid_out(fold_valid), .fold_pos_out(fold_pos), .fold_skip_out(fold_skip), .fold_held_out(),
    .fold_valid_in(1'b0), .fold_pos_in('0), .fold_skip_in('0), .fold_held_in(fold_held_b),
    .rd_error(rda_error)
  );

  mreader #(.READER(1)) u_reader_b (
    .clk(clk), .reset(reset), .scan_en(1'b0), .desc(desc), .desc_start(desc_start),
    .mem_base_hi(mem_base_hi),
    .ar_valid(rdb_ar_valid), .ar_ready(rdb_ar_ready), .ar_addr(rdb_ar_addr), .ar_len(rdb_ar_len),
    .r_valid(rdb_r_valid), .r_data(rdb_r_data), .r_last(rdb_r_last), .r_resp(rdb_r_resp),
    .out_valid(rdb_out_valid), .out_ready(rdb_out_ready), .out_elem(rdb_out_elem), .out_last(rdb_out_last),
    .rewind(1'b0), .rewind_index(32'd0),
    .ld_valid(rdb_ld_valid), .ld_ready(rdb_ld_ready), .ld_elem(rdb_ld_elem), .ld_way(rdb_ld_way),
    .ld_group(rdb_ld_group), .ld_last(rdb_ld_last), .ld_end(rdb_ld_end), .ld_skip(rdb_ld_skip),
    .side_valid(rdb_side_valid), .side_way(rdb_side_way), .side_group(rdb_side_group),
    .win_release(win_release), .sort_group(sort_group),
    .sweep_ring_out(), .sweep_short_out(), .sweep_own_out(),
    .sweep_wr_out(), .sweep_done_out(), .sweep_room_out(sweep_room_b),
    .sweep_ring_in(sweep_ring), .sweep_short_in(sweep_short), .sweep_own_in(sweep_own), .sweep_wr_in(sweep_wr), .sweep_done_in(sweep_done), .sweep_room_in('1),
   
    .fold_valid_out(), .fold_pos_out(), .fold_skip_out(), .fold_held_out(fold_held_b),
    .fold_valid_in(fold_valid), .fold_pos_in(fold_pos), .fold_skip_in(fold_skip), .fold_held_in(1'b0),
    .rd_error(rdb_error)
  );

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------
  logic [63:0] mem_table [longint];
  bit          bad_beat  [longint];

  function automatic logic [63:0] mem_word(input longint addr);
    logic [63:0] x;
    if (mem_table.exists(addr)) begin
      return mem_table[addr];
    end
    x = 64'(addr) * 64'h9E3779B97F4A7C15;
    return x ^ (x >> 29) ^ 64'h5555;
  endfunction

  function automatic longint elem_addr(input logic [31:0] base, input longint index);
    logic [31:0] low;
    low = base + 32'(index * 8);
    return {24'd0, mem_base_hi, low};
  endfunction

  // ---------------------------------------------------------------------------
  // Memory model: random acceptance and latency, IDs interleaved per beat
  // ---------------------------------------------------------------------------
  longint req_addr  [2][$];
  int     req_beats [2][$];
  longint req_due   [2][$];
  int     req_sent  [2];
  int     ar_count;
  int     beat_total;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      req_sent[0] = 0;
      req_sent[1] = 0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        longint a;
        int id;
        a  = longint'(m_axi_araddr);
        id = int'(m_axi_arid);
        ar_count++;
        if (a[4:0] != 0) begin
          $error("read address %h not beat aligned", a);
          errors++;
        end
        if (m_axi_arlen > 8'd15) begin
          $error("read burst of %0d beats", m_axi_arlen + 1);
          errors++;
        end
        if ((a & 'hFFF) + (longint'(m_axi_arlen) + 1) * 32 > 4096) begin
          $error("read burst at %h, %0d beats, crosses 4 KiB", a, m_axi_arlen + 1);
          errors++;
        end
        if (id > 1) begin
          $error("read ID %0d", id);
          errors++;
        end else begin
          req_addr[id].push_back(a);
          req_beats[id].push_back(int'(m_axi_arlen) + 1);
          req_due[id].push_back(cycle + 2 + longint'(memory_draws.range(0, max_latency - 2)));
        end
      end
      m_axi_arready <= (memory_draws.range(0, 99) < ar_ready_pct);

      if (m_axi_rvalid && !m_axi_rready) begin
        $error("read data refused");
        errors++;
      end
      m_axi_rvalid <= 1'b0;
      if (memory_draws.range(0, 99) < r_pct) begin
        int choice;
        bit ready0;
        bit ready1;
        ready0 = req_addr[0].size() > 0 && req_due[0][0] <= cycle;
        ready1 = req_addr[1].size() > 0 && req_due[1][0] <= cycle;
        choice = -1;
        if (ready0 && ready1) begin
          choice = int'(memory_draws.range(0, 1));
        end else if (ready0) begin
          choice = 0;
        end else if (ready1) begin
          choice = 1;
        end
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
          m_axi_rresp  <= bad_beat.exists(beat) ? 2'b10 : 2'b00;
          m_axi_rlast  <= (req_sent[choice] == req_beats[choice][0] - 1);
          beat_total++;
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
  // Generator stand-in: takes both streams, rewinds reader A
  // ---------------------------------------------------------------------------
  logic [31:0] a_base, b_base;
  longint      a_count, b_count, a_stop, b_stop;
  longint      a_index, b_index;
  int          rewinds_left;
  int          rewinds_done;
  bit          multiply_mode = 0;

  always @(posedge clk) begin
    if (reset) begin
      rda_out_ready <= 1'b0;
      rdb_out_ready <= 1'b0;
      rewind        <= 1'b0;
    end else begin
      int unsigned rewind_pick;
      int unsigned a_pick;
      int unsigned b_pick;
      rewind_pick = generator_draws.range(0, 99);
      a_pick      = generator_draws.range(0, 99);
      b_pick      = generator_draws.range(0, 99);
      if (rda_out_valid && rda_out_ready) begin
        if (!multiply_mode || a_index >= a_stop) begin
          $error("reader A element beyond the stream");
          errors++;
        end else begin
          logic [63:0] want;
          want = mem_word(elem_addr(a_base, a_index));
          if (rda_out_elem !== want || rda_out_last !== (a_index == a_count - 1)) begin
            $error("reader A element %0d: %h last %b, expected %h last %b", a_index, rda_out_elem,
                   rda_out_last, want, a_index == a_count - 1);
            errors++;
          end
          a_index++;
        end
      end
      if (rdb_out_valid && rdb_out_ready) begin
        if (!multiply_mode || b_index >= b_stop) begin
          $error("reader B element beyond the stream");
          errors++;
        end else begin
          logic [63:0] want;
          want = mem_word(elem_addr(b_base, b_index));
          if (rdb_out_elem !== want || rdb_out_last !== (b_index == b_count - 1)) begin
            $error("reader B element %0d: %h, expected %h", b_index, rdb_out_elem, want);
            errors++;
          end
          b_index++;
        end
      end

      rewind <= 1'b0;
      if (multiply_mode && rewinds_left > 0 && a_index > 0 && a_index < a_stop &&
          rewind_pick < 3) begin
        longint back;
        back = longint'(generator_draws.range(0, 40));
        if (back > a_index) begin
          back = a_index;
        end
        a_index = a_index - back;
        rewind        <= 1'b1;
        rewind_index  <= 32'(a_index);
        rda_out_ready <= 1'b0;
        rewinds_left--;
        rewinds_done++;
      end else begin
        rda_out_ready <= multiply_mode && a_index < a_stop && (a_pick < ready_pct);
      end
      rdb_out_ready <= multiply_mode && b_index < b_stop && (b_pick < ready_pct);
    end
  end

  // ---------------------------------------------------------------------------
  // Sorter stand-in: run windows, credits, group order
  // ---------------------------------------------------------------------------
  localparam int WINDOW_ROOM = 256;
  logic [68:0] window [K][WINDOW_ROOM];
  int          window_head [K];
  int          window_size [K];
  // Tokens seen and expected are kept in flat queues tagged with their way,
  // and the windows are circular buffers. The simulator lost entries of
  // arrays of queues, so emul odd saw 1 of 131 elements on way 0 and add
  // long ran out of credits with every window empty.
  logic [72:0] seen     [$];
  logic [72:0] expect_q [$];
  bit          ended_a;
  bit          ended_b;
  bit          group_done [K];
  bit          way_ended  [K];
  bit          way_follows [K];
  logic [2:0]  way_floor  [K];
  bit          loader_mode = 0;
  bit          pair_mode = 0;
  bit          strict = 1;
  int          max_window;
  longint      tokens;
  longint      skips;
  int          way_ends;

  function automatic int window_elements(input int way);
    int count;
    count = 0;
    for (int i = 0; i < window_size[way]; i++) begin
      if (!window[way][(window_head[way] + i) % WINDOW_ROOM][68]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic push_window(input logic [4:0] way, input logic [68:0] entry);
    if (window_size[way] == WINDOW_ROOM) begin
      $error("way %0d window room exceeded", way);
      errors++;
      return;
    end
    window[way][(window_head[way] + window_size[way]) % WINDOW_ROOM] = entry;
    window_size[way]++;
  endtask

  function automatic logic [68:0] window_front(input int way);
    return window[way][window_head[way]];
  endfunction

  task automatic pop_window(input int way);
    window_head[way] = (window_head[way] + 1) % WINDOW_ROOM;
    window_size[way]--;
  endtask

  task automatic take_token(input bit from_b, input logic [63:0] elem, input logic [4:0] way,
                            input logic [2:0] group, input bit last, input bit stop, input bit skip);
    bit done_flag;
    logic [2:0] ahead;
    done_flag = from_b ? ended_b : ended_a;
    if (!loader_mode) begin
      $error("loader token outside MERGE, ADD or EMUL");
      errors++;
      return;
    end
    if (done_flag) begin
      $error("reader %s token after its end", from_b ? "B" : "A");
      errors++;
      return;
    end
    if ((!from_b && way >= SPLIT) || (from_b && (way < SPLIT || way >= K))) begin
      if (!stop || last) begin
        $error("reader %s sent way %0d", from_b ? "B" : "A", way);
        errors++;
        return;
      end
    end
    // A skip token waits in the window until its group is emitted
    if (stop && skip) begin
      ahead = group - sort_group;
      if (!last || ahead > 3 || way_ended[way]) begin
        $error("way %0d skip token for group %0d while the sorter is at %0d", way, group, sort_group);
        errors++;
      end
      push_window(way, {1'b1, last, group, elem});
      way_follows[way] = 0;
      skips++;
      return;
    end
    if (stop && last) begin
      way_ended[way] = 1;
      way_ends++;
      return;
    end
    if (stop) begin
      if (from_b) begin
        ended_b = 1;
      end else begin
        ended_a = 1;
      end
      return;
    end
    if (way_ended[way]) begin
      $error("way %0d element after its end", way);
      errors++;
    end
    // Five groups ahead for a run right after the way's last element
    ahead = group - sort_group;
    if (ahead > 5 || (ahead > 3 && !(way_follows[way] && 3'(group - way_floor[way]) <= 3'd1))) begin
      $error("way %0d group %0d while the sorter is at %0d", way, group, sort_group);
      errors++;
    end
    way_follows[way] = 1;
    way_floor[way]   = group;
    push_window(way, {1'b0, last, group, elem});
    seen.push_back({way, last, group, elem});
    tokens++;
    if (window_elements(way) > max_window) begin
      max_window = window_elements(way);
    end
    if (window_elements(way) > WINDOW_DEPTH) begin
      $error("way %0d window overflow", way);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    win_release <= '0;
    if (reset) begin
      rda_ld_ready <= 1'b0;
      rdb_ld_ready <= 1'b0;
    end else begin
      int unsigned consume_pick;
      consume_pick = loader_draws.range(0, 99);
      if (rda_ld_valid && rda_ld_ready) begin
        take_token(1'b0, rda_ld_elem, rda_ld_way, rda_ld_group, rda_ld_last, rda_ld_end, rda_ld_skip);
      end
      if (rdb_ld_valid && rdb_ld_ready) begin
        take_token(1'b1, rdb_ld_elem, rdb_ld_way, rdb_ld_group, rdb_ld_last, rdb_ld_end, rdb_ld_skip);
      end
      if (rda_side_valid && rda_ld_ready) begin
        take_token(1'b0, '0, rda_side_way, rda_side_group, 1'b1, 1'b1, 1'b1);
      end
      if (rdb_side_valid && rdb_ld_ready) begin
        take_token(1'b1, '0, rdb_side_way, rdb_side_group, 1'b1, 1'b1, 1'b1);
      end

      // Take one element a cycle, only once every way's head is known
      if (desc_start) begin
        sort_group <= 3'd0;
      end else if (loader_mode && consume_pick < consume_pct) begin
        bit known;
        int heads [$];
        heads.delete();
        known = 1;
        for (int w = 0; w < K; w++) begin
          bit owner_ended;
          owner_ended = (w < SPLIT) ? ended_a : ended_b;
          if (window_size[w] > 0 && window_front(w)[68] && window_front(w)[66:64] == sort_group) begin
            pop_window(w);
            group_done[w] = 1;
          end
          if (window_size[w] > 0) begin
            if (window_front(w)[66:64] == sort_group) begin
              heads.push_back(w);
            end
          end else if (!group_done[w] && !owner_ended && !way_ended[w] &&
                       (!pair_mode || w == 0 || w == SPLIT)) begin
            known = 0;
          end
        end
        if (!strict && heads.size() > 0) begin
          known = 1;
        end
        if (known && heads.size() > 0) begin
          int w;
          logic [68:0] t;
          w = heads[loader_draws.range(0, heads.size() - 1)];
          t = window_front(w);
          pop_window(w);
          win_release[w] <= 1'b1;
          if (t[67]) begin
            group_done[w] = 1;
          end
        end else if (known && (tokens_left() > 0 || !(ended_a && ended_b))) begin
          sort_group <= sort_group + 3'd1;
          for (int w = 0; w < K; w++) begin
            group_done[w] = 0;
          end
        end
      end

      rda_ld_ready <= (loader_draws.range(0, 99) < ready_pct);
      rdb_ld_ready <= (loader_draws.range(0, 99) < ready_pct);
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor helpers
  // ---------------------------------------------------------------------------
  function automatic logic [255:0] make_desc(input logic [1:0] kind, input bit fixed,
                                             input logic [31:0] a_addr, input logic [31:0] a_cnt,
                                             input logic [31:0] b_addr, input logic [31:0] b_cnt);
    logic [255:0] d;
    d = '0;
    d[DESC_KIND_LSB +: 2]     = kind;
    d[DESC_FIXED_BIT]         = fixed;
    d[DESC_A_ADDR_LSB +: 32]  = a_addr;
    d[DESC_A_COUNT_LSB +: 32] = a_cnt;
    d[DESC_B_ADDR_LSB +: 32]  = b_addr;
    d[DESC_B_COUNT_LSB +: 32] = b_cnt;
    return d;
  endfunction

  string test_name;

  task automatic start(input logic [255:0] d);
    if ($test$plusargs("verbose")) begin
      $display("[%0d] %s", cycle, test_name);
    end
    @(negedge clk);
    desc       <= d;
    desc_start <= 1'b1;
    @(negedge clk);
    desc_start <= 1'b0;
  endtask

  task automatic clear_loader();
    for (int w = 0; w < K; w++) begin
      window_head[w] = 0;
      window_size[w] = 0;
      group_done[w] = 0;
      way_ended[w]  = 0;
      way_follows[w] = 0;
    end
    seen.delete();
    expect_q.delete();
    ended_a = 0;
    ended_b = 0;
    tokens  = 0;
  endtask

  task automatic check_loader(input string name);
    for (int w = 0; w < K; w++) begin
      logic [67:0] got  [$];
      logic [67:0] want [$];
      got.delete();
      want.delete();
      foreach (seen[i]) begin
        if (int'(seen[i][72:68]) == w) begin
          got.push_back(seen[i][67:0]);
        end
      end
      foreach (expect_q[i]) begin
        if (int'(expect_q[i][72:68]) == w) begin
          want.push_back(expect_q[i][67:0]);
        end
      end
      if (got.size() != want.size()) begin
        $error("%s: way %0d got %0d elements, expected %0d", name, w, got.size(), want.size());
        errors++;
      end else begin
        for (int i = 0; i < got.size(); i++) begin
          if (got[i] !== want[i]) begin
            $error("%s: way %0d element %0d is %h, expected %h", name, w, i, got[i], want[i]);
            errors++;
            break;
          end
        end
      end
    end
  endtask

  task automatic wait_loader(input string name, input int limit);
    int n;
    n = 0;
    while (!(ended_a && ended_b && tokens_left() == 0) && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (n >= limit) begin
      $error("%s: no end after %0d cycles (A end %0d, B end %0d)", name, limit, ended_a, ended_b);
      errors++;
    end
  endtask

  function automatic int tokens_left();
    int s;
    s = 0;
    for (int w = 0; w < K; w++) begin
      s += window_size[w];
    end
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_multiply(input string name, input logic [31:0] a_addr, input longint a_cnt,
                               input logic [31:0] b_addr, input longint b_cnt, input int rewinds,
                               input longint stop_a, input bit expect_error);
    int n;
    test_name     = name;
    loader_mode   = 0;
    multiply_mode = 0;
    a_base  = a_addr;
    b_base  = b_addr;
    a_count = a_cnt;
    b_count = b_cnt;
    a_stop  = (stop_a >= 0 && stop_a < a_cnt) ? stop_a : a_cnt;
    b_stop  = b_cnt;
    a_index = 0;
    b_index = 0;
    rewinds_left = rewinds;
    start(make_desc(KIND_MULTIPLY, 0, a_addr, 32'(a_cnt), b_addr, 32'(b_cnt)));
    multiply_mode = 1;
    n = 0;
    while ((a_index < a_stop || b_index < b_stop) && n < 200000) begin
      @(negedge clk);
      n++;
    end
    if (n >= 200000) begin
      $error("%s: stream stopped at A %0d of %0d, B %0d of %0d", name, a_index, a_stop, b_index, b_stop);
      errors++;
    end
    repeat (4) @(negedge clk);
    if (stop_a < 0 && (rda_error | rdb_error) != expect_error) begin
      $error("%s: read error flags A %b B %b, expected %b", name, rda_error, rdb_error, expect_error);
      errors++;
    end
    multiply_mode = 0;
  endtask

  task automatic test_pair(input string name, input logic [1:0] kind, input logic [31:0] a_addr,
                           input longint a_cnt, input logic [31:0] b_addr, input longint b_cnt);
    test_name = name;
    clear_loader();
    loader_mode = 1;
    pair_mode   = 1;
    strict      = 0;
    for (longint i = 0; i < a_cnt; i++) begin
      expect_q.push_back({5'd0, i == a_cnt - 1, 3'd0, mem_word(elem_addr(a_addr, i))});
    end
    for (longint i = 0; i < b_cnt; i++) begin
      expect_q.push_back({5'(SPLIT), i == b_cnt - 1, 3'd0, mem_word(elem_addr(b_addr, i))});
    end
    start(make_desc(kind, 0, a_addr, 32'(a_cnt), b_addr, 32'(b_cnt)));
    wait_loader(name, 100000);
    check_loader(name);
    loader_mode = 0;
    pair_mode   = 0;
    strict      = 1;
  endtask

  // Fixed runs (run_len > 0) or a run table at table_addr
  task automatic test_merge(input string name, input logic [31:0] a_addr, input longint count,
                            input longint run_len, input logic [31:0] table_addr, input bit expect_error);
    longint runs;
    int     tags [$];
    bit     held;
    test_name = name;
    clear_loader();
    loader_mode = 1;
    runs = (run_len > 0) ? (count + run_len - 1) / run_len : count;
    // In a run table a group takes as tag the number of earlier groups
    // that hold a run on some way, so groups empty on every way take none
    tags.delete();
    for (longint n = 0; n < runs; n++) begin
      if (n % K == 0) begin
        tags.push_back((n == 0) ? 0 : tags[n / K - 1] + int'(held));
        held = 1'b0;
      end
      if (run_len == 0 && mem_word(elem_addr(table_addr, n))[63:32] != 32'd0) begin
        held = 1'b1;
      end
    end
    for (longint n = 0; n < runs; n++) begin
      longint first;
      longint len;
      if (run_len > 0) begin
        first = n * run_len;
        len   = (count - first < run_len) ? count - first : run_len;
      end else begin
        logic [63:0] entry;
        entry = mem_word(elem_addr(table_addr, n));
        first = longint'(entry[31:0]);
        len   = longint'(entry[63:32]);
      end
      for (longint i = 0; i < len; i++) begin
        expect_q.push_back({5'(n % K), i == len - 1, (run_len > 0) ? 3'(n / K) : 3'(tags[n / K]),
                            mem_word(elem_addr(a_addr, first + i))});
      end
    end
    start(make_desc(KIND_MERGE, run_len > 0, a_addr, 32'(count), table_addr,
                    32'(run_len > 0 ? run_len : 0)));
    wait_loader(name, 400000);
    check_loader(name);
    repeat (4) @(negedge clk);
    if ((rda_error | rdb_error) != expect_error) begin
      $error("%s: read error flags A %b B %b, expected %b", name, rda_error, rdb_error, expect_error);
      errors++;
    end
    loader_mode = 0;
  endtask

  // Run table with random lengths, zero-length runs and shuffled starts
  task automatic write_table(input logic [31:0] table_addr, input longint runs, input int max_len,
                             input int zero_pct, input logic [31:0] limit);
    int empty_before [K];
    for (int w = 0; w < K; w++) begin
      empty_before[w] = 0;
    end
    for (longint n = 0; n < runs; n++) begin
      logic [31:0] len;
      logic [31:0] first;
      len   = sequence_draws.range(1, max_len);
      if (sequence_draws.range(0, 99) < zero_pct) begin
        len = 32'd0;
      end
      // At most three empty runs in a row on a way here. The merge bench
      // covers longer stretches.
      if (len == 0 && empty_before[n % K] == 3) begin
        len = 32'd1;
      end
      empty_before[n % K] = (len == 0) ? empty_before[n % K] + 1 : 0;
      first = sequence_draws.range(0, limit);
      mem_table[elem_addr(table_addr, n)] = {len, first};
    end
  endtask

  // Throughput of the two readers together with a fixed latency
  task automatic measure(input string name, input longint count, input longint run_len,
                         input logic [31:0] table_addr, output real rate);
    longint t0;
    longint first_cycle;
    int saved_latency;
    int saved_ready;
    int saved_consume;
    int saved_ar;
    int saved_r;
    saved_latency = max_latency;
    saved_ready   = ready_pct;
    saved_consume = consume_pct;
    saved_ar      = ar_ready_pct;
    saved_r       = r_pct;
    max_latency  = 40;
    ready_pct    = 100;
    consume_pct  = 100;
    ar_ready_pct = 100;
    r_pct        = 100;
    strict       = 1;
    test_name    = name;
    clear_loader();
    loader_mode = 1;
    start(make_desc(KIND_MERGE, run_len > 0, 32'h0010_0000, 32'(count), table_addr,
                    32'(run_len > 0 ? run_len : 0)));
    first_cycle = -1;
    t0 = cycle;
    while (!(ended_a && ended_b) && cycle - t0 < 400000) begin
      @(negedge clk);
      if (first_cycle < 0 && tokens > 0) begin
        first_cycle = cycle;
      end
    end
    rate = real'(tokens) / real'(cycle - first_cycle);
    wait_loader(name, 100000);
    loader_mode  = 0;
    max_latency  = saved_latency;
    ready_pct    = saved_ready;
    consume_pct  = saved_consume;
    ar_ready_pct = saved_ar;
    r_pct        = saved_r;
  endtask

  // Watchdog
  initial begin
    #(5_000_000);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real rate;
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (6) @(negedge clk);
    reset <= 1'b0;
    repeat (4) @(negedge clk);
    if (m_axi_rready !== 1'b1) begin
      $error("read data not accepted after reset");
      errors++;
    end

    // Streams to the generator
    test_multiply("multiply empty", 32'h0000_1000, 0, 32'h0000_2000, 0, 0, -1, 0);
    test_multiply("multiply single", 32'h0000_1008, 1, 32'h0000_2018, 1, 0, -1, 0);
    test_multiply("multiply odd", 32'h0000_1010, 37, 32'h0000_2008, 53, 0, -1, 0);
    test_multiply("multiply page", 32'h0000_1F88, 301, 32'h0003_0FF8, 257, 0, -1, 0);
    mem_base_hi = 8'h5A;
    test_multiply("multiply high base", 32'hFFFF_F000, 200, 32'h0000_0ff0, 9, 0, -1, 0);
    mem_base_hi = 8'h00;
    test_multiply("multiply rewind", 32'h0004_0FD8, 400, 32'h0005_0000, 20, 25, -1, 0);
    test_multiply("multiply stop", 32'h0006_0008, 500, 32'h0007_0010, 33, 3, 17, 0);
    test_multiply("multiply after stop", 32'h0008_0FF0, 90, 32'h0009_0008, 40, 4, -1, 0);
    test_multiply("multiply huge count", 32'h000A_0008, 64'hFFFF_FFFF, 32'h000B_0000, 3, 2, 150, 0);
    for (int i = 0; i < 12; i++) begin
      logic [31:0] a_addr;
      longint      a_cnt;
      logic [31:0] b_addr;
      longint      b_cnt;
      int          rewinds;
      longint      stop;
      a_addr  = sequence_draws.range(0, 32'h00FF_FFFF) & 32'hFFFF_FFF8;
      a_cnt   = longint'(sequence_draws.range(0, 300));
      b_addr  = sequence_draws.range(0, 32'h00FF_FFFF) & 32'hFFFF_FFF8;
      b_cnt   = longint'(sequence_draws.range(0, 300));
      rewinds = int'(sequence_draws.range(0, 6));
      stop    = longint'(sequence_draws.range(0, 100));
      if (sequence_draws.range(0, 3) != 0) begin
        stop = -1;
      end
      test_multiply("multiply random", a_addr, a_cnt, b_addr, b_cnt, rewinds, stop, 0);
    end

    // One run each into the sorter
    test_pair("add empty", KIND_ADD, 32'h0001_0000, 0, 32'h0002_0000, 0);
    test_pair("add one empty", KIND_ADD, 32'h0001_0008, 1, 32'h0002_0000, 0);
    test_pair("emul odd", KIND_EMUL, 32'h0001_0FE8, 131, 32'h0002_0FF8, 77);
    test_pair("add long", KIND_ADD, 32'h0003_0018, 700, 32'h0004_0008, 650);

    // Fixed runs
    test_merge("merge fixed 1", 32'h0010_0008, 100, 1, 32'h0, 0);
    test_merge("merge fixed 3", 32'h0010_0FF0, 203, 3, 32'h0, 0);
    test_merge("merge fixed 16", 32'h0011_0008, 1000, 16, 32'h0, 0);
    test_merge("merge fixed 64", 32'h0012_0018, 2100, 64, 32'h0, 0);
    test_merge("merge fixed 65", 32'h0013_0FF8, 2100, 65, 32'h0, 0);
    test_merge("merge fixed 300", 32'h0014_0010, 3000, 300, 32'h0, 0);
    test_merge("merge fixed short", 32'h0015_0000, 5, 2, 32'h0, 0);
    test_merge("merge fixed empty", 32'h0015_0000, 0, 4, 32'h0, 0);
    test_merge("merge fixed one group", 32'h0015_0100, 7 * 16, 7, 32'h0, 0);

    // Run tables
    write_table(32'h0020_0008, 40, 90, 20, 32'd5000);
    test_merge("merge table", 32'h0021_0000, 40, 0, 32'h0020_0008, 0);
    write_table(32'h0022_0FF0, 150, 12, 30, 32'd5000);
    test_merge("merge table short runs", 32'h0023_0FF8, 150, 0, 32'h0022_0FF0, 0);
    write_table(32'h0024_0000, 3, 300, 0, 32'd100);
    test_merge("merge table few", 32'h0025_0008, 3, 0, 32'h0024_0000, 0);
    write_table(32'h0026_0000, 20, 5, 100, 32'd100);
    test_merge("merge table all empty", 32'h0025_0008, 20, 0, 32'h0026_0000, 0);
    test_merge("merge table none", 32'h0025_0008, 0, 0, 32'h0026_0000, 0);
    write_table(32'h0027_0000, 70, 200, 10, 32'd9000);
    test_merge("merge table long runs", 32'h0028_0008, 70, 0, 32'h0027_0000, 0);
    write_table(32'h0029_0008, 120, 150, 70, 32'd9000);
    test_merge("merge table mostly empty", 32'h002A_0000, 120, 0, 32'h0029_0008, 0);

    // Read errors
    bad_beat[elem_addr(32'h0030_0020, 0)] = 1;
    test_multiply("multiply read error", 32'h0030_0008, 20, 32'h0031_0000, 10, 0, -1, 1);
    test_multiply("multiply error cleared", 32'h0032_0008, 20, 32'h0031_0000, 10, 0, -1, 0);
    test_merge("merge read error", 32'h0030_0000, 64, 4, 32'h0, 1);
    write_table(32'h0033_0000, 20, 30, 0, 32'd500);
    bad_beat[elem_addr(32'h0033_0000, 16)] = 1;
    test_merge("merge table read error", 32'h0034_0000, 20, 0, 32'h0033_0000, 1);

    // Random mix
    for (int i = 0; i < 8; i++) begin
      longint count;
      longint run_len;
      count   = longint'(sequence_draws.range(0, 800));
      run_len = longint'(sequence_draws.range(1, 90));
      test_merge("merge fixed random", 32'(sequence_draws.range(32'h0040_0000, 32'h004F_FFFF)) & 32'hFFFF_FFF8,
                 count, run_len, 32'h0, 0);
    end
    for (int i = 0; i < 4; i++) begin
      logic [31:0] t;
      longint runs;
      t    = 32'(sequence_draws.range(32'h0050_0000, 32'h005F_FFFF)) & 32'hFFFF_FFF8;
      runs = longint'(sequence_draws.range(1, 60));
      write_table(t, runs, int'(sequence_draws.range(1, 70)), 15, 32'd20000);
      test_merge("merge table random", 32'(sequence_draws.range(32'h0060_0000, 32'h006F_FFFF)) & 32'hFFFF_FFF8,
                 runs, 0, t, 0);
    end

    // Throughput at 40 cycles of latency
    measure("rate fixed 1", 4096, 1, 32'h0, rate);
    $display("FIGURE reader_rate_fixed1 %0.3f", rate);
    measure("rate fixed 16", 8192, 16, 32'h0, rate);
    $display("FIGURE reader_rate_fixed16 %0.3f", rate);
    measure("rate fixed 200", 16000, 200, 32'h0, rate);
    $display("FIGURE reader_rate_fixed200 %0.3f", rate);
    write_table(32'h0070_0000, 64, 150, 0, 32'd50000);
    measure("rate table", 64, 0, 32'h0070_0000, rate);
    $display("FIGURE reader_rate_table %0.3f", rate);

    repeat (20) @(negedge clk);
    $display("reads: %0d requests, %0d beats, %0d rewinds, largest window %0d, %0d way ends", ar_count,
             beat_total, rewinds_done, max_window, way_ends);
    random_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
