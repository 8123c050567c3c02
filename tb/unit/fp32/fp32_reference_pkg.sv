// ============================================================================
// fp32_reference_pkg.sv
// FP32 reference arithmetic for the unit testbenches
// ============================================================================

package fp32_reference_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 0);
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] == 0);
  endfunction

  function automatic logic is_zero(input logic [31:0] x);
    return (x[30:23] == 8'h00);
  endfunction

  // Rounds magnitude * 2^lsb_exp to 24 bits, nearest even, with the tile's range rules
  function automatic logic [31:0] round_pack(input logic sign, input logic [299:0] magnitude,
                                             input int lsb_exp);
    int          top;
    logic [299:0] kept;
    logic        guard;
    logic        sticky;
    int          biased;
    top = -1;
    for (int n = 299; n >= 0; n--) begin
      if (magnitude[n] && top < 0) begin
        top = n;
      end
    end
    if (top >= 24) begin
      kept   = magnitude >> (top - 23);
      guard  = magnitude[top - 24];
      sticky = 1'b0;
      for (int n = 0; n < top - 24; n++) begin
        sticky = sticky | magnitude[n];
      end
    end else begin
      kept   = magnitude << (23 - top);
      guard  = 1'b0;
      sticky = 1'b0;
    end
    if (guard && (sticky || kept[0])) begin
      kept = kept + 1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      top  = top + 1;
    end
    biased = top + lsb_exp + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] reference_add(input logic [31:0] a, input logic [31:0] b);
    logic [299:0] a_aligned;
    logic [299:0] b_aligned;
    logic [299:0] magnitude;
    logic         sign;
    int           low_exp;
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    if (is_inf(a) && is_inf(b)) begin
      return (a[31] != b[31]) ? CANONICAL_NAN : a;
    end
    if (is_inf(a)) begin
      return a;
    end
    if (is_inf(b)) begin
      return b;
    end
    if (is_zero(a) && is_zero(b)) begin
      return {a[31] & b[31], 31'd0};
    end
    if (is_zero(a)) begin
      return b;
    end
    if (is_zero(b)) begin
      return a;
    end
    low_exp   = (a[30:23] < b[30:23]) ? int'(a[30:23]) : int'(b[30:23]);
    a_aligned = 300'({1'b1, a[22:0]}) << (int'(a[30:23]) - low_exp);
    b_aligned = 300'({1'b1, b[22:0]}) << (int'(b[30:23]) - low_exp);
    if (a[31] == b[31]) begin
      magnitude = a_aligned + b_aligned;
      sign      = a[31];
    end else if (a_aligned > b_aligned) begin
      magnitude = a_aligned - b_aligned;
      sign      = a[31];
    end else if (b_aligned > a_aligned) begin
      magnitude = b_aligned - a_aligned;
      sign      = b[31];
    end else begin
      return 32'd0;
    end
    return round_pack(sign, magnitude, low_exp - 150);
  endfunction

  function automatic logic [31:0] reference_mul(input logic [31:0] a, input logic [31:0] b);
    logic         sign;
    logic [299:0] magnitude;
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    if ((is_zero(a) && is_inf(b)) || (is_inf(a) && is_zero(b))) begin
      return CANONICAL_NAN;
    end
    if (is_inf(a) || is_inf(b)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (is_zero(a) || is_zero(b)) begin
      return {sign, 31'd0};
    end
    magnitude = 300'({1'b1, a[22:0]}) * 300'({1'b1, b[22:0]});
    return round_pack(sign, magnitude, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic real power_of_two(input int exponent);
    real value;
    value = 1.0;
    for (int n = 0; n < exponent; n++) begin
      value = value * 2.0;
    end
    for (int n = 0; n > exponent; n--) begin
      value = value * 0.5;
    end
    return value;
  endfunction

  function automatic real to_real(input logic [31:0] x);
    real value;
    if (is_zero(x)) begin
      return 0.0;
    end
    value = real'({1'b1, x[22:0]}) * power_of_two(int'(x[30:23]) - 150);
    return x[31] ? -value : value;
  endfunction

  function automatic logic [31:0] flush(input logic [31:0] x);
    return is_zero(x) ? {x[31], 31'd0} : x;
  endfunction

  function automatic logic [31:0] reference_min(input logic [31:0] a, input logic [31:0] b);
    real a_value;
    real b_value;
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    a_value = is_inf(a) ? (a[31] ? -1.0e300 : 1.0e300) : to_real(a);
    b_value = is_inf(b) ? (b[31] ? -1.0e300 : 1.0e300) : to_real(b);
    if (a_value < b_value) begin
      return flush(a);
    end
    if (b_value < a_value) begin
      return flush(b);
    end
    return (a[31] && !b[31]) ? flush(a) : flush(b);
  endfunction

  // A normal result must be the float nearest to the exact value, ties to even
  function automatic logic nearest(input real exact, input logic [31:0] r);
    real here;
    real above;
    real below;
    real distance;
    here     = to_real(r);
    above    = to_real(r + 32'd1);
    below    = to_real(r - 32'd1);
    distance = (exact > here) ? exact - here : here - exact;
    if (distance > ((exact > above) ? exact - above : above - exact)) begin
      return 1'b0;
    end
    if (distance > ((exact > below) ? exact - below : below - exact)) begin
      return 1'b0;
    end
    if (r[0] && (distance == ((exact > above) ? exact - above : above - exact) ||
                 distance == ((exact > below) ? exact - below : below - exact))) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic cross_checkable(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] r);
    return !is_zero(a) && !is_zero(b) && (a[30:23] != 8'hFF) && (b[30:23] != 8'hFF) &&
           (r[30:23] >= 8'd2) && (r[30:23] <= 8'd253);
  endfunction

endpackage
