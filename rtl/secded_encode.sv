// ============================================================================
// secded_encode.sv
// Packet check byte over 72 data bits
// ============================================================================

module secded_encode (
  input  logic [71:0] data,
  output logic [7:0]  check
);

  // Data bit j sits at the j-th code position from 3 to 79 that is not a
  // power of two. Check bit i covers the positions with bit i set.
  function automatic logic [71:0] check_mask(input int check_bit);
    logic [71:0] mask;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 80; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ((position >> check_bit) & 1) == 1;
        index++;
      end
    end
    return mask;
  endfunction

  // The overall parity bit counts each data bit once directly and once per
  // check bit that covers it, so only positions of even weight remain.
  function automatic logic [71:0] parity_mask();
    logic [71:0] mask;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 80; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ($countones(position) % 2) == 0;
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [71:0] PARITY_MASK = parity_mask();

  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [71:0] MASK = check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign check[7] = ^(data & PARITY_MASK);

endmodule
