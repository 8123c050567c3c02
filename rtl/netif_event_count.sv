// ============================================================================
// netif_event_count.sv
// Core counter fed by a synchronized Gray event count
// ============================================================================

module netif_event_count (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        accumulate,
  input  logic [3:0]  gray,
  output logic [31:0] count,
  output logic        event_seen,
  output logic [3:0]  increment
);

  logic [3:0] current;
  logic [3:0] previous;
  logic [3:0] step;

  gray_decode #(.WIDTH(4)) u_decode (
    .gray  (gray),
    .binary(current)
  );

  // The link side counts at most one event a link cycle, so the value moves
  // by at most three between core samples and four bits cannot alias.
  // Outside accumulate the link side may be zeroing, and the base follows.
  always_ff @(posedge clk) begin
    previous <= current;
    if (reset || !accumulate) begin
      step <= '0;
    end else begin
      step <= current - previous;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (step != '0) begin
      count <= count + 32'(step);
    end
  end

  assign event_seen = step != '0;
  assign increment  = step;

endmodule
