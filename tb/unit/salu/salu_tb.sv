// ============================================================================
// salu_tb.sv
// Unit testbench for the semiring ALU
// ============================================================================

`timescale 1ns/1ps

module salu_tb;

  import abacot_pkg::*;
  import fp32_reference_pkg::*;
  import abacot_random_pkg::*;

  // One stream a drawing process
  random_stream sequence_draws = open_stream(0);
  random_stream output_draws   = open_stream(1);

  localparam int SPLIT = 2 * ((SORTER_WAYS + 3) / 4);

  typedef struct {
    logic [63:0] elem;
    logic [4:0]  way;
    logic        group_end;
    logic        desc_end;
    logic        empty;
  } in_token_t;

  typedef struct {
    logic [63:0] elem;
    logic        run_end;
    logic        desc_end;
    logic        empty;
  } out_token_t;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic [DESC_BITS-1:0] desc = '0;
  logic                 desc_start = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [63:0]          in_elem = '0;
  logic [4:0]           in_way = '0;
  logic                 in_group_end = 1'b0;
  logic                 in_desc_end = 1'b0;
  logic                 in_empty = 1'b0;
  logic                 out_valid;
  logic                 out_ready = 1'b1;
  logic [63:0]          out_elem;
  logic                 out_run_end;
  logic                 out_desc_end;
  logic                 out_empty;

  always #1 clk = ~clk;

  salu u_salu (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .desc         (desc),
    .desc_start   (desc_start),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_elem      (in_elem),
    .in_way       (in_way),
    .in_group_end (in_group_end),
    .in_desc_end  (in_desc_end),
    .in_empty     (in_empty),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_elem     (out_elem),
    .out_run_end  (out_run_end),
    .out_desc_end (out_desc_end),
    .out_empty    (out_empty)
  );

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------
  out_token_t expected[$];
  logic       kind_emul;
  logic [1:0] semiring;

  logic [31:0] seq_values[$];
  logic [4:0]  seq_ways[$];
  logic [31:0] seq_key;
  logic        seq_open;

  function automatic logic [31:0] combine_add(input logic [31:0] values[$]);
    logic [31:0] sums [3];
    logic [31:0] value;
    int          count;
    count = values.size();
    if (semiring == SEMIRING_PLUS_TIMES) begin
      for (int n = 0; n < count; n++) begin
        sums[n % 3] = (n < 3) ? values[n] : reference_add(sums[n % 3], values[n]);
      end
      value = sums[0];
      if (count >= 2) begin
        value = reference_add(value, sums[1]);
      end
      if (count >= 3) begin
        value = reference_add(value, sums[2]);
      end
      return value;
    end
    value = values[0];
    for (int n = 1; n < count; n++) begin
      value = (semiring == SEMIRING_MIN_PLUS) ? reference_min(value, values[n]) : (value | values[n]);
    end
    return value;
  endfunction

  function automatic void emit(input logic [63:0] elem, input logic empty,
                               input logic group_end, input logic desc_end);
    out_token_t token;
    token.elem     = elem;
    token.empty    = empty;
    token.run_end  = group_end | desc_end;
    token.desc_end = desc_end;
    expected.push_back(token);
  endfunction

  function automatic void close_sequence(input logic group_end, input logic desc_end);
    logic        found_a;
    logic        found_b;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] value;
    seq_open = 1'b0;
    if (kind_emul) begin
      found_a = 1'b0;
      found_b = 1'b0;
      foreach (seq_values[n]) begin
        if (seq_ways[n] == 5'd0 && !found_a) begin
          found_a = 1'b1;
          a_value = seq_values[n];
        end
        if (seq_ways[n] == 5'(SPLIT) && !found_b) begin
          found_b = 1'b1;
          b_value = seq_values[n];
        end
      end
      if (!(found_a && found_b)) begin
        if (group_end || desc_end) begin
          emit('0, 1'b1, group_end, desc_end);
        end
        return;
      end
      case (semiring)
        SEMIRING_PLUS_TIMES: value = reference_mul(a_value, b_value);
        SEMIRING_MIN_PLUS:   value = reference_add(a_value, b_value);
        default:             value = a_value & b_value;
      endcase
    end else begin
      value = combine_add(seq_values);
    end
    emit({seq_key, value}, 1'b0, group_end, desc_end);
  endfunction

  function automatic void reference_token(input in_token_t token);
    logic marked;
    marked = token.group_end | token.desc_end;
    if (!token.empty && seq_open && token.elem[63:32] == seq_key) begin
      seq_values.push_back(token.elem[31:0]);
      seq_ways.push_back(token.way);
      if (marked) begin
        close_sequence(token.group_end, token.desc_end);
      end
    end else if (token.empty) begin
      if (seq_open) begin
        close_sequence(token.group_end, token.desc_end);
      end else if (marked) begin
        emit('0, 1'b1, token.group_end, token.desc_end);
      end
    end else begin
      if (seq_open) begin
        close_sequence(1'b0, 1'b0);
      end
      seq_values.delete();
      seq_ways.delete();
      seq_values.push_back(token.elem[31:0]);
      seq_ways.push_back(token.way);
      seq_key  = token.elem[63:32];
      seq_open = 1'b1;
      if (marked) begin
        close_sequence(token.group_end, token.desc_end);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus generation
  // ---------------------------------------------------------------------------
  in_token_t stimulus[$];

  function automatic logic [31:0] random_value();
    int unsigned pick;
    logic        sign;
    logic [22:0] fraction;
    if (semiring == SEMIRING_OR_AND) begin
      return sequence_draws.word();
    end
    pick     = sequence_draws.range(19);
    sign     = 1'(sequence_draws.word());
    fraction = 23'(sequence_draws.word());
    case (pick)
      0: return {sign, 8'h00, fraction};
      1: return {sign, 31'd0};
      2: return {sign, 8'hFF, 23'd0};
      3: return 32'h7FC0_0000 | 32'(sequence_draws.range(7));
      4: return {sign, 8'(sequence_draws.range(254, 200)), fraction};
      5: return {sign, 8'(sequence_draws.range(30, 1)), fraction};
      6: return {sign, 8'hFE, fraction};
      7: return {sign, 8'h7F, 23'd0};
      default: return {sign, 8'(sequence_draws.range(140, 115)), fraction};
    endcase
  endfunction

  function automatic void add_token(input logic [31:0] key, input logic [31:0] value,
                                    input logic [4:0] way, input logic empty,
                                    input logic group_end, input logic desc_end);
    in_token_t token;
    token.elem      = {key, value};
    token.way       = way;
    token.empty     = empty;
    token.group_end = group_end;
    token.desc_end  = desc_end;
    stimulus.push_back(token);
  endfunction

  // One descriptor of sorted groups, with runs of equal keys
  function automatic void make_descriptor(input int groups, input int max_keys,
                                          input int max_repeat, input logic [31:0] first_key);
    logic [31:0] key;
    int          keys;
    int          repeat_count;
    int          first;
    logic        separate_end;
    int unsigned step;
    for (int g = 0; g < groups; g++) begin
      key  = first_key;
      keys = sequence_draws.range(max_keys);
      separate_end = (sequence_draws.range(2) == 0) || (keys == 0);
      for (int k = 0; k < keys; k++) begin
        repeat_count = sequence_draws.range(max_repeat, 1);
        if (sequence_draws.range(9) == 0) begin
          repeat_count = sequence_draws.range(3 * max_repeat, 1);
        end
        if (kind_emul) begin
          int   a_count;
          int   b_count;
          logic b_first;
          a_count = sequence_draws.range(2);
          b_count = sequence_draws.range(2);
          if (a_count + b_count == 0) begin
            b_count = 1;
          end
          // The sorter sends A first, and the reverse order is kept as a robustness case
          b_first = (sequence_draws.range(9) == 0);
          for (int n = 0; n < a_count + b_count; n++) begin
            logic last_here;
            logic from_a;
            last_here = (k == keys - 1) && (n == a_count + b_count - 1) && !separate_end;
            from_a    = b_first ? (n >= b_count) : (n < a_count);
            add_token(key, random_value(), from_a ? 5'd0 : 5'(SPLIT), 1'b0,
                      last_here, last_here && (g == groups - 1));
          end
        end else begin
          for (int n = 0; n < repeat_count; n++) begin
            logic        last_here;
            logic [31:0] value;
            logic [4:0]  way;
            last_here = (k == keys - 1) && (n == repeat_count - 1) && !separate_end;
            value     = random_value();
            way       = 5'(sequence_draws.range(SORTER_WAYS - 1));
            add_token(key, value, way, 1'b0, last_here, last_here && (g == groups - 1));
          end
        end
        step = sequence_draws.range(3, 1);
        key  = key + 32'(step);
        if (sequence_draws.range(3) == 0) begin
          key = key + 32'h0001_0000;
        end
      end
      if (separate_end) begin
        add_token('0, '0, '0, 1'b1, 1'b1, g == groups - 1);
      end
    end
    if (groups == 0) begin
      add_token('0, '0, '0, 1'b1, 1'b0, 1'b1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Driver and monitor
  // ---------------------------------------------------------------------------
  int  gap_percent = 20;
  int  stall_percent = 20;
  int  errors = 0;
  int  outputs_seen = 0;
  int  desc_ends_seen = 0;
  int  ready_low_cycles = 0;
  int  accepted = 0;
  int  cycle = 0;
  int  first_accept_cycle = 0;
  int  last_accept_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic drive_stimulus();
    while (stimulus.size() != 0) begin
      in_token_t token;
      @(negedge clk);
      if (sequence_draws.range(99) < gap_percent) begin
        in_valid = 1'b0;
        continue;
      end
      token        = stimulus.pop_front();
      in_valid     = 1'b1;
      in_elem      = token.elem;
      in_way       = token.way;
      in_group_end = token.group_end;
      in_desc_end  = token.desc_end;
      in_empty     = token.empty;
      reference_token(token);
      @(posedge clk);
      while (!in_ready) begin
        ready_low_cycles++;
        @(posedge clk);
      end
      if (accepted == 0 || first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
      accepted++;
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    out_ready <= (output_draws.range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (!reset && out_valid && out_ready) begin
      out_token_t want;
      outputs_seen++;
      if (out_desc_end) begin
        desc_ends_seen++;
      end
      if (expected.size() == 0) begin
        errors++;
        $display("MISMATCH unexpected output %h run_end %b desc_end %b empty %b",
                 out_elem, out_run_end, out_desc_end, out_empty);
      end else begin
        want = expected.pop_front();
        if (out_empty !== want.empty || out_run_end !== want.run_end ||
            out_desc_end !== want.desc_end || (!want.empty && out_elem !== want.elem)) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH got %h r%b d%b e%b want %h r%b d%b e%b",
                     out_elem, out_run_end, out_desc_end, out_empty,
                     want.elem, want.run_end, want.desc_end, want.empty);
          end
        end
      end
    end
  end

  task automatic start_descriptor(input logic [1:0] kind, input logic [1:0] ring);
    @(negedge clk);
    desc = '0;
    desc[DESC_KIND_LSB +: 2]     = kind;
    desc[DESC_SEMIRING_LSB +: 2] = ring;
    desc_start = 1'b1;
    kind_emul  = (kind == KIND_EMUL);
    semiring   = ring;
    seq_open   = 1'b0;
    @(negedge clk);
    desc_start = 1'b0;
  endtask

  // Waits for the descriptor's last result, as the sequencer does before the next start
  task automatic finish_descriptor(input int target);
    int timeout;
    timeout = 0;
    while (desc_ends_seen < target && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (desc_ends_seen < target) begin
      errors++;
      $display("MISMATCH descriptor end missing");
    end
  endtask

  task automatic run_descriptor(input logic [1:0] kind, input logic [1:0] ring, input int groups,
                                input int max_keys, input int max_repeat, input logic [31:0] first_key);
    int target;
    target = desc_ends_seen + 1;
    start_descriptor(kind, ring);
    make_descriptor(groups, max_keys, max_repeat, first_key);
    drive_stimulus();
    finish_descriptor(target);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int descriptors = 300;

  initial begin
    int throughput_tokens;
    int throughput_start;
    int ready_low_before;
    logic [1:0] kinds [4];
    kinds = '{KIND_MULTIPLY, KIND_MERGE, KIND_ADD, KIND_EMUL};
    if ($value$plusargs("descriptors=%d", descriptors)) begin
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    // Empty descriptor, single elements and equal keys across descriptors
    run_descriptor(KIND_MERGE, SEMIRING_PLUS_TIMES, 0, 0, 1, 32'h0001_0001);
    run_descriptor(KIND_MERGE, SEMIRING_PLUS_TIMES, 1, 1, 1, 32'h0001_0001);
    run_descriptor(KIND_MERGE, SEMIRING_PLUS_TIMES, 1, 1, 1, 32'h0001_0001);
    run_descriptor(KIND_ADD, SEMIRING_MIN_PLUS, 2, 3, 4, 32'h0002_0005);
    run_descriptor(KIND_ADD, SEMIRING_MIN_PLUS, 2, 3, 4, 32'h0002_0005);
    run_descriptor(KIND_EMUL, SEMIRING_OR_AND, 3, 6, 2, 32'h0000_0000);

    // Random descriptors with flow control
    for (int d = 0; d < descriptors; d++) begin
      logic [1:0]  kind;
      logic [1:0]  ring;
      int          groups;
      int          max_keys;
      int          max_repeat;
      logic [31:0] first_key;
      gap_percent   = sequence_draws.range(40);
      stall_percent = sequence_draws.range(50);
      kind       = kinds[sequence_draws.range(3)];
      ring       = 2'(sequence_draws.range(2));
      groups     = sequence_draws.range(5);
      max_keys   = sequence_draws.range(12);
      max_repeat = sequence_draws.range(8, 1);
      first_key  = 32'(sequence_draws.range(4));
      run_descriptor(kind, ring, groups, max_keys, max_repeat, first_key);
    end

    // One token per cycle in and out, with long runs of one key and with distinct keys
    gap_percent   = 0;
    stall_percent = 0;
    ready_low_before = ready_low_cycles;
    for (int ring = 0; ring < 3; ring++) begin
      run_descriptor(KIND_MERGE, 2'(ring), 1, 1, 200, 32'h0003_0003);
      run_descriptor(KIND_MERGE, 2'(ring), 1, 200, 1, 32'h0003_0003);
      run_descriptor(KIND_EMUL, 2'(ring), 1, 100, 1, 32'h0003_0003);
    end
    throughput_start   = accepted;
    first_accept_cycle = -1;
    run_descriptor(KIND_ADD, SEMIRING_PLUS_TIMES, 1, 300, 1, 32'h0000_0010);
    throughput_tokens = accepted - throughput_start;
    if (last_accept_cycle - first_accept_cycle + 1 != throughput_tokens) begin
      errors++;
      $display("MISMATCH %0d tokens took %0d cycles", throughput_tokens,
               last_accept_cycle - first_accept_cycle + 1);
    end
    if (ready_low_cycles != ready_low_before) begin
      errors++;
      $display("MISMATCH in_ready fell %0d times without output stalls", ready_low_cycles - ready_low_before);
    end
    $display("FIGURE ready_low_without_stalls %0d", ready_low_cycles - ready_low_before);
    $display("FIGURE input_tokens %0d cycles %0d", throughput_tokens,
             last_accept_cycle - first_accept_cycle + 1);

    repeat (20) @(posedge clk);
    $display("FIGURE outputs %0d", outputs_seen);
    $display("FIGURE descriptors %0d", desc_ends_seen);
    random_report();
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d results missing", expected.size());
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
