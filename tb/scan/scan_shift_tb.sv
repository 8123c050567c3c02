// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a gate netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;
  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Shift length
  // ---------------------------------------------------------------------------
  // Every chain is loaded and unloaded in full, and EXTRA more bits follow.
  // A fault may shift the stream by up to SEARCH cycles either way, and the
  // report then names the delay at which it came out.
  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 64;
  localparam int  SEARCH = 16;
  localparam int  CYCLES = 2 * LONGEST + EXTRA;

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  logic              clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  scan_tile tile (
    .clock     (clock),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  always #(PERIOD / 2.0) clock = !clock;

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------
  // Each falling edge samples scan_out and then drives the next scan_in bit,
  // so the bit driven in cycle t must be seen in cycle t + LENGTH.
  bit           sent [CHAINS][CYCLES];
  logic         seen [CHAINS][CYCLES];
  random_stream draws = open_stream(STREAM_SEQUENCE);

  initial begin : shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = chain_out[chain];
        sent[chain][cycle] = 1'(draws.word());
        chain_in[chain]    = sent[chain][cycle];
      end
    end
    check();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Count the mismatches of one chain at a delay and polarity from cycle
  // first on. An unknown bit counts as a mismatch.
  function automatic int mismatches(int chain, int delay, bit invert, int first);
    int count = 0;
    for (int cycle = first; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown = 0;
      int wrong = 0;
      int first_wrong = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong++;
        end
        if (first_wrong < 0 && unknown + wrong > 0) begin
          first_wrong = cycle;
        end
      end

      if (unknown + wrong == 0) begin
        $display("scan_shift_tb: chain %0d %s to %s, %0d flops, %s, %0d bits out, PASS",
                 chain, PORT_IN[chain], PORT_OUT[chain], LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not inverting", CYCLES - LENGTH[chain]);
        continue;
      end

      failed++;
      $error("scan_shift_tb: chain %0d %s to %s, %0d flops: %0d unknown and %0d wrong of %0d bits out, first in cycle %0d",
             chain, PORT_IN[chain], PORT_OUT[chain], LENGTH[chain], unknown, wrong,
             CYCLES - LENGTH[chain], first_wrong);

      // Where the stream comes out instead
      begin
        bit found = 0;
        int first = LENGTH[chain] + SEARCH;
        for (int delay = LENGTH[chain] - SEARCH; delay <= first && !found; delay++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (delay > 0 && mismatches(chain, delay, invert[0], first) == 0) begin
              $display("scan_shift_tb: chain %0d: the stream comes out after %0d cycles, %s",
                       chain, delay, invert ? "inverted" : "not inverted");
              found = 1;
            end
          end
        end
        if (!found) begin
          $display("scan_shift_tb: chain %0d: the stream does not come out within %0d cycles of %0d",
                   chain, SEARCH, LENGTH[chain]);
        end
      end
    end

    random_report();
    if (failed == 0) begin
      $display("scan_shift_tb: %0d chains shift %0d cycles", CHAINS, CYCLES);
      $display("SCAN PASS");
    end else begin
      $display("scan_shift_tb: %0d of %0d chains fail", failed, CHAINS);
      $display("SCAN FAIL");
    end
  endtask

endmodule
