// ============================================================================
// fp32_add.sv
// FP32 adder, three pipeline stages
// ============================================================================

module fp32_add (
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

  // Tree count of leading zeros, the input is never zero
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      valid_1;
    logic [15:0]      count_1;
    logic [7:0]       valid_2;
    logic [7:0][1:0]  count_2;
    logic [3:0]       valid_3;
    logic [3:0][2:0]  count_3;
    logic [1:0]       valid_4;
    logic [1:0][3:0]  count_4;
    for (int n = 0; n < 16; n++) begin
      valid_1[n] = value[2*n+1] | value[2*n];
      count_1[n] = ~value[2*n+1];
    end
    for (int n = 0; n < 8; n++) begin
      valid_2[n] = valid_1[2*n+1] | valid_1[2*n];
      count_2[n] = valid_1[2*n+1] ? {1'b0, count_1[2*n+1]} : {1'b1, count_1[2*n]};
    end
    for (int n = 0; n < 4; n++) begin
      valid_3[n] = valid_2[2*n+1] | valid_2[2*n];
      count_3[n] = valid_2[2*n+1] ? {1'b0, count_2[2*n+1]} : {1'b1, count_2[2*n]};
    end
    for (int n = 0; n < 2; n++) begin
      valid_4[n] = valid_3[2*n+1] | valid_3[2*n];
      count_4[n] = valid_3[2*n+1] ? {1'b0, count_3[2*n+1]} : {1'b1, count_3[2*n]};
    end
    return valid_4[1] ? {1'b0, count_4[1]} : {1'b1, count_4[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify, order by magnitude, exponent difference
  // ---------------------------------------------------------------------------
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // Subnormal inputs count as zero
  assign a_magnitude = {a[30:23], a_zero ? 23'd0 : a[22:0]};
  assign b_magnitude = {b[30:23], b_zero ? 23'd0 : b[22:0]};
  assign a_larger    = (a_magnitude >= b_magnitude);
  assign a_minus_b   = a[30:23] - b[30:23];
  assign b_minus_a   = b[30:23] - a[30:23];

  logic        valid_1;
  logic        sign_1;
  logic [7:0]  exp_1;
  logic [23:0] big_1;
  logic [23:0] small_1;
  logic [7:0]  shift_1;
  logic        subtract_1;
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;
  logic        special_sign_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else if (enable) begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      if (a_larger) begin
        sign_1  <= a[31];
        exp_1   <= a[30:23];
        big_1   <= {~a_zero, a_magnitude[22:0]};
        small_1 <= {~b_zero, b_magnitude[22:0]};
        shift_1 <= a_minus_b;
      end else begin
        sign_1  <= b[31];
        exp_1   <= b[30:23];
        big_1   <= {~b_zero, b_magnitude[22:0]};
        small_1 <= {~a_zero, a_magnitude[22:0]};
        shift_1 <= b_minus_a;
      end
      subtract_1     <= a[31] ^ b[31];
      nan_1          <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
      inf_1          <= a_inf | b_inf;
      zero_1         <= a_zero & b_zero;
      special_sign_1 <= a_inf ? a[31] : (b_inf ? b[31] : (a[31] & b[31]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: far path align and add, near path subtract and count
  // ---------------------------------------------------------------------------
  logic [4:0]  align_amount;
  logic [54:0] align_wide;
  logic [26:0] small_aligned;
  logic [27:0] small_operand;
  logic [28:0] far_carry_sum;
  logic [24:0] near_small;
  logic [24:0] near_difference;
  logic        near_case;
  logic [9:0]  exp_wide;
  logic [9:0]  exp_wide_minus_1;
  logic [9:0]  exp_wide_plus_1;
  logic [9:0]  exp_wide_plus_2;

  // Amounts of 27 and more leave only the sticky bit
  assign align_amount  = (shift_1[7:5] != 3'd0) ? 5'd31 : shift_1[4:0];
  assign align_wide    = {small_1, 31'd0} >> align_amount;
  assign small_aligned = {align_wide[54:29], align_wide[28] | (|align_wide[27:0])};
  assign small_operand = {1'b0, small_aligned} ^ {28{subtract_1}};
  assign far_carry_sum = {1'b0, big_1, 3'b000, 1'b1} + {small_operand, subtract_1};

  // Exponents one apart or equal, where cancellation can be deep
  assign near_small      = shift_1[0] ? {1'b0, small_1} : {small_1, 1'b0};
  assign near_difference = {big_1, 1'b0} - near_small;
  assign near_case       = subtract_1 && (shift_1[7:1] == 7'd0) && !near_difference[24];

  // Exponent candidates
  assign exp_wide         = {2'b00, exp_1};
  assign exp_wide_minus_1 = exp_wide - 10'd1;
  assign exp_wide_plus_1  = exp_wide + 10'd1;
  assign exp_wide_plus_2  = exp_wide + 10'd2;

  logic        valid_2;
  logic        sign_2;
  logic [7:0]  exp_2;
  logic [27:0] far_sum_2;
  logic [24:0] near_difference_2;
  logic [4:0]  near_zeros_2;
  logic        near_2;
  logic [8:2]  exp_minus_1_2;
  logic [8:1]  exp_plus_1_2;
  logic [8:2]  exp_plus_2_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic        special_sign_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else if (enable) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && valid_1) begin
      sign_2            <= sign_1;
      exp_2             <= exp_1;
      far_sum_2         <= far_carry_sum[28:1];
      near_difference_2 <= near_difference;
      near_zeros_2      <= leading_zeros({near_difference, 7'h7F});
      near_2            <= near_case;
      exp_minus_1_2     <= exp_wide_minus_1[8:2];
      exp_plus_1_2      <= exp_wide_plus_1[8:1];
      exp_plus_2_2      <= exp_wide_plus_2[8:2];
      nan_2             <= nan_1;
      inf_2             <= inf_1;
      zero_2            <= zero_1;
      special_sign_2    <= special_sign_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalize, round, pack
  // ---------------------------------------------------------------------------
  logic [23:0] far_mantissa;
  logic        far_guard;
  logic        far_sticky;
  logic [9:0]  far_exp;
  logic [9:0]  far_exp_carry;
  logic        round_up;
  logic [24:0] far_rounded;
  logic [9:0]  far_exp_final;
  logic        far_overflow;
  logic        far_underflow;
  logic [24:0] near_normal;
  logic [9:0]  near_exp;
  logic        near_underflow;
  logic        near_exact_zero;
  logic [31:0] packed_value;
  logic [9:0]  exp_minus_1;
  logic [9:0]  exp_plus_1;
  logic [9:0]  exp_plus_2;

  // The candidates come from an 8-bit exponent, so only exp_minus_1 can
  // reach bit 9 (from 0 to -1), and their lowest bits follow from exp_2.
  assign exp_minus_1 = {exp_minus_1_2[8], exp_minus_1_2, ~exp_plus_1_2[1], ~exp_2[0]};
  assign exp_plus_1  = {1'b0, exp_plus_1_2, ~exp_2[0]};
  assign exp_plus_2  = {1'b0, exp_plus_2_2, ~exp_2[1], exp_2[0]};

  always_comb begin
    if (far_sum_2[27]) begin
      far_mantissa  = far_sum_2[27:4];
      far_guard     = far_sum_2[3];
      far_sticky    = |far_sum_2[2:0];
      far_exp       = exp_plus_1;
      far_exp_carry = exp_plus_2;
    end else if (far_sum_2[26]) begin
      far_mantissa  = far_sum_2[26:3];
      far_guard     = far_sum_2[2];
      far_sticky    = |far_sum_2[1:0];
      far_exp       = {2'b00, exp_2};
      far_exp_carry = exp_plus_1;
    end else begin
      far_mantissa  = far_sum_2[25:2];
      far_guard     = far_sum_2[1];
      far_sticky    = far_sum_2[0];
      far_exp       = exp_minus_1;
      far_exp_carry = {2'b00, exp_2};
    end
  end

  // Round to nearest, ties to even
  assign round_up      = far_guard & (far_sticky | far_mantissa[0]);
  assign far_rounded   = {1'b0, far_mantissa} + {24'd0, round_up};
  assign far_exp_final = far_rounded[24] ? far_exp_carry : far_exp;
  assign far_overflow  = !far_exp_final[9] && (far_exp_final[8:0] >= 9'd255);
  assign far_underflow = far_exp_final[9] || (far_exp_final == 10'd0);

  // Near results are exact, no rounding
  assign near_normal     = near_difference_2 << near_zeros_2;
  assign near_exp        = {2'b00, exp_2} - {5'd0, near_zeros_2};
  assign near_underflow  = near_exp[9] || (near_exp == 10'd0);
  assign near_exact_zero = (near_zeros_2 == 5'd25);

  always_comb begin
    if (nan_2) begin
      packed_value = CANONICAL_NAN;
    end else if (inf_2) begin
      packed_value = {special_sign_2, 8'hFF, 23'd0};
    end else if (zero_2) begin
      packed_value = {special_sign_2, 31'd0};
    end else if (near_2) begin
      if (near_exact_zero) begin
        packed_value = 32'd0;
      end else if (near_underflow) begin
        packed_value = {sign_2, 31'd0};
      end else begin
        packed_value = {sign_2, near_exp[7:0], near_normal[23:1]};
      end
    end else if (far_overflow) begin
      packed_value = {sign_2, 8'hFF, 23'd0};
    end else if (far_underflow) begin
      packed_value = {sign_2, 31'd0};
    end else begin
      packed_value = {sign_2, far_exp_final[7:0], far_rounded[22:0]};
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
