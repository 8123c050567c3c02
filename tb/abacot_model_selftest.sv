// ============================================================================
// abacot_model_selftest.sv
// Directed and random checks of the reference model
// ============================================================================

package abacot_model_selftest;

  import abacot_model::*;
  import abacot_random_pkg::*;

  typedef logic [31:0] fp32_vector_t [3];

  // ---------------------------------------------------------------------------
  // FP32 vectors, computed with exact rational arithmetic
  // ---------------------------------------------------------------------------
  localparam fp32_vector_t ADD_VECTORS [39] = '{
    '{32'h3F800000, 32'h3F800000, 32'h40000000},
    '{32'h3F800000, 32'hBF800000, 32'h00000000},
    '{32'hBF800000, 32'h3F800000, 32'h00000000},
    '{32'h80000000, 32'h80000000, 32'h80000000},
    '{32'h80000000, 32'h00000000, 32'h00000000},
    '{32'h00000000, 32'h80000000, 32'h00000000},
    '{32'h3F800000, 32'h33800000, 32'h3F800000},
    '{32'h3F800000, 32'h33800001, 32'h3F800001},
    '{32'h3F800001, 32'h33800000, 32'h3F800002},
    '{32'h7F7FFFFF, 32'h7F7FFFFF, 32'h7F800000},
    '{32'h7F7FFFFF, 32'h73000000, 32'h7F800000},
    '{32'h7F7FFFFF, 32'h72FFFFFF, 32'h7F7FFFFF},
    '{32'h7F800000, 32'hFF800000, 32'h7FC00000},
    '{32'h7F800000, 32'h3F800000, 32'h7F800000},
    '{32'hFF800000, 32'h7F7FFFFF, 32'hFF800000},
    '{32'h7F800001, 32'h3F800000, 32'h7FC00000},
    '{32'hFFC00000, 32'h00000000, 32'h7FC00000},
    '{32'h00000001, 32'h00000001, 32'h00000000},
    '{32'h80000001, 32'h80000001, 32'h80000000},
    '{32'h80000001, 32'h00000001, 32'h00000000},
    '{32'h00400000, 32'h3F800000, 32'h3F800000},
    '{32'h00800000, 32'h80800000, 32'h00000000},
    '{32'h00800001, 32'h80800000, 32'h00000000},
    '{32'h80800001, 32'h00800000, 32'h80000000},
    '{32'h01000000, 32'h80800001, 32'h00000000},
    '{32'h00800000, 32'h00800000, 32'h01000000},
    '{32'h4B800000, 32'h3F800000, 32'h4B800000},
    '{32'h4B800000, 32'h3F800001, 32'h4B800001},
    '{32'h4B7FFFFF, 32'h3F000000, 32'h4B800000},
    '{32'h3F800000, 32'h0C000000, 32'h3F800000},
    '{32'hBF800000, 32'h0C000000, 32'hBF800000},
    '{32'h40490FDB, 32'hC0490FDA, 32'h34800000},
    '{32'h3FC00000, 32'h3FC00000, 32'h40400000},
    '{32'h00FFFFFF, 32'h80800000, 32'h00000000},
    '{32'h3F800000, 32'hB3800000, 32'h3F7FFFFF},
    '{32'h3F800000, 32'hB3000000, 32'h3F800000},
    '{32'h3F800000, 32'hB2FFFFFF, 32'h3F800000},
    '{32'h01000001, 32'h80FFFFFF, 32'h00000000},
    '{32'h007FFFFF, 32'h00800000, 32'h00800000}
  };

  localparam fp32_vector_t MUL_VECTORS [25] = '{
    '{32'h40000000, 32'h40400000, 32'h40C00000},
    '{32'h80000000, 32'h40A00000, 32'h80000000},
    '{32'h00000000, 32'h7F800000, 32'h7FC00000},
    '{32'h7F800000, 32'hC0000000, 32'hFF800000},
    '{32'h00000001, 32'h7F800000, 32'h7FC00000},
    '{32'h7F7FFFFF, 32'h40000000, 32'h7F800000},
    '{32'h00800000, 32'h3F000000, 32'h00000000},
    '{32'h80800000, 32'h3F000000, 32'h80000000},
    '{32'h00800000, 32'h3F800001, 32'h00800001},
    '{32'h00800000, 32'h3F7FFFFF, 32'h00000000},
    '{32'h00800001, 32'h3F7FFFFF, 32'h00800000},
    '{32'h20000001, 32'h1FFFFFFE, 32'h00800000},
    '{32'h20000000, 32'h20000000, 32'h00800000},
    '{32'h7FC00000, 32'h00000000, 32'h7FC00000},
    '{32'h3F800001, 32'h3F800001, 32'h3F800002},
    '{32'h3F7FFFFF, 32'h3F7FFFFF, 32'h3F7FFFFE},
    '{32'hC0400000, 32'h40400000, 32'hC1100000},
    '{32'h3FFFFFFF, 32'h3FFFFFFF, 32'h407FFFFE},
    '{32'h5F800000, 32'h5F800000, 32'h7F800000},
    '{32'h5F7FFFFF, 32'h5F800000, 32'h7F7FFFFF},
    '{32'h1F800000, 32'h1F800000, 32'h00000000},
    '{32'h1F800000, 32'h20000000, 32'h00000000},
    '{32'h3F800000, 32'h80000001, 32'h80000000},
    '{32'h3FAAAAAB, 32'h40400000, 32'h40800000},
    '{32'h3F8CCCCD, 32'h3F8CCCCD, 32'h3F9AE148}
  };

  localparam fp32_vector_t MIN_VECTORS [12] = '{
    '{32'h3F800000, 32'h40000000, 32'h3F800000},
    '{32'h40000000, 32'hBF800000, 32'hBF800000},
    '{32'h80000000, 32'h00000000, 32'h80000000},
    '{32'h00000000, 32'h80000000, 32'h80000000},
    '{32'h7FC00000, 32'h3F800000, 32'h7FC00000},
    '{32'h3F800000, 32'hFF800001, 32'h7FC00000},
    '{32'hFF800000, 32'h3F800000, 32'hFF800000},
    '{32'h7F800000, 32'h7F7FFFFF, 32'h7F7FFFFF},
    '{32'h00000001, 32'h3F800000, 32'h00000000},
    '{32'h80000001, 32'h00000000, 32'h80000000},
    '{32'hC0000000, 32'hC0400000, 32'hC0400000},
    '{32'h00800000, 32'h00000005, 32'h00000000}
  };

  // data bits [71:0] and the expected check byte
  localparam logic [79:0] SECDED_VECTORS [7] = '{
    {8'h00, 72'h000000000000000000},
    {8'h83, 72'h000000000000000001},
    {8'h89, 72'h000000000000000010},
    {8'h4F, 72'h800000000000000000},
    {8'hFF, 72'hFFFFFFFFFFFFFFFFFF},
    {8'h1E, 72'h5A123456789ABCDEF0},
    {8'h63, 72'hC3FEDCBA9876543210}
  };

  int errors;

  function automatic void expect_value(string name, logic [63:0] got, logic [63:0] expected);
    if (got !== expected) begin
      errors++;
      $display("MODEL MISMATCH %s: got %h expected %h", name, got, expected);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FP32
  // ---------------------------------------------------------------------------
  function automatic void check_fp32_directed();
    foreach (ADD_VECTORS[n]) begin
      expect_value($sformatf("add %h %h", ADD_VECTORS[n][0], ADD_VECTORS[n][1]),
                   fp32_add(ADD_VECTORS[n][0], ADD_VECTORS[n][1]), ADD_VECTORS[n][2]);
      expect_value($sformatf("add %h %h", ADD_VECTORS[n][1], ADD_VECTORS[n][0]),
                   fp32_add(ADD_VECTORS[n][1], ADD_VECTORS[n][0]), ADD_VECTORS[n][2]);
    end
    foreach (MUL_VECTORS[n]) begin
      expect_value($sformatf("mul %h %h", MUL_VECTORS[n][0], MUL_VECTORS[n][1]),
                   fp32_mul(MUL_VECTORS[n][0], MUL_VECTORS[n][1]), MUL_VECTORS[n][2]);
      expect_value($sformatf("mul %h %h", MUL_VECTORS[n][1], MUL_VECTORS[n][0]),
                   fp32_mul(MUL_VECTORS[n][1], MUL_VECTORS[n][0]), MUL_VECTORS[n][2]);
    end
    foreach (MIN_VECTORS[n]) begin
      expect_value($sformatf("min %h %h", MIN_VECTORS[n][0], MIN_VECTORS[n][1]),
                   fp32_min(MIN_VECTORS[n][0], MIN_VECTORS[n][1]), MIN_VECTORS[n][2]);
      expect_value($sformatf("min %h %h", MIN_VECTORS[n][1], MIN_VECTORS[n][0]),
                   fp32_min(MIN_VECTORS[n][1], MIN_VECTORS[n][0]), MIN_VECTORS[n][2]);
    end
  endfunction

  // Random normal operands against double precision, which rounds a single
  // sum or product of binary32 values correctly. The conversions are done on
  // the bits because shortreal is not available in every simulator. Results
  // near the flush threshold are left out because the host keeps subnormals.
  function automatic logic [31:0] random_normal(int exponent_low, int exponent_high);
    int unsigned exponent;
    logic        sign;
    logic [22:0] fraction;
    exponent = exponent_low + (random_word() % (exponent_high - exponent_low + 1));
    sign     = 1'(random_word());
    fraction = 23'(random_word());
    return {sign, exponent[7:0], fraction};
  endfunction

  function automatic real fp32_to_real(logic [31:0] x);
    logic [10:0] exponent;
    exponent = 11'(x[30:23]) + 11'd896;
    return $bitstoreal({x[31], exponent, x[22:0], 29'd0});
  endfunction

  function automatic logic [31:0] real_to_fp32(real y);
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [24:0] kept;
    logic [28:0] rest;
    int          exponent;
    bits     = $realtobits(y);
    mantissa = {1'b1, bits[51:0]};
    kept     = {1'b0, mantissa[52:29]};
    rest     = mantissa[28:0];
    exponent = int'(bits[62:52]) - 896;
    if ((rest > 29'h1000_0000) || ((rest == 29'h1000_0000) && kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      kept     = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], exponent[7:0], kept[22:0]};
  endfunction

  function automatic void check_fp32_random(int count);
    for (int n = 0; n < count; n++) begin
      logic [31:0] a;
      logic [31:0] b;
      real         exact;
      a = random_normal(1, 254);
      if (n % 2 == 0) begin
        b = random_normal((a[30:23] > 30) ? a[30:23] - 30 : 1, (a[30:23] < 224) ? a[30:23] + 30 : 254);
      end else begin
        b = random_normal(1, 254);
      end

      exact = fp32_to_real(a) + fp32_to_real(b);
      if (exact == 0.0) begin
        expect_value($sformatf("random add %h %h", a, b), fp32_add(a, b), 32'h0);
      end else if ((exact > 2.0e-38) || (exact < -2.0e-38)) begin
        expect_value($sformatf("random add %h %h", a, b), fp32_add(a, b), real_to_fp32(exact));
      end

      exact = fp32_to_real(a) * fp32_to_real(b);
      if ((exact > 2.0e-38) || (exact < -2.0e-38)) begin
        expect_value($sformatf("random mul %h %h", a, b), fp32_mul(a, b), real_to_fp32(exact));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Order of additions
  // ---------------------------------------------------------------------------
  function automatic void check_combine();
    logic [31:0] values[$];

    values = '{32'h4B800000, 32'h3F800000, 32'h3F800000, 32'hCB800000, 32'h3F800000};
    expect_value("three partial sums", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h40400000);

    values = '{32'h4B800000, 32'hCB800000, 32'h3F000000, 32'h3F000000, 32'hBF800000};
    expect_value("five elements", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h3F000000);

    values = '{32'h3F000000, 32'hCB800000, 32'h4B800000, 32'hBF800000, 32'h3F000000, 32'hBF800000};
    expect_value("six elements", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'hBF800000);

    values = '{32'h40400000, 32'h4C000000, 32'hCB800000, 32'h3F800000, 32'h3F000000, 32'h40400000, 32'h4C000000};
    expect_value("seven elements", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h4C400001);

    values = '{32'h4B800000, 32'h3F800000};
    expect_value("two elements", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h4B800000);

    values = '{32'h00000003};
    expect_value("single subnormal passes", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h00000003);

    values = '{32'h00000003, 32'h00000000};
    expect_value("subnormal flushed in a sum", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h00000000);

    values = '{32'h3F800000, 32'h4B800000, 32'h3F800000, 32'h3F800000};
    expect_value("four elements", semiring_combine(SEMIRING_PLUS_TIMES, values), 32'h4B800002);

    values = '{32'h40000000, 32'h80000000, 32'h00000000, 32'h3F800000};
    expect_value("min of four", semiring_combine(SEMIRING_MIN_PLUS, values), 32'h80000000);

    values = '{32'h0000_00F0, 32'h0000_0F00, 32'hF000_0000};
    expect_value("or of three", semiring_combine(SEMIRING_OR_AND, values), 32'hF000_0FF0);
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED
  // ---------------------------------------------------------------------------
  function automatic void check_secded(int random_words);
    logic [71:0]   data;
    logic [71:0]   decoded;
    logic [79:0]   code;
    logic [79:0]   hit;
    packet_check_t verdict;

    expect_value("d0 position", secded_position(0), 3);
    expect_value("d1 position", secded_position(1), 5);
    expect_value("d2 position", secded_position(2), 6);
    expect_value("d4 position", secded_position(4), 9);
    expect_value("d71 position", secded_position(71), 79);

    foreach (SECDED_VECTORS[n]) begin
      expect_value($sformatf("check byte of %h", SECDED_VECTORS[n][71:0]),
                   secded_check(SECDED_VECTORS[n][71:0]), SECDED_VECTORS[n][79:72]);
    end

    for (int word = 0; word < random_words; word++) begin
      data[71:64] = 8'(random_word());
      data[63:32] = random_word();
      data[31:0]  = random_word();
      code = {secded_check(data), data};

      verdict = secded_decode(code, decoded);
      expect_value("clean word", {verdict, decoded}, {PACKET_GOOD, data});

      // Every single error is corrected
      for (int a = 0; a < 80; a++) begin
        hit    = code;
        hit[a] = ~hit[a];
        verdict = secded_decode(hit, decoded);
        expect_value($sformatf("single error at %0d", a), {verdict, decoded}, {PACKET_CORRECTED, data});
      end

      // Every double error is detected
      for (int a = 0; a < 80; a++) begin
        for (int b = a + 1; b < 80; b++) begin
          if ((word == 0) || (random_word() % 8 == 0)) begin
            hit    = code;
            hit[a] = ~hit[a];
            hit[b] = ~hit[b];
            verdict = secded_decode(hit, decoded);
            expect_value($sformatf("double error at %0d %0d", a, b), verdict, PACKET_DROP_ECC);
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor kinds, small cases worked by hand
  // ---------------------------------------------------------------------------
  function automatic void load(model_memory memory, logic [31:0] base, element_t elements[$]);
    foreach (elements[n]) begin
      memory.write64(base + 8 * n, elements[n]);
    end
  endfunction

  function automatic void expect_result(string name, expected_result r, element_t elements[$],
                                        logic [63:0] run_table[$]);
    expect_value({name, " element count"}, r.elements.size(), elements.size());
    expect_value({name, " run count"}, r.run_table.size(), run_table.size());
    foreach (elements[n]) begin
      if (n < r.elements.size()) begin
        expect_value($sformatf("%s element %0d", name, n), r.elements[n], elements[n]);
      end
    end
    foreach (run_table[n]) begin
      if (n < r.run_table.size()) begin
        expect_value($sformatf("%s run %0d", name, n), r.run_table[n], run_table[n]);
      end
    end
  endfunction

  function automatic void check_kinds();
    model_memory    memory;
    abacot_reference reference;
    descriptor      d;
    expected_result r;
    element_t       a[$];
    element_t       b[$];
    element_t       elements[$];
    logic [63:0]    runs[$];

    memory    = new();
    reference = new(16);

    // MULTIPLY, two inner indices, one group
    a = '{make_element(0, 1, 32'h40000000), make_element(2, 1, 32'h40400000), make_element(1, 4, 32'h3F800000)};
    b = '{make_element(1, 0, 32'h3FC00000), make_element(1, 3, 32'hBF800000), make_element(4, 3, 32'h40800000),
          make_element(5, 0, 32'h40E00000)};
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d = new();
    d.kind = KIND_MULTIPLY;
    d.a_addr = 32'h1000;
    d.a_count = 3;
    d.b_addr = 32'h2000;
    d.b_count = 4;
    d.out_addr = 32'h3000;
    d.aux_addr = 32'h4000;
    r = reference.execute(d, memory, 8'h00);
    elements = '{make_element(0, 0, 32'h40400000), make_element(0, 3, 32'hC0000000), make_element(1, 3, 32'h40800000),
                 make_element(2, 0, 32'h40900000), make_element(2, 3, 32'hC0400000)};
    runs = '{{32'd5, 32'd0}};
    expect_result("multiply", r, elements, runs);
    expect_value("multiply sorter elements", r.sorter_elements, 5);

    // Remote MULTIPLY keeps the order of generation
    d.format   = FORMAT_REMOTE;
    d.dest     = 6'd9;
    d.packet_priority = 2'd2;
    r = reference.execute(d, memory, 8'h00);
    expect_value("remote packets", r.packets.size(), 5);
    expect_value("remote packet 1", r.packets[1], packet_encode(make_element(0, 3, 32'hC0000000), 6'd9, 2'd2));
    expect_value("remote packet 4", r.packets[4], packet_encode(make_element(1, 3, 32'h40800000), 6'd9, 2'd2));
    expect_value("remote sorter elements", r.sorter_elements, 0);

    // Groups of two ways never combine across groups
    a = '{make_element(0, 0, 32'h3F800000), make_element(0, 1, 32'h3F800000), make_element(0, 2, 32'h3F800000)};
    b = '{make_element(0, 0, 32'h3F800000), make_element(1, 0, 32'h40000000), make_element(2, 0, 32'h40800000)};
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d = new();
    d.a_addr = 32'h1000;
    d.a_count = 3;
    d.b_addr = 32'h2000;
    d.b_count = 3;
    reference.ways = 2;
    r = reference.execute(d, memory, 8'h00);
    elements = '{make_element(0, 0, 32'h40400000), make_element(0, 0, 32'h40800000)};
    runs = '{{32'd1, 32'd0}, {32'd1, 32'd1}};
    expect_result("multiply groups", r, elements, runs);

    // Cut at 21 products
    a.delete();
    b.delete();
    for (int n = 0; n < 5; n++) begin
      a.push_back(make_element(n, 0, 32'h3F800000));
      b.push_back(make_element(0, n, 32'h3F800000));
    end
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d.a_count = 5;
    d.b_count = 5;
    reference.ways = 1;
    r = reference.execute(d, memory, 8'h00);
    runs = '{{32'd21, 32'd0}, {32'd4, 32'd21}};
    expect_value("cut runs", r.run_table.size(), 2);
    if (r.run_table.size() == 2) begin
      expect_value("cut run 0", r.run_table[0], runs[0]);
      expect_value("cut run 1", r.run_table[1], runs[1]);
      expect_value("cut run 1 first", r.elements[21], make_element(4, 1, 32'h3F800000));
    end

    // Segments of 16: 32 products cut 21 and 11, then 4
    a = '{make_element(0, 0, 32'h3F800000), make_element(1, 0, 32'h40000000)};
    b.delete();
    for (int n = 0; n < 18; n++) begin
      b.push_back(make_element(0, n, 32'h3F800000));
    end
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d.a_count = 2;
    d.b_count = 18;
    r = reference.execute(d, memory, 8'h00);
    expect_value("segment runs", r.run_table.size(), 3);
    if (r.run_table.size() == 3) begin
      expect_value("segment run 1", r.run_table[1], {32'd11, 32'd21});
      expect_value("segment run 2", r.run_table[2], {32'd4, 32'd32});
      expect_value("segment run 2 first", r.elements[32], make_element(0, 16, 32'h3F800000));
      expect_value("segment run 2 last", r.elements[35], make_element(1, 17, 32'h40000000));
    end
    d.format = FORMAT_REMOTE;
    r = reference.execute(d, memory, 8'h00);
    expect_value("segment packet 16", r.packets[16][63:0], make_element(1, 0, 32'h40000000));
    expect_value("segment packet 32", r.packets[32][63:0], make_element(0, 16, 32'h3F800000));
    expect_value("segment packet 34", r.packets[34][63:0], make_element(1, 16, 32'h40000000));

    // No shared inner index
    a = '{make_element(0, 1, 32'h3F800000), make_element(0, 3, 32'h3F800000)};
    b = '{make_element(2, 0, 32'h3F800000), make_element(4, 0, 32'h3F800000)};
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d = new();
    d.a_addr = 32'h1000;
    d.a_count = 2;
    d.b_addr = 32'h2000;
    d.b_count = 2;
    reference.ways = 16;
    r = reference.execute(d, memory, 8'h00);
    expect_value("empty multiply", {r.failed, 32'(r.elements.size()), 32'(r.run_table.size())}, 65'd0);

    // MERGE of fixed runs of one, three partial sums
    a = '{make_element(3, 3, 32'h4B800000), make_element(3, 3, 32'h3F800000), make_element(3, 3, 32'h3F800000),
          make_element(3, 3, 32'hCB800000), make_element(3, 3, 32'h3F800000), make_element(1, 9, 32'h3F800000)};
    load(memory, 32'h1000, a);
    d = new();
    d.kind = KIND_MERGE;
    d.fixed = 1'b1;
    d.a_addr = 32'h1000;
    d.a_count = 6;
    d.b_count = 1;
    d.out_addr = 32'h3000;
    d.aux_addr = 32'h4000;
    r = reference.execute(d, memory, 8'h00);
    elements = '{make_element(1, 9, 32'h3F800000), make_element(3, 3, 32'h40400000)};
    runs = '{{32'd2, 32'd0}};
    expect_result("merge fixed", r, elements, runs);

    // MERGE from a run table, with an empty run and two groups of two ways
    a = '{make_element(0, 0, 32'h00000001), make_element(0, 5, 32'h00000002), make_element(0, 5, 32'h00000010),
          make_element(0, 0, 32'h00000100)};
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, '{{32'd2, 32'd0}, {32'd0, 32'd2}, {32'd1, 32'd2}, {32'd1, 32'd3}});
    d = new();
    d.kind = KIND_MERGE;
    d.semiring = SEMIRING_OR_AND;
    d.a_addr = 32'h1000;
    d.a_count = 4;
    d.b_addr = 32'h2000;
    d.out_addr = 32'h3000;
    d.aux_addr = 32'h4000;
    reference.ways = 2;
    r = reference.execute(d, memory, 8'h00);
    elements = '{make_element(0, 0, 32'h00000001), make_element(0, 5, 32'h00000002), make_element(0, 0, 32'h00000100),
                 make_element(0, 5, 32'h00000010)};
    runs = '{{32'd2, 32'd0}, {32'd2, 32'd2}};
    expect_result("merge table", r, elements, runs);
    expect_value("merge table sorter", r.sorter_elements, 4);
    reference.ways = 16;

    // ADD in CSR form
    a = '{make_element(0, 1, 32'h3F800000), make_element(1, 1, 32'h40000000)};
    b = '{make_element(0, 1, 32'h41200000), make_element(2, 2, 32'h40A00000)};
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d = new();
    d.kind = KIND_ADD;
    d.format = FORMAT_CSR;
    d.rows = 3;
    d.a_addr = 32'h1000;
    d.a_count = 2;
    d.b_addr = 32'h2000;
    d.b_count = 2;
    d.out_addr = 32'h3000;
    d.aux_addr = 32'h4004;
    r = reference.execute(d, memory, 8'h00);
    elements = '{make_element(0, 1, 32'h41300000), make_element(1, 1, 32'h40000000), make_element(2, 2, 32'h40A00000)};
    runs.delete();
    expect_result("add csr", r, elements, runs);
    expect_value("add csr pointers", {r.row_pointers[0], r.row_pointers[1], r.row_pointers[2], r.row_pointers[3]},
                 {32'd0, 32'd1, 32'd2, 32'd3});

    // EMUL min-plus takes the first element of each side
    a = '{make_element(0, 0, 32'h3F800000), make_element(0, 0, 32'h40A00000), make_element(1, 1, 32'h40000000)};
    b = '{make_element(0, 0, 32'h40400000), make_element(2, 2, 32'h3F800000)};
    load(memory, 32'h1000, a);
    load(memory, 32'h2000, b);
    d = new();
    d.kind = KIND_EMUL;
    d.semiring = SEMIRING_MIN_PLUS;
    d.a_addr = 32'h1000;
    d.a_count = 3;
    d.b_addr = 32'h2000;
    d.b_count = 2;
    d.out_addr = 32'h3000;
    d.aux_addr = 32'h4000;
    r = reference.execute(d, memory, 8'h00);
    elements = '{make_element(0, 0, 32'h40800000)};
    runs = '{{32'd1, 32'd0}};
    expect_result("emul", r, elements, runs);
    expect_value("emul sorter", r.sorter_elements, 5);

    // Invalid descriptors
    d = new();
    d.semiring = 2'd3;
    expect_value("semiring 3", reference.is_invalid(d), 1);
    d = new();
    d.format = FORMAT_CSR;
    expect_value("csr multiply", reference.is_invalid(d), 1);
    d = new();
    d.kind = KIND_ADD;
    d.format = FORMAT_REMOTE;
    expect_value("remote add", reference.is_invalid(d), 1);
    d = new();
    d.kind = KIND_MERGE;
    d.fixed = 1'b1;
    expect_value("fixed without length", reference.is_invalid(d), 1);
    d.b_count = 4;
    d.b_addr  = 32'h3;
    expect_value("fixed ignores b_addr", reference.is_invalid(d), 0);
    d = new();
    d.kind = KIND_EMUL;
    d.format = FORMAT_CSR;
    d.aux_addr = 32'h4;
    expect_value("csr pointers at 4", reference.is_invalid(d), 0);
    d.format = FORMAT_COO;
    expect_value("run table at 4", reference.is_invalid(d), 1);
  endfunction

  function automatic int run(int random_count = 20000);
    errors = 0;
    check_fp32_directed();
    check_fp32_random(random_count);
    check_combine();
    check_secded(4);
    check_kinds();
    return errors;
  endfunction

endpackage
