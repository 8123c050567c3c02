// ============================================================================
// netif_hdrq.sv
// Transmit header side queue in flops
// ============================================================================

module netif_hdrq (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write_en,
  input  logic [5:0] write_addr,
  input  logic [7:0] write_data,
  input  logic [5:0] read_addr,
  output logic [7:0] read_data
);

  logic       gated_clk;
  logic [7:0] entry [64];

  clock_gate u_gate (
    .clk_in     (clk),
    .enable     (write_en),
    .test_enable(scan_en),
    .clk_out    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (write_en) begin
      entry[write_addr] <= write_data;
    end
  end

  // Read on the link clock. The entry was written at least two link cycles
  // before its write pointer could arrive through the synchronizer.
  assign read_data = entry[read_addr];

endmodule
