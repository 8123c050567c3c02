// ============================================================================
// secded_syndrome.sv
// Syndrome and overall parity of a received packet
// ============================================================================

module secded_syndrome (
  input  logic [79:0] code,
  output logic [6:0]  syndrome,
  output logic        parity
);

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

  for (genvar i = 0; i < 7; i++) begin : g_syndrome
    localparam logic [71:0] MASK = check_mask(i);
    assign syndrome[i] = code[72+i] ^ (^(code[71:0] & MASK));
  end

  assign parity = ^code;

endmodule
