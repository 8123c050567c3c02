// ============================================================================
// abacot_random_pkg.sv
// Random streams drawn alike by every simulator
// ============================================================================

package abacot_random_pkg;

  // The bench draws from these streams and never from $urandom, because
  // simulators differ in the generator behind $urandom and in whether
  // processes share its stream. Each process that draws owns one stream.
  class random_stream;
    local bit [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {32'(stream), 32'(seed)};
    endfunction

    // SplitMix64, upper half of each output
    function int unsigned word();
      bit [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction
  endclass

  // Stream numbers
  localparam int unsigned STREAM_SEQUENCE = 0;
  localparam int unsigned STREAM_MEMORY   = 1;
  localparam int unsigned STREAM_ROUTER   = 2;

  function automatic random_stream open_stream(int unsigned stream);
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    open_stream = new(seed, stream);
  endfunction

  // Known answer of seed 1, stream 0, from a reference SplitMix64
  function automatic int random_check();
    random_stream probe;
    int unsigned  expected[3] = '{32'h910A_2DEC, 32'hBEEB_8DA1, 32'hF893_A2EE};
    int           misses;
    probe  = new(1, STREAM_SEQUENCE);
    misses = 0;
    foreach (expected[n]) begin
      if (probe.word() != expected[n]) begin
        misses++;
      end
    end
    return misses;
  endfunction

  // Stream of the sequences, drawn by the main process alone
  random_stream sequence_draws;

  function automatic int unsigned random_word();
    if (sequence_draws == null) begin
      sequence_draws = open_stream(STREAM_SEQUENCE);
    end
    return sequence_draws.word();
  endfunction

endpackage
