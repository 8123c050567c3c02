// ============================================================================
// fp32_tb.sv
// Unit testbench for the FP32 adder, multiplier and minimum
// ============================================================================

`timescale 1ns/1ps

module fp32_tb;

  import fp32_reference_pkg::*;
  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        enable = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] a = 32'd0;
  logic [31:0] b = 32'd0;
  logic        add_valid;
  logic [31:0] add_result;
  logic        mul_valid;
  logic [31:0] mul_result;
  logic [31:0] min_result;

  always #1 clk = ~clk;

  fp32_add u_add (
    .clk       (clk),
    .reset     (reset),
    .enable    (enable),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .out_valid (add_valid),
    .result    (add_result)
  );

  fp32_mul u_mul (
    .clk       (clk),
    .reset     (reset),
    .enable    (enable),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .out_valid (mul_valid),
    .result    (mul_result)
  );

  fp32_min u_min (
    .a      (a),
    .b      (b),
    .result (min_result)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  logic [95:0] add_queue[$];
  logic [95:0] mul_queue[$];
  int          errors = 0;
  int          add_checked = 0;
  int          mul_checked = 0;
  int          min_checked = 0;
  int          cross_checked = 0;

  task automatic report(input string unit, input logic [31:0] x, input logic [31:0] y,
                        input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s a=%h b=%h got=%h want=%h", unit, x, y, got, want);
    end
  endtask

  always @(posedge clk) begin
    logic [95:0] entry;
    if (!reset && enable && add_valid) begin
      entry = add_queue.pop_front();
      add_checked++;
      if (add_result !== entry[31:0]) begin
        report("add", entry[95:64], entry[63:32], add_result, entry[31:0]);
      end
    end
    if (!reset && enable && mul_valid) begin
      entry = mul_queue.pop_front();
      mul_checked++;
      if (mul_result !== entry[31:0]) begin
        report("mul", entry[95:64], entry[63:32], mul_result, entry[31:0]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int           stall_percent = 25;
  random_stream draws = open_stream(STREAM_SEQUENCE);

  task automatic send(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] want_add;
    logic [31:0] want_mul;
    logic [31:0] want_min;
    logic        taken;
    want_add = reference_add(x, y);
    want_mul = reference_mul(x, y);
    want_min = reference_min(x, y);
    if (cross_checkable(x, y, want_add)) begin
      cross_checked++;
      if (!nearest(to_real(x) + to_real(y), want_add)) begin
        report("add reference", x, y, want_add, 32'hx);
      end
    end
    if (cross_checkable(x, y, want_mul)) begin
      if (!nearest(to_real(x) * to_real(y), want_mul)) begin
        report("mul reference", x, y, want_mul, 32'hx);
      end
    end
    @(negedge clk);
    a        = x;
    b        = y;
    in_valid = 1'b1;
    #0.5;
    min_checked++;
    if (min_result !== want_min) begin
      report("min", x, y, min_result, want_min);
    end
    taken = 1'b0;
    while (!taken) begin
      enable = (draws.range(99) >= stall_percent);
      @(posedge clk);
      taken = enable;
      if (!taken) begin
        @(negedge clk);
      end
    end
    add_queue.push_back({x, y, want_add});
    mul_queue.push_back({x, y, want_mul});
    @(negedge clk);
    in_valid = 1'b0;
    if (draws.range(99) < 10) begin
      enable = (draws.range(99) >= stall_percent);
    end
  endtask

  function automatic logic [31:0] random_value(input int exp_low, input int exp_high);
    logic [7:0]  exp;
    logic        sign;
    logic [22:0] fraction;
    exp_low  = (exp_low < 0) ? 0 : exp_low;
    exp_high = (exp_high > 255) ? 255 : exp_high;
    exp      = 8'(draws.range(exp_high, exp_low));
    sign     = 1'(draws.word());
    fraction = 23'(draws.word());
    return {sign, exp, fraction};
  endfunction

  function automatic logic [31:0] random_special();
    int unsigned pick;
    logic        sign;
    logic [22:0] fraction;
    pick     = draws.range(9);
    sign     = 1'(draws.word());
    fraction = 23'(draws.word());
    case (pick)
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return {sign, 8'h00, fraction};
      3: return {sign, 8'hFF, 23'd0};
      4: return {sign, 8'hFF, fraction | 23'd1};
      5: return {sign, 8'hFE, 23'h7FFFFF};
      6: return {sign, 8'h01, 23'd0};
      7: return {sign, 8'h01, fraction};
      8: return 32'h3F80_0000;
      default: return 32'hBF80_0000;
    endcase
  endfunction

  task automatic directed();
    // Signed zeros and subnormals
    send(32'h0000_0000, 32'h8000_0000);
    send(32'h8000_0000, 32'h0000_0000);
    send(32'h8000_0000, 32'h8000_0000);
    send(32'h0000_0000, 32'h0000_0000);
    send(32'h0000_0001, 32'h8000_0000);
    send(32'h8000_0001, 32'h8000_0000);
    send(32'h807F_FFFF, 32'h0000_0000);
    send(32'h3F80_0000, 32'h0000_0001);
    send(32'h0040_0000, 32'h3F80_0000);
    send(32'h8040_0000, 32'h3F80_0000);
    send(32'h8040_0000, 32'h0000_0000);
    send(32'h3F80_0000, 32'hBF80_0000);
    send(32'hBF80_0000, 32'h3F80_0000);

    // Tiny sums are exact and flush
    send(32'h00C0_0000, 32'h8080_0000);
    send(32'h8100_0000, 32'h00FF_FFFF);
    send(32'h0100_0001, 32'h8100_0000);
    send(32'h0080_0001, 32'h8080_0000);

    // Products that round up to 2^-126, and just fail to
    send(32'h0080_03E5, 32'h3F7F_F836);
    send(32'h3F7F_F836, 32'h0080_03E5);
    send(32'h0080_03E5, 32'h3EFF_F836);
    send(32'h8080_03E5, 32'h3F7F_F836);
    send(32'h1F80_0000, 32'h1F80_0000);
    send(32'h1F00_0000, 32'h1F80_0000);
    send(32'h0080_0000, 32'h3F7F_FFFF);

    // Overflow
    send(32'h7F7F_FFFF, 32'h7F7F_FFFF);
    send(32'h7F7F_FFFF, 32'h7300_0000);
    send(32'h7F7F_FFFF, 32'h72FF_FFFF);
    send(32'hFF7F_FFFF, 32'hF300_0000);
    send(32'h5F80_0000, 32'h5F80_0000);
    send(32'h7F00_03E5, 32'h3F7F_F836);
    send(32'h7F00_03E5, 32'h3F80_0000);
    send(32'h7F7F_FFFF, 32'h3F80_0001);

    // Infinities and NaNs
    send(32'h7F80_0000, 32'hFF80_0000);
    send(32'h7F80_0000, 32'h7F80_0000);
    send(32'hFF80_0000, 32'h3F80_0000);
    send(32'h7F80_0000, 32'h0000_0000);
    send(32'h8000_0001, 32'hFF80_0000);
    send(32'h7FC0_0000, 32'h3F80_0000);
    send(32'h7F80_0001, 32'h3F80_0000);
    send(32'hFFFF_FFFF, 32'h7F80_0000);
    send(32'h3F80_0000, 32'hFFC1_2345);

    // Ties to even
    send(32'h3F80_0000, 32'h3380_0000);
    send(32'h3F80_0001, 32'h3380_0000);
    send(32'h3F80_0000, 32'hB300_0000);
    send(32'h3F80_0000, 32'hB308_0000);
    send(32'h3F80_0000, 32'h8DA2_4260);
    send(32'h3F80_0001, 32'h3FC0_0000);
    send(32'h3F80_0002, 32'h3FA0_0000);
    send(32'h4B80_0000, 32'h3F80_0000);
    send(32'h4B80_0001, 32'h3F80_0000);
    send(32'h3FC0_0001, 32'h3FC0_0000);
    send(32'h3FCC_CCCE, 32'h3FA0_0000);
    send(32'h4B7F_FFFF, 32'h3F00_0000);
    send(32'h4B7F_FFFF, 32'h3F40_0000);

    // Minimum
    send(32'hFF80_0000, 32'h7F80_0000);
    send(32'hBF80_0000, 32'hC000_0000);
    send(32'h3F80_0000, 32'h4000_0000);
    send(32'h8000_0001, 32'h0000_0000);
    send(32'h0000_0001, 32'h8000_0000);
    send(32'h0000_0001, 32'h3F80_0000);
  endtask

  int vectors = 60000;

  initial begin
    if ($value$plusargs("vectors=%d", vectors)) begin
    end
    repeat (4) @(posedge clk);
    reset = 1'b0;

    directed();
    for (int n = 0; n < vectors; n++) begin
      logic [31:0] x;
      logic [31:0] y;
      int unsigned pick;
      pick = draws.range(9);
      case (pick)
        0, 1: begin
          x = draws.word();
          y = draws.word();
        end
        2: begin
          x = random_special();
          y = random_value(0, 255);
        end
        3: begin
          x = random_value(0, 255);
          y = random_special();
        end
        4: begin
          int unsigned step;
          x    = random_value(1, 254);
          step = draws.range(1, 0);
          y    = {~x[31], 8'(int'(x[30:23]) + step), 23'(draws.word())};
        end
        5: begin
          x = random_value(1, 254);
          y = {~x[31], x[30:23], x[22:0] ^ 23'(draws.range(255))};
        end
        6: begin
          x = random_value(20, 230);
          y = random_value(int'(x[30:23]) - 28, int'(x[30:23]) + 28);
        end
        7: begin
          int low;
          low = draws.range(120, 1);
          x   = random_value(low, low);
          y   = random_value(127 - low - 2, 127 - low + 2);
        end
        8: begin
          int high;
          high = draws.range(254, 130);
          x    = random_value(high, high);
          y    = random_value(381 - high - 2, 381 - high + 1);
        end
        default: begin
          x = random_value(1, 254);
          y = random_value(1, 254);
        end
      endcase
      send(x, y);
    end

    @(negedge clk);
    enable = 1'b1;
    repeat (8) @(posedge clk);

    $display("FIGURE add_checked %0d", add_checked);
    $display("FIGURE mul_checked %0d", mul_checked);
    $display("FIGURE min_checked %0d", min_checked);
    $display("FIGURE add_cross_checked %0d", cross_checked);
    random_report();
    if (add_queue.size() != 0 || mul_queue.size() != 0) begin
      $display("BENCH FAIL results missing: add %0d mul %0d", add_queue.size(), mul_queue.size());
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
