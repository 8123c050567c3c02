// ============================================================================
// fp32_mul.sv
// FP32 multiplier, three pipeline stages
// ============================================================================

module fp32_mul (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Carry-save step giving {carry, sum}, with the carry moved up one place
  function automatic logic [95:0] compress(input logic [47:0] x,
                                           input logic [47:0] y,
                                           input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[46:0], 1'b0, sum};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify, partial products, reduce 24 rows to 6
  // ---------------------------------------------------------------------------
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // Zero and subnormal operands take the special path, so the hidden bit is always set
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  logic [47:0] rows_24 [24];
  logic [47:0] rows_16 [16];
  logic [47:0] rows_11 [11];
  logic [47:0] rows_8  [8];
  logic [47:0] rows_6  [6];

  always_comb begin
    for (int n = 0; n < 24; n++) begin
      rows_24[n] = b_mantissa[n] ? ({24'd0, a_mantissa} << n) : 48'd0;
    end
    for (int n = 0; n < 8; n++) begin
      {rows_16[2*n+1], rows_16[2*n]} = compress(rows_24[3*n], rows_24[3*n+1], rows_24[3*n+2]);
    end
    for (int n = 0; n < 5; n++) begin
      {rows_11[2*n+1], rows_11[2*n]} = compress(rows_16[3*n], rows_16[3*n+1], rows_16[3*n+2]);
    end
    rows_11[10] = rows_16[15];
    for (int n = 0; n < 3; n++) begin
      {rows_8[2*n+1], rows_8[2*n]} = compress(rows_11[3*n], rows_11[3*n+1], rows_11[3*n+2]);
    end
    rows_8[6] = rows_11[9];
    rows_8[7] = rows_11[10];
    for (int n = 0; n < 2; n++) begin
      {rows_6[2*n+1], rows_6[2*n]} = compress(rows_8[3*n], rows_8[3*n+1], rows_8[3*n+2]);
    end
    rows_6[4] = rows_8[6];
    rows_6[5] = rows_8[7];
  end

  // Only the row bits that can change are registered. Bit 46 of row 2
  // comes from the two hidden bits alone and is always set, and the bits
  // outside each range are always clear.
  logic         valid_1;
  logic [37:0]  row_0_1;
  logic [32:5]  row_1_1;
  logic [45:10] row_2_1;
  logic [43:15] row_3_1;
  logic [44:21] row_4_1;
  logic [46:23] row_5_1;
  logic [47:0]  rows_1 [6];
  logic [8:0]   exp_sum_1;
  logic         sign_1;
  logic         nan_1;
  logic         inf_1;
  logic         zero_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else if (enable) begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      row_0_1   <= rows_6[0][37:0];
      row_1_1   <= rows_6[1][32:5];
      row_2_1   <= rows_6[2][45:10];
      row_3_1   <= rows_6[3][43:15];
      row_4_1   <= rows_6[4][44:21];
      row_5_1   <= rows_6[5][46:23];
      exp_sum_1 <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
      sign_1    <= a[31] ^ b[31];
      nan_1     <= a_nan | b_nan | (a_zero & b_inf) | (a_inf & b_zero);
      inf_1     <= a_inf | b_inf;
      zero_1    <= a_zero | b_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: reduce 6 rows to 2, final add, exponent candidates
  // ---------------------------------------------------------------------------
  assign rows_1[0] = {10'd0, row_0_1};
  assign rows_1[1] = {15'd0, row_1_1, 5'd0};
  assign rows_1[2] = {2'b01, row_2_1, 10'd0};
  assign rows_1[3] = {4'd0, row_3_1, 15'd0};
  assign rows_1[4] = {3'd0, row_4_1, 21'd0};
  assign rows_1[5] = {1'b0, row_5_1, 23'd0};

  logic [47:0] rows_4 [4];
  logic [47:0] rows_3 [3];
  logic [47:0] rows_2 [2];
  logic [47:0] product;
  logic [9:0]  exp_base;
  logic [9:0]  exp_base_plus_1;
  logic [9:0]  exp_base_plus_2;

  always_comb begin
    {rows_4[1], rows_4[0]} = compress(rows_1[0], rows_1[1], rows_1[2]);
    {rows_4[3], rows_4[2]} = compress(rows_1[3], rows_1[4], rows_1[5]);
    {rows_3[1], rows_3[0]} = compress(rows_4[0], rows_4[1], rows_4[2]);
    rows_3[2] = rows_4[3];
    {rows_2[1], rows_2[0]} = compress(rows_3[0], rows_3[1], rows_3[2]);
  end

  assign product         = rows_2[0] + rows_2[1];
  assign exp_base        = {1'b0, exp_sum_1} - 10'd127;
  assign exp_base_plus_1 = exp_base + 10'd1;
  assign exp_base_plus_2 = exp_base + 10'd2;

  logic        valid_2;
  logic [25:0] product_2;
  logic        sticky_2;
  logic [9:0]  exp_2;
  logic [9:1]  exp_plus_1_2;
  logic [9:2]  exp_plus_2_2;
  logic        sign_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else if (enable) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && valid_1) begin
      product_2    <= product[47:22];
      sticky_2     <= |product[21:0];
      exp_2        <= exp_base;
      exp_plus_1_2 <= exp_base_plus_1[9:1];
      exp_plus_2_2 <= exp_base_plus_2[9:2];
      sign_2       <= sign_1;
      nan_2        <= nan_1;
      inf_2        <= inf_1;
      zero_2       <= zero_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalize, round, pack
  // ---------------------------------------------------------------------------
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_normal;
  logic [9:0]  exp_carry;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exp_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_value;
  logic [9:0]  exp_plus_1;
  logic [9:0]  exp_plus_2;

  // Low bits of the exponent candidates
  assign exp_plus_1 = {exp_plus_1_2, ~exp_2[0]};
  assign exp_plus_2 = {exp_plus_2_2, ~exp_2[1], exp_2[0]};

  always_comb begin
    if (product_2[25]) begin
      mantissa   = product_2[25:2];
      guard      = product_2[1];
      sticky     = product_2[0] | sticky_2;
      exp_normal = exp_plus_1;
      exp_carry  = exp_plus_2;
    end else begin
      mantissa   = product_2[24:1];
      guard      = product_2[0];
      sticky     = sticky_2;
      exp_normal = exp_2;
      exp_carry  = exp_plus_1;
    end
  end

  // Round to nearest, ties to even, then range checks on the unbounded exponent
  assign round_up  = guard & (sticky | mantissa[0]);
  assign rounded   = {1'b0, mantissa} + {24'd0, round_up};
  assign exp_final = rounded[24] ? exp_carry : exp_normal;
  assign overflow  = !exp_final[9] && (exp_final[8:0] >= 9'd255);
  assign underflow = exp_final[9] || (exp_final == 10'd0);

  always_comb begin
    if (nan_2) begin
      packed_value = CANONICAL_NAN;
    end else if (inf_2) begin
      packed_value = {sign_2, 8'hFF, 23'd0};
    end else if (zero_2 || underflow) begin
      packed_value = {sign_2, 31'd0};
    end else if (overflow) begin
      packed_value = {sign_2, 8'hFF, 23'd0};
    end else begin
      packed_value = {sign_2, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && valid_2) begin
      result <= packed_value;
    end
  end

endmodule
