// ============================================================================
// secded_correct.sv
// Single-bit correction and packet classification
// ============================================================================

module secded_correct (
  input  logic [71:0] data,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [71:0] fixed,
  output logic        uncorrectable,
  output logic        corrected
);

  function automatic int position(input int data_bit);
    int index;
    int found;
    index = 0;
    found = 0;
    for (int candidate = 3; candidate < 80; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (index == data_bit) begin
          found = candidate;
        end
        index++;
      end
    end
    return found;
  endfunction

  for (genvar j = 0; j < 72; j++) begin : g_fix
    localparam logic [6:0] POSITION = 7'(position(j));
    assign fixed[j] = data[j] ^ (parity && syndrome == POSITION);
  end

  // Parity set: one bit flipped, located by the syndrome unless it points
  // past the code. Parity clear with a syndrome: two bits flipped.
  assign uncorrectable = parity ? (syndrome > 7'd79) : (syndrome != 7'd0);
  assign corrected     = parity && syndrome <= 7'd79;

endmodule
