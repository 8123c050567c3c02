// ============================================================================
// sync_bits_random.sv
// Synchronizer model that resolves changing bits late at random
// ============================================================================

// Stands in for the two-flop synchronizer in the unit benches. A bit that
// changed less than 0.9 ns before a clock edge is taken at this edge or the
// next, at random and independently of the other bits, as a metastable
// first stage resolves or a slow path arrives within the 1 ns bound of the
// crossing. Bits launched together therefore arrive out of step, and a jump
// of several Gray bits shows intermediate values.
module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import abacot_random_pkg::*;

  localparam realtime WINDOW = 0.9;

  // Each instance draws from a stream numbered by its path
  function automatic int unsigned path_stream();
    string       path;
    int unsigned hash;
    path = $sformatf("%m");
    hash = 32'd2166136261;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ 32'(path[i])) * 32'd16777619;
    end
    return hash;
  endfunction

  random_stream draws = open_stream(path_stream());

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;
  logic [WIDTH-1:0] last_d;
  realtime          changed [WIDTH];

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i]) changed[i] = $realtime;
    end
    last_d = d;
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      bit late;
      late = (draws.range(1) == 0);
      if ($realtime - changed[i] > WINDOW || !late) begin
        meta[i] <= d[i];
      end
    end
    stable <= meta;
  end

  assign q = stable;

endmodule
