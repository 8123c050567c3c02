// ============================================================================
// abacot_random_pkg.sv
// Random streams drawn alike by every simulator
// ============================================================================

package abacot_random_pkg;

  // The bench draws from these streams and never from $urandom, because
  // simulators differ in the generator behind $urandom and in whether
  // processes share its stream. Each process that draws owns one stream.
  class random_stream;
    local bit [63:0]       state;
    local int unsigned     number;
    local longint unsigned count;

    function new(int unsigned seed, int unsigned stream);
      state  = {32'(stream), 32'(seed)};
      number = stream;
      count  = 0;
    endfunction

    // SplitMix64, upper half of each output
    function int unsigned word();
      bit [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      count++;
      return mixed[63:32];
    endfunction

    // One word from bound to other, in either order, as $urandom_range
    function int unsigned range(int unsigned bound, int unsigned other = 0);
      longint unsigned low;
      longint unsigned high;
      low  = (bound < other) ? bound : other;
      high = (bound < other) ? other : bound;
      return 32'(low + 64'(word()) % (high - low + 1));
    endfunction

    // Start again from another seed, as a new stream of the same number
    function void restart(int unsigned seed);
      state = {32'(number), 32'(seed)};
    endfunction

    function int unsigned stream();
      return number;
    endfunction

    function longint unsigned drawn();
      return count;
    endfunction
  endclass

  // Stream numbers
  localparam int unsigned STREAM_SEQUENCE = 0;
  localparam int unsigned STREAM_MEMORY   = 1;
  localparam int unsigned STREAM_ROUTER   = 2;

  // Every stream opened, for the count of draws at the end of a run
  random_stream opened[$];

  function automatic random_stream open_stream(int unsigned stream);
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    open_stream = new(seed, stream);
    opened.push_back(open_stream);
  endfunction

  // Start every opened stream of the given number again from a seed, for a
  // case that must draw the same whatever ran before it
  function automatic void restart_streams(int unsigned stream, int unsigned seed);
    foreach (opened[n]) begin
      if (opened[n].stream() == stream) begin
        opened[n].restart(seed);
      end
    end
  endfunction

  // Draws of each stream so far, by stream number. Two simulators that drew
  // the same stimulus print the same counts.
  function automatic void random_report();
    random_stream ordered[$];
    ordered = opened;
    ordered.sort(entry) with (entry.stream());
    foreach (ordered[n]) begin
      $display("FIGURE random_draws stream %0d: %0d", ordered[n].stream(), ordered[n].drawn());
    end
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
