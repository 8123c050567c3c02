// ============================================================================
// msort_tb.sv
// Unit testbench of the merge sorter
// ============================================================================

module msort_tb;
  import abacot_pkg::*;
  import abacot_random_pkg::*;

  parameter int WAYS = SORTER_WAYS;

  localparam int SPLIT      = 2 * ((WAYS + 3) / 4);
  localparam int WATCHDOG   = 20000;
  localparam int KIND_GEN   = 0;
  localparam int KIND_READ  = 1;

  typedef struct packed {
    logic [63:0] elem;
    logic [4:0]  way;
    logic [2:0]  group;
    logic        last;
    logic        end_mark;
    logic        skip;
  } beat_t;

  typedef struct packed {
    logic [63:0] elem;
    logic [4:0]  way;
    logic        group_end;
  } token_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic [DESC_BITS-1:0]  desc = '0;
  logic                  desc_start = 1'b0;
  logic                  clear = 1'b0;
  logic                  gen_valid = 1'b0;
  logic                  gen_ready;
  logic [63:0]           gen_elem = '0;
  logic [4:0]            gen_way = '0;
  logic [2:0]            gen_group = '0;
  logic                  gen_last = 1'b0;
  logic                  gen_end = 1'b0;
  logic                  rd_valid [2];
  logic                  rd_ready [2];
  logic [63:0]           rd_elem  [2];
  logic [4:0]            rd_way   [2];
  logic [2:0]            rd_group [2];
  logic                  rd_last  [2];
  logic                  rd_end   [2];
  logic                  rd_skip  [2];
  logic [WAYS-1:0]       win_release;
  logic [2:0]            sort_group;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [63:0]           out_elem;
  logic [4:0]            out_way;
  logic                  out_group_end;
  logic                  out_desc_end;
  logic                  out_empty;
  logic [127:0]          counters;

  always #0.625 clk = !clk;

  msort #(
    .WAYS (WAYS)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .desc          (desc),
    .desc_start    (desc_start),
    .clear         (clear),
    .gen_valid     (gen_valid),
    .gen_ready     (gen_ready),
    .gen_elem      (gen_elem),
    .gen_way       (gen_way),
    .gen_group     (gen_group),
    .gen_last      (gen_last),
    .gen_end       (gen_end),
    .rda_valid     (rd_valid[0]),
    .rda_ready     (rd_ready[0]),
    .rda_elem      (rd_elem[0]),
    .rda_way       (rd_way[0]),
    .rda_group     (rd_group[0]),
    .rda_last      (rd_last[0]),
    .rda_end       (rd_end[0]),
    .rda_skip      (rd_skip[0]),
    .rda_side_valid(1'b0),
    .rda_side_way  ('0),
    .rda_side_group('0),
    .rdb_valid     (rd_valid[1]),
    .rdb_ready     (rd_ready[1]),
    .rdb_elem      (rd_elem[1]),
    .rdb_way       (rd_way[1]),
    .rdb_group     (rd_group[1]),
    .rdb_last      (rd_last[1]),
    .rdb_end       (rd_end[1]),
    .rdb_skip      (rd_skip[1]),
    .rdb_side_valid(1'b0),
    .rdb_side_way  ('0),
    .rdb_side_group('0),
    .win_release   (win_release),
    .sort_group    (sort_group),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_elem      (out_elem),
    .out_way       (out_way),
    .out_group_end (out_group_end),
    .out_desc_end  (out_desc_end),
    .out_empty     (out_empty),
    .counters      (counters)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int          errors = 0;
  longint      cycle = 0;

  beat_t       gen_queue [$];
  // Per-way beat lists are plain arrays, because arrays of queues gave wrong
  // sizes in the simulator
  localparam int WAY_ROOM = 4096;
  beat_t       way_beats [WAYS][WAY_ROOM];
  int          way_first [WAYS];
  int          way_count [WAYS];
  bit          end_pending [2];
  bit          way_end_pending [WAYS];
  bit          way_ends = 1'b0;
  bit          skip_empty = 1'b0;
  logic [1:0]  read_kind = KIND_MERGE;
  int          credit [WAYS];
  token_t      expected [$];
  bit          producing = 1'b0;
  bit          readers_on = 1'b0;
  int          gen_lead = 2;
  int          end_delay = 0;
  longint      activity = 0;
  int          produce_rate = 100;
  int          ready_rate = 100;
  bit          desc_done = 1'b0;
  bit          expect_silence = 1'b0;
  int          trailing_empty = 0;
  int          desc_count = 0;
  bit          start_at_rise = 1'b0;

  // Descriptor shape: run lengths, keys and reader pacing
  int          run_length [$];
  int          key_range = 65536;
  bit          dominant = 1'b0;
  int          dominant_way = -1;
  int          dominant_from = 0;
  int          slow_way = -1;
  int          fast_way = -1;
  int          lag_way = -1;

  // Element records of the running descriptor
  logic [63:0] elems [$];
  int          out_index = 0;
  longint      out_cycle [$];
  longint      in_cycle [$];

  // Counter model since the last clear
  longint      model_in = 0;
  longint      model_out = 0;
  longint      model_in_span = 0;
  longint      model_out_span = 0;

  // One stream a drawing process
  random_stream sequence_draws  = open_stream(0);
  random_stream generator_draws = open_stream(1);
  random_stream output_draws    = open_stream(4);

  function automatic bit chance_of(input random_stream draws, input int percent);
    return (draws.range(99) < percent);
  endfunction

  // Chance drawn by the sequence
  function automatic bit chance(input int percent);
    return chance_of(sequence_draws, percent);
  endfunction

  function automatic bit lead_ok(input logic [2:0] group, input int limit);
    logic [2:0] lead;
    lead = group - sort_group;
    return (int'(lead) <= limit);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Generator
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    bit produce;
    produce = chance_of(generator_draws, produce_rate);
    if (reset) begin
      gen_valid <= 1'b0;
    end else begin
      if (gen_valid && gen_ready) begin
        if (!gen_queue[0].end_mark) begin
          in_cycle.push_back(cycle);
        end
        void'(gen_queue.pop_front());
        activity = cycle;
      end
      if (!gen_valid || gen_ready) begin
        gen_valid <= 1'b0;
        if (producing && !readers_on && gen_queue.size() != 0 && produce &&
            (gen_queue[0].end_mark ? (cycle >= activity + longint'(end_delay))
                                   : lead_ok(gen_queue[0].group, gen_lead))) begin
          gen_valid <= 1'b1;
          gen_elem  <= gen_queue[0].elem;
          gen_way   <= gen_queue[0].way;
          gen_group <= gen_queue[0].group;
          gen_last  <= gen_queue[0].last;
          gen_end   <= gen_queue[0].end_mark;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readers: credits of 64 a way, beats never wait for ready
  // ---------------------------------------------------------------------------
  for (genvar r = 0; r < 2; r++) begin : g_reader
    random_stream reader_draws = open_stream(2 + r);

    always @(posedge clk) begin
      bit          produce;
      int unsigned pick;
      produce = chance_of(reader_draws, produce_rate);
      pick    = reader_draws.word();
      if (reset) begin
        rd_valid[r] <= 1'b0;
      end else begin
        if (rd_valid[r]) begin
          if (!rd_ready[r]) begin
            $error("reader %0d beat refused at cycle %0d", r, cycle);
            errors++;
          end else if (!rd_end[r]) begin
            in_cycle.push_back(cycle);
          end
          activity = cycle;
        end
        rd_valid[r] <= 1'b0;
        if (producing && readers_on && produce) begin
          int choices [$];
          int low;
          int high;
          bit empty;
          choices.delete();
          low   = (r == 0) ? 0 : SPLIT;
          high  = (r == 0) ? SPLIT : WAYS;
          empty = 1'b1;
          for (int w = low; w < high; w++) begin
            if (way_first[w] != way_count[w]) begin
              empty = 1'b0;
              if (credit[w] > 0 && lead_ok(way_beats[w][way_first[w]].group, (w == lag_way) ? 0 : 3) &&
                  (w != slow_way || cycle % 4 == 0)) begin
                choices.push_back(w);
              end
            end
          end
          // A way whose runs are all sent may be closed by its own end token
          for (int w = low; w < high; w++) begin
            if (way_first[w] == way_count[w] && way_end_pending[w]) begin
              choices.push_back(w + WAYS);
            end
          end
          if (script_on) begin
            script_pick(choices);
          end
          if (choices.size() != 0) begin
            int    w;
            beat_t next;
            w = choices[pick % choices.size()];
            foreach (choices[c]) begin
              if (choices[c] == fast_way) begin
                w = fast_way;
              end
            end
            if (w >= WAYS) begin
              way_end_pending[w - WAYS] = 1'b0;
              next          = '0;
              next.way      = 5'(w - WAYS);
              next.last     = 1'b1;
              next.end_mark = 1'b1;
            end else begin
              next = way_beats[w][way_first[w]];
              way_first[w]++;
              if (!next.skip) begin
                credit[w]--;
              end
            end
            rd_valid[r] <= 1'b1;
            rd_elem[r]  <= next.elem;
            rd_way[r]   <= next.way;
            rd_group[r] <= next.group;
            rd_last[r]  <= next.last;
            rd_end[r]   <= next.end_mark;
            rd_skip[r]  <= next.skip;
          end else if (empty && end_pending[r]) begin
            end_pending[r] = 1'b0;
            rd_valid[r] <= 1'b1;
            rd_way[r]   <= 5'(low);
            rd_last[r]  <= 1'b0;
            rd_end[r]   <= 1'b1;
            rd_skip[r]  <= 1'b0;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (win_release[w] && readers_on) begin
        credit[w]++;
        if (credit[w] > 64) begin
          $error("way %0d released more entries than it was sent", w);
          errors++;
        end
      end
    end
  end

  // Skip tokens of ways 2 and 3 that reach an empty window, with the read
  // pointer they find
  int empty_skips;
  int empty_skip_low;
  int empty_skip_high;

  always @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (rd_valid[r] && rd_skip[r] && (rd_way[r] == 5'd2 || rd_way[r] == 5'd3)) begin
        logic [6:0] avail;
        logic [5:0] read_ptr;
        avail    = dut.g_macro[1].u_window.avail[rd_way[r][0]];
        read_ptr = dut.g_macro[1].u_window.read_ptr[rd_way[r][0]];
        if (avail == 7'd0) begin
          empty_skips++;
          if (read_ptr[5]) begin
            empty_skip_high++;
          end else begin
            empty_skip_low++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  logic   held_valid = 1'b0;
  logic [71:0] held_token;

  always @(posedge clk) begin
    if (reset) begin
      out_ready  <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      out_ready <= chance_of(output_draws, ready_rate);

      // Valid and data hold while the token waits
      if (held_valid && (!out_valid ||
          held_token != {out_elem, out_way, out_group_end, out_desc_end, out_empty})) begin
        $error("output changed while waiting for ready at cycle %0d", cycle);
        errors++;
      end
      held_valid <= out_valid && !out_ready;
      held_token <= {out_elem, out_way, out_group_end, out_desc_end, out_empty};

      if (out_valid && out_ready) begin
        if (expect_silence || desc_done) begin
          $error("token outside a descriptor at cycle %0d", cycle);
          errors++;
        end else if (out_empty) begin
          if (!out_desc_end || out_group_end || expected.size() != 0) begin
            $error("bad empty token (desc_end %0b group_end %0b, %0d elements missing)",
                   out_desc_end, out_group_end, expected.size());
            errors++;
          end
          if (out_index != 0) begin
            trailing_empty++;
          end
          desc_done <= 1'b1;
        end else if (expected.size() == 0) begin
          $error("unexpected element %h at cycle %0d", out_elem, cycle);
          errors++;
        end else begin
          token_t want;
          want = expected.pop_front();
          if (want.elem != out_elem || want.way != out_way || want.group_end != out_group_end) begin
            $error("element %0d: got %h way %0d group_end %0b, expected %h way %0d group_end %0b",
                   out_index, out_elem, out_way, out_group_end, want.elem, want.way, want.group_end);
            errors++;
          end
          if (out_desc_end && expected.size() != 0) begin
            $error("desc_end with %0d elements missing", expected.size());
            errors++;
          end
          out_index++;
          out_cycle.push_back(cycle);
          activity = cycle;
          if (out_desc_end) begin
            desc_done <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor builder
  // ---------------------------------------------------------------------------
  // Run n goes to way n mod WAYS in group n div WAYS. A length of zero is an
  // empty run, which is never sent.

  function automatic logic [31:0] random_key(input bit low_keys);
    logic [15:0] row;
    logic [15:0] col;
    if (key_range <= 1024) begin
      row = 16'(sequence_draws.range(key_range - 1));
      col = 16'(sequence_draws.range(1));
    end else if (low_keys) begin
      row = 16'(sequence_draws.range(15));
      col = 16'(sequence_draws.word());
    end else begin
      row = 16'(16 + sequence_draws.range(key_range - 17));
      col = 16'(sequence_draws.word());
    end
    return {row, col};
  endfunction

  task automatic build(input int kind);
    int groups;
    int small_way [$];
    longint unsigned order [$];

    gen_queue.delete();
    for (int w = 0; w < WAYS; w++) begin
      way_first[w] = 0;
      way_count[w] = 0;
      credit[w] = 64;
    end
    expected.delete();
    elems.delete();
    out_cycle.delete();
    in_cycle.delete();
    out_index = 0;

    if (script_on) begin
      script_build();
      return;
    end

    groups = (run_length.size() + WAYS - 1) / WAYS;
    for (int g = 0; g < groups; g++) begin
      small_way.push_back((!dominant || g < dominant_from) ? -1 :
                          (dominant_way >= 0) ? dominant_way : sequence_draws.range(WAYS - 1));
    end

    for (int n = 0; n < run_length.size(); n++) begin
      int              way;
      int              group;
      int unsigned     keys [$];
      way   = n % WAYS;
      group = n / WAYS;
      for (int i = 0; i < run_length[n]; i++) begin
        keys.push_back(random_key(way == small_way[group]));
      end
      keys.sort();
      // A skip token stands for each empty run of a reader way
      if (kind == KIND_READ && skip_empty && run_length[n] == 0) begin
        beat_t beat;
        beat          = '0;
        beat.way      = 5'(way);
        beat.group    = 3'(group);
        beat.last     = 1'b1;
        beat.end_mark = 1'b1;
        beat.skip     = 1'b1;
        way_beats[way][way_count[way]] = beat;
        way_count[way]++;
      end
      for (int i = 0; i < run_length[n]; i++) begin
        beat_t beat;
        beat.elem     = {keys[i], 8'(desc_count), 24'(elems.size())};
        beat.way      = 5'(way);
        beat.group    = 3'(group);
        beat.last     = (i == run_length[n] - 1);
        beat.end_mark = 1'b0;
        beat.skip     = 1'b0;
        elems.push_back(beat.elem);
        if (kind == KIND_GEN) begin
          gen_queue.push_back(beat);
        end else begin
          way_beats[way][way_count[way]] = beat;
          way_count[way]++;
        end
      end
    end
    if (kind == KIND_GEN) begin
      beat_t beat;
      beat          = '0;
      beat.end_mark = 1'b1;
      gen_queue.push_back(beat);
    end
    end_pending[0] = (kind == KIND_READ);
    end_pending[1] = (kind == KIND_READ);
    for (int w = 0; w < WAYS; w++) begin
      way_end_pending[w] = (kind == KIND_READ) && way_ends;
    end

    // Reference merge: group by group, key then way then run order
    for (int g = 0; g < groups; g++) begin
      order.delete();
      for (int n = g * WAYS; n < (g + 1) * WAYS && n < run_length.size(); n++) begin
        int first;
        first = 0;
        for (int p = 0; p < n; p++) begin
          first += run_length[p];
        end
        for (int i = 0; i < run_length[n]; i++) begin
          order.push_back({elems[first + i][63:32], 5'(n % WAYS), 27'(first + i)});
        end
      end
      order.sort();
      for (int i = 0; i < order.size(); i++) begin
        token_t token;
        token.elem      = elems[order[i][26:0]];
        token.way       = order[i][31:27];
        token.group_end = (i == order.size() - 1);
        expected.push_back(token);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor run
  // ---------------------------------------------------------------------------
  // The sequence below drives its inputs at the falling edge. With
  // start_at_rise the descriptor and its start change at the rising edge
  // instead, as in the reader testbench. Verilator runs these assignments as
  // blocking ones, so the flops see the new value at that same edge, except
  // those behind a clock gate that was still closed.
  task automatic run(input int kind, input string name);
    longint started;
    int     total;

    build(kind);
    total = elems.size();
    desc_count++;
    if (start_at_rise) begin
      @(posedge clk);
      desc                       <= '0;
      desc[DESC_KIND_LSB +: 2]   <= (kind == KIND_GEN) ? KIND_MULTIPLY : read_kind;
      desc[DESC_FORMAT_LSB +: 2] <= FORMAT_COO;
      desc_start                 <= 1'b1;
      @(posedge clk);
      desc_start <= 1'b0;
    end else begin
      @(negedge clk);
      desc                       = '0;
      desc[DESC_KIND_LSB +: 2]   = (kind == KIND_GEN) ? KIND_MULTIPLY : read_kind;
      desc[DESC_FORMAT_LSB +: 2] = FORMAT_COO;
      desc_start                 = 1'b1;
    end
    desc_done  = 1'b0;
    readers_on = (kind == KIND_READ);
    if (start_at_rise) begin
      // Reader beats wait one more edge, until ready is up in every simulator
      @(posedge clk);
    end else begin
      @(negedge clk);
      desc_start = 1'b0;
    end
    producing = 1'b1;
    started  = cycle;
    activity = cycle;
    while (!desc_done) begin
      @(posedge clk);
      if (cycle - activity > longint'(WATCHDOG)) begin
        $error("%s: no progress for %0d cycles, %0d of %0d elements out, sort_group %0d",
               name, WATCHDOG, total - expected.size(), total, sort_group);
        errors++;
        break;
      end
    end
    producing = 1'b0;

    // Counter model
    if (in_cycle.size() != 0) begin
      model_in      += longint'(in_cycle.size());
      model_in_span += in_cycle[$] - in_cycle[0] + 1;
    end
    if (out_cycle.size() != 0) begin
      model_out      += longint'(out_cycle.size());
      model_out_span += out_cycle[$] - out_cycle[0] + 1;
    end
    if (in_cycle.size() != total) begin
      $error("%s: %0d elements accepted, %0d sent", name, in_cycle.size(), total);
      errors++;
    end
    repeat (3) @(posedge clk);
    if (kind == KIND_READ) begin
      for (int w = 0; w < WAYS; w++) begin
        if (credit[w] != 64) begin
          $error("%s: way %0d ends with %0d credits", name, w, credit[w]);
          errors++;
        end
      end
    end
    $display("%s %0d elements in %0d cycles", name, total, cycle - started);
  endtask

  // Remote MULTIPLY: nothing may leave the sorter
  task automatic run_remote();
    @(negedge clk);
    desc                       = '0;
    desc[DESC_KIND_LSB +: 2]   = KIND_MULTIPLY;
    desc[DESC_FORMAT_LSB +: 2] = FORMAT_REMOTE;
    desc_start                 = 1'b1;
    expect_silence             = 1'b1;
    @(negedge clk);
    desc_start = 1'b0;
    repeat (60) begin
      @(posedge clk);
      if (gen_ready || rd_ready[0] || rd_ready[1] || out_valid) begin
        $error("sorter active in a remote MULTIPLY");
        errors++;
        break;
      end
    end
    expect_silence = 1'b0;
    $display("%s idle", "remote");
  endtask

  // ---------------------------------------------------------------------------
  // Run lengths
  // ---------------------------------------------------------------------------
  // Empty runs in a row on one way are kept within the producer's lead limit.
  // One more would wait for an element that the producer may not send yet.
  task automatic lengths(input int runs, input int max_length, input int zero_percent,
                         input int lead);
    int zeros [WAYS];
    run_length.delete();
    for (int w = 0; w < WAYS; w++) begin
      zeros[w] = 0;
    end
    for (int n = 0; n < runs; n++) begin
      int length;
      int pick;
      bit zero;
      pick = sequence_draws.range(99);
      zero = chance(zero_percent);
      if (zero && zeros[n % WAYS] < lead) begin
        length = 0;
      end else if (pick < 15) begin
        length = 1;
      end else if (pick < 35) begin
        length = max_length;
      end else begin
        length = 1 + sequence_draws.range(max_length - 1);
      end
      zeros[n % WAYS] = (length == 0) ? zeros[n % WAYS] + 1 : 0;
      run_length.push_back(length);
    end
  endtask

  task automatic check_counters(input string name);
    logic [31:0] want [4];
    want[0] = 32'(model_in);
    want[1] = 32'(model_out);
    want[2] = 32'(model_in_span);
    want[3] = 32'(model_out_span);
    for (int i = 0; i < 4; i++) begin
      if (counters[32*i +: 32] != want[i]) begin
        $error("%s: counter %0d is %0d, expected %0d", name, i, counters[32*i +: 32], want[i]);
        errors++;
      end
    end
    $display("%s counters in %0d out %0d in_cycles %0d out_cycles %0d", name,
             counters[31:0], counters[63:32], counters[95:64], counters[127:96]);
  endtask

  // Steady state: one element in and one out every cycle
  task automatic check_rate(input string name, input bit check_in);
    int     total;
    longint first;
    longint last;
    longint in_cycles;
    longint out_cycles;
    total      = out_cycle.size();
    first      = longint'(total) / 4;
    last       = 3 * longint'(total) / 4;
    in_cycles  = in_cycle[last] - in_cycle[first];
    out_cycles = out_cycle[last] - out_cycle[first];
    $display("%s elements %0d to %0d: %0d cycles in, %0d cycles out", name,
             first, last, in_cycles, out_cycles);
    if ((check_in && in_cycles != last - first) || out_cycles != last - first) begin
      $error("%s: not one element a cycle in steady state", name);
      errors++;
    end
  endtask

  `include "rest_tables.svh"

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(posedge clk);
    if ($test$plusargs("rest_only")) begin
      rest_alone();
    end

    // One run a way, then the corners of run length
    produce_rate = 100;
    ready_rate   = 100;
    lengths(WAYS, 21, 0, 2);
    run(KIND_GEN, "basic");

    run_length.delete();
    run(KIND_GEN, "empty_gen");
    run(KIND_READ, "empty_read");
    run_remote();

    // Single runs and short windows of single elements
    run_length.delete();
    run_length.push_back(1);
    run(KIND_GEN, "one_element");
    run_length.delete();
    for (int n = 0; n < 3 * WAYS + 5; n++) begin
      run_length.push_back(1);
    end
    run(KIND_GEN, "ones");

    // Random generator streams, back to back, with stalls on out_ready
    for (int t = 0; t < 8; t++) begin
      produce_rate = 50 + sequence_draws.range(50);
      ready_rate   = (t % 2 == 0) ? 100 : 30 + sequence_draws.range(60);
      key_range    = (t % 3 == 0) ? 4 : 65536;
      dominant     = (t % 3 == 1);
      gen_lead     = (t % 2 == 0) ? 2 : 3;
      lengths(sequence_draws.range(6 * WAYS), 21, 5, gen_lead);
      run(KIND_GEN, $sformatf("gen_%0d", t));
    end

    gen_lead = 2;

    // Every way has a run in the last group and the end token comes late, so
    // desc_end follows the last element in an empty token
    begin
      int empty_before;
      empty_before    = trailing_empty;
      end_delay = 1000;
      dominant  = 1'b0;
      lengths(3 * WAYS, 21, 0, 2);
      run(KIND_GEN, "late_end");
      end_delay = 0;
      if (trailing_empty != empty_before + 1) begin
        $error("late_end: no empty desc_end token after the last element");
        errors++;
      end
    end

    // Reader sources with credits, empty and long runs
    for (int t = 0; t < 8; t++) begin
      produce_rate = 40 + sequence_draws.range(60);
      ready_rate   = (t % 2 == 1) ? 100 : 30 + sequence_draws.range(60);
      key_range    = (t % 3 == 0) ? 4 : 65536;
      dominant     = (t % 3 == 2);
      // Without per-way ends a way that has no run left waits for the end of
      // the whole source, so every way's data must fit its window
      way_ends     = (t % 4 != 0);
      lengths(sequence_draws.range(5 * WAYS), way_ends ? ((t % 4 == 3) ? 150 : 40) : 12, 20, 3);
      run(KIND_READ, $sformatf("merge_%0d", t));
    end

    // Skip tokens for every empty run, with no limit on empty runs in a row
    skip_empty = 1'b1;
    way_ends   = 1'b1;
    for (int t = 0; t < 6; t++) begin
      produce_rate = (t % 2 == 0) ? 100 : 40 + sequence_draws.range(60);
      ready_rate   = (t % 3 == 0) ? 100 : 30 + sequence_draws.range(60);
      key_range    = (t % 3 == 1) ? 4 : 65536;
      dominant     = 1'b0;
      lengths(2 * WAYS + sequence_draws.range(10 * WAYS), (t % 2 == 0) ? 30 : 3, (t < 3) ? 50 : 80, 1000);
      run(KIND_READ, $sformatf("skip_%0d", t));
    end

    // C2: a skip token reaches the empty window of a way that sends each
    // beat only in its own group. Its run of group 0 ends at window address
    // 63 and its run of group 2 at 39, so the tokens of groups 1, 3 and 4
    // find the read pointer at 0 and at 40.
    produce_rate = 100;
    ready_rate   = 100;
    key_range    = 65536;
    for (int t = 0; t < 2; t++) begin
      int pattern [7];
      pattern = '{64, 0, 40, 0, 0, 5, 3};
      lag_way = 2 + t;
      empty_skips     = 0;
      empty_skip_low  = 0;
      empty_skip_high = 0;
      run_length.delete();
      for (int n = 0; n < 7 * WAYS; n++) begin
        run_length.push_back((n % WAYS == lag_way) ? pattern[n / WAYS] : 1 + sequence_draws.range(20));
      end
      run(KIND_READ, $sformatf("C2_way%0d", lag_way));
      $display("C2_way%0d: %0d skip tokens into an empty window, %0d with the read pointer below 32, %0d above",
               lag_way, empty_skips, empty_skip_low, empty_skip_high);
      if (empty_skip_low == 0 || empty_skip_high == 0) begin
        $error("C2_way%0d: the skip tokens did not reach an empty window in both halves", lag_way);
        errors++;
      end
    end
    lag_way = -1;
    skip_empty = 1'b0;

    // Way 1 wins 60 times in a row while its macro partner, way 0, trickles
    // in: the popped way must keep the read port
    way_ends     = 1'b1;
    dominant     = 1'b1;
    dominant_way = 1;
    fast_way     = 1;
    slow_way     = 0;
    produce_rate = 100;
    ready_rate   = 100;
    run_length.delete();
    for (int n = 0; n < WAYS; n++) begin
      run_length.push_back((n == 1) ? 60 : 30);
    end
    run(KIND_READ, "partner");
    if (out_cycle[59] - out_cycle[0] != 59) begin
      $error("partner: the winning way took %0d cycles for 60 elements", out_cycle[59] - out_cycle[0] + 1);
      errors++;
    end
    dominant_way = -1;
    fast_way     = -1;
    slow_way     = -1;

    // Way 2 ends group 0 on a large key while its group 1 run holds the
    // smallest keys and is sent only once group 1 is being emitted: group 1
    // may not start without it
    dominant_from = 1;
    dominant_way  = 2;
    lag_way       = 2;
    run_length.delete();
    for (int n = 0; n < 2 * WAYS; n++) begin
      run_length.push_back(20);
    end
    run(KIND_READ, "late_run");
    dominant_from = 0;
    dominant_way  = -1;
    lag_way       = -1;

    // ADD and EMUL: two long runs on way 0 and way SPLIT, equal keys among
    // them, with the other ways idle
    key_range    = 300;
    produce_rate = 100;
    ready_rate   = 70;
    dominant     = 1'b0;
    way_ends     = 1'b0;
    for (int t = 0; t < 2; t++) begin
      read_kind = (t == 0) ? KIND_ADD : KIND_EMUL;
      run_length.delete();
      for (int n = 0; n <= SPLIT; n++) begin
        run_length.push_back((n == 0) ? 400 - 300 * t : (n == SPLIT) ? 350 : 0);
      end
      run(KIND_READ, (t == 0) ? "add" : "emul");
    end
    read_kind = KIND_MERGE;
    key_range = 65536;

    check_counters("totals");

    // Clear, then steady state from a generator that never pauses
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    model_in       = 0;
    model_out      = 0;
    model_in_span  = 0;
    model_out_span = 0;
    if (counters != '0) begin
      $error("counters not cleared");
      errors++;
    end

    produce_rate = 100;
    ready_rate   = 100;
    dominant     = 1'b1;
    run_length.delete();
    for (int n = 0; n < 16 * WAYS; n++) begin
      run_length.push_back(21);
    end
    begin
      int empty_before;
      empty_before = trailing_empty;
      run(KIND_GEN, "steady_gen");
      check_rate("steady_gen", 1'b1);
      if (trailing_empty != empty_before) begin
        $error("steady_gen: desc_end not on the last element");
        errors++;
      end
    end

    // The same with the generator's full lead of three groups
    gen_lead = 3;
    run(KIND_GEN, "steady_gen3");
    check_rate("steady_gen3", 1'b1);
    gen_lead = 2;

    run_length.delete();
    way_ends = 1'b1;
    for (int n = 0; n < 12 * WAYS + WAYS / 2; n++) begin
      run_length.push_back(100);
    end
    run(KIND_READ, "steady_read");
    check_rate("steady_read", 1'b0);
    check_counters("steady");

    // Starts at the rising edge, back to back without reset
    start_at_rise = 1'b1;
    dominant      = 1'b0;
    produce_rate  = 60 + sequence_draws.range(40);
    ready_rate    = 80;
    lengths(3 * WAYS, 100, 10, 3);
    run(KIND_READ, "merge_rise");
    lengths(4 * WAYS, 21, 5, 2);
    run(KIND_GEN, "gen_rise");
    run_length.delete();
    run(KIND_GEN, "empty_rise");
    check_counters("rise");

    rest_tables();
    rest_cut();

    // Long ADD and EMUL as the readers send them, the first after a reset:
    // every way but 0 and SPLIT must start ended
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    model_in       = 0;
    model_out      = 0;
    model_in_span  = 0;
    model_out_span = 0;
    way_ends       = 1'b0;
    key_range      = 300;
    produce_rate   = 100;
    for (int t = 0; t < 3; t++) begin
      string name;
      if (t == 1) begin
        read_kind = KIND_EMUL;
        name      = "emul_long";
      end else begin
        read_kind = KIND_ADD;
        name      = $sformatf("add_long_%0d", t);
      end
      run_length.delete();
      for (int n = 0; n <= SPLIT; n++) begin
        run_length.push_back((n == 0 || n == SPLIT) ? 65 + sequence_draws.range(335) : 0);
      end
      run(KIND_READ, name);
    end
    read_kind     = KIND_MERGE;
    key_range     = 65536;
    start_at_rise = 1'b0;
    check_counters("pair");

    repeat (10) @(posedge clk);
    $display("%0d descriptors, %0d ended by an empty token after their last element",
             desc_count, trailing_empty);
    random_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog on the whole run
  initial begin
    #2000000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
