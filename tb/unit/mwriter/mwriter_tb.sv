// ============================================================================
// mwriter_tb.sv
// Unit testbench for the matrix writer
// ============================================================================

`timescale 1ns/1ps

module mwriter_tb;
  import abacot_pkg::*;
  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset, settings
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic reset = 1'b1;
  real  period_ns = 1.25;

  always #(period_ns / 2.0) clk = ~clk;


  // One stream a drawing process
  random_stream sequence_draws = open_stream(0);
  random_stream memory_draws   = open_stream(1);
  random_stream token_draws    = open_stream(2);
  random_stream receive_draws  = open_stream(3);
  int aw_ready_pct = 70;
  int w_ready_pct  = 75;
  int b_pct        = 60;
  int max_b_delay  = 30;
  int in_pct       = 85;
  int rx_pct       = 50;
  int errors       = 0;
  longint cycle    = 0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic [DESC_BITS-1:0] desc = '0;
  logic                 desc_start = 1'b0;
  logic                 clear = 1'b0;
  logic [7:0]           mem_base_hi = 8'h00;
  logic [31:0]          inbox_addr = 32'h0800_0000;
  logic [31:0]          inbox_limit = 32'd1000;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_elem = '0;
  logic         in_run_end = 1'b0;
  logic         in_desc_end = 1'b0;
  logic         in_empty = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [63:0]  rx_elem = '0;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;

  logic         wr_done;
  logic         wr_error;
  logic [31:0]  wr_elements;
  logic [31:0]  wr_runs;
  logic         wr_drop;
  logic [95:0]  counters;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------
  // The sequencer's enable is modelled at its earliest close: two edges after
  // wr_done, as when the completion is reported at the next configuration
  // edge. It opens one cycle before desc_start or clear moves.
  logic desc_queued = 1'b0;
  logic cmd_clear   = 1'b0;
  logic gen_done    = 1'b0;
  logic core_busy;
  logic done_pending;
  logic units_on;
  logic unit_enable;
  logic desc_clk;

  always @(posedge clk) begin
    if (reset) begin
      core_busy    <= 1'b0;
      done_pending <= 1'b0;
      units_on     <= 1'b1;
    end else begin
      done_pending <= wr_done || gen_done;
      if (desc_start) begin
        core_busy <= 1'b1;
      end else if (done_pending) begin
        core_busy <= 1'b0;
      end
      units_on <= desc_queued || desc_start || core_busy || cmd_clear || clear;
    end
  end

  assign unit_enable = reset || units_on;

  clock_gate u_wr_gate (
    .clk_in     (clk),
    .enable     (unit_enable),
    .test_enable(1'b0),
    .clk_out    (desc_clk)
  );

  // Inputs of the descriptor path move only while the gate is open
  longint gate_closed_cycles = 0;

  always @(posedge clk) begin
    if (!reset && !units_on) begin
      gate_closed_cycles++;
      if (desc_start || clear) begin
        $error("desc_start or clear with the unit gate closed");
        errors++;
      end
    end
  end

  mwriter u_dut (
    .clk(clk), .desc_clk(desc_clk), .reset(reset), .scan_en(1'b0), .desc(desc), .desc_start(desc_start), .clear(clear),
    .desc_base_hi(mem_base_hi), .mem_base_hi(mem_base_hi), .inbox_addr(inbox_addr), .inbox_limit(inbox_limit),
    .in_valid(in_valid), .in_ready(in_ready), .in_elem(in_elem), .in_run_end(in_run_end),
    .in_desc_end(in_desc_end), .in_empty(in_empty),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_elem(rx_elem),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid), .m_axi_bresp(m_axi_bresp), .m_axi_bvalid(m_axi_bvalid), .m_axi_bready(m_axi_bready),
    .wr_done(wr_done), .wr_error(wr_error), .wr_elements(wr_elements), .wr_runs(wr_runs),
    .wr_drop(wr_drop), .counters(counters)
  );

  // ---------------------------------------------------------------------------
  // Write memory model: AW and W paired in order, responses per ID in order
  // ---------------------------------------------------------------------------
  logic [7:0] mem [longint];
  bit         bad_addr [longint];
  longint     region_lo [$];
  longint     region_hi [$];

  longint       aw_addr [$];
  int           aw_len  [$];
  int           aw_id   [$];
  logic [255:0] w_data  [$];
  logic [31:0]  w_strb  [$];
  bit           w_last  [$];
  int           resp_id    [$];
  longint       resp_due   [$];
  bit           resp_bad   [$];
  int           resp_elems [$];
  int           open_data;
  int           inbox_answered;
  int           inbox_answered_ok;
  int           out_bursts;
  int           out_beats;

  function automatic bit in_region(input longint a);
    for (int i = 0; i < region_lo.size(); i++) begin
      if (a >= region_lo[i] && a < region_hi[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] read64(input longint a);
    logic [63:0] v;
    for (int i = 0; i < 8; i++) begin
      v[8 * i +: 8] = mem.exists(a + i) ? mem[a + i] : 8'hxx;
    end
    return v;
  endfunction

  function automatic logic [31:0] read32(input longint a);
    logic [31:0] v;
    for (int i = 0; i < 4; i++) begin
      v[8 * i +: 8] = mem.exists(a + i) ? mem[a + i] : 8'hxx;
    end
    return v;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        aw_addr.push_back(longint'(m_axi_awaddr));
        aw_len.push_back(int'(m_axi_awlen));
        aw_id.push_back(int'(m_axi_awid));
        if (m_axi_awid != AXI_ID_INBOX) begin
          open_data++;
        end
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_data.push_back(m_axi_wdata);
        w_strb.push_back(m_axi_wstrb);
        w_last.push_back(m_axi_wlast);
      end
      m_axi_awready <= (memory_draws.range(0, 99) < aw_ready_pct);
      m_axi_wready  <= (memory_draws.range(0, 99) < w_ready_pct);

      // Commit a burst once its address and all its beats are here
      if (aw_addr.size() > 0 && w_data.size() > aw_len[0]) begin
        longint commit_addr;
        int commit_len;
        int commit_id;
        bit commit_bad;
        int commit_elems;
        commit_addr  = aw_addr.pop_front();
        commit_len   = aw_len.pop_front();
        commit_id    = aw_id.pop_front();
        commit_bad   = 0;
        commit_elems = 0;
        if (commit_addr[4:0] != 0) begin
          $error("write address %h not beat aligned", commit_addr);
          errors++;
        end
        if (commit_len > 15) begin
          $error("write burst of %0d beats", commit_len + 1);
          errors++;
        end
        if ((commit_addr & 'hFFF) + (longint'(commit_len) + 1) * 32 > 4096) begin
          $error("write burst at %h, %0d beats, crosses 4 KiB", commit_addr, commit_len + 1);
          errors++;
        end
        if (commit_id > 2) begin
          $error("write ID %0d", commit_id);
          errors++;
          commit_id = 0;
        end
        if (commit_id == 0) begin
          out_bursts++;
          out_beats += commit_len + 1;
        end
        for (int beat = 0; beat <= commit_len; beat++) begin
          logic [255:0] d;
          logic [31:0] s;
          bit l;
          d = w_data.pop_front();
          s = w_strb.pop_front();
          l = w_last.pop_front();
          if (l != (beat == commit_len)) begin
            $error("burst at %h: last on beat %0d of %0d", commit_addr, beat, commit_len + 1);
            errors++;
          end
          for (int i = 0; i < 32; i++) begin
            if (s[i]) begin
              longint b;
              b = commit_addr + 32 * beat + i;
              if (!in_region(b)) begin
                $error("write to %h outside the expected regions (ID %0d)", b, commit_id);
                errors++;
              end
              if (bad_addr.exists(b)) begin
                commit_bad = 1;
              end
              mem[b] = d[8 * i +: 8];
            end
          end
          for (int i = 0; i < 4; i++) begin
            commit_elems += s[8 * i];
          end
        end
        resp_id.push_back(commit_id);
        resp_due.push_back(cycle + 1 + longint'(memory_draws.range(0, max_b_delay)));
        resp_bad.push_back(commit_bad);
        resp_elems.push_back(commit_elems);
      end

      // One response a cycle, the oldest of a randomly chosen ID
      if (m_axi_bvalid && !m_axi_bready) begin
        $error("write response refused");
        errors++;
      end
      m_axi_bvalid <= 1'b0;
      if (memory_draws.range(0, 99) < b_pct) begin
        int first_of [3];
        int choices [$];
        choices.delete();
        for (int k = 0; k < 3; k++) begin
          first_of[k] = -1;
        end
        for (int e = 0; e < resp_id.size(); e++) begin
          if (first_of[resp_id[e]] < 0) begin
            first_of[resp_id[e]] = e;
            if (resp_due[e] <= cycle) begin
              choices.push_back(e);
            end
          end
        end
        if (choices.size() > 0) begin
          int pick;
          pick = choices[memory_draws.range(0, choices.size() - 1)];
          m_axi_bvalid <= 1'b1;
          m_axi_bid    <= 4'(resp_id[pick]);
          m_axi_bresp  <= resp_bad[pick] ? 2'b10 : 2'b00;
          if (resp_id[pick] == 2) begin
            inbox_answered += resp_elems[pick];
            if (!resp_bad[pick]) begin
              inbox_answered_ok += resp_elems[pick];
            end
          end else begin
            open_data--;
          end
          resp_id.delete(pick);
          resp_due.delete(pick);
          resp_bad.delete(pick);
          resp_elems.delete(pick);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ALU stand-in: token stream with registered ready
  // ---------------------------------------------------------------------------
  logic [66:0] token_q [$];
  longint      first_take;
  longint      last_take;
  longint      takes;

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      bit taken;
      bit offer;
      taken = in_valid && in_ready;
      offer = (token_draws.range(0, 99) < in_pct);
      if (taken) begin
        void'(token_q.pop_front());
        if (takes == 0) begin
          first_take = cycle;
        end
        last_take = cycle;
        takes++;
      end
      if (in_valid && !taken) begin
        // hold
      end else if (token_q.size() > 0 && offer) begin
        in_valid    <= 1'b1;
        in_elem     <= token_q[0][63:0];
        in_run_end  <= token_q[0][64];
        in_desc_end <= token_q[0][65];
        in_empty    <= token_q[0][66];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receive stand-in
  // ---------------------------------------------------------------------------
  logic [63:0] rx_q [$];
  int          rx_sent;
  int          drops_seen;

  always @(posedge clk) begin
    if (reset) begin
      rx_valid <= 1'b0;
    end else begin
      bit offer;
      offer = (receive_draws.range(0, 99) < rx_pct);
      if (wr_drop) begin
        drops_seen++;
      end
      if (rx_valid && rx_ready) begin
        void'(rx_q.pop_front());
        rx_sent++;
      end
      if (rx_valid && !rx_ready) begin
        // hold
      end else if (rx_q.size() > 0 && offer) begin
        rx_valid <= 1'b1;
        rx_elem  <= rx_q[0];
      end else begin
        rx_valid <= 1'b0;
      end
    end
  end

  // Received packets are never counted before their write response
  always @(posedge clk) begin
    if (!reset && counters[31:0] > 32'(inbox_answered_ok)) begin
      $error("pkt_recv %0d ahead of answered inbox elements %0d", counters[31:0], inbox_answered_ok);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor runs
  // ---------------------------------------------------------------------------
  int done_count;
  logic [31:0] done_elements;
  logic [31:0] done_runs;
  logic        done_error;

  // Inbox bursts go on beside a descriptor, so only bursts of the other IDs
  // whose beats are still awaited count against wr_done. An inbox burst
  // there made the check depend on the order of the two processes.
  always @(posedge clk) begin
    int awaited;
    awaited = 0;
    foreach (aw_id[n]) begin
      if (aw_id[n] != AXI_ID_INBOX) begin
        awaited++;
      end
    end
    if (wr_done) begin
      done_count++;
      done_elements = wr_elements;
      done_runs     = wr_runs;
      done_error    = wr_error;
      if (open_data != 0 || awaited != 0) begin
        $error("wr_done with %0d data bursts unanswered", open_data);
        errors++;
      end
    end
  end

  function automatic logic [63:0] make_elem(input int row, input int col);
    return {16'(row), 16'(col), sequence_draws.word()};
  endfunction

  function automatic logic [255:0] make_desc(input logic [1:0] kind, input logic [1:0] format,
                                             input int rows, input logic [31:0] out_a, input logic [31:0] aux_a);
    logic [255:0] d;
    d = '0;
    d[DESC_KIND_LSB +: 2]      = kind;
    d[DESC_FORMAT_LSB +: 2]    = format;
    d[DESC_ROWS_LSB +: 16]     = 16'(rows);
    d[DESC_OUT_ADDR_LSB +: 32] = out_a;
    d[DESC_AUX_ADDR_LSB +: 32] = aux_a;
    return d;
  endfunction

  string test_name;

  task automatic run_desc(input string name, input logic [255:0] d, input logic [63:0] elems [$],
                          input int run_ends [$], input int empty_runs, input bit desc_on_empty,
                          input bit expect_error, output int cycles);
    int done_before;
    int k;
    longint t0;
    test_name = name;
    if ($test$plusargs("verbose")) begin
      $display("[%0d] %s: %0d elements", cycle, name, elems.size());
    end
    done_before = done_count;
    takes = 0;
    @(negedge clk);
    desc_queued <= 1'b1;
    repeat (2) @(negedge clk);
    desc        <= d;
    desc_start  <= 1'b1;
    desc_queued <= 1'b0;
    @(negedge clk);
    desc_start <= 1'b0;
    t0 = cycle;
    k = 0;
    for (int i = 0; i < elems.size(); i++) begin
      bit          run_end;
      bit          last;
      int unsigned empty_pick;
      run_end = 0;
      while (k < run_ends.size() && run_ends[k] == i) begin
        run_end = 1;
        k++;
      end
      last = (i == elems.size() - 1) && !desc_on_empty;
      token_q.push_back({1'b0, last, run_end, elems[i]});
      empty_pick = sequence_draws.range(0, 3);
      if (run_end && empty_runs > 0 && empty_pick == 0) begin
        token_q.push_back({1'b1, 1'b0, 1'b1, 64'd0});
        empty_runs--;
      end
    end
    if (desc_on_empty || elems.size() == 0) begin
      token_q.push_back({1'b1, 1'b1, 1'(sequence_draws.range(0, 1)), 64'd0});
    end
    while (done_count == done_before && cycle - t0 < 200000) begin
      @(negedge clk);
    end
    cycles = int'(cycle - t0);
    if (done_count == done_before) begin
      $error("%s: no wr_done", name);
      errors++;
    end
    @(negedge clk);
    if (done_count != done_before + 1) begin
      $error("%s: %0d wr_done pulses", name, done_count - done_before);
      errors++;
    end
    if (done_error != expect_error) begin
      $error("%s: wr_error %b, expected %b", name, done_error, expect_error);
      errors++;
    end
  endtask

  // Coordinate form: elements and one run-table entry per non-empty run
  task automatic test_coo(input string name, input logic [31:0] out_a, input logic [31:0] aux_a,
                          input int count, input int max_run, input bit desc_on_empty, input bit expect_error);
    logic [63:0] elems [$];
    int run_ends [$];
    int starts [$];
    int lens [$];
    int cycles;
    int pos;
    region_lo.delete();
    region_hi.delete();
    region_lo.push_back({mem_base_hi, out_a});
    region_hi.push_back({mem_base_hi, out_a} + 8 * count);
    region_lo.push_back({mem_base_hi, aux_a});
    region_hi.push_back({mem_base_hi, aux_a} + 8 * count);
    region_lo.push_back({mem_base_hi, inbox_addr});
    region_hi.push_back({mem_base_hi, inbox_addr} + 8 * longint'(inbox_limit));
    pos = 0;
    while (pos < count) begin
      int          len;
      int unsigned end_pick;
      len = sequence_draws.range(1, max_run);
      if (pos + len > count) begin
        len = count - pos;
      end
      starts.push_back(pos);
      lens.push_back(len);
      for (int i = 0; i < len; i++) begin
        int row;
        int col;
        row = sequence_draws.range(0, 100);
        col = sequence_draws.range(0, 100);
        elems.push_back(make_elem(row, col));
      end
      pos += len;
      end_pick = sequence_draws.range(0, 1);
      if (pos < count || end_pick == 0) begin
        run_ends.push_back(pos - 1);
      end
    end
    run_desc(name, make_desc(KIND_MERGE, FORMAT_COO, 0, out_a, aux_a), elems, run_ends, 3,
             desc_on_empty, expect_error, cycles);
    if (done_elements != 32'(count) || done_runs != 32'(starts.size())) begin
      $error("%s: %0d elements, %0d runs, expected %0d and %0d", name, done_elements, done_runs,
             count, starts.size());
      errors++;
    end
    if (!expect_error) begin
      for (int i = 0; i < count; i++) begin
        logic [63:0] got;
        got = read64({mem_base_hi, out_a} + 8 * i);
        if (got !== elems[i]) begin
          $error("%s: element %0d is %h, expected %h", name, i, got, elems[i]);
          errors++;
          break;
        end
      end
      for (int r = 0; r < starts.size(); r++) begin
        logic [63:0] got;
        got = read64({mem_base_hi, aux_a} + 8 * r);
        if (got !== {32'(lens[r]), 32'(starts[r])}) begin
          $error("%s: run %0d is %h, expected start %0d length %0d", name, r, got, starts[r], lens[r]);
          errors++;
          break;
        end
      end
    end
  endtask

  // Row pointers over sorted elements with row gaps
  task automatic test_csr(input string name, input logic [31:0] out_a, input logic [31:0] aux_a,
                          input int rows, input int count, input int max_gap, output int cycles);
    logic [63:0] elems [$];
    int run_ends [$];
    int row_of [$];
    int row;
    int col;
    bit desc_on_empty;
    region_lo.delete();
    region_hi.delete();
    region_lo.push_back({mem_base_hi, out_a});
    region_hi.push_back({mem_base_hi, out_a} + 8 * count);
    region_lo.push_back({mem_base_hi, aux_a});
    region_hi.push_back({mem_base_hi, aux_a} + 4 * (rows + 1));
    region_lo.push_back({mem_base_hi, inbox_addr});
    region_hi.push_back({mem_base_hi, inbox_addr} + 8 * longint'(inbox_limit));
    row = (max_gap > 0) ? sequence_draws.range(0, max_gap) : 0;
    col = 0;
    for (int i = 0; i < count; i++) begin
      if (row >= rows) begin
        break;
      end
      elems.push_back(make_elem(row, col));
      row_of.push_back(row);
      if (sequence_draws.range(0, 2) == 0) begin
        run_ends.push_back(i);
      end
      if (sequence_draws.range(0, 1) == 0) begin
        row += sequence_draws.range(1, max_gap > 0 ? max_gap : 1);
        col = 0;
      end else begin
        col += sequence_draws.range(1, 5);
      end
    end
    desc_on_empty = sequence_draws.range(0, 1);
    run_desc(name, make_desc(KIND_ADD, FORMAT_CSR, rows, out_a, aux_a), elems, run_ends, 2,
             desc_on_empty, 0, cycles);
    if (done_elements != 32'(elems.size()) || done_runs != 32'd0) begin
      $error("%s: %0d elements, %0d runs, expected %0d and 0", name, done_elements, done_runs, elems.size());
      errors++;
    end
    for (int i = 0; i < elems.size(); i++) begin
      if (read64({mem_base_hi, out_a} + 8 * i) !== elems[i]) begin
        $error("%s: element %0d is %h, expected %h", name, i, read64({mem_base_hi, out_a} + 8 * i), elems[i]);
        errors++;
        break;
      end
    end
    for (int r = 0; r <= rows; r++) begin
      int below;
      logic [31:0] got;
      below = 0;
      for (int i = 0; i < row_of.size(); i++) begin
        below += (row_of[i] < r);
      end
      got = read32({mem_base_hi, aux_a} + 4 * r);
      if (got !== 32'(below)) begin
        $error("%s: row pointer %0d is %h, expected %0d", name, r, got, below);
        errors++;
        break;
      end
    end
  endtask

  // Inbox: elements land in arrival order, overflow is dropped and counted
  task automatic send_inbox(input int count);
    for (int i = 0; i < count; i++) begin
      logic [15:0] col;
      logic [31:0] value;
      col   = 16'(sequence_draws.word());
      value = sequence_draws.word();
      rx_q.push_back({16'(i), col, value});
    end
  endtask

  logic [63:0] inbox_shadow [$];

  task automatic wait_inbox(input string name, input int expect_recv, input int expect_drop);
    int n;
    n = 0;
    while ((rx_q.size() > 0 || counters[31:0] != 32'(expect_recv)) && n < 20000) begin
      @(negedge clk);
      n++;
    end
    repeat (4) @(negedge clk);
    if (counters[31:0] != 32'(expect_recv) || counters[63:32] != 32'(expect_drop)) begin
      $error("%s: pkt_recv %0d drop_overflow %0d, expected %0d and %0d", name, counters[31:0],
             counters[63:32], expect_recv, expect_drop);
      errors++;
    end
    if (drops_seen != expect_drop) begin
      $error("%s: %0d drop pulses, expected %0d", name, drops_seen, expect_drop);
      errors++;
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    cmd_clear <= 1'b1;
    @(negedge clk);
    clear <= 1'b1;
    @(negedge clk);
    clear     <= 1'b0;
    cmd_clear <= 1'b0;
    drops_seen = 0;
    inbox_answered    = 0;
    inbox_answered_ok = 0;
  endtask

  // Watchdog
  initial begin
    #(5_000_000);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Capture what the inbox should hold
  always @(posedge clk) begin
    if (!reset && rx_valid && rx_ready) begin
      inbox_shadow.push_back(rx_elem);
    end
  end

  task automatic check_inbox(input string name, input longint base, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      logic [63:0] got;
      got = read64(base + 8 * i);
      if (got !== inbox_shadow[first + i]) begin
        $error("%s: inbox element %0d is %h, expected %h", name, i, got, inbox_shadow[first + i]);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    int cycles;
    int shadow_base;
    real rate;
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (6) @(negedge clk);
    reset <= 1'b0;
    repeat (4) @(negedge clk);
    if (m_axi_bready !== 1'b1) begin
      $error("write responses not accepted after reset");
      errors++;
    end

    // Coordinate form
    test_coo("coo empty", 32'h0001_0000, 32'h0002_0000, 0, 4, 1, 0);
    test_coo("coo one", 32'h0001_0008, 32'h0002_0008, 1, 4, 0, 0);
    test_coo("coo odd", 32'h0001_0FE8, 32'h0002_0010, 37, 9, 0, 0);
    test_coo("coo runs of one", 32'h0001_2010, 32'h0002_2FF8, 70, 1, 1, 0);
    test_coo("coo two macros", 32'h0003_0FF8, 32'h0004_0FE0, 600, 120, 0, 0);
    test_coo("coo long", 32'h0005_0008, 32'h0006_0018, 2500, 400, 1, 0);
    mem_base_hi = 8'hA5;
    test_coo("coo high base", 32'hFFFF_E008, 32'h0000_0008, 300, 50, 0, 0);
    mem_base_hi = 8'h00;

    // Row pointers
    test_csr("csr empty", 32'h0010_0000, 32'h0011_0004, 5, 0, 0, cycles);
    test_csr("csr no rows", 32'h0010_0000, 32'h0011_0000, 0, 0, 0, cycles);
    test_csr("csr dense", 32'h0010_0008, 32'h0011_001C, 40, 80, 1, cycles);
    test_csr("csr gaps", 32'h0010_0FF0, 32'h0011_0FF4, 3000, 200, 40, cycles);
    test_csr("csr wide gaps", 32'h0012_0018, 32'h0013_0008, 20000, 60, 900, cycles);
    test_csr("csr long", 32'h0014_0008, 32'h0015_0014, 1000, 1500, 2, cycles);
    test_csr("csr most rows", 32'h0016_0008, 32'h0017_0004, 65535, 12, 9000, cycles);

    // Remote MULTIPLY: nothing written, no completion
    begin
      int done_before;
      done_before = done_count;
      @(negedge clk);
      desc_queued <= 1'b1;
      repeat (2) @(negedge clk);
      desc        <= make_desc(KIND_MULTIPLY, FORMAT_REMOTE, 0, 32'h0, 32'h0);
      desc_start  <= 1'b1;
      desc_queued <= 1'b0;
      @(negedge clk);
      desc_start <= 1'b0;
      repeat (200) @(negedge clk);
      if (done_count != done_before || in_ready) begin
        $error("remote MULTIPLY: writer not idle");
        errors++;
      end
      gen_done <= 1'b1;
      @(negedge clk);
      gen_done <= 1'b0;
    end

    // Write response errors
    bad_addr[32'h0020_0100] = 1;
    test_coo("coo output error", 32'h0020_0000, 32'h0021_0000, 100, 30, 0, 1);
    bad_addr[32'h0023_0008] = 1;
    test_coo("coo table error", 32'h0022_0000, 32'h0023_0000, 100, 20, 0, 1);
    test_coo("coo error cleared", 32'h0024_0000, 32'h0025_0000, 100, 20, 0, 0);

    // Inbox alone: partial beats, overflow, clear
    inbox_addr  = 32'h0800_0008;
    inbox_limit = 32'd50;
    region_lo.delete();
    region_hi.delete();
    region_lo.push_back({mem_base_hi, inbox_addr});
    region_hi.push_back({mem_base_hi, inbox_addr} + 8 * 50);
    shadow_base = inbox_shadow.size();
    rx_pct = 30;
    send_inbox(13);
    wait_inbox("inbox sparse", 13, 0);
    check_inbox("inbox sparse", {mem_base_hi, inbox_addr}, shadow_base, 13);
    rx_pct = 100;
    send_inbox(45);
    wait_inbox("inbox overflow", 50, 8);
    check_inbox("inbox overflow", {mem_base_hi, inbox_addr}, shadow_base, 50);
    pulse_clear();
    if (counters != 96'd0) begin
      $error("clear left counters %h", counters);
      errors++;
    end
    inbox_addr  = 32'h0900_0FF0;
    inbox_limit = 32'd1000;
    region_lo.delete();
    region_hi.delete();
    region_lo.push_back({mem_base_hi, inbox_addr});
    region_hi.push_back({mem_base_hi, inbox_addr} + 8 * 1000);
    shadow_base = inbox_shadow.size();
    rx_pct = 70;
    send_inbox(333);
    wait_inbox("inbox after clear", 333, 0);
    check_inbox("inbox after clear", {mem_base_hi, inbox_addr}, shadow_base, 333);

    // Inbox response error: those packets are counted in drop_write
    pulse_clear();
    inbox_addr = 32'h0A00_0000;
    region_lo.delete();
    region_hi.delete();
    region_lo.push_back({mem_base_hi, inbox_addr});
    region_hi.push_back({mem_base_hi, inbox_addr} + 8 * 1000);
    rx_pct = 100;
    bad_addr[32'h0A00_0020] = 1;
    send_inbox(8);
    repeat (300) @(negedge clk);
    if (counters[31:0] != 32'(inbox_answered_ok) || counters[31:0] >= 32'd8 || inbox_answered != 8) begin
      $error("inbox error: pkt_recv %0d after 8 packets with one failed beat", counters[31:0]);
      errors++;
    end
    $display("inbox error: pkt_recv %0d drop_write %0d of 8 packets, %0d in failed beats, %0d drop pulses",
             counters[31:0], counters[95:64], inbox_answered - inbox_answered_ok, drops_seen);
    if (counters[95:64] != 32'(inbox_answered - inbox_answered_ok) || counters[31:0] + counters[95:64] != 32'd8) begin
      $error("inbox error: drop_write %0d, %0d packets in failed beats", counters[95:64], inbox_answered - inbox_answered_ok);
      errors++;
    end
    if (drops_seen == 0) begin
      $error("inbox error: no drop pulse");
      errors++;
    end

    // Inbox during descriptors
    pulse_clear();
    inbox_addr = 32'h0B00_0018;
    shadow_base = inbox_shadow.size();
    rx_pct = 60;
    send_inbox(700);
    test_coo("coo with inbox", 32'h0030_0010, 32'h0031_0000, 1500, 200, 0, 0);
    test_csr("csr with inbox", 32'h0032_0008, 32'h0033_0004, 500, 600, 3, cycles);
    wait_inbox("inbox with descriptors", 700, 0);
    check_inbox("inbox with descriptors", {mem_base_hi, inbox_addr}, shadow_base, 700);

    // Random mix
    for (int i = 0; i < 10; i++) begin
      logic [31:0] out_a;
      logic [31:0] aux_a;
      int          count;
      int          max_run;
      int          rows;
      int          max_gap;
      bit          desc_on_empty;
      out_a         = sequence_draws.range(32'h0040_0000, 32'h004F_FFFF) & 32'hFFFF_FFF8;
      aux_a         = sequence_draws.range(32'h0050_0000, 32'h005F_FFFF) & 32'hFFFF_FFF8;
      count         = sequence_draws.range(0, 1200);
      max_run       = sequence_draws.range(1, 300);
      desc_on_empty = sequence_draws.range(0, 1);
      test_coo("coo random", out_a, aux_a, count, max_run, desc_on_empty, 0);
      out_a   = sequence_draws.range(32'h0060_0000, 32'h006F_FFFF) & 32'hFFFF_FFF8;
      aux_a   = sequence_draws.range(32'h0070_0000, 32'h007F_FFFF) & 32'hFFFF_FFFC;
      rows    = sequence_draws.range(1, 3000);
      count   = sequence_draws.range(0, 800);
      max_gap = sequence_draws.range(0, 30);
      test_csr("csr random", out_a, aux_a, rows, count, max_gap, cycles);
    end

    // Throughput with a ready memory
    aw_ready_pct = 100;
    w_ready_pct  = 100;
    b_pct        = 100;
    in_pct       = 100;
    test_coo("coo rate", 32'h0080_0008, 32'h0081_0000, 8000, 2000, 0, 0);
    $display("FIGURE writer_in_rate_coo %0.3f", real'(takes) / real'(last_take - first_take + 1));
    test_coo("coo rate short runs", 32'h0080_0008, 32'h0081_0000, 8000, 3, 0, 0);
    $display("FIGURE writer_in_rate_coo_short_runs %0.3f", real'(takes) / real'(last_take - first_take + 1));
    test_csr("csr rate", 32'h0082_0008, 32'h0083_0000, 8000, 8000, 1, cycles);
    rate = 8000.0 / real'(cycles);
    $display("FIGURE writer_rate_csr %0.3f", rate);
    $display("FIGURE writer_in_rate_csr %0.3f", real'(takes) / real'(last_take - first_take + 1));
    pulse_clear();
    shadow_base = inbox_shadow.size();
    rx_pct = 100;
    send_inbox(3000);
    test_csr("csr rate with inbox", 32'h0084_0008, 32'h0085_0000, 8000, 8000, 1, cycles);
    rate = 8000.0 / real'(cycles);
    $display("FIGURE writer_rate_csr_inbox %0.3f", rate);
    $display("FIGURE writer_in_rate_csr_inbox %0.3f", real'(takes) / real'(last_take - first_take + 1));
    wait_inbox("inbox at rate", 1000, 2000);

    repeat (20) @(negedge clk);
    $display("writes: %0d output bursts, %0d output beats", out_bursts, out_beats);
    $display("unit gate closed for %0d of %0d cycles", gate_closed_cycles, cycle);
    random_report();
    if (gate_closed_cycles == 0) begin
      $error("unit gate never closed");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
