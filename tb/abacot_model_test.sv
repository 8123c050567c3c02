// ============================================================================
// abacot_model_test.sv
// Stand-alone run of the model self-test
// ============================================================================

module abacot_model_test;

  initial begin
    int errors;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    abacot_random_pkg::sequence_draws = new(seed, abacot_random_pkg::STREAM_SEQUENCE);
    errors = abacot_model_selftest::run(100000);
    if (errors == 0) begin
      $display("MODEL SELFTEST PASS");
    end else begin
      $display("MODEL SELFTEST FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
