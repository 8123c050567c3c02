// ============================================================================
// ppgen_tb.sv
// Unit testbench for the partial-product generator
// ============================================================================

`timescale 1ns/1ps

module ppgen_tb;

  import abacot_pkg::*;
  import fp32_reference_pkg::*;
  import abacot_random_pkg::*;

  // One stream a drawing process
  random_stream sequence_draws = open_stream(0);
  random_stream reader_draws   = open_stream(1);
  random_stream sorter_draws   = open_stream(2);

  typedef struct {
    logic [63:0] elem;
    logic [4:0]  way;
    logic [2:0]  group;
    logic        last;
  } product_t;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic [DESC_BITS-1:0]  desc = '0;
  logic                  desc_start = 1'b0;
  logic                  a_valid = 1'b0;
  logic                  a_ready;
  logic [63:0]           a_elem = '0;
  logic                  a_last = 1'b0;
  logic                  b_valid = 1'b0;
  logic                  b_ready;
  logic [63:0]           b_elem = '0;
  logic                  b_last = 1'b0;
  logic                  rewind;
  logic [31:0]           rewind_index;
  logic                  ld_valid;
  logic                  ld_ready = 1'b1;
  logic [63:0]           ld_elem;
  logic [4:0]            ld_way;
  logic [2:0]            ld_group;
  logic                  ld_last;
  logic                  ld_end;
  logic [2:0]            sort_group = 3'd0;
  logic                  tx_valid;
  logic                  tx_ready = 1'b1;
  logic [63:0]           tx_elem;
  logic [7:0]            tx_header;
  logic                  gen_done;

  always #1 clk = ~clk;

  ppgen u_ppgen (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .desc         (desc),
    .desc_start   (desc_start),
    .a_valid      (a_valid),
    .a_ready      (a_ready),
    .a_elem       (a_elem),
    .a_last       (a_last),
    .b_valid      (b_valid),
    .b_ready      (b_ready),
    .b_elem       (b_elem),
    .b_last       (b_last),
    .rewind       (rewind),
    .rewind_index (rewind_index),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_elem      (ld_elem),
    .ld_way       (ld_way),
    .ld_group     (ld_group),
    .ld_last      (ld_last),
    .ld_end       (ld_end),
    .sort_group   (sort_group),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_elem      (tx_elem),
    .tx_header    (tx_header),
    .gen_done     (gen_done)
  );

  // ---------------------------------------------------------------------------
  // Test matrices and expected products
  // ---------------------------------------------------------------------------
  logic [63:0] a_array[$];
  logic [63:0] b_array[$];
  product_t    expected[$];
  int          expected_rewinds;
  logic [1:0]  semiring;
  logic        remote;
  int          errors = 0;

  function automatic logic [31:0] multiply(input logic [31:0] x, input logic [31:0] y);
    case (semiring)
      SEMIRING_PLUS_TIMES: return reference_mul(x, y);
      SEMIRING_MIN_PLUS:   return reference_add(x, y);
      default:             return x & y;
    endcase
  endfunction

  function automatic logic [31:0] random_value();
    int unsigned pick;
    logic        sign;
    logic [22:0] fraction;
    if (semiring == SEMIRING_OR_AND) begin
      return sequence_draws.word();
    end
    pick     = sequence_draws.range(15);
    sign     = 1'(sequence_draws.word());
    fraction = 23'(sequence_draws.word());
    case (pick)
      0: return {sign, 8'h00, fraction};
      1: return {sign, 8'hFF, 23'd0};
      2: return 32'h7FC0_0000;
      3: return {sign, 8'(sequence_draws.range(254, 190)), fraction};
      4: return {sign, 8'(sequence_draws.range(64, 1)), fraction};
      default: return {sign, 8'(sequence_draws.range(150, 105)), fraction};
    endcase
  endfunction

  // Products in generation order, cut into runs
  function automatic void build_expected();
    int          a_start;
    int          a_end;
    int          b_start;
    int          b_end;
    int          run_count;
    product_t    sequence_products[$];
    logic [15:0] k;
    expected.delete();
    expected_rewinds = 0;
    run_count = 0;
    a_start   = 0;
    b_start   = 0;
    while (a_start < a_array.size() && b_start < b_array.size()) begin
      logic [15:0] a_k;
      logic [15:0] b_k;
      a_k   = a_array[a_start][47:32];
      b_k   = b_array[b_start][63:48];
      a_end = a_start;
      while (a_end < a_array.size() && a_array[a_end][47:32] == a_k) begin
        a_end++;
      end
      b_end = b_start;
      while (b_end < b_array.size() && b_array[b_end][63:48] == b_k) begin
        b_end++;
      end
      if (a_k < b_k) begin
        a_start = a_end;
      end else if (b_k < a_k) begin
        b_start = b_end;
      end else begin
        for (int segment = b_start; segment < b_end; segment += 16) begin
          if (segment != b_start) begin
            expected_rewinds++;
          end
          sequence_products.delete();
          for (int i = a_start; i < a_end; i++) begin
            for (int j = segment; j < b_end && j < segment + 16; j++) begin
              product_t product;
              product.elem = {a_array[i][63:48], b_array[j][47:32],
                              multiply(a_array[i][31:0], b_array[j][31:0])};
              sequence_products.push_back(product);
            end
          end
          for (int n = 0; n < sequence_products.size(); n++) begin
            product_t product;
            product       = sequence_products[n];
            product.way   = 5'(run_count % SORTER_WAYS);
            product.group = 3'((run_count / SORTER_WAYS) % 8);
            product.last  = (n % RUN_CUT == RUN_CUT - 1) || (n == sequence_products.size() - 1);
            if (product.last) begin
              run_count++;
            end
            expected.push_back(product);
          end
        end
        a_start = a_end;
        b_start = b_end;
      end
    end
  endfunction

  // Sparse column- or row-major array with distinct inner indexes in ascending order
  function automatic void make_matrix(output logic [63:0] array[$], input logic column_major,
                                      input int k_count, input int presence, input int min_length,
                                      input int max_length, input int index_range);
    logic [15:0] k;
    logic [15:0] other;
    int          length;
    array.delete();
    k = 16'(sequence_draws.range(3));
    for (int n = 0; n < k_count; n++) begin
      if (sequence_draws.range(99) < presence) begin
        length = sequence_draws.range(max_length, min_length);
        other  = 16'(sequence_draws.range(index_range));
        for (int e = 0; e < length; e++) begin
          if (column_major) begin
            array.push_back({other, k, random_value()});
          end else begin
            array.push_back({k, other, random_value()});
          end
          other = other + 16'(sequence_draws.range(40, 1));
        end
      end
      k = k + 16'(sequence_draws.range(2, 1));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reader stand-ins
  // ---------------------------------------------------------------------------
  int  a_index = 0;
  int  b_index = 0;
  int  a_gap_percent = 0;
  int  b_gap_percent = 0;
  int  a_wait = 0;
  int  rewinds = 0;
  int  a_delivered = 0;
  int  max_rewind_delay = 12;

  logic a_taken = 1'b0;
  logic b_taken = 1'b0;

  always @(posedge clk) begin
    a_taken = 1'b0;
    b_taken = 1'b0;
    if (!reset) begin
      if (rewind) begin
        rewinds++;
        if (a_ready) begin
          errors++;
          $display("MISMATCH a_ready high in the rewind cycle");
        end
        if (rewind_index > a_index) begin
          errors++;
          $display("MISMATCH rewind forward from %0d to %0d", a_index, rewind_index);
        end
      end else if (a_valid && a_ready) begin
        a_index++;
        a_delivered++;
        a_taken = 1'b1;
      end
      if (b_valid && b_ready) begin
        b_index++;
        b_taken = 1'b1;
      end
    end
  end

  // A held element stays offered, and a new one may follow a gap
  always @(negedge clk) begin
    int unsigned delay;
    int unsigned a_gap;
    int unsigned b_gap;
    delay = reader_draws.range(max_rewind_delay);
    a_gap = reader_draws.range(99);
    b_gap = reader_draws.range(99);
    if (rewind) begin
      a_index = rewind_index;
      a_wait  = delay;
      a_valid = 1'b0;
    end else if (a_wait > 0) begin
      a_wait--;
      a_valid = 1'b0;
    end else if (a_valid && !a_taken) begin
      a_valid = 1'b1;
    end else if (a_index < a_array.size() && a_gap >= a_gap_percent) begin
      a_valid = 1'b1;
      a_elem  = a_array[a_index];
      a_last  = (a_index == a_array.size() - 1);
    end else begin
      a_valid = 1'b0;
    end
    if (b_valid && !b_taken) begin
      b_valid = 1'b1;
    end else if (b_index < b_array.size() && b_gap >= b_gap_percent) begin
      b_valid = 1'b1;
      b_elem  = b_array[b_index];
      b_last  = (b_index == b_array.size() - 1);
    end else begin
      b_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sorter and transmit-queue stand-ins
  // ---------------------------------------------------------------------------
  int  stall_percent = 0;
  int  group_hold = 0;
  int  received_runs = 0;
  int  sort_runs = 0;
  int  received = 0;
  int  end_tokens = 0;
  int  done_pulses = 0;
  int  first_cycle = -1;
  int  last_cycle = 0;
  int  cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    logic        ready;
    int unsigned leave;
    ready    = (sorter_draws.range(99) >= stall_percent);
    leave    = sorter_draws.range(3);
    ld_ready <= ready;
    tx_ready <= ready;
    // The merge leaves a group only after all of its runs have arrived
    if (group_hold > 0) begin
      group_hold--;
    end else if (sort_runs + SORTER_WAYS <= received_runs && leave == 0) begin
      sort_runs  += SORTER_WAYS;
      sort_group <= sort_group + 3'd1;
    end
  end

  task automatic check_product(input logic [63:0] elem, input logic [4:0] way,
                               input logic [2:0] group, input logic last, input logic is_remote);
    product_t want;
    if (first_cycle < 0) begin
      first_cycle = cycle;
    end
    last_cycle = cycle;
    received++;
    if (expected.size() == 0) begin
      errors++;
      $display("MISMATCH unexpected product %h", elem);
      return;
    end
    want = expected.pop_front();
    if (elem !== want.elem || (!is_remote && (way !== want.way || group !== want.group ||
                                              last !== want.last))) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH got %h w%0d g%0d l%b want %h w%0d g%0d l%b", elem, way, group, last,
                 want.elem, want.way, want.group, want.last);
      end
    end
    if (!is_remote && last) begin
      received_runs++;
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (ld_valid && !ld_end && 3'(ld_group - sort_group) > 3'd3) begin
        errors++;
        $display("MISMATCH group %0d offered while the sorter is at %0d", ld_group, sort_group);
      end
      if (ld_valid && ld_ready) begin
        if (remote) begin
          errors++;
          $display("MISMATCH local output in a remote descriptor");
        end
        if (ld_end) begin
          end_tokens++;
          if (expected.size() != 0) begin
            errors++;
            $display("MISMATCH end token with %0d products missing", expected.size());
          end
        end else begin
          if (end_tokens != 0) begin
            errors++;
            $display("MISMATCH product after the end token");
          end
          check_product(ld_elem, ld_way, ld_group, ld_last, 1'b0);
        end
      end
      if (tx_valid && tx_ready) begin
        if (!remote) begin
          errors++;
          $display("MISMATCH packet in a local descriptor");
        end
        if (tx_header !== {desc[DESC_PRIORITY_LSB +: 2], desc[DESC_DEST_LSB +: 6]}) begin
          errors++;
          $display("MISMATCH header %h", tx_header);
        end
        check_product(tx_elem, 5'd0, 3'd0, 1'b0, 1'b1);
      end
      if (gen_done) begin
        done_pulses++;
        if (expected.size() != 0 || (!remote && end_tokens != 1)) begin
          errors++;
          $display("MISMATCH done with %0d products missing, %0d end tokens", expected.size(), end_tokens);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor runs
  // ---------------------------------------------------------------------------
  int tests = 0;

  task automatic run(input string name, input logic [1:0] ring, input logic is_remote,
                     input int timeout);
    int start_cycle;
    int products;
    int rewinds_before;
    tests++;
    semiring = ring;
    remote   = is_remote;
    build_expected();
    products = expected.size();
    @(negedge clk);
    a_index     = 0;
    b_index     = 0;
    a_wait      = 0;
    a_delivered = 0;
    received    = 0;
    received_runs = 0;
    sort_runs   = 0;
    sort_group  = 3'd0;
    end_tokens  = 0;
    done_pulses = 0;
    first_cycle = -1;
    desc = '0;
    desc[DESC_KIND_LSB +: 2]                = KIND_MULTIPLY;
    desc[DESC_SEMIRING_LSB +: 2]            = ring;
    desc[DESC_FORMAT_LSB +: 2]              = is_remote ? FORMAT_REMOTE : FORMAT_COO;
    desc[DESC_DEST_LSB +: 6]                = 6'(sequence_draws.word());
    desc[DESC_PRIORITY_LSB +: 2]            = 2'(sequence_draws.word());
    desc[DESC_A_COUNT_LSB +: COUNT_BITS]    = 32'(a_array.size());
    desc[DESC_B_COUNT_LSB +: COUNT_BITS]    = 32'(b_array.size());
    desc_start = 1'b1;
    @(negedge clk);
    desc_start  = 1'b0;
    start_cycle    = cycle;
    rewinds_before = rewinds;
    while (done_pulses == 0 && cycle - start_cycle < timeout) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (done_pulses != 1) begin
      errors++;
      $display("MISMATCH %s: %0d done pulses, %0d of %0d products", name, done_pulses, received, products);
    end
    if (a_index != a_array.size() || b_index != b_array.size()) begin
      errors++;
      $display("MISMATCH %s: readers left at A %0d of %0d, B %0d of %0d", name,
               a_index, a_array.size(), b_index, b_array.size());
    end
    if (expected.size() != 0) begin
      errors++;
      $display("MISMATCH %s: %0d products missing", name, expected.size());
    end
    if (rewinds - rewinds_before != expected_rewinds) begin
      errors++;
      $display("MISMATCH %s: %0d rewinds, %0d expected", name, rewinds - rewinds_before, expected_rewinds);
    end
  endtask

  // Products must leave one per cycle from the first to the last
  task automatic run_throughput(input string name, input logic [1:0] ring, input int b_length,
                                input int a_max, input int k_count);
    int          cycles;
    logic [15:0] k;
    logic [15:0] other;
    int          length;
    semiring = ring;
    a_array.delete();
    b_array.delete();
    k = 16'(sequence_draws.range(5));
    // Every inner index in both, rows of equal length, so no join skips
    for (int n = 0; n < k_count; n++) begin
      other = 16'(sequence_draws.range(3000));
      length = sequence_draws.range(a_max, 1);
      for (int e = 0; e < length; e++) begin
        a_array.push_back({other, k, random_value()});
        other = other + 16'(sequence_draws.range(40, 1));
      end
      other = 16'(sequence_draws.range(3000));
      for (int e = 0; e < b_length; e++) begin
        b_array.push_back({k, other, random_value()});
        other = other + 16'(sequence_draws.range(40, 1));
      end
      k = k + 16'(sequence_draws.range(3, 1));
    end
    stall_percent = 0;
    a_gap_percent = 0;
    b_gap_percent = 0;
    run(name, ring, 1'b0, 20000);
    cycles = last_cycle - first_cycle + 1;
    $display("FIGURE %s products %0d cycles %0d", name, received, cycles);
    if (cycles != received) begin
      errors++;
      $display("MISMATCH %s: %0d products took %0d cycles", name, received, cycles);
    end
  endtask

  // Rate over a repeating pattern of row and column lengths, both streams
  // always valid; a column or row of 0 leaves that index out of A or B
  int mix_rows[$];
  int mix_columns[$];

  task automatic run_mix(input string name, input int k_count, input logic check_rate);
    int          cycles;
    real         rate;
    logic [15:0] k;
    logic [15:0] other;
    int          length;
    a_array.delete();
    b_array.delete();
    k = 16'd2;
    for (int n = 0; n < k_count; n++) begin
      other  = 16'(sequence_draws.range(3000));
      length = mix_columns[n % mix_columns.size()];
      for (int e = 0; e < length; e++) begin
        a_array.push_back({other, k, random_value()});
        other = other + 16'(sequence_draws.range(40, 1));
      end
      other  = 16'(sequence_draws.range(3000));
      length = mix_rows[n % mix_rows.size()];
      for (int e = 0; e < length; e++) begin
        b_array.push_back({k, other, random_value()});
        other = other + 16'(sequence_draws.range(40, 1));
      end
      k = k + 16'd1;
    end
    stall_percent    = 0;
    a_gap_percent    = 0;
    b_gap_percent    = 0;
    max_rewind_delay = 12;
    run(name, SEMIRING_OR_AND, 1'b0, 20000);
    cycles = last_cycle - first_cycle + 1;
    rate   = real'(received) / real'(cycles);
    $display("FIGURE %s products %0d cycles %0d rate %.3f", name, received, cycles, rate);
    if (check_rate && rate < 0.99) begin
      errors++;
      $display("MISMATCH %s: %0d products took %0d cycles", name, received, cycles);
    end
  endtask

  int random_tests = 120;

  initial begin
    if ($value$plusargs("tests=%d", random_tests)) begin
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (2) @(posedge clk);

    // Empty inputs, local and remote
    a_array.delete();
    b_array.delete();
    run("empty", SEMIRING_PLUS_TIMES, 1'b0, 200);
    run("empty_remote", SEMIRING_PLUS_TIMES, 1'b1, 200);
    make_matrix(a_array, 1'b1, 10, 80, 1, 4, 100);
    run("b_empty", SEMIRING_MIN_PLUS, 1'b0, 500);
    a_array.delete();
    make_matrix(b_array, 1'b0, 10, 80, 1, 4, 100);
    run("a_empty", SEMIRING_OR_AND, 1'b1, 500);

    // No index in common
    a_array.delete();
    b_array.delete();
    for (int n = 0; n < 6; n++) begin
      a_array.push_back({16'(n), 16'(2 * n), random_value()});
      b_array.push_back({16'(2 * n + 1), 16'(n), random_value()});
    end
    run("disjoint", SEMIRING_PLUS_TIMES, 1'b0, 500);

    // One product per cycle across inner-index changes
    run_throughput("throughput_1x1", SEMIRING_PLUS_TIMES, 1, 1, 300);
    run_throughput("throughput_3", SEMIRING_MIN_PLUS, 3, 4, 120);
    run_throughput("throughput_16", SEMIRING_OR_AND, 16, 3, 40);
    run_throughput("throughput_7", SEMIRING_PLUS_TIMES, 7, 5, 60);

    // Rows of 1 to 16 behind one another under short columns
    mix_rows    = '{1, 16};
    mix_columns = '{1};
    run_mix("mix_rows_1_16_columns_1", 80, 1'b1);
    mix_rows    = '{4, 16};
    mix_columns = '{2};
    run_mix("mix_rows_4_16_columns_2", 80, 1'b1);
    mix_rows    = '{1, 1, 1, 16};
    mix_columns = '{1};
    run_mix("mix_rows_1_1_1_16_columns_1", 80, 1'b1);
    mix_rows    = '{16, 1, 2, 16, 5, 1, 9};
    mix_columns = '{1, 2, 1};
    run_mix("mix_rows_1_to_16_columns_1_2", 84, 1'b1);
    mix_rows    = '{3, 16, 1, 12};
    mix_columns = '{4, 1, 3};
    run_mix("mix_rows_1_to_16_columns_1_to_4", 96, 1'b1);
    mix_rows    = '{1};
    mix_columns = '{1};
    run_mix("mix_rows_1_columns_1", 200, 1'b1);
    mix_rows    = '{2, 16};
    mix_columns = '{1, 4};
    run_mix("mix_rows_2_16_columns_1_4", 80, 1'b1);
    mix_rows    = '{16};
    mix_columns = '{1};
    run_mix("mix_rows_16_columns_1", 40, 1'b1);

    // Known limits: B rows passed with no column, rewinds of longer rows
    mix_rows    = '{1, 16};
    mix_columns = '{1, 1, 0};
    run_mix("mix_rows_1_16_columns_0_1", 84, 1'b0);
    mix_rows    = '{1};
    mix_columns = '{0, 1};
    run_mix("mix_rows_1_columns_0_1", 200, 1'b0);
    mix_rows    = '{0, 16};
    mix_columns = '{1};
    run_mix("mix_rows_0_16_columns_1", 80, 1'b0);
    mix_rows    = '{20, 1};
    mix_columns = '{2};
    run_mix("mix_rows_20_1_columns_2", 60, 1'b0);
    mix_rows    = '{40};
    mix_columns = '{3};
    run_mix("mix_rows_40_columns_3", 30, 1'b0);
    mix_rows    = '{17, 40};
    mix_columns = '{1};
    run_mix("mix_rows_17_40_columns_1", 40, 1'b0);

    // Long rows taken in segments with rewinds, and a held sorter group
    stall_percent = 10;
    make_matrix(a_array, 1'b1, 12, 90, 1, 5, 500);
    make_matrix(b_array, 1'b0, 12, 90, 17, 50, 500);
    run("segments", SEMIRING_PLUS_TIMES, 1'b0, 20000);
    make_matrix(a_array, 1'b1, 12, 90, 1, 5, 500);
    make_matrix(b_array, 1'b0, 12, 90, 17, 50, 500);
    run("segments_remote", SEMIRING_MIN_PLUS, 1'b1, 20000);
    make_matrix(a_array, 1'b1, 30, 100, 8, 12, 500);
    make_matrix(b_array, 1'b0, 30, 100, 8, 16, 500);
    group_hold = 3000;
    run("group_hold", SEMIRING_OR_AND, 1'b0, 40000);

    // Random matrices, flow control and semirings
    for (int t = 0; t < random_tests; t++) begin
      int k_count;
      int presence;
      int max_length;
      int index_range;
      k_count     = sequence_draws.range(40, 1);
      semiring    = 2'(sequence_draws.range(2));
      presence    = sequence_draws.range(100, 30);
      max_length  = sequence_draws.range(8, 1);
      index_range = sequence_draws.range(2000, 10);
      make_matrix(a_array, 1'b1, k_count, presence, 1, max_length, index_range);
      presence    = sequence_draws.range(100, 30);
      max_length  = sequence_draws.range(40, 1);
      index_range = sequence_draws.range(2000, 10);
      make_matrix(b_array, 1'b0, k_count, presence, 1, max_length, index_range);
      stall_percent    = sequence_draws.range(40);
      a_gap_percent    = sequence_draws.range(50);
      b_gap_percent    = sequence_draws.range(50);
      max_rewind_delay = sequence_draws.range(30);
      run($sformatf("random_%0d", t), semiring, (sequence_draws.range(3) == 0), 40000);
    end

    repeat (10) @(posedge clk);
    $display("FIGURE tests %0d", tests);
    $display("FIGURE rewinds %0d", rewinds);
    random_report();
    if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
