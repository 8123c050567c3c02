// ============================================================================
// fp32_min.sv
// FP32 minimum, combinational
// ============================================================================

module fp32_min (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic        a_nan;
  logic        b_nan;
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;
  logic        magnitude_less;
  logic        a_smaller;

  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // Subnormals become zero of their sign
  assign a_flushed = (a[30:23] == 8'd0) ? {a[31], 31'd0} : a;
  assign b_flushed = (b[30:23] == 8'd0) ? {b[31], 31'd0} : b;

  // The raw magnitude order agrees with the flushed one wherever the choice matters
  assign magnitude_less = (a[30:0] < b[30:0]);
  assign a_smaller      = (a[31] ^ b[31]) ? a[31] : (a[31] ^ magnitude_less);

  always_comb begin
    if (a_nan || b_nan) begin
      result = CANONICAL_NAN;
    end else if (a_smaller) begin
      result = a_flushed;
    end else begin
      result = b_flushed;
    end
  end

endmodule
