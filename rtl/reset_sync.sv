// ============================================================================
// reset_sync.sv
// Two-flop synchronizer for an active-low reset input
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [1:0] stage;

  // No asynchronous reset flop is on the cell list, so the reset is
  // sampled like any other input and acts synchronously downstream.
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~reset_n_in};
  end

  assign reset = stage[1];

endmodule
