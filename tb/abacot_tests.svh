// ============================================================================
// abacot_tests.svh
// Test sequences of the top-level testbench
// ============================================================================

    // -------------------------------------------------------------------------
    // Common steps
    // -------------------------------------------------------------------------
    task clear_counters();
      classify_rx();
      cfg_write(REG_CMD, CMD_CLEAR);
      clear_expected_counters();
      inbox_index = 0;
      rx_baseline = env.rx_transferred.size();
    endtask

    function void send_packets(packet_t packets[$]);
      foreach (packets[n]) begin
        env.rx_pending.push_back(packets[n]);
      end
    endfunction

    function void good_packets(int count, ref packet_t packets[$]);
      packets.delete();
      for (int n = 0; n < count; n++) begin
        element_t   element;
        logic [1:0] packet_priority;
        element         = unsorted_element(64, 64, SEMIRING_PLUS_TIMES);
        packet_priority = 2'(random_word());
        packets.push_back(router_packet(element, link_node, packet_priority));
      end
    endfunction

    function packet_t damaged_packet(bit double_error, logic [5:0] dest);
      packet_t packet;
      int      row;
      int      col;
      int      first;
      int      second;
      row    = random_word() % 64;
      col    = random_word() % 64;
      packet = router_packet(make_element(row, col, random_word()), dest);
      first  = random_word() % 80;
      second = (first + 1 + random_word() % 79) % 80;
      packet[first] = ~packet[first];
      if (double_error) begin
        packet[second] = ~packet[second];
      end
      return packet;
    endfunction

    function injection make_injection(injection_t kind, int first_bit = 0, int second_bit = 0,
                                      logic [5:0] dest = '0);
      injection plan;
      plan            = new();
      plan.kind       = kind;
      plan.first_bit  = first_bit;
      plan.second_bit = second_bit;
      plan.dest       = dest;
      return plan;
    endfunction

    // Observed packets are the expected ones with exactly lost entries taken
    // out in one place
    function void check_tx_gap(int from, int lost, string where);
      int observed;
      int wanted;
      int prefix;
      observed = env.tx_received.size() - from;
      wanted   = expected_tx.size() - from;
      if (observed + lost != wanted) begin
        bench_fail($sformatf("%s: router received %0d packets and %0d were counted lost, of %0d", where, observed,
                             lost, wanted));
        return;
      end
      prefix = 0;
      while ((prefix < observed) && (env.tx_received[from + prefix] === expected_tx[from + prefix])) begin
        prefix++;
      end
      for (int n = prefix; n < observed; n++) begin
        if (env.tx_received[from + n] !== expected_tx[from + n + lost]) begin
          bench_fail($sformatf("%s: packet %0d after the reset is %h, expected %h", where, n,
                               env.tx_received[from + n], expected_tx[from + n + lost]));
          return;
        end
      end

      // The lost packets leave the expected list
      for (int n = 0; n < lost; n++) begin
        expected_tx.delete(from + prefix);
      end
      tx_checked = env.tx_received.size();
    endfunction

    // Sorted runs of run_length elements laid back to back, for FIXED MERGE
    function void fixed_runs(int total, int run_length, logic [1:0] semiring, ref element_t elements[$]);
      element_t run[$];
      elements.delete();
      for (int start = 0; start < total; start += run_length) begin
        random_run((total - start < run_length) ? total - start : run_length, 8, 8, 1'b1, semiring, run);
        foreach (run[e]) begin
          elements.push_back(run[e]);
        end
      end
    endfunction

    function element_t unsorted_element(int rows, int cols, logic [1:0] semiring);
      int row;
      int col;
      row = random_word() % rows;
      col = random_word() % cols;
      return make_element(row, col, random_value(semiring));
    endfunction

    // Rising keys {row, col} whose neighbours first differ at bit 31, then
    // 30, and so on to bit 0, ending at 65535, 65535. With from_zero the
    // ladder is mirrored, so it starts at 0, 0 and takes the bits upward.
    function void bit_ladder(bit from_zero, ref logic [31:0] keys[$]);
      logic [31:0] key;
      logic [31:0] steps[$];
      key     = random_word();
      key[31] = 1'b0;
      steps.push_back(key);
      for (int b = 31; b >= 0; b--) begin
        logic [31:0] below;
        below = (32'd1 << b) - 32'd1;
        key   = (key & ~below) | (random_word() & below) | (32'd1 << b);
        if (b > 0) begin
          key[b-1] = 1'b0;
        end
        steps.push_back(key);
      end
      keys.delete();
      foreach (steps[n]) begin
        keys.push_back(from_zero ? ~steps[steps.size() - 1 - n] : steps[n]);
      end
    endfunction

    // Sorted distinct indices over the whole 16-bit range, both ends included
    function void wide_indices(int count, ref int indices[$]);
      indices = '{0, 65535};
      while (indices.size() < count) begin
        int index;
        index = random_word() % 65536;
        if (!(index inside {indices})) begin
          indices.push_back(index);
        end
      end
      indices.sort();
    endfunction

    // A run over the given keys, each kept with the given chance
    function void ladder_run(logic [31:0] keys[$], int keep_percent, logic [1:0] semiring,
                             ref element_t elements[$]);
      elements.delete();
      foreach (keys[n]) begin
        if ((random_word() % 100) < keep_percent) begin
          elements.push_back(make_element(keys[n][31:16], keys[n][15:0], random_value(semiring)));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Every kind, semiring and format, empty inputs, descriptor boundaries
    // -------------------------------------------------------------------------
    task test_kinds();
      issued_descriptor record;
      issued_descriptor first;
      logic [31:0]      lowest_free;
      element_t         a[$];
      element_t         b[$];
      element_t         c[$];
      element_t         runs[$][$];

      env.mem.stressed();
      setup_tile(8'h00, 6'd1, 1'b0, 0);

      // Kinds by semiring, queued back to back
      for (int semiring = 0; semiring < 3; semiring++) begin
        random_matrix(12, 6, 20, 1'b1, semiring, a);
        random_matrix(6, 12, 20, 1'b0, semiring, b);
        issue(multiply(semiring, FORMAT_COO, a, b), record);

        runs.delete();
        for (int r = 0; r < 5; r++) begin
          random_run(random_word() % 13, 8, 8, 1'b1, semiring, c);
          runs.push_back(c);
        end
        issue(merge_table(semiring, FORMAT_COO, runs), record);

        c.delete();
        for (int n = 0; n < 40; n += 7) begin
          random_run((n + 7 <= 40) ? 7 : 40 - n, 10, 10, 1'b1, semiring, a);
          foreach (a[e]) begin
            c.push_back(a[e]);
          end
        end
        issue(merge_fixed(semiring, FORMAT_CSR, c, 7, 12), record);

        random_run(25, 8, 8, 1'b1, semiring, a);
        random_run(25, 8, 8, 1'b1, semiring, b);
        issue(pairwise(KIND_ADD, semiring, FORMAT_COO, a, b), record);
        issue(pairwise(KIND_ADD, semiring, FORMAT_CSR, a, b, 9), record);
        issue(pairwise(KIND_EMUL, semiring, FORMAT_COO, a, b), record);
        issue(pairwise(KIND_EMUL, semiring, FORMAT_CSR, a, b, 8), record);
      end
      finish_step("kinds and semirings");

      // No shared inner index: A columns 1 and 3, B rows 2 and 4
      a = '{make_element(0, 1, 32'h3F800000), make_element(5, 1, 32'h40000000), make_element(2, 3, 32'h40400000)};
      b = '{make_element(2, 0, 32'h3F800000), make_element(2, 6, 32'h3F800000), make_element(4, 1, 32'h40800000)};
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      finish_step("MULTIPLY without a shared index");

      // Empty inputs of every kind
      c.delete();
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_CSR, c, 5, 4), record);
      issue(pairwise(KIND_ADD, SEMIRING_MIN_PLUS, FORMAT_COO, c, c), record);
      random_run(6, 4, 8, 1'b0, SEMIRING_OR_AND, a);
      random_run(6, 4, 8, 1'b0, SEMIRING_OR_AND, b);
      foreach (b[n]) begin
        b[n][63:48] = b[n][63:48] + 16'd4;
      end
      issue(pairwise(KIND_EMUL, SEMIRING_OR_AND, FORMAT_CSR, a, b, 8), record);
      runs.delete();
      c.delete();
      runs.push_back(c);
      runs.push_back(c);
      runs.push_back(c);
      issue(merge_table(SEMIRING_PLUS_TIMES, FORMAT_COO, runs), record);
      finish_step("empty results");

      // Last MULTIPLY group partly filled, then another descriptor
      a.delete();
      b.delete();
      for (int k = 0; k < ways + 5; k++) begin
        for (int i = 0; i < 3; i++) begin
          a.push_back(make_element(2 * i + (k % 2), k, random_value(SEMIRING_PLUS_TIMES)));
        end
        for (int j = 0; j < 5; j++) begin
          b.push_back(make_element(k, 3 * j + (k % 3), random_value(SEMIRING_PLUS_TIMES)));
        end
      end
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), first);
      if (first.r.run_table.size() != 2) begin
        bench_fail("group of five runs: the model does not give two groups");
      end
      random_run(10, 6, 6, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_run(10, 6, 6, 1'b1, SEMIRING_PLUS_TIMES, b);
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      finish_step("last group of five runs");

      // CSR results whose rows lie far apart, so that long stretches of
      // equal row pointers are written between two elements, with the
      // write channel slow
      env.mem.aw_ready_percent = 20;
      env.mem.w_ready_percent  = 30;
      a.delete();
      b.delete();
      for (int row = 0; row < 3000; row += 500 + random_word() % 400) begin
        random_matrix(1, 64, 6, 1'b0, SEMIRING_PLUS_TIMES, c, row, 0);
        foreach (c[n]) begin
          a.push_back(c[n]);
        end
        random_matrix(1, 64, 5, 1'b0, SEMIRING_PLUS_TIMES, c, row + random_word() % 2, 0);
        foreach (c[n]) begin
          b.push_back(c[n]);
        end
      end
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_CSR, a, b, 3001), record);
      issue(pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_CSR, a, b, 3500), record);
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_CSR, a, 4, 4000), record);
      finish_step("CSR rows far apart");
      env.mem.stressed();

      // Equal keys on both sides of a descriptor boundary
      a = '{make_element(1, 1, 32'h3F800000), make_element(7, 7, 32'h40000000)};
      b = '{make_element(2, 2, 32'h40400000), make_element(7, 7, 32'h40800000)};
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      a = '{make_element(7, 7, 32'h40A00000), make_element(8, 1, 32'h3F800000)};
      b = '{make_element(7, 7, 32'h40C00000)};
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      a = '{make_element(0, 0, 32'h3F800000), make_element(3, 0, 32'h3F800000)};
      b = '{make_element(0, 3, 32'h40000000)};
      issue(multiply(SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      a = '{make_element(3, 1, 32'h40000000), make_element(4, 1, 32'h40000000)};
      b = '{make_element(1, 3, 32'h3F800000), make_element(1, 5, 32'h3F800000)};
      issue(multiply(SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      a = '{make_element(9, 9, 32'h0000_0001)};
      b = '{make_element(9, 9, 32'h0000_0003)};
      issue(pairwise(KIND_EMUL, SEMIRING_OR_AND, FORMAT_COO, a, b), record);
      a = '{make_element(9, 9, 32'h0000_0010)};
      b = '{make_element(9, 9, 32'h0000_0030)};
      issue(pairwise(KIND_EMUL, SEMIRING_OR_AND, FORMAT_CSR, a, b, 10), record);
      finish_step("equal keys across descriptors");

      // Every kind on arrays just below 4 GiB, so that the high address bits
      // of every unit are set and cleared again
      lowest_free = next_free;
      next_free   = 32'hFFFC_0000;
      random_matrix(12, 6, 20, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_matrix(6, 12, 20, 1'b0, SEMIRING_PLUS_TIMES, b);
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), first);
      issue(merge_result(first, FORMAT_CSR, 12), record);
      random_run(25, 8, 8, 1'b1, SEMIRING_MIN_PLUS, a);
      random_run(25, 8, 8, 1'b1, SEMIRING_MIN_PLUS, b);
      issue(pairwise(KIND_ADD, SEMIRING_MIN_PLUS, FORMAT_CSR, a, b, 9), record);
      issue(pairwise(KIND_EMUL, SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      finish_step("every kind below 4 GiB");
      next_free = lowest_free;
    endtask

    // -------------------------------------------------------------------------
    // Sorter groups: runs of one, full runs of 21, skewed keys, short runs
    // -------------------------------------------------------------------------
    task test_groups();
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      element_t         c[$];
      element_t         runs[$][$];
      logic [31:0]      upper[$];
      logic [31:0]      lower[$];
      logic [31:0]      keys[$];
      int               inner[$];
      int               rows[$];
      int               cols[$];
      int               column_and_row [10][2] = '{'{5, 40}, '{1, 17}, '{30, 33}, '{0, 20}, '{3, 16}, '{12, 48},
                                                   '{2, 100}, '{1, 90}, '{1, 70}, '{2, 64}};

      env.mem.stressed();
      setup_tile(8'h00, 6'd2, 1'b0, 0);

      // Runs of one element, in no overall order
      c.delete();
      for (int n = 0; n < 2 * ways + 3; n++) begin
        c.push_back(unsorted_element(6, 6, SEMIRING_PLUS_TIMES));
      end
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, c, 1), record);

      // Runs of exactly 21 products, two full groups and one run
      a.delete();
      b.delete();
      for (int k = 0; k < 2 * ways + 1; k++) begin
        for (int i = 0; i < 3; i++) begin
          a.push_back(make_element(4 * i + (k % 4), k, random_value(SEMIRING_MIN_PLUS)));
        end
        for (int j = 0; j < 7; j++) begin
          b.push_back(make_element(k, 2 * j + (k % 2), random_value(SEMIRING_MIN_PLUS)));
        end
      end
      issue(multiply(SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);

      // One way holds every smallest key, way 0 every largest
      runs.delete();
      for (int r = 0; r < ways; r++) begin
        if (r == 5 % ways) begin
          random_run(12, 2, 64, 1'b0, SEMIRING_PLUS_TIMES, c);
        end else if (r == 0) begin
          random_run(12, 2, 64, 1'b0, SEMIRING_PLUS_TIMES, c);
          foreach (c[e]) begin
            c[e][63:48] = c[e][63:48] + 16'd40;
          end
        end else begin
          random_run(8, 30, 64, 1'b1, SEMIRING_PLUS_TIMES, c);
          foreach (c[e]) begin
            c[e][63:48] = c[e][63:48] + 16'd5;
          end
        end
        runs.push_back(c);
      end
      issue(merge_table(SEMIRING_PLUS_TIMES, FORMAT_COO, runs), record);

      // Skewed keys in MULTIPLY: each inner index feeds one row band
      a.delete();
      b.delete();
      for (int k = 0; k < ways + 2; k++) begin
        for (int i = 0; i < 4; i++) begin
          a.push_back(make_element(((k % 3) == 0) ? i : 100 + 4 * k + i, k, random_value(SEMIRING_PLUS_TIMES)));
        end
        for (int j = 0; j < 4; j++) begin
          b.push_back(make_element(k, j, random_value(SEMIRING_PLUS_TIMES)));
        end
      end
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      finish_step("runs of one and of 21, skewed keys");

      // Short runs, several groups in one window
      c.delete();
      for (int r = 0; r < 4 * ways; r++) begin
        random_run(2, 4, 4, 1'b1, SEMIRING_OR_AND, a);
        foreach (a[e]) begin
          c.push_back(a[e]);
        end
      end
      issue(merge_fixed(SEMIRING_OR_AND, FORMAT_COO, c, 2), record);
      runs.delete();
      for (int r = 0; r < 3 * ways; r++) begin
        random_run(random_word() % 4, 5, 5, 1'b1, SEMIRING_MIN_PLUS, c);
        runs.push_back(c);
      end
      issue(merge_table(SEMIRING_MIN_PLUS, FORMAT_COO, runs), record);

      // One key in every run: groups end on equal keys and never combine
      c.delete();
      for (int n = 0; n < 2 * ways + 1; n++) begin
        c.push_back(make_element(5, 5, random_value(SEMIRING_PLUS_TIMES)));
      end
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, c, 1), record);
      finish_step("short runs and equal keys across groups");

      // Every run of a group climbs the same ladder, so each new head meets
      // the heads of all other ways at every key bit
      bit_ladder(1'b0, upper);
      bit_ladder(1'b1, lower);
      runs.delete();
      for (int r = 0; r < 2 * ways; r++) begin
        ladder_run((r < ways) ? upper : lower, 100, SEMIRING_PLUS_TIMES, c);
        runs.push_back(c);
      end
      issue(merge_table(SEMIRING_PLUS_TIMES, FORMAT_COO, runs), record);

      // Ladders thinned at random, so heads also pass each other
      bit_ladder(1'b0, upper);
      bit_ladder(1'b1, lower);
      keys = upper;
      foreach (lower[n]) begin
        keys.push_back(lower[n]);
      end
      keys.sort();
      keys = keys.unique();
      runs.delete();
      for (int r = 0; r < ways + 3; r++) begin
        ladder_run(keys, 50, SEMIRING_MIN_PLUS, c);
        runs.push_back(c);
      end
      issue(merge_table(SEMIRING_MIN_PLUS, FORMAT_COO, runs), record);
      ladder_run(keys, 70, SEMIRING_OR_AND, a);
      ladder_run(keys, 70, SEMIRING_OR_AND, b);
      issue(pairwise(KIND_ADD, SEMIRING_OR_AND, FORMAT_COO, a, b), record);

      // MULTIPLY with inner indices, rows and columns from 0 to 65535
      a.delete();
      b.delete();
      wide_indices(6, inner);
      foreach (inner[k]) begin
        wide_indices(4, rows);
        foreach (rows[i]) begin
          a.push_back(make_element(rows[i], inner[k], random_value(SEMIRING_PLUS_TIMES)));
        end
        wide_indices(5, cols);
        foreach (cols[j]) begin
          b.push_back(make_element(inner[k], cols[j], random_value(SEMIRING_PLUS_TIMES)));
        end
      end
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      finish_step("keys over the whole index range");

      // Rows of B longer than one segment of 16, so that A(:,k) is read
      // again for every further segment. Each pair is an A column and a B
      // row length; a row of exactly 16 and a row without its column are
      // among them. Read requests wait long for ARREADY, so that some are
      // still waiting when reader A is rewound.
      env.mem.ar_ready_percent = 5;
      a.delete();
      b.delete();
      foreach (column_and_row[k]) begin
        random_matrix(4096, 1, column_and_row[k][0], 1'b1, SEMIRING_MIN_PLUS, c, 0, 3 * k + 1);
        foreach (c[n]) begin
          a.push_back(c[n]);
        end
        random_matrix(1, 4096, column_and_row[k][1], 1'b0, SEMIRING_MIN_PLUS, c, 3 * k + 1, 0);
        foreach (c[n]) begin
          b.push_back(c[n]);
        end
      end
      issue(multiply(SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      issue(merge_result(record, FORMAT_COO), record);
      random_matrix(3, 4, 12, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_matrix(1, 40, 37, 1'b0, SEMIRING_PLUS_TIMES, b, 1, 0);
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      finish_step("rows of B over several segments");
      env.mem.stressed();
    endtask

    // -------------------------------------------------------------------------
    // Empty runs on one way of a MERGE run table
    // -------------------------------------------------------------------------
    // Runs of one to four elements, with the runs of one way (every way for a
    // way of -1) empty from group first for count groups
    function void table_with_gap(int total, int way, int first, int count, logic [1:0] semiring,
                                 ref element_t runs[$][$]);
      element_t run[$];
      runs.delete();
      for (int n = 0; n < total; n++) begin
        if (((way < 0) || (n % ways == way)) && (n / ways >= first) && (n / ways < first + count)) begin
          run.delete();
        end else begin
          random_run(1 + random_word() % 4, 6, 6, 1'b1, semiring, run);
        end
        runs.push_back(run);
      end
    endfunction

    // A core reset between cases. The reset starts on the next falling edge
    // of clk_core, or with aligned set on one of a core cycle whose number
    // is a multiple of eight, where the configuration and link clocks stand
    // at the same phase to the core clock at the bench's default periods.
    task core_reset_enter(bit aligned);
      do begin
        @(negedge vif.clk_core);
      end while (aligned && (vif.core_cycle % 8 != 0));
      vif.rst_core_n = 1'b0;
    endtask

    // The end of that reset. The counters start again from zero.
    task core_reset_leave(string where);
      logic [31:0] status;
      wait_core_cycles(8);
      release_at_phase(1'b1, cfg_phase[0]);
      for (int n = 0; n < 100; n++) begin
        cfg_read(REG_STATUS, status);
        if (!status[4]) begin
          break;
        end
      end
      if (status[4]) begin
        bench_fail($sformatf("%s: STATUS.CORE_RESET still set 100 reads after the core reset", where));
      end
      cfg_write(REG_IRQ_STATUS, 32'h1F);
      clear_expected_counters();
      expected_irq = '0;
    endtask

    // A core reset ends a descriptor that stalled, so that the next case can
    // still run.
    task reset_after_stall(issued_descriptor record, string where);
      core_reset_enter(1'b0);
      withdraw(record);
      core_reset_leave(where);
      inbox_index  = 0;
      rx_baseline  = env.rx_transferred.size();
      $display("abacot_tb: %0t core reset after the stall of %s", $realtime, where);
    endtask

    typedef struct {
      string name;
      int    groups;
      int    extra;
      int    way;
      int    first;
      int    count;
    } gap_case_t;

    // One MERGE over a run table, bounded to limit core cycles
    task merge_bounded(string name, element_t runs[$][$], logic [1:0] semiring, int limit, output bit stalled);
      issued_descriptor record;
      logic [31:0]      done;
      longint unsigned  start;

      issue(merge_table(semiring, FORMAT_COO, runs), record);
      start = vif.core_cycle;
      do begin
        wait_core_cycles(30);
        cfg_read(REG_COUNTERS + 4 * C_DESC_DONE, done);
      end while ((done != expected_count[C_DESC_DONE]) && (vif.core_cycle - start < limit));
      stalled = (done != expected_count[C_DESC_DONE]);
      if (stalled) begin
        $display("abacot_tb: %0t %s: not finished after %0d core cycles", $realtime, name, limit);
        reset_after_stall(record, name);
      end else begin
        finish_step(name);
      end
    endtask

    // One MERGE over a table with a gap
    task merge_gap_table(gap_case_t gap, logic [1:0] semiring, int limit, output bit stalled);
      element_t runs[$][$];
      table_with_gap(gap.groups * ways + gap.extra, gap.way, gap.first, gap.count, semiring, runs);
      merge_bounded(gap.name, runs, semiring, limit, stalled);
    endtask

    // Runs of three on every way but one, whose runs of six hold greater keys
    // and are empty from group first for count groups. That way's leaf stays
    // full while its window takes the records of the next groups.
    function void table_with_tall_gap(int groups, int way, int first, int count, logic [1:0] semiring,
                                      ref element_t runs[$][$]);
      element_t run[$];
      runs.delete();
      for (int n = 0; n < groups * ways; n++) begin
        if (n % ways != way) begin
          random_run(3, 8, 16, 1'b1, semiring, run);
        end else if ((n / ways >= first) && (n / ways < first + count)) begin
          run.delete();
        end else begin
          random_run(6, 8, 16, 1'b1, semiring, run);
          foreach (run[e]) begin
            run[e][63:48] = run[e][63:48] + 16'd8;
          end
        end
        runs.push_back(run);
      end
    endfunction

    task test_empty_runs();
      element_t  runs[$][$];
      gap_case_t cases[$];
      gap_case_t wrapped;
      int        limit;
      bit        stalled;
      int        stalls;
      string     stalled_names;

      limit = 4000;
      void'($value$plusargs("stall_cycles=%d", limit));
      env.mem.stressed();
      setup_tile(8'h00, 6'd3, 1'b0, 0);

      cases.push_back('{"three empty runs on way 4", 5, 0, 4, 1, 3});
      cases.push_back('{"four empty runs on way 3 from the first group", 6, 0, 3, 0, 4});
      cases.push_back('{"four empty runs on way 7 in the middle", 8, 0, 7, 2, 4});
      cases.push_back('{"four empty runs on way 5 before the last group", 7, 0, 5, 2, 4});
      cases.push_back('{"four empty runs on way 1 before a last group of three runs", 6, 3, 1, 2, 4});
      cases.push_back('{"four empty runs on way 9 to the end of the table", 6, 0, 9, 2, 4});
      cases.push_back('{"five empty runs on way 2", 8, 0, 2, 1, 5});
      cases.push_back('{"four groups without any element", 6, 0, -1, 1, 4});

      // Four empty runs from each of the four run records of both ways of
      // one run-buffer macro
      for (int first = 0; first < 4; first++) begin
        for (int way = 4; way < 6; way++) begin
          cases.push_back('{$sformatf("four empty runs on way %0d from group %0d", way, first), first + 6, 0, way,
                            first, 4});
        end
      end

      // Stalls are reported after the last of these tables, so that every
      // table runs
      stalls        = 0;
      stalled_names = "";
      foreach (cases[n]) begin
        merge_gap_table(cases[n], (n % 3 == 1) ? SEMIRING_MIN_PLUS : SEMIRING_PLUS_TIMES, limit, stalled);
        if (stalled) begin
          stalls++;
          if (stalled_names != "") begin
            stalled_names = {stalled_names, "; "};
          end
          stalled_names = {stalled_names, cases[n].name};
        end
      end
      if (stalls > 0) begin
        bench_fail($sformatf("%0d of %0d run tables with empty runs stalled: %s", stalls, cases.size(),
                             stalled_names));
      end

      // Four empty runs on every way, from group 0 to 3 in turn, between runs
      // whose keys keep the way's leaf full. The skip token moves the way's
      // group tags against its run records, and the next records then wait
      // in the window beside one of another group.
      stalls        = 0;
      stalled_names = "";
      for (int way = 0; way < ways; way++) begin
        string name;
        name = $sformatf("four empty runs on way %0d from group %0d behind greater keys", way, way % 4);
        table_with_tall_gap(way % 4 + 9, way, way % 4, 4, SEMIRING_PLUS_TIMES, runs);
        merge_bounded(name, runs, SEMIRING_PLUS_TIMES, limit, stalled);
        if (stalled) begin
          stalls++;
          stalled_names = (stalled_names == "") ? name : {stalled_names, "; ", name};
        end
      end
      if (stalls > 0) begin
        bench_fail($sformatf("%0d of %0d run tables behind greater keys stalled: %s", stalls, ways, stalled_names));
      end

      // Eight empty runs put the way's next element eight groups ahead, where
      // its 3-bit group tag equals the current one. A write out of place there
      // ends the run at once, so this table comes last.
      wrapped = '{"eight empty runs on the last way", 10, 0, ways - 1, 1, 8};
      merge_gap_table(wrapped, SEMIRING_MIN_PLUS, limit, stalled);
      if (stalled) begin
        bench_fail($sformatf("%s stalled", wrapped.name));
      end
    endtask

    // -------------------------------------------------------------------------
    // Empty groups behind a head with empty ways
    // -------------------------------------------------------------------------
    // Two groups with runs on some ways only, a stretch of groups empty on
    // every way, a run of 24 on the last way, and empty groups to the end.
    // Ways without a run left in the table are primed only by the sweep.
    localparam int SPARSE_HEAD [12]  = '{52, 0, 59, 0, 0, 47, 0, 57, 54, 0, 60, 34};
    localparam int SPARSE_OPEN [12]  = '{52, 0, 59, 45, 38, 47, 51, 57, 54, 42, 60, 34};
    localparam int SPARSE_TAIL       = 24;
    localparam int SPARSE_ELEMENTS   = 750;
    localparam int SPARSE_STALL      = 8000;

    typedef struct {
      string name;
      bit    open_head;
      int    empty_before;
      int    empty_after;
      int    full_groups;
      int    full_shortest;
      int    full_longest;
    } sparse_case_t;

    // Keys rise by one from each element to the next over the whole table
    function void rising_run(int length, ref int key, ref element_t run[$]);
      run.delete();
      for (int e = 0; e < length; e++) begin
        run.push_back(make_element(16'(key >> 16), 16'(key), random_value(SEMIRING_OR_AND)));
        key++;
      end
    endfunction

    function void sparse_table(sparse_case_t shape, ref element_t runs[$][$]);
      element_t run[$];
      int       key;
      runs.delete();
      key = 0;
      for (int n = 0; n < shape.full_groups * ways; n++) begin
        random_run(shape.full_shortest + random_word() % (shape.full_longest - shape.full_shortest + 1), 64, 256, 1'b1,
                   SEMIRING_OR_AND, run);
        runs.push_back(run);
      end
      for (int g = 0; g < 2; g++) begin
        for (int w = 0; w < ways; w++) begin
          rising_run((w >= 12) ? 0 : (shape.open_head ? SPARSE_OPEN[w] : SPARSE_HEAD[w]), key, run);
          runs.push_back(run);
        end
      end
      run.delete();
      for (int n = 0; n < shape.empty_before * ways; n++) begin
        runs.push_back(run);
      end
      for (int w = 0; w < ways; w++) begin
        rising_run((w == ways - 1) ? SPARSE_TAIL : 0, key, run);
        runs.push_back(run);
      end
      run.delete();
      for (int n = 0; n < shape.empty_after * ways; n++) begin
        runs.push_back(run);
      end
    endfunction

    task test_empty_groups();
      sparse_case_t     shapes[$];
      int               latencies[2] = '{10, 30};
      element_t         runs[$][$];
      issued_descriptor record;
      logic [31:0]      out_before;
      logic [31:0]      out_after;
      logic [31:0]      done;
      logic [31:0]      status;
      longint unsigned  start;
      string            name;
      string            stalled_names;
      int               stalls;
      int               cases;

      setup_tile(8'h00, 6'd3, 1'b0, 0);
      shapes.push_back('{"head, 3 empty groups, run of 24", 1'b0, 3, 22, 0, 1, 1});
      shapes.push_back('{"head, 20 empty groups, run of 24", 1'b0, 20, 22, 0, 1, 1});
      shapes.push_back('{"head with only way 1 empty, 3 empty groups, run of 24", 1'b1, 3, 22, 0, 1, 1});
      shapes.push_back('{"2 groups of runs of 1 to 4, head, 3 empty groups, run of 24", 1'b0, 3, 22, 2, 1, 4});
      shapes.push_back('{"6 groups of runs of 1 to 4, head, 3 empty groups, run of 24", 1'b0, 3, 22, 6, 1, 4});
      shapes.push_back('{"4 groups of runs of 14 to 18, head, 3 empty groups, run of 24", 1'b0, 3, 22, 4, 14, 18});

      stalls        = 0;
      cases         = 0;
      stalled_names = "";
      foreach (shapes[s]) begin
        foreach (latencies[l]) begin
          name = $sformatf("%s at %0d cycles", shapes[s].name, latencies[l]);
          sparse_table(shapes[s], runs);
          hold_read_latency(latencies[l]);
          cfg_read(REG_COUNTERS + 4 * C_SORTER_OUT, out_before);
          issue(merge_table_laid(SEMIRING_OR_AND, runs, 1'b0), record);
          if ((s == 0) && (record.r.sorter_elements != SPARSE_ELEMENTS)) begin
            bench_fail($sformatf("%s: the model has %0d elements, the table was built for %0d", name,
                                 record.r.sorter_elements, SPARSE_ELEMENTS));
          end
          start = vif.core_cycle;
          do begin
            wait_core_cycles(30);
            cfg_read(REG_COUNTERS + 4 * C_DESC_DONE, done);
          end while ((done != expected_count[C_DESC_DONE]) && (vif.core_cycle - start < SPARSE_STALL));
          cases++;
          if (done != expected_count[C_DESC_DONE]) begin
            cfg_read(REG_COUNTERS + 4 * C_SORTER_OUT, out_after);
            cfg_read(REG_STATUS, status);
            $display("abacot_tb: %0t %s: CNT_DESC_DONE %0d of %0d after %0d core cycles, %s", $realtime, name, done,
                     expected_count[C_DESC_DONE], SPARSE_STALL,
                     $sformatf("CNT_SORTER_OUT grew by %0d of %0d, STATUS %h", out_after - out_before,
                               record.r.sorter_elements, status));
            stalls++;
            stalled_names = (stalled_names == "") ? name : {stalled_names, "; ", name};
            reset_after_stall(record, name);
          end else begin
            finish_step(name);
          end
          restore_memory();
        end
      end
      if (stalls > 0) begin
        bench_fail($sformatf("%0d of %0d MERGE tables with empty groups behind empty ways not done (CNT_DESC_DONE) %s",
                             stalls, cases, $sformatf("within %0d core cycles: %s", SPARSE_STALL, stalled_names)));
      end
    endtask

    // -------------------------------------------------------------------------
    // FP32 special values and the order of additions
    // -------------------------------------------------------------------------
    task test_fp32();
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      element_t         c[$];
      element_t         runs[$][$];
      logic [31:0]      sequence_values[$];
      logic [31:0]      three_sums [7][3];
      int               model_errors;

      model_errors = abacot_model_selftest::run(3000);
      if (model_errors != 0) begin
        bench_fail($sformatf("model self-test: %0d mismatches", model_errors));
      end

      env.mem.stressed();
      setup_tile(8'h00, 6'd3, 1'b0, 0);

      // Products of the directed pairs, one key each
      a.delete();
      b.delete();
      foreach (abacot_model_selftest::MUL_VECTORS[n]) begin
        a.push_back(make_element(0, n, abacot_model_selftest::MUL_VECTORS[n][0]));
        b.push_back(make_element(0, n, abacot_model_selftest::MUL_VECTORS[n][1]));
      end
      issue(pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);

      // Sums of the directed pairs, through ADD and through min-plus EMUL
      a.delete();
      b.delete();
      foreach (abacot_model_selftest::ADD_VECTORS[n]) begin
        a.push_back(make_element(1, n, abacot_model_selftest::ADD_VECTORS[n][0]));
        b.push_back(make_element(1, n, abacot_model_selftest::ADD_VECTORS[n][1]));
      end
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      issue(pairwise(KIND_EMUL, SEMIRING_MIN_PLUS, FORMAT_CSR, a, b, 2), record);

      // Minimum of the directed pairs
      a.delete();
      b.delete();
      foreach (abacot_model_selftest::MIN_VECTORS[n]) begin
        a.push_back(make_element(2, n, abacot_model_selftest::MIN_VECTORS[n][0]));
        b.push_back(make_element(2, n, abacot_model_selftest::MIN_VECTORS[n][1]));
      end
      issue(pairwise(KIND_ADD, SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      issue(pairwise(KIND_EMUL, SEMIRING_OR_AND, FORMAT_COO, a, b), record);
      issue(pairwise(KIND_ADD, SEMIRING_OR_AND, FORMAT_COO, a, b), record);
      finish_step("directed FP32 pairs");

      // Sequences of one key within one run
      c.delete();
      sequence_values = '{32'h4B800000, 32'hCB800000, 32'h3F000000, 32'h3F000000, 32'hBF800000};
      foreach (sequence_values[n]) begin
        c.push_back(make_element(4, 0, sequence_values[n]));
      end
      sequence_values = '{32'h3F000000, 32'hCB800000, 32'h4B800000, 32'hBF800000, 32'h3F000000, 32'hBF800000};
      foreach (sequence_values[n]) begin
        c.push_back(make_element(4, 1, sequence_values[n]));
      end
      sequence_values = '{32'h40400000, 32'h4C000000, 32'hCB800000, 32'h3F800000, 32'h3F000000, 32'h40400000,
                          32'h4C000000};
      foreach (sequence_values[n]) begin
        c.push_back(make_element(4, 2, sequence_values[n]));
      end
      c.push_back(make_element(4, 3, 32'h0000_0005));
      c.push_back(make_element(4, 4, 32'h0000_0005));
      c.push_back(make_element(4, 4, 32'h8000_0007));
      c.push_back(make_element(4, 5, 32'h7F80_0000));
      c.push_back(make_element(4, 5, 32'hFF80_0000));
      c.push_back(make_element(4, 5, 32'h3F80_0000));
      c.push_back(make_element(4, 6, 32'h3F80_0000));
      c.push_back(make_element(4, 6, 32'h7F80_0001));
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, c, 64), record);

      // The same sequence spread over seven ways
      runs.delete();
      sequence_values = '{32'h40400000, 32'h4C000000, 32'hCB800000, 32'h3F800000, 32'h3F000000, 32'h40400000,
                          32'h4C000000};
      for (int r = 0; r < 7; r++) begin
        c.delete();
        c.push_back(make_element(0, r, 32'h3F800000));
        c.push_back(make_element(1, 1, sequence_values[r]));
        c.push_back(make_element(2, 6 - r, 32'h40000000));
        runs.push_back(c);
      end
      issue(merge_table(SEMIRING_PLUS_TIMES, FORMAT_COO, runs), record);

      // And as products of seven inner indices meeting on one key
      a.delete();
      b.delete();
      for (int k = 0; k < 7; k++) begin
        a.push_back(make_element(0, k, 32'h3F800000));
        b.push_back(make_element(k, 0, sequence_values[k]));
      end
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);

      // Minimum over signed zeros, NaN, infinities and subnormals
      c.delete();
      c.push_back(make_element(5, 0, 32'h8000_0000));
      c.push_back(make_element(5, 0, 32'h0000_0000));
      c.push_back(make_element(5, 1, 32'h0000_0000));
      c.push_back(make_element(5, 1, 32'h8000_0000));
      c.push_back(make_element(5, 2, 32'h7FC0_0000));
      c.push_back(make_element(5, 2, 32'h3F80_0000));
      c.push_back(make_element(5, 3, 32'h0000_0001));
      c.push_back(make_element(5, 3, 32'h3F80_0000));
      c.push_back(make_element(5, 4, 32'h7F80_0000));
      c.push_back(make_element(5, 4, 32'h7F7F_FFFF));
      c.push_back(make_element(5, 5, 32'hFF80_0000));
      c.push_back(make_element(5, 5, 32'hC000_0000));
      c.push_back(make_element(5, 6, 32'h0000_0009));
      c.push_back(make_element(5, 7, 32'h3F80_0000));
      c.push_back(make_element(5, 7, 32'hBF80_0000));
      c.push_back(make_element(5, 7, 32'h8000_0003));
      issue(merge_fixed(SEMIRING_MIN_PLUS, FORMAT_COO, c, 64), record);

      // min-plus products with infinities and cancellations
      a = '{make_element(0, 0, 32'h7F800000), make_element(1, 0, 32'h3F800000), make_element(2, 0, 32'h00000003),
            make_element(0, 1, 32'h3F800000), make_element(1, 1, 32'h7F7FFFFF)};
      b = '{make_element(0, 0, 32'hFF800000), make_element(0, 1, 32'hBF800000), make_element(1, 0, 32'h7F7FFFFF),
            make_element(1, 1, 32'h80000000)};
      issue(multiply(SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      issue(multiply(SEMIRING_OR_AND, FORMAT_COO, a, b), record);
      finish_step("order of additions and special values");

      // Three sequences of one key longer than a window, then short ones,
      // with read data trickling in, so that the sorter output pauses inside
      // them
      env.mem.r_valid_percent = 10;
      c.delete();
      for (int key = 0; key < 43; key++) begin
        for (int n = (key < 3) ? 70 + 9 * key : 1 + random_word() % 6; n > 0; n--) begin
          c.push_back(make_element(6, key, random_value(SEMIRING_PLUS_TIMES)));
        end
      end
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, c, c.size()), record);
      runs.delete();
      for (int r = 0; r < 5; r++) begin
        c.delete();
        for (int n = 0; n < 6; n++) begin
          c.push_back(make_element(7, 0, random_value(SEMIRING_PLUS_TIMES)));
        end
        c.push_back(make_element(7, 1 + r, random_value(SEMIRING_PLUS_TIMES)));
        runs.push_back(c);
      end
      issue(merge_table(SEMIRING_PLUS_TIMES, FORMAT_COO, runs), record);
      finish_step("sequences with pauses");

      // Keys of three partial sums, finite and infinite in turn, so that the
      // last addition of each key follows one whose operands differed in
      // kind. The memory stays steady, because an output stall would hold
      // the adder inputs for a cycle.
      env.mem.steady(4);
      three_sums = '{'{32'h3F800000, 32'h40000000, 32'h40400000},
                     '{32'h7F800000, 32'h3F800000, 32'hFF7FFFFF},
                     '{32'h3F800000, 32'h40000000, 32'h40800000},
                     '{32'hFF800000, 32'hBF800000, 32'h7F7FFFFF},
                     '{32'h3F000000, 32'h3E800000, 32'h3E000000},
                     '{32'h3F800000, 32'h3F800000, 32'h7F800000},
                     '{32'h40400000, 32'h40400000, 32'h40400000}};
      c.delete();
      foreach (three_sums[k]) begin
        for (int n = 0; n < 3; n++) begin
          c.push_back(make_element(8, k, three_sums[k][n]));
        end
      end
      issue(merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, c, c.size()), record);
      finish_step("three partial sums with infinities");
    endtask

    // -------------------------------------------------------------------------
    // Remote partial products, damaged packets, inbox sort
    // -------------------------------------------------------------------------
    task test_remote();
      issued_descriptor record;
      issued_descriptor pass;
      element_t         a[$];
      element_t         b[$];
      packet_t          packets[$];
      descriptor        d;

      env.mem.stressed();
      env.link.tx_ready_percent = 70;
      env.link.rx_valid_percent = 80;
      setup_tile(8'h00, 6'd5, 1'b1, 256);

      // Packets to another node, compared bit for bit
      random_matrix(6, 4, 10, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_matrix(4, 6, 10, 1'b0, SEMIRING_PLUS_TIMES, b);
      d                 = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.dest            = 6'd52;
      d.packet_priority = 2'd3;
      issue(d, record);
      finish_step("packets to node 52");

      // Looped back with damage: 37 packets, 33 reach the inbox
      env.link.loopback = 1'b1;
      env.link.loop_count = 0;
      env.link.loop_plan.delete();
      env.link.loop_plan[2]  = make_injection(INJECT_DOUBLE, 0, 40);
      env.link.loop_plan[5]  = make_injection(INJECT_SINGLE, 7);
      env.link.loop_plan[9]  = make_injection(INJECT_SINGLE, 75);
      env.link.loop_plan[11] = make_injection(INJECT_SINGLE, 79);
      env.link.loop_plan[13] = make_injection(INJECT_DOUBLE, 70, 78);
      env.link.loop_plan[17] = make_injection(INJECT_DEST, 0, 0, 6'd9);
      env.link.loop_plan[20] = make_injection(INJECT_RESERVED, 3);
      env.link.loop_plan[23] = make_injection(INJECT_SINGLE, 66);
      env.link.loop_plan[26] = make_injection(INJECT_SINGLE, 71);
      env.link.loop_plan[30] = make_injection(INJECT_DOUBLE, 3, 4);
      a.delete();
      b.delete();
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < ((k == 3) ? 1 : 3); i++) begin
          a.push_back(make_element(i, k, random_value(SEMIRING_PLUS_TIMES)));
        end
        for (int j = 0; j < ((k == 3) ? 1 : 4); j++) begin
          b.push_back(make_element(k, j, random_value(SEMIRING_PLUS_TIMES)));
        end
      end
      d                 = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.dest            = 6'd5;
      d.packet_priority = 2'd1;
      issue(d, record);
      if (record.r.packets.size() != 37) begin
        bench_fail("loopback case does not give 37 packets");
      end
      wait_idle("loopback MULTIPLY");
      wait_link_drained("loopback MULTIPLY");
      classify_rx();

      // Sort the inbox as soon as the counts match, in two passes
      d          = make_descriptor(KIND_MERGE, SEMIRING_PLUS_TIMES, FORMAT_COO);
      d.fixed    = 1'b1;
      d.a_addr   = inbox_addr;
      d.a_count  = inbox_index;
      d.b_count  = 1;
      set_outputs(d, inbox_index + 1);
      issue(d, pass);
      issue(merge_result(pass, FORMAT_CSR, 3), record);
      finish_step("inbox sort in two passes");
      void'(compare_memory(inbox_addr, 8 * inbox_limit, "inbox"));
      env.link.loopback = 1'b0;

      // One flipped bit at each of the 80 code bits, every packet corrected
      // into the inbox
      packets.delete();
      for (int k = 0; k < 80; k++) begin
        element_t    element;
        packet_t     packet;
        logic [71:0] data;
        element = random_element();
        packet  = router_packet(element, link_node, 2'(random_word()));
        packet[k] = ~packet[k];
        if ((secded_decode(packet[79:0], data) != PACKET_CORRECTED) || (data[63:0] !== element)) begin
          bench_fail($sformatf("model does not correct code bit %0d", k));
        end
        packets.push_back(packet);
      end
      send_packets(packets);
      wait_link_drained("single-bit errors");
      check_counters("single-bit errors");
      check_irq("single-bit errors");
      void'(compare_memory(inbox_addr, 8 * inbox_limit, "inbox after single-bit errors"));

      // Drops in consecutive link cycles
      env.link.rx_valid_percent = 100;
      packets.delete();
      packets.push_back(damaged_packet(1'b1, link_node));
      packets.push_back(router_packet(make_element(1, 2, 32'h3F800000), 6'd6));
      packets.push_back(damaged_packet(1'b1, link_node));
      packets.push_back(router_packet(make_element(1, 3, 32'h3F800000), 6'd4));
      packets.push_back(damaged_packet(1'b1, 6'd7));
      packets.push_back(router_packet(make_element(2, 2, 32'h40000000), link_node));
      packets.push_back(router_packet(make_element(2, 3, 32'h40000000), 6'd63));
      packets.push_back(router_packet(make_element(2, 4, 32'h40000000), 6'd0));
      packets.push_back(damaged_packet(1'b0, link_node));
      packets.push_back(router_packet(make_element(2, 5, 32'h40400000), link_node));
      send_packets(packets);
      wait_link_drained("consecutive drops");
      check_counters("consecutive drops");
      check_irq("consecutive drops");
      void'(compare_memory(inbox_addr, 8 * inbox_limit, "inbox after drops"));

      // The link keeps the node number loaded while it was disabled
      cfg_write(REG_NODE, 32'd6);
      packets.delete();
      packets.push_back(router_packet(make_element(3, 1, 32'h3F800000), 6'd5));
      packets.push_back(router_packet(make_element(3, 2, 32'h3F800000), 6'd6));
      send_packets(packets);
      wait_link_drained("NODE written with the link enabled");
      cfg_write(REG_CTRL, 32'd0);
      wait_core_cycles(40);
      cfg_write(REG_CTRL, 32'd1);
      packets.delete();
      packets.push_back(router_packet(make_element(3, 3, 32'h3F800000), 6'd5));
      packets.push_back(router_packet(make_element(3, 4, 32'h3F800000), 6'd6));
      send_packets(packets);
      wait_link_drained("NODE reloaded with the link disabled");
      check_counters("node number of the link");
      check_irq("node number of the link");

      // Inbox full
      classify_rx();
      cfg_write(REG_INBOX_LIMIT, 32'(inbox_index + 3));
      good_packets(6, packets);
      send_packets(packets);
      wait_link_drained("inbox overflow");
      check_counters("inbox overflow");
      check_irq("inbox overflow");
      void'(compare_memory(inbox_addr, 8 * 256, "inbox after overflow"));

      // CLEAR restarts the inbox
      cfg_write(REG_INBOX_LIMIT, 32'd256);
      clear_counters();
      check_counters("after CLEAR");
      good_packets(3, packets);
      send_packets(packets);
      wait_link_drained("inbox after CLEAR");
      check_counters("inbox after CLEAR");
      void'(compare_memory(inbox_addr, 8 * 256, "inbox after CLEAR"));

      // Every header bit of every transmit queue entry set and cleared: 64
      // products to node 63 at priority 3, then 64 to node 0 at priority 0
      for (int pass_number = 0; pass_number < 2; pass_number++) begin
        random_matrix(8, 1, 8, 1'b1, SEMIRING_PLUS_TIMES, a, 0, 20);
        random_matrix(1, 8, 8, 1'b0, SEMIRING_PLUS_TIMES, b, 20, 0);
        d                 = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
        d.dest            = (pass_number == 0) ? 6'd63 : 6'd0;
        d.packet_priority = (pass_number == 0) ? 2'd3 : 2'd0;
        issue(d, record);
      end
      finish_step("headers of every transmit queue entry");
    endtask

    // -------------------------------------------------------------------------
    // Transmit rate at low router ready
    // -------------------------------------------------------------------------
    localparam int TX_BURST      = 300;
    localparam int TX_BACKLOG    = 32;
    localparam int TX_START_UP   = 4;
    localparam int TX_FULL_BURST = 60;
    localparam int RX_BURST      = 240;
    localparam int RX_SETTLE     = 96;
    localparam real RX_MIN_RATE  = 0.88;

    // One burst of remote products at one ready pattern. The router holds
    // ready low until the transmit queue holds backlog packets. At the low
    // ready rates the generator refills the queue faster than the link
    // drains it, and at full rate the whole burst is queued first, so a
    // packet waits at every ready edge up to the last handshake.
    task transmit_burst(string name, int period, int percent, int burst, int backlog, output real rate,
                        output int missed);
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      descriptor        d;
      logic [31:0]      entered;
      logic [31:0]      sent_before;
      int               last;
      int               moved;

      a.delete();
      for (int i = 0; i < burst / 2; i++) begin
        a.push_back(make_element(i, 0, random_value(SEMIRING_PLUS_TIMES)));
      end
      b.delete();
      b.push_back(make_element(0, 1, random_value(SEMIRING_PLUS_TIMES)));
      b.push_back(make_element(0, 2, random_value(SEMIRING_PLUS_TIMES)));
      d      = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.dest = 6'd11;

      env.link.tx_stall         = 1'b1;
      env.link.tx_ready_period  = period;
      env.link.tx_ready_percent = percent;
      sent_before = expected_count[C_PKT_SENT];
      issue(d, record);
      for (int n = 0; n < 400; n++) begin
        cfg_read(REG_COUNTERS + 4 * C_PKT_SENT, entered);
        if (entered - sent_before >= backlog) begin
          break;
        end
      end
      if (entered - sent_before < backlog) begin
        bench_fail($sformatf("%s: %0d packets in the transmit queue, expected at least %0d", name,
                             entered - sent_before, backlog));
      end

      env.link.tx_meter_log.delete();
      env.link.tx_meter = 1'b1;
      env.link.tx_stall = 1'b0;
      finish_step(name);
      env.link.tx_meter = 1'b0;

      // Ready edges from the first of the pattern to the last handshake
      last = -1;
      foreach (env.link.tx_meter_log[n]) begin
        if (env.link.tx_meter_log[n]) begin
          last = n;
        end
      end
      moved  = 0;
      missed = 0;
      for (int n = 0; n <= last; n++) begin
        if (env.link.tx_meter_log[n]) begin
          moved++;
        end else if (n >= TX_START_UP) begin
          missed++;
        end
      end
      rate = (last < 0) ? 0.0 : real'(moved) / real'(last + 1);
      $display("abacot_tb: transmit %s: %0d packets, %0d ready edges, rate %0.4f, %0d missed after the first %0d",
               name, moved, last + 1, rate, missed, TX_START_UP);
      if (moved != burst) begin
        bench_fail($sformatf("%s: the meter counted %0d of %0d packets", name, moved, burst));
      end

      env.link.tx_ready_period  = 0;
      env.link.tx_ready_percent = 100;
    endtask

    // Router packets on every link edge into an empty inbox, with the write
    // channel always ready. The link takes every packet until the receive
    // queue is full and then follows the core side, so the rate from
    // RX_SETTLE on mixes both. RX_MIN_RATE was set from measured rates.
    task receive_burst(output real rate);
      packet_t         packets[$];
      logic [31:0]     address;
      int              from;
      int              first;
      int              last;

      clear_counters();
      address = allocate(8 * RX_BURST, 1'b1);
      env.poison(address, 8 * RX_BURST);
      env.allow_writes(4'd2, address, 8 * RX_BURST, "receive burst inbox");
      cfg_write(REG_INBOX_ADDR, address);
      cfg_write(REG_INBOX_LIMIT, RX_BURST);

      env.link.rx_valid_percent = 100;
      from = env.rx_transferred.size();
      good_packets(RX_BURST, packets);
      send_packets(packets);
      finish_step("receive burst");

      first = from + RX_SETTLE;
      last  = from + RX_BURST - 1;
      rate  = 0.0;
      if (env.rx_times.size() > last) begin
        rate = real'(last - first) / ((env.rx_times[last] - env.rx_times[first]) / core_period);
      end
      $display("abacot_tb: receive burst: %0d packets, %0.4f a core cycle from packet %0d on", RX_BURST, rate,
               RX_SETTLE);
    endtask

    task test_tx_rate();
      string names [5] = '{"ready every second edge", "ready every fourth edge", "ready on 50% of edges at random",
                           "ready on 25% of edges at random", "ready on every edge"};
      int    periods [5] = '{2, 4, 0, 0, 0};
      int    percents [5] = '{100, 100, 50, 25, 100};
      int    bursts [5] = '{TX_BURST, TX_BURST, TX_BURST, TX_BURST, TX_FULL_BURST};
      int    backlogs [5] = '{TX_BACKLOG, TX_BACKLOG, TX_BACKLOG, TX_BACKLOG, TX_FULL_BURST};
      real   rates [5];
      int    missed [5];
      real   receive_rate;

      env.mem.steady(24);
      setup_tile(8'h00, 6'd10, 1'b1, 0);
      // The name is copied first. With five entries Verilator guards the
      // index with a conditional, and the compiled coroutine then freed the
      // temporary string twice.
      for (int n = 0; n < 5; n++) begin
        string name;
        name = names[n];
        transmit_burst(name, periods[n], percents[n], bursts[n], backlogs[n], rates[n], missed[n]);
      end
      $display("abacot_tb: transmit rates %0.4f %0.4f %0.4f %0.4f %0.4f (periodic 50%%, 25%%, random 50%%, 25%%, full)",
               rates[0], rates[1], rates[2], rates[3], rates[4]);
      receive_burst(receive_rate);

      // Checked after the last burst, so that every rate is printed
      for (int n = 0; n < 5; n++) begin
        if (missed[n] != 0) begin
          bench_fail($sformatf("%s: no packet on %0d ready edges with packets queued (rate %0.4f)", names[n],
                               missed[n], rates[n]));
        end
      end
      if (receive_rate < RX_MIN_RATE) begin
        bench_fail($sformatf("receive burst: %0.4f packets a core cycle, expected at least %0.2f", receive_rate,
                             RX_MIN_RATE));
      end
    endtask

    // -------------------------------------------------------------------------
    // Core reset with a MULTIPLY running and its MERGE queued
    // -------------------------------------------------------------------------
    task test_reset_core();
      issued_descriptor running;
      issued_descriptor queued;
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      packet_t          packets[$];
      logic [31:0]      status;
      descriptor        d;
      int               accepted_before;

      env.mem.stressed();
      env.link.rx_valid_percent = 100;
      setup_tile(8'h00, 6'd7, 1'b1, 128);

      good_packets(12, packets);
      send_packets(packets);
      wait_link_drained("packets before the reset");
      check_counters("before the reset");
      check_irq("before the reset");

      random_matrix(24, 24, 120, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_matrix(24, 24, 120, 1'b0, SEMIRING_PLUS_TIMES, b);
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), running);
      issue(merge_result(running, FORMAT_COO), queued);

      // Wait for the first result beats, then reset the core domain
      for (int n = 0; (n < 100000) && (env.write_beats[0] == 0); n++) begin
        wait_core_cycles(1);
      end
      if (env.write_beats[0] == 0) begin
        bench_fail("no result beat of the MULTIPLY within 100000 core cycles, core reset not applied");
        return;
      end
      cfg_read(REG_STATUS, status);
      if (status[4:0] != 5'b01001) begin
        bench_fail($sformatf("STATUS %b before the core reset, expected BUSY and one queued", status[4:0]));
      end
      @(negedge vif.clk_core);
      vif.rst_core_n = 1'b0;
      withdraw(queued);
      running.check_memory = 1'b0;

      // A router packet waits at the link for the whole reset
      wait_core_cycles(12);
      packets.delete();
      packets.push_back(router_packet(make_element(3, 3, 32'h40400000), link_node));
      accepted_before = env.rx_transferred.size();
      send_packets(packets);
      cfg_read(REG_STATUS, status);
      if (status[4:0] != 5'b10000) begin
        bench_fail($sformatf("STATUS %b in core reset, expected CORE_RESET alone", status[4:0]));
      end
      cfg_write(REG_CMD, CMD_PUSH);
      cfg_read(REG_STATUS, status);
      if (status[2:0] != 3'd0) begin
        bench_fail("a push was taken during the core reset");
      end
      cfg_expect(REG_LAST_STATUS, 32'h2, 32'h2, "LAST_STATUS in the core reset");
      cfg_expect(REG_IRQ_STATUS, 32'h18, 32'h18, "ABORT and REJECT in the core reset");
      wait_core_cycles(30);
      if (env.rx_transferred.size() != accepted_before) begin
        bench_fail("a packet was taken during the core reset");
      end
      release_at_phase(1'b1, cfg_phase[0]);

      // Counters and the inbox index start again from zero
      clear_expected_counters();
      expected_irq[IRQ_ABORT]  = 1'b1;
      expected_irq[IRQ_REJECT] = 1'b1;
      inbox_index = 0;
      rx_baseline = accepted_before;
      classify_rx();

      // Push as soon as the core is out of reset
      for (int n = 0; n < 1000; n++) begin
        cfg_read(REG_STATUS, status);
        if (!status[4]) begin
          break;
        end
      end
      if (status[4]) begin
        bench_fail("STATUS.CORE_RESET still set 1000 reads after the core reset");
      end
      d = multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      issue(d, record, 1'b1, 1'b0);
      issue(merge_result(record, FORMAT_COO), record);
      finish_step("descriptors after the core reset");
      void'(compare_memory(inbox_addr, 8 * 128, "inbox after the core reset"));

      reset_across_completion();
    endtask

    // A core reset lands one core cycle later each time, from the
    // second-to-last write response of a lone descriptor to past its end.
    // The descriptor must be reported either as completed or as aborted.
    task reset_across_completion();
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      descriptor        d;
      longint unsigned  responses;
      longint unsigned  target;
      logic [31:0]      irq;
      logic [31:0]      last;
      logic [31:0]      status;
      int               completed;
      int               aborted;

      // Fixed memory latencies, so that each pass repeats the one before
      env.mem.steady(6);
      env.mem.write_latency_max = 1;
      random_run(6, 6, 6, 1'b0, SEMIRING_PLUS_TIMES, a);
      random_run(6, 6, 6, 1'b0, SEMIRING_PLUS_TIMES, b);
      d = pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      responses = env.write_responses;
      issue(d, record);
      finish_step("lone descriptor");
      responses = env.write_responses - responses;
      if (responses < 2) begin
        bench_fail($sformatf("lone descriptor got %0d write responses, expected at least 2", responses));
      end

      completed = 0;
      aborted   = 0;
      for (int delay = 0; delay < 12; delay++) begin
        string where;
        where  = $sformatf("core reset %0d cycles after the second-to-last write response", delay);
        target = env.write_responses + responses - 1;
        issue(d, record);
        for (int n = 0; (n < 20000) && (env.write_responses < target); n++) begin
          wait_core_cycles(1);
        end
        if (env.write_responses < target) begin
          bench_fail($sformatf("%s: %0d of %0d write responses after 20000 core cycles", where,
                               env.write_responses, target));
        end
        wait_core_cycles(delay);
        @(negedge vif.clk_core);
        vif.rst_core_n = 1'b0;
        wait_core_cycles(8);
        release_at_phase(1'b1, cfg_phase[0]);
        for (int n = 0; n < 100; n++) begin
          cfg_read(REG_STATUS, status);
          if (!status[4]) begin
            break;
          end
        end
        if (status[4]) begin
          bench_fail($sformatf("%s: STATUS.CORE_RESET still set 100 reads after the reset", where));
        end

        // Exactly one report, and LAST_STATUS agreeing with it
        cfg_read(REG_IRQ_STATUS, irq);
        cfg_read(REG_LAST_STATUS, last);
        if (irq[IRQ_DONE] == irq[IRQ_ABORT]) begin
          bench_fail($sformatf("%s: IRQ_STATUS %b, expected one of DONE and ABORT", where, irq[4:0]));
        end
        if (last[1] != irq[IRQ_ABORT]) begin
          bench_fail($sformatf("%s: LAST_STATUS %b with IRQ_STATUS %b", where, last[1:0], irq[4:0]));
        end
        if (irq[IRQ_DONE]) begin
          completed++;
          check_memory(record);
          check_last(record);
        end else begin
          aborted++;
          withdraw(record);
        end
        cfg_write(REG_IRQ_STATUS, {27'd0, irq[4:0]});
        clear_expected_counters();
        expected_irq = '0;
        inbox_index  = 0;
        rx_baseline  = env.rx_transferred.size();
      end
      if ((completed == 0) || (aborted == 0)) begin
        bench_fail($sformatf("core reset sweep: %0d passes completed and %0d aborted, expected some of each",
                             completed, aborted));
      end
      finish_step("core resets across a completion");
    endtask

    // -------------------------------------------------------------------------
    // Configuration reset while a descriptor runs and one waits
    // -------------------------------------------------------------------------
    task cfg_reset_pulse(bit aligned);
      @(negedge vif.clk_cfg);
      vif.rst_cfg_n = 1'b0;
      forget_cfg_registers();
      wait_cfg_cycles(6);
      forever begin
        @(posedge vif.clk_core);
        if (vif.clk_cfg == aligned) begin
          break;
        end
      end
      @(negedge vif.clk_core);
      vif.rst_cfg_n = 1'b1;
    endtask

    task check_cfg_registers_cleared(string where);
      cfg_expect(REG_CTRL, 32'd0, 32'h1, $sformatf("%s: CTRL", where));
      cfg_expect(REG_NODE, 32'd0, 32'h3F, $sformatf("%s: NODE", where));
      cfg_expect(REG_MEM_BASE_HI, 32'd0, 32'hFF, $sformatf("%s: MEM_BASE_HI", where));
      cfg_expect(REG_INBOX_ADDR, 32'd0, 32'hFFFF_FFFF, $sformatf("%s: INBOX_ADDR", where));
      cfg_expect(REG_INBOX_LIMIT, 32'd0, 32'hFFFF_FFFF, $sformatf("%s: INBOX_LIMIT", where));
      cfg_expect(REG_LAST_STATUS, 32'd0, 32'h3, $sformatf("%s: LAST_STATUS", where));
      cfg_expect(REG_LAST_ELEMENTS, 32'd0, 32'hFFFF_FFFF, $sformatf("%s: LAST_ELEMENTS", where));
      cfg_expect(REG_LAST_RUNS, 32'd0, 32'hFFFF_FFFF, $sformatf("%s: LAST_RUNS", where));
      for (int n = 0; n < 8; n++) begin
        cfg_expect(REG_DESC0 + 12'(4 * n), 32'd0, 32'hFFFF_FFFF, $sformatf("%s: DESC%0d", where, n));
      end
    endtask

    task test_reset_cfg();
      issued_descriptor running;
      issued_descriptor queued;
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      logic [31:0]      status;
      logic [31:0]      earlier [COUNTERS];
      logic [31:0]      later [COUNTERS];

      env.mem.stressed();
      setup_tile(8'h00, 6'd9, 1'b1, 0);

      random_matrix(24, 24, 100, 1'b1, SEMIRING_MIN_PLUS, a);
      random_matrix(24, 24, 100, 1'b0, SEMIRING_MIN_PLUS, b);
      issue(multiply(SEMIRING_MIN_PLUS, FORMAT_COO, a, b), running);
      random_run(20, 8, 8, 1'b1, SEMIRING_MIN_PLUS, a);
      random_run(20, 8, 8, 1'b1, SEMIRING_MIN_PLUS, b);
      issue(pairwise(KIND_ADD, SEMIRING_MIN_PLUS, FORMAT_COO, a, b), queued);
      for (int n = 0; (n < 100000) && (env.write_beats[0] == 0); n++) begin
        wait_core_cycles(1);
      end
      if (env.write_beats[0] == 0) begin
        bench_fail("no result beat of the MULTIPLY within 100000 core cycles, configuration reset not applied");
        return;
      end
      cfg_read(REG_STATUS, status);
      if (status[4:0] != 5'b01001) begin
        bench_fail($sformatf("STATUS %b before the configuration reset, expected BUSY and one queued", status[4:0]));
      end
      read_counters(earlier);

      // The running MULTIPLY goes on, the queued ADD is dropped
      cfg_reset_pulse(1'b1);
      withdraw(queued);
      expected_count[C_DESC_DONE]--;
      expected_count[C_SORTER_IN]  -= queued.r.sorter_elements;
      expected_count[C_SORTER_OUT] -= queued.r.sorter_elements;
      cfg_write(REG_IRQ_ENABLE, 32'h1F, 4'hF, 1'b1);
      cfg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE written in the first cycle after reset");
      cfg_expect(REG_STATUS, 32'd0, 32'h7, "STATUS.QUEUE after the configuration reset");
      check_cfg_registers_cleared("after the configuration reset");

      for (int n = 0; n < 5000; n++) begin
        cfg_read(REG_STATUS, status);
        if (!status[3]) begin
          break;
        end
        wait_core_cycles(20);
      end
      if (status[3]) begin
        bench_fail("MULTIPLY did not finish after the configuration reset");
      end
      wait_cfg_cycles(4);
      check_memory(running);
      void'(compare_memory(queued.d.out_addr, 64, "output of the dropped descriptor"));
      check_cfg_registers_cleared("after the unreported completion");
      expected_irq = '0;
      check_irq("after the unreported completion");

      // Counters were kept through the reset
      read_counters(later);
      for (int n = 0; n < COUNTERS; n++) begin
        if (later[n] < earlier[n]) begin
          bench_fail($sformatf("%s went from %0d to %0d over the configuration reset", COUNTER_NAMES[n], earlier[n],
                               later[n]));
        end
      end
      adopt_counters('{C_DESC_DONE});
      check_counters("after the configuration reset");

      // Work again, with the reset released on the other clk_cfg phase
      setup_tile(8'h00, 6'd9, 1'b1, 0);
      random_run(30, 8, 8, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_run(30, 8, 8, 1'b1, SEMIRING_PLUS_TIMES, b);
      issue(pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_CSR, a, b, 8), record);
      finish_step("after the first configuration reset");

      cfg_reset_pulse(1'b0);
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      setup_tile(8'h00, 6'd9, 1'b0, 0);
      finish_step("after the second configuration reset");
    endtask

    // -------------------------------------------------------------------------
    // Configuration reset while a MERGE runs in a window of its own
    // -------------------------------------------------------------------------
    // The running MERGE keeps the window that it started in, so the port
    // checks expect that window until it ends, while MEM_BASE_HI reads 0.
    localparam logic [7:0] RESET_WINDOW     = 8'h5A;
    localparam int         RESET_RUNS       = 48;
    localparam int         RESET_RUN_LENGTH = 40;
    localparam int         RESET_LATENCY    = 30;
    localparam int         RESET_LIMIT      = 30000;

    task cfg_reset_keep_window(int cycles);
      next_cfg_edge();
      #(DRIVE_SKEW);
      vif.rst_cfg_n = 1'b0;
      forget_cfg_registers();
      env.base_hi = RESET_WINDOW;
      wait_cfg_cycles(cycles);
      #(DRIVE_SKEW);
      vif.rst_cfg_n = 1'b1;
    endtask

    task test_reset_cfg_merge();
      string            points[4] = '{"after the third write burst", "after the first read burst",
                                      "half-way through the result", "after the last result element"};
      issued_descriptor record;
      element_t         runs[$][$];
      element_t         run[$];
      logic [31:0]      status;
      longint unsigned  reads_before;
      longint unsigned  writes_before;
      longint unsigned  written_before;
      longint unsigned  start;
      longint unsigned  written;
      bit               reached;
      string            name;

      hold_read_latency(RESET_LATENCY);
      foreach (points[p]) begin
        name = $sformatf("configuration reset %s of a MERGE in window %h", points[p], RESET_WINDOW);
        setup_tile(RESET_WINDOW, 6'd9, 1'b0, 0);
        runs.delete();
        for (int r = 0; r < RESET_RUNS; r++) begin
          random_run(RESET_RUN_LENGTH, 64, 256, 1'b1, SEMIRING_PLUS_TIMES, run);
          runs.push_back(run);
        end
        reads_before   = env.read_bursts;
        writes_before  = env.write_bursts;
        written_before = env.output_elements;
        issue(merge_table(SEMIRING_PLUS_TIMES, FORMAT_COO, runs), record);

        start = vif.core_cycle;
        do begin
          wait_core_cycles(1);
          written = env.output_elements - written_before;
          case (p)
            0:       reached = (env.write_bursts - writes_before >= 3);
            1:       reached = (env.read_bursts - reads_before >= 1);
            2:       reached = (2 * written >= record.r.elements.size());
            default: reached = (written >= record.r.elements.size());
          endcase
        end while (!reached && (vif.core_cycle - start < RESET_LIMIT));
        if (!reached) begin
          bench_fail($sformatf("%s: not reached within %0d core cycles, %0d read and %0d write bursts, %s", name,
                               RESET_LIMIT, env.read_bursts - reads_before, env.write_bursts - writes_before,
                               $sformatf("%0d of %0d elements", written, record.r.elements.size())));
          restore_memory();
          return;
        end
        cfg_reset_keep_window(5);

        // Runs to its end, unreported
        start = vif.core_cycle;
        do begin
          wait_core_cycles(20);
          cfg_read(REG_STATUS, status);
        end while (status[3] && (vif.core_cycle - start < RESET_LIMIT));
        if (status[3]) begin
          bench_fail($sformatf("%s: STATUS.BUSY still set %0d core cycles after the reset, %0d of %0d %s", name,
                               RESET_LIMIT, env.output_elements - written_before, record.r.elements.size(),
                               "elements written"));
          restore_memory();
          return;
        end
        wait_cfg_cycles(4);
        check_memory(record);
        env.base_hi = 8'h00;
        check_cfg_registers_cleared(name);
        check_irq(name);
        check_counters(name);
        $display("abacot_tb: %0t checked %s, %0d read and %0d write bursts", $realtime, name,
                 env.read_bursts - reads_before, env.write_bursts - writes_before);
      end
      restore_memory();
    endtask

    // -------------------------------------------------------------------------
    // Link reset: short pulses on idle queues, and in mid-traffic
    // -------------------------------------------------------------------------
    task link_traffic(int count, string where);
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      packet_t          packets[$];
      descriptor        d;
      a.delete();
      for (int i = 0; i < count; i++) begin
        a.push_back(make_element(i, 0, random_value(SEMIRING_PLUS_TIMES)));
      end
      b = '{make_element(0, 1, random_value(SEMIRING_PLUS_TIMES))};
      d      = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.dest = 6'd8;
      issue(d, record);
      good_packets(count, packets);
      send_packets(packets);
      finish_step(where, 1'b0);
      check_irq(where, 5'b11011);
    endtask

    // Received packets that the tile has written, dropped and counted lost
    task rx_totals(output longint unsigned written, output longint unsigned dropped, output longint unsigned lost);
      logic [31:0] value;
      cfg_read(REG_COUNTERS + 4 * C_PKT_RECV, value);
      written = value;
      dropped = 0;
      cfg_read(REG_COUNTERS + 4 * C_DROP_ECC, value);
      dropped += value;
      cfg_read(REG_COUNTERS + 4 * C_DROP_DEST, value);
      dropped += value;
      cfg_read(REG_COUNTERS + 4 * C_DROP_OVERFLOW, value);
      dropped += value;
      cfg_read(REG_COUNTERS + 4 * C_DROP_WRITE, value);
      dropped += value;
      cfg_read(REG_COUNTERS + 4 * C_LOST_RX, value);
      lost = value;
    endtask

    // Packets go out at a clk_net falling edge, and rst_net_n falls offset
    // falling edges later for four cycles. Once the link is back, the
    // packets that the router handed over must equal those written, dropped
    // and counted lost, exactly.
    // caught tells that a packet handed over was neither written nor
    // dropped, and mismatch describes totals that do not add up. Both are
    // outputs because Verilator read a class member that this task had
    // changed as its value from before the call.
    task link_reset_pass(string where, packet_t packets[$], int offset, bit hold_writes, output bit caught,
                         output string mismatch);
      longint unsigned written [2];
      longint unsigned dropped [2];
      longint unsigned lost [2];
      longint unsigned handed;
      longint unsigned accounted;
      longint unsigned start;
      logic [31:0]     irq;
      int              handed_from;
      int              left;
      int              position;
      string           name;
      string           note;

      name = $sformatf("%s, reset %0d link cycles after the first offer", where, offset);
      rx_totals(written[0], dropped[0], lost[0]);
      handed_from = env.rx_transferred.size();
      if (hold_writes) begin
        env.mem.aw_ready_percent = 0;
        env.mem.w_ready_percent  = 0;
      end

      @(negedge vif.clk_net);
      send_packets(packets);
      repeat (offset) @(negedge vif.clk_net);
      vif.rst_net_n = 1'b0;
      repeat (4) @(negedge vif.clk_net);
      vif.rst_net_n = 1'b1;
      if (hold_writes) begin
        wait_core_cycles(40);
        env.mem.stressed();
      end

      for (int n = 0; (n < 20000) && (env.rx_pending.size() > 0); n++) begin
        wait_core_cycles(1);
      end
      left   = env.rx_pending.size();
      handed = env.rx_transferred.size() - handed_from;
      start  = vif.core_cycle;
      forever begin
        rx_totals(written[1], dropped[1], lost[1]);
        accounted = (written[1] - written[0]) + (dropped[1] - dropped[0]) + (lost[1] - lost[0]);
        if ((accounted >= handed) || (vif.core_cycle - start > 1500)) begin
          break;
        end
        wait_core_cycles(20);
      end
      if (accounted == handed) begin
        wait_core_cycles(200);
        rx_totals(written[1], dropped[1], lost[1]);
        accounted = (written[1] - written[0]) + (dropped[1] - dropped[0]) + (lost[1] - lost[0]);
      end
      mismatch = "";
      if (left > 0) begin
        mismatch = $sformatf("%s: router still holds %0d packets after 20000 core cycles", name, left);
      end else if (accounted != handed) begin
        mismatch = $sformatf("%s: handed over %0d, written %0d, dropped %0d, counted lost %0d", name, handed,
                             written[1] - written[0], dropped[1] - dropped[0], lost[1] - lost[0]);
      end
      note = "";
      if (left > 0) begin
        note = ", router not drained";
      end else if (mismatch != "") begin
        note = ", does not add up";
      end
      $display("abacot_tb: link reset %0d after the offer, %s: %0d handed over, %0d written, %0d dropped, %0d lost%s",
               offset, where, handed, written[1] - written[0], dropped[1] - dropped[0], lost[1] - lost[0], note);
      caught = (handed > (written[1] - written[0]) + (dropped[1] - dropped[0]));

      // The written packets are good ones handed over, in order
      position = handed_from;
      for (longint unsigned n = inbox_index; n < inbox_index + (written[1] - written[0]); n++) begin
        logic [63:0] word;
        word = env.memory.read64(env.full_address(inbox_addr + 32'(8 * n)));
        while (position < env.rx_transferred.size()) begin
          logic [71:0] data;
          void'(secded_decode(env.rx_transferred[position][79:0], data));
          if (data[63:0] === word) begin
            break;
          end
          position++;
        end
        if (position == env.rx_transferred.size()) begin
          bench_fail($sformatf("%s: inbox entry %0d (%h) is not a packet handed over, in order", name, n, word));
          break;
        end
        env.expected.write64(env.full_address(inbox_addr + 32'(8 * n)), word);
        position++;
      end

      // Every drop and every lost packet sets DROP
      cfg_read(REG_IRQ_STATUS, irq);
      if (irq[IRQ_DROP] != ((dropped[1] != dropped[0]) || (lost[1] != lost[0]))) begin
        bench_fail($sformatf("%s: IRQ_STATUS.DROP %b with %0d dropped and %0d lost", name, irq[IRQ_DROP],
                             dropped[1] - dropped[0], lost[1] - lost[0]));
      end
      if (irq[4:0] != 5'd0) begin
        cfg_write(REG_IRQ_STATUS, {27'd0, irq[4:0]});
      end

      inbox_index   += written[1] - written[0];
      rx_classified  = env.rx_transferred.size();
      rx_baseline   += handed - (written[1] - written[0]) - (dropped[1] - dropped[0]);
      adopt_counters('{C_PKT_RECV, C_DROP_ECC, C_DROP_DEST, C_DROP_OVERFLOW, C_CORRECTED, C_LOST_RX, C_DROP_WRITE});
    endtask

    // One link reset timed against each stage that can hold a received
    // packet: the link register, the syndrome and write stages, the receive
    // queue and the hand-off to the writer. The router enters reset two
    // edges late, as through a synchronizer of its own, so that it offers
    // packets until the tile's reset begins.
    task link_reset_sweep();
      packet_t packets[$];
      string   mismatches[$];
      string   mismatch;
      bit      caught;
      int      caught_passes;
      int      passes;

      passes = 0;
      env.link.rx_valid_percent = 100;
      env.link.reset_delay      = 2;

      // One packet
      caught_passes = 0;
      for (int offset = 0; offset <= 10; offset++) begin
        good_packets(1, packets);
        link_reset_pass("one packet", packets, offset, 1'b0, caught, mismatch);
        passes++;
        caught_passes += caught;
        if (mismatch != "") begin
          mismatches.push_back(mismatch);
        end
      end
      if (caught_passes == 0) begin
        bench_fail("link reset sweep of one packet: the reset caught no packet");
      end

      // Back to back, with an uncorrectable, a wrong destination and a
      // corrected packet among them
      caught_passes = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        good_packets(8, packets);
        packets[2] = damaged_packet(1'b1, link_node);
        packets[4] = router_packet(make_element(4, 4, 32'h3F800000), link_node + 6'd1);
        packets[5] = damaged_packet(1'b0, link_node);
        link_reset_pass("eight packets", packets, offset, 1'b0, caught, mismatch);
        passes++;
        caught_passes += caught;
        if (mismatch != "") begin
          mismatches.push_back(mismatch);
        end
      end
      if (caught_passes == 0) begin
        bench_fail("link reset sweep of eight packets: the reset caught no packet");
      end

      // Writes held, so that the receive queue and the hand-off hold packets
      caught_passes = 0;
      for (int offset = 16; offset <= 24; offset += 8) begin
        good_packets(12, packets);
        link_reset_pass("twelve packets, writes held", packets, offset, 1'b1, caught, mismatch);
        passes++;
        caught_passes += caught;
        if (mismatch != "") begin
          mismatches.push_back(mismatch);
        end
      end
      if (caught_passes == 0) begin
        bench_fail("link reset with the writes held: the reset caught no packet");
      end

      // The router reset on the same wire as the tile's
      env.link.reset_delay = 0;
      for (int offset = 1; offset <= 3; offset++) begin
        good_packets(8, packets);
        link_reset_pass("eight packets, router reset at once", packets, offset, 1'b0, caught, mismatch);
        passes++;
        if (mismatch != "") begin
          mismatches.push_back(mismatch);
        end
      end

      // Totals that do not add up are reported after the sweep, so that
      // every pass runs
      if (mismatches.size() > 0) begin
        bench_fail($sformatf("link reset sweep: %0d of %0d passes do not add up, first %s", mismatches.size(), passes,
                             mismatches[0]));
      end
    endtask

    task test_reset_net();
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      packet_t          packets[$];
      descriptor        d;
      logic [31:0]      lost_tx;
      logic [31:0]      lost_rx;
      logic [31:0]      received;
      int               tx_from;
      int               rx_from;
      int               inbox_from;
      int               uncounted;

      env.mem.stressed();
      setup_tile(8'h00, 6'd4, 1'b1, 512);

      // Queues empty with both pointers at 47
      link_traffic(47, "47 packets each way");

      // One clk_net cycle of reset between two clk_core edges
      @(posedge vif.clk_core);
      #0.1;
      vif.rst_net_n = 1'b0;
      #(net_period);
      vif.rst_net_n = 1'b1;
      wait_core_cycles(40);
      link_traffic(20, "after a one-cycle link reset");

      // Three nanoseconds of reset
      @(posedge vif.clk_core);
      #0.2;
      vif.rst_net_n = 1'b0;
      #3.0;
      vif.rst_net_n = 1'b1;
      wait_core_cycles(40);
      link_traffic(20, "after a 3 ns link reset");

      link_reset_sweep();
      link_traffic(20, "after the link reset sweep");

      // Reset in mid-traffic, with packets queued both ways
      env.link.tx_ready_percent = 40;
      tx_from    = expected_tx.size();
      rx_from    = env.rx_transferred.size();
      classify_rx();
      inbox_from = inbox_index;
      a.delete();
      for (int i = 0; i < 150; i++) begin
        a.push_back(make_element(i, 0, random_value(SEMIRING_PLUS_TIMES)));
      end
      b      = '{make_element(0, 2, random_value(SEMIRING_PLUS_TIMES))};
      d      = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.dest = 6'd8;
      issue(d, record);
      good_packets(80, packets);
      send_packets(packets);
      for (int n = 0; (n < 100000) && (env.tx_received.size() < tx_from + 40); n++) begin
        wait_core_cycles(1);
      end
      if (env.tx_received.size() < tx_from + 40) begin
        bench_fail($sformatf("link reset in mid-traffic: router got %0d of 40 packets in 100000 core cycles",
                             env.tx_received.size() - tx_from));
      end
      @(negedge vif.clk_net);
      vif.rst_net_n = 1'b0;
      repeat (6) @(negedge vif.clk_net);
      vif.rst_net_n = 1'b1;
      env.link.tx_ready_percent = 100;

      // Everything after the reset arrives once, the rest is counted lost
      wait_idle("MULTIPLY across the link reset");
      for (int n = 0; (n < 100000) && (env.rx_pending.size() > 0); n++) begin
        wait_core_cycles(1);
      end
      if (env.rx_pending.size() > 0) begin
        bench_fail($sformatf("link reset in mid-traffic: router still holds %0d packets after 100000 core cycles",
                             env.rx_pending.size()));
      end
      wait_core_cycles(400);
      cfg_read(REG_COUNTERS + 4 * C_LOST_TX, lost_tx);
      lost_tx = lost_tx - expected_count[C_LOST_TX];
      for (int n = 0; (n < 20000) && (env.tx_received.size() + lost_tx < expected_tx.size()); n++) begin
        wait_core_cycles(1);
      end
      if (env.tx_received.size() + lost_tx < expected_tx.size()) begin
        bench_fail($sformatf("link reset in mid-traffic: %0d packets not received or lost after 20000 core cycles",
                             expected_tx.size() - env.tx_received.size() - lost_tx));
      end
      check_tx_gap(tx_from, lost_tx, "transmit across the link reset");

      // A received packet is in the inbox or counted lost, once the inbox
      // writes have been answered
      for (int n = 0; n < 50; n++) begin
        cfg_read(REG_COUNTERS + 4 * C_PKT_RECV, received);
        cfg_read(REG_COUNTERS + 4 * C_LOST_RX, lost_rx);
        received = received - expected_count[C_PKT_RECV];
        lost_rx  = lost_rx - expected_count[C_LOST_RX];
        uncounted = (env.rx_transferred.size() - rx_from) - received - lost_rx;
        if (uncounted <= 0) begin
          break;
        end
        wait_core_cycles(20);
      end
      $display("abacot_tb: link reset lost %0d transmit and %0d receive entries", lost_tx, lost_rx);
      if (uncounted != 0) begin
        bench_fail($sformatf("receive across the link reset: handed over %0d, written %0d, counted lost %0d",
                             env.rx_transferred.size() - rx_from, received, lost_rx));
      end
      begin
        int position;
        position = rx_from;
        for (int n = inbox_from; n < inbox_from + received; n++) begin
          logic [63:0] word;
          word = env.memory.read64(env.full_address(inbox_addr + 32'(8 * n)));
          while ((position < env.rx_transferred.size()) && (env.rx_transferred[position][63:0] !== word)) begin
            position++;
          end
          if (position == env.rx_transferred.size()) begin
            bench_fail($sformatf("inbox entry %0d (%h) is not a received packet in order", n, word));
            break;
          end
          env.expected.write64(env.full_address(inbox_addr + 32'(8 * n)), word);
          position++;
        end
      end
      inbox_index                   = inbox_from + received;
      rx_classified                 = env.rx_transferred.size();
      expected_count[C_PKT_RECV]   += received;
      expected_count[C_LOST_TX]    += lost_tx;
      expected_count[C_LOST_RX]    += lost_rx;
      rx_baseline                   = rx_baseline + uncounted + lost_rx;
      if ((lost_tx != 0) || (lost_rx != 0)) begin
        expected_irq[IRQ_DROP] = 1'b1;
      end
      check_counters("after the link reset");
      check_last(record);
      check_irq("after the link reset", 5'b11111);

      // Traffic again, first packet at the first link cycle after a reset
      env.link.tx_ready_percent = 70;
      @(negedge vif.clk_net);
      vif.rst_net_n = 1'b0;
      good_packets(1, packets);
      send_packets(packets);
      repeat (5) @(negedge vif.clk_net);
      vif.rst_net_n = 1'b1;
      link_traffic(30, "traffic after the last link reset");
      void'(compare_memory(inbox_addr, 8 * 512, "inbox after the link resets"));
    endtask

    // -------------------------------------------------------------------------
    // Registers, descriptor errors, bus errors, queue full, CLEAR, interrupts
    // -------------------------------------------------------------------------
    task expect_failure(descriptor d, string name);
      issued_descriptor record;
      issue(d, record);
      if (!record.r.failed) begin
        bench_fail($sformatf("%s: the model accepts this descriptor", name));
      end
      finish_step(name);
    endtask

    task test_errors();
      issued_descriptor record;
      issued_descriptor stalled;
      issued_descriptor waiting [4];
      element_t         a[$];
      element_t         b[$];
      element_t         c[$];
      packet_t          packets[$];
      descriptor        d;
      logic [31:0]      value;
      logic [31:0]      id;
      longint unsigned  errors_before;

      env.mem.stressed();

      // Reset values
      cfg_read(REG_ID, id);
      check_cfg_registers_cleared("after power-on reset");
      cfg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after power-on reset");
      cfg_expect(REG_IRQ_STATUS, 32'd0, 32'h1F, "IRQ_STATUS after power-on reset");
      cfg_expect(REG_IRQ_ENABLE, 32'd0, 32'h1F, "IRQ_ENABLE after power-on reset");
      for (int n = 0; n < COUNTERS; n++) begin
        cfg_expect(REG_COUNTERS + 12'(4 * n), 32'd0, 32'hFFFF_FFFF, $sformatf("%s after power-on reset", COUNTER_NAMES[n]));
      end

      // Fields, strobes and address bits [1:0]
      cfg_write(REG_NODE, 32'hFFFF_FFFF);
      cfg_expect(REG_NODE, 32'h3F, 32'h3F, "NODE");
      cfg_write(REG_MEM_BASE_HI, 32'hFFFF_FF5A);
      cfg_expect(REG_MEM_BASE_HI, 32'h5A, 32'hFF, "MEM_BASE_HI");
      cfg_write(REG_INBOX_ADDR, 32'h1234_567F);
      cfg_expect(REG_INBOX_ADDR, 32'h1234_5678, 32'hFFFF_FFFF, "INBOX_ADDR bits [2:0]");
      cfg_write(REG_INBOX_LIMIT, 32'hFFFF_FFFF, 4'b0101);
      cfg_expect(REG_INBOX_LIMIT, 32'h00FF_00FF, 32'hFFFF_FFFF, "INBOX_LIMIT byte strobes");
      cfg_write(REG_NODE, 32'h0000_0000, 4'b1110);
      cfg_expect(REG_NODE, 32'h3F, 32'h3F, "NODE written without the strobe of byte 0");
      cfg_write(REG_MEM_BASE_HI, 32'h0000_0000, 4'b1110);
      cfg_expect(REG_MEM_BASE_HI, 32'h5A, 32'hFF, "MEM_BASE_HI written without the strobe of byte 0");
      cfg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
      cfg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL written without the strobe of byte 0");
      cfg_write(REG_DESC0 + 12'd12, 32'hA5A5_A5A5);
      cfg_write(REG_DESC0 + 12'd13, 32'h1234_5678, 4'b1000);
      cfg_expect(REG_DESC0 + 12'd12, 32'h12A5_A5A5, 32'hFFFF_FFFF, "DESC3 written at offset +1 with one strobe");
      cfg_expect(REG_ID + 12'd2, id, 32'hFFFF_FFFF, "ID read at offset +2");
      cfg_write(REG_ID, 32'hFFFF_FFFF);
      cfg_expect(REG_ID, id, 32'hFFFF_FFFF, "ID after a write");
      cfg_write(REG_STATUS, 32'hFFFF_FFFF);
      cfg_write(REG_COUNTERS, 32'hFFFF_FFFF);
      cfg_expect(REG_COUNTERS, 32'd0, 32'hFFFF_FFFF, "CNT_DESC_DONE after a write");
      cfg_write(REG_LAST_ELEMENTS, 32'hFFFF_FFFF);
      cfg_expect(REG_LAST_ELEMENTS, 32'd0, 32'hFFFF_FFFF, "LAST_ELEMENTS after a write");
      foreach (UNMAPPED[n]) begin
        cfg_write(UNMAPPED[n], 32'hFFFF_FFFF);
        cfg_expect(UNMAPPED[n], 32'd0, 32'hFFFF_FFFF, $sformatf("unmapped %h", UNMAPPED[n]));
      end
      cfg_write_and_read(REG_DESC0 + 12'd20, 32'hCAFE_F00D, value);
      if (value !== 32'hCAFE_F00D) begin
        bench_fail($sformatf("read in the cycle of a write returns %h, expected the written CAFEF00D", value));
      end
      cfg_write(REG_IRQ_STATUS, 32'h1F);
      for (int n = 0; n < 8; n++) begin
        cfg_write(REG_DESC0 + 12'(4 * n), 32'd0);
      end

      setup_tile(8'h5A, 6'd2, 1'b1, 64);

      // CMD with the strobe of byte 0 off does nothing
      cfg_write(REG_CMD, CMD_PUSH | CMD_CLEAR, 4'b1110);
      wait_cfg_cycles(8);
      cfg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after CMD without its byte strobe");
      cfg_expect(REG_COUNTERS, 32'd0, 32'hFFFF_FFFF, "CNT_DESC_DONE after CMD without its byte strobe");

      // Invalid combinations and misaligned fields
      random_run(6, 4, 4, 1'b0, SEMIRING_PLUS_TIMES, a);
      random_run(6, 4, 4, 1'b0, SEMIRING_PLUS_TIMES, b);
      d = pairwise(KIND_ADD, 2'd3, FORMAT_COO, a, b);
      expect_failure(d, "SEMIRING 3");
      d = pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, 2'd3, a, b);
      expect_failure(d, "FORMAT 3");
      d = pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      expect_failure(d, "remote ADD");
      d = pairwise(KIND_EMUL, SEMIRING_MIN_PLUS, FORMAT_REMOTE, a, b);
      expect_failure(d, "remote EMUL");
      d = merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, 2);
      expect_failure(d, "remote MERGE");
      d = multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      d.format = FORMAT_CSR;
      expect_failure(d, "CSR MULTIPLY");
      d = pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      d.fixed = 1'b1;
      expect_failure(d, "FIXED ADD");
      d = multiply(SEMIRING_OR_AND, FORMAT_COO, a, b);
      d.fixed = 1'b1;
      d.b_count = 4;
      expect_failure(d, "FIXED MULTIPLY");
      d = merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, a, 0);
      expect_failure(d, "FIXED MERGE with B_COUNT 0");
      d = multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      d.a_addr = d.a_addr + 4;
      expect_failure(d, "A_ADDR bit 2");
      d = pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      d.b_addr = d.b_addr + 1;
      expect_failure(d, "B_ADDR bit 0");
      d = pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      d.out_addr = d.out_addr + 2;
      expect_failure(d, "OUT_ADDR bit 1");
      d = merge_fixed(SEMIRING_PLUS_TIMES, FORMAT_COO, a, 3);
      d.aux_addr = d.aux_addr + 4;
      expect_failure(d, "run table at bit 2");
      d = pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_CSR, a, b, 4);
      d.aux_addr = (d.aux_addr & ~32'd3) + 2;
      expect_failure(d, "row pointers at bit 1");
      d = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.b_addr = d.b_addr + 4;
      expect_failure(d, "remote B_ADDR bit 2");

      // Valid again right after
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_CSR, a, b, 4), record);
      finish_step("valid descriptor after the failures");

      // Read error response: the descriptor runs to its end and fails
      random_run(40, 8, 8, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_run(40, 8, 8, 1'b1, SEMIRING_PLUS_TIMES, b);
      d = pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b);
      env.mem.read_error_enable = 1'b1;
      env.mem.read_error_low    = env.full_address(d.b_addr + 32);
      env.mem.read_error_high   = env.full_address(d.b_addr + 40);
      issue(d, record);
      record.expect_error = 1'b1;
      record.check_memory = 1'b0;
      expected_irq[IRQ_ERROR] = 1'b1;
      count_known[C_SORTER_IN]  = 1'b0;
      count_known[C_SORTER_OUT] = 1'b0;
      finish_step("read error response");
      env.mem.read_error_enable = 1'b0;

      // Write error responses on the output and on the run table
      fixed_runs(40, 5, SEMIRING_MIN_PLUS, c);
      env.mem.write_errors_id0 = 1;
      issue(merge_fixed(SEMIRING_MIN_PLUS, FORMAT_COO, c, 5), record);
      record.expect_error = 1'b1;
      record.check_memory = 1'b0;
      expected_irq[IRQ_ERROR] = 1'b1;
      finish_step("write error response on the output");
      fixed_runs(40, 3, SEMIRING_MIN_PLUS, c);
      env.mem.write_errors_id1 = 1;
      issue(merge_fixed(SEMIRING_MIN_PLUS, FORMAT_COO, c, 3), record);
      record.expect_error = 1'b1;
      record.check_memory = 1'b0;
      expected_irq[IRQ_ERROR] = 1'b1;
      finish_step("write error response on the run table");
      adopt_counters('{C_SORTER_IN, C_SORTER_OUT});
      count_known[C_SORTER_IN]  = 1'b1;
      count_known[C_SORTER_OUT] = 1'b1;
      fixed_runs(40, 8, SEMIRING_MIN_PLUS, c);
      issue(merge_fixed(SEMIRING_MIN_PLUS, FORMAT_CSR, c, 8, 8), record);
      finish_step("valid descriptor after the error responses");

      // Write error response on the inbox. The packets of that beat are
      // counted in CNT_DROP_WRITE, and the receive total still adds up.
      errors_before = env.inbox_error_words;
      env.mem.write_errors_id2 = 1;
      good_packets(12, packets);
      send_packets(packets);
      finish_step("write error response on the inbox");
      check_receive_total("write error response on the inbox");
      if (env.inbox_error_words == errors_before) begin
        bench_fail("write error response on the inbox: no inbox write got the error response");
      end
      $display("abacot_tb: inbox write error on %0d of 12 packets", env.inbox_error_words - errors_before);
      cfg_write(REG_IRQ_STATUS, 32'(1 << IRQ_DROP));

      // Queue full while a remote MULTIPLY waits on a stalled link. Writes go
      // on into the inbox, with the memory ordering writes behind reads.
      env.link.tx_stall = 1'b1;
      env.mem.refuse_writes_behind_reads = 1'b1;
      a.delete();
      for (int i = 0; i < 40; i++) begin
        a.push_back(make_element(i, 0, random_value(SEMIRING_PLUS_TIMES)));
        a.push_back(make_element(i, 1, random_value(SEMIRING_PLUS_TIMES)));
      end
      a.sort() with (element_order(item, 1'b1));
      b = '{make_element(0, 0, 32'h3F800000), make_element(0, 1, 32'h40000000), make_element(1, 4, 32'h40400000),
            make_element(1, 5, 32'h40800000)};
      d      = multiply(SEMIRING_PLUS_TIMES, FORMAT_REMOTE, a, b);
      d.dest = 6'd11;
      issue(d, stalled);
      for (int n = 0; n < 4; n++) begin
        random_run(10, 6, 6, 1'b1, SEMIRING_PLUS_TIMES, a);
        random_run(10, 6, 6, 1'b1, SEMIRING_PLUS_TIMES, b);
        issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), waiting[n], 1'b1, 1'b0);
      end
      cfg_expect(REG_STATUS, 32'h0C, 32'h1F, "STATUS with the queue full");
      issue(pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record, 1'b0);
      cfg_expect(REG_STATUS, 32'h0C, 32'h1F, "STATUS after a refused push");

      good_packets(30, packets);
      send_packets(packets);
      wait_link_drained("inbox writes with the transmit link stalled", 60000, 1'b0, 1'b0);
      if (env.tx_received.size() != tx_checked) begin
        bench_fail("packets left the tile while the link was stalled");
      end
      cfg_expect(REG_STATUS, 32'h0C, 32'h1F, "STATUS while the link stays stalled");
      env.link.tx_stall = 1'b0;
      env.mem.refuse_writes_behind_reads = 1'b0;
      finish_step("queue full and stalled link");

      // CLEAR, then PUSH and CLEAR in one write
      clear_counters();
      check_counters("after CLEAR");
      random_run(12, 6, 6, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_run(12, 6, 6, 1'b1, SEMIRING_PLUS_TIMES, b);
      issue(pairwise(KIND_ADD, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      wait_idle("before PUSH and CLEAR");
      classify_rx();
      rx_baseline = env.rx_transferred.size();
      inbox_index = 0;
      issue(pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record, 1'b1, 1'b1, CMD_PUSH | CMD_CLEAR);
      finish_step("PUSH and CLEAR in one write");

      // Interrupt line follows status and enable
      cfg_write(REG_IRQ_ENABLE, 32'h01);
      issue(pairwise(KIND_ADD, SEMIRING_MIN_PLUS, FORMAT_COO, a, b), record);
      wait_idle("interrupt");
      wait_cfg_cycles(2);
      if (vif.cfg_irq !== 1'b1) begin
        bench_fail("vif.cfg_irq low with DONE set and enabled");
      end
      cfg_write(REG_IRQ_STATUS, 32'h00);
      cfg_expect(REG_IRQ_STATUS, 32'h01, 32'h1F, "IRQ_STATUS after writing 0");
      cfg_write(REG_IRQ_ENABLE, 32'h1E);
      wait_cfg_cycles(2);
      if (vif.cfg_irq !== 1'b0) begin
        bench_fail("vif.cfg_irq high with DONE disabled");
      end
      cfg_write(REG_IRQ_ENABLE, 32'h1F);
      wait_cfg_cycles(2);
      if (vif.cfg_irq !== 1'b1) begin
        bench_fail("vif.cfg_irq low after enabling DONE again");
      end
      cfg_write(REG_IRQ_STATUS, 32'h01);
      expected_irq = '0;
      wait_cfg_cycles(2);
      if (vif.cfg_irq !== 1'b0) begin
        bench_fail("vif.cfg_irq high after clearing DONE");
      end
      finish_step("interrupt line");

      // Every descriptor field at all ones, SEMIRING 3 included, once in
      // each queue entry, then valid descriptors whose fields clear those
      // bits again
      d                 = make_descriptor(2'd3, 2'd3, 2'd3);
      d.dest            = 6'h3F;
      d.packet_priority = 2'd3;
      d.fixed           = 1'b1;
      d.reserved        = 1'b1;
      d.rows            = 16'hFFFF;
      d.a_addr          = 32'hFFFF_FFFF;
      d.a_count         = 32'hFFFF_FFFF;
      d.b_addr          = 32'hFFFF_FFFF;
      d.b_count         = 32'hFFFF_FFFF;
      d.out_addr        = 32'hFFFF_FFFF;
      d.aux_addr        = 32'hFFFF_FFFF;
      d.word7           = 32'hFFFF_FFFF;
      for (int n = 0; n < 4; n++) begin
        expect_failure(d, "every field at all ones");
      end
      random_run(6, 4, 4, 1'b0, SEMIRING_PLUS_TIMES, a);
      random_run(6, 4, 4, 1'b0, SEMIRING_PLUS_TIMES, b);
      for (int n = 0; n < 4; n++) begin
        issue(pairwise(KIND_EMUL, SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      end
      finish_step("valid descriptors after all ones");
    endtask

    // -------------------------------------------------------------------------
    // Random descriptor streams
    // -------------------------------------------------------------------------
    task test_random();
      issued_descriptor record;
      issued_descriptor local_results[$];
      element_t         a[$];
      element_t         b[$];
      element_t         c[$];
      element_t         runs[$][$];
      descriptor        d;
      int               steps;
      logic [7:0]       base_high;
      int               rows;
      int               cols;
      int               count;
      logic [1:0]       format;

      env.mem.stressed();
      env.link.tx_ready_percent = 60;
      base_high = 8'h40 + 8'(random_word() % 64);
      setup_tile(base_high, 6'(random_word()), 1'b1, 0);

      steps = 28;
      for (int step = 0; step < steps; step++) begin
        logic [1:0] semiring;
        int         pick;
        semiring = random_word() % 3;
        pick     = random_word() % 12;
        if ((pick < 2) && (local_results.size() > 0)) begin
          record = local_results[random_word() % local_results.size()];
          issue(merge_result(record, ((record.r.run_table.size() <= ways) && (random_word() % 2)) ? FORMAT_CSR : FORMAT_COO,
                             64), record);
        end else if (pick < 5) begin
          rows  = 4 + random_word() % 30;
          cols  = 1 + random_word() % 8;
          count = random_word() % 40;
          random_matrix(rows, cols, count, 1'b1, semiring, a);
          cols  = 4 + random_word() % 30;
          count = random_word() % 40;
          random_matrix(8, cols, count, 1'b0, semiring, b);
          d = multiply(semiring, (random_word() % 4 == 0) ? FORMAT_REMOTE : FORMAT_COO, a, b);
          d.dest            = random_word();
          d.packet_priority = random_word();
          issue(d, record);
        end else if (pick < 7) begin
          c.delete();
          for (int n = random_word() % 50; n > 0; n--) begin
            c.push_back(unsorted_element(16, 16, semiring));
          end
          issue(merge_fixed(semiring, FORMAT_COO, c, 1), record);
        end else if (pick < 9) begin
          runs.delete();
          for (int r = random_word() % (2 * ways); r > 0; r--) begin
            random_run(random_word() % 10, 12, 12, 1'b1, semiring, c);
            runs.push_back(c);
          end
          issue(merge_table(semiring, ((runs.size() <= ways) && (random_word() % 3 == 0)) ? FORMAT_CSR : FORMAT_COO, runs,
                            16), record);
        end else begin
          count = random_word() % 40;
          cols  = 10 + random_word() % 200;
          random_run(count, 10, cols, 1'b1, semiring, a);
          count = random_word() % 40;
          cols  = 10 + random_word() % 200;
          random_run(count, 10, cols, 1'b1, semiring, b);
          format = (random_word() % 2) ? FORMAT_COO : FORMAT_CSR;
          issue(pairwise((pick == 9) ? KIND_ADD : KIND_EMUL, semiring, format, a, b, 10 + random_word() % 4), record);
        end
        if ((record.d.format == FORMAT_COO) && !record.r.failed) begin
          local_results.push_back(record);
        end
        if (random_word() % 8 == 0) begin
          finish_step($sformatf("random step %0d", step));
        end
      end
      finish_step("random stream");
    endtask

    // -------------------------------------------------------------------------
    // Sustained MULTIPLY, then MERGE with inbound packets: throughput figures
    // -------------------------------------------------------------------------
    function real rate(logic [31:0] elements, logic [31:0] cycles);
      return (cycles == 0) ? 0.0 : real'(elements) / real'(cycles);
    endfunction

    task test_workload();
      issued_descriptor product;
      issued_descriptor merged;
      element_t         a[$];
      element_t         b[$];
      packet_t          packets[$];
      logic [31:0]      start [COUNTERS];
      logic [31:0]      middle [COUNTERS];
      logic [31:0]      finish [COUNTERS];
      logic [31:0]      value;
      int               latency;
      int               inner;
      real              in_rate [2];
      real              out_rate [2];
      longint unsigned  written_before;
      longint unsigned  first_cycle;
      longint unsigned  last_cycle;
      longint unsigned  elements_written;
      real              start_ns;

      latency = 24;
      inner   = 16;
      void'($value$plusargs("read_latency=%d", latency));
      void'($value$plusargs("inner=%d", inner));
      env.mem.steady(latency);
      env.link.rx_valid_percent = 3;
      setup_tile(8'h01, 6'd3, 1'b1, 512);
      clear_counters();

      // Every A column of 32 meets a B row of 16: 512 products per index
      a.delete();
      b.delete();
      for (int k = 0; k < inner; k++) begin
        element_t column[$];
        element_t row[$];
        random_matrix(256, 1, 32, 1'b1, SEMIRING_PLUS_TIMES, column, 0, 2 * k + 1);
        random_matrix(1, 256, 16, 1'b0, SEMIRING_PLUS_TIMES, row, 2 * k + 1, 0);
        foreach (column[n]) begin
          a.push_back(column[n]);
        end
        foreach (row[n]) begin
          b.push_back(row[n]);
        end
      end

      read_counters(start);
      start_ns         = $realtime;
      written_before   = env.output_elements;
      env.output_first_cycle = 0;
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), product);
      wait_idle("workload MULTIPLY", 400000);
      first_cycle      = env.output_first_cycle;
      last_cycle       = env.output_last_cycle;
      elements_written = env.output_elements - written_before;
      read_counters(middle);
      check_last(product);

      // MERGE of the MULTIPLY's runs while packets arrive for the inbox
      good_packets(200, packets);
      send_packets(packets);
      issue(merge_result(product, FORMAT_COO), merged);
      wait_idle("workload MERGE", 400000);
      read_counters(finish);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      check_last(merged);
      finish_step("workload");

      // Counters against the model and the write port
      if (middle[C_SORTER_IN] - start[C_SORTER_IN] != product.r.sorter_elements) begin
        bench_fail($sformatf("MULTIPLY: CNT_SORTER_IN grew by %0d, the model has %0d products",
                             middle[C_SORTER_IN] - start[C_SORTER_IN], product.r.sorter_elements));
      end
      if (elements_written != product.r.elements.size()) begin
        bench_fail($sformatf("MULTIPLY: %0d elements written at the port, the model has %0d", elements_written,
                             product.r.elements.size()));
      end
      in_rate[0]  = rate(middle[C_SORTER_IN] - start[C_SORTER_IN], middle[C_IN_CYCLES] - start[C_IN_CYCLES]);
      out_rate[0] = rate(middle[C_SORTER_OUT] - start[C_SORTER_OUT], middle[C_OUT_CYCLES] - start[C_OUT_CYCLES]);
      in_rate[1]  = rate(finish[C_SORTER_IN] - middle[C_SORTER_IN], finish[C_IN_CYCLES] - middle[C_IN_CYCLES]);
      out_rate[1] = rate(finish[C_SORTER_OUT] - middle[C_SORTER_OUT], finish[C_OUT_CYCLES] - middle[C_OUT_CYCLES]);
      $display("abacot_tb: MULTIPLY %0d products, sorter in %0d in %0d cycles, out %0d in %0d cycles",
               product.r.sorter_elements, middle[C_SORTER_IN] - start[C_SORTER_IN],
               middle[C_IN_CYCLES] - start[C_IN_CYCLES], middle[C_SORTER_OUT] - start[C_SORTER_OUT],
               middle[C_OUT_CYCLES] - start[C_OUT_CYCLES]);
      $display("abacot_tb: MERGE %0d elements, sorter in %0d in %0d cycles, out %0d in %0d cycles",
               merged.r.sorter_elements, finish[C_SORTER_IN] - middle[C_SORTER_IN],
               finish[C_IN_CYCLES] - middle[C_IN_CYCLES], finish[C_SORTER_OUT] - middle[C_SORTER_OUT],
               finish[C_OUT_CYCLES] - middle[C_OUT_CYCLES]);
      $display("abacot_tb: MULTIPLY wrote %0d elements in %0d core cycles at the port", elements_written,
               last_cycle - first_cycle + 1);
      $display("abacot_tb: rates MULTIPLY in %0.4f out %0.4f, MERGE in %0.4f out %0.4f", in_rate[0], out_rate[0],
               in_rate[1], out_rate[1]);
      workload_skewed_merge(out_rate);
      // Partial products enter the sorter only in MULTIPLY, so the input
      // figure is that descriptor's. The MERGE input rate, which includes
      // the priming of its windows from memory, is printed beside it.
      $display("FIGURE sorter_in_per_cycle %0.4f", in_rate[0]);
      $display("FIGURE sorter_out_per_cycle %0.4f", least_out_rate);
      $display("FIGURE merge_in_per_cycle %0.4f", in_rate[1]);

      // Throughput target, specification section 12
      if (in_rate[0] < 1.0) begin
        bench_fail($sformatf("MULTIPLY: sorter input %0.4f elements a cycle, the target is 1.0", in_rate[0]));
      end
      if (out_rate[0] < 1.0) begin
        bench_fail($sformatf("MULTIPLY: sorter output %0.4f elements a cycle, the target is 1.0", out_rate[0]));
      end
      if (out_rate[1] < 1.0) begin
        bench_fail($sformatf("MERGE: sorter output %0.4f elements a cycle, the target is 1.0", out_rate[1]));
      end
      cfg_read(REG_COUNTERS + 4 * C_BUSY_CYCLES, value);
      $display("abacot_tb: busy for %0d core cycles of %0.0f", value, ($realtime - start_ns) / core_period);
    endtask

    // -------------------------------------------------------------------------
    // MULTIPLY input rate on short inner indices
    // -------------------------------------------------------------------------
    // The generator keeps one product a cycle across a change of the inner
    // index, since the B segment is double-buffered (specification, section
    // 5.9). Short rows alternate with full segments of 16, so that every
    // change of index meets a segment still to be loaded.
    localparam int  SHORT_INDEX_COUNT   = 80;
    localparam int  SHORT_INDEX_LATENCY = 24;
    localparam real SHORT_INDEX_BAR     = 0.99;

    task multiply_rate_case(string name, int column_length, int even_row, int odd_row, output real measured);
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      element_t         column[$];
      element_t         row[$];
      logic [31:0]      in_before;
      logic [31:0]      cycles_before;
      logic [31:0]      in_after;
      logic [31:0]      cycles_after;

      a.delete();
      b.delete();
      for (int k = 0; k < SHORT_INDEX_COUNT; k++) begin
        random_matrix(256, 1, column_length, 1'b1, SEMIRING_OR_AND, column, 0, k);
        random_matrix(1, 256, (k % 2 == 0) ? even_row : odd_row, 1'b0, SEMIRING_OR_AND, row, k, 0);
        foreach (column[n]) begin
          a.push_back(column[n]);
        end
        foreach (row[n]) begin
          b.push_back(row[n]);
        end
      end

      cfg_read(REG_COUNTERS + 4 * C_SORTER_IN, in_before);
      cfg_read(REG_COUNTERS + 4 * C_IN_CYCLES, cycles_before);
      issue(multiply(SEMIRING_OR_AND, FORMAT_COO, a, b), record);
      finish_step(name);
      cfg_read(REG_COUNTERS + 4 * C_SORTER_IN, in_after);
      cfg_read(REG_COUNTERS + 4 * C_IN_CYCLES, cycles_after);
      if (in_after - in_before != record.r.sorter_elements) begin
        bench_fail($sformatf("%s: CNT_SORTER_IN grew by %0d, the model has %0d products", name, in_after - in_before,
                             record.r.sorter_elements));
      end
      measured = rate(in_after - in_before, cycles_after - cycles_before);
      $display("MULTIPLY_RATE %s lat=%0d products=%0d cycles=%0d rate=%0.4f", name, SHORT_INDEX_LATENCY,
               in_after - in_before, cycles_after - cycles_before, measured);
    endtask

    task test_multiply_rate();
      real   measured;
      string misses;

      setup_tile(8'h00, 6'd3, 1'b0, 0);
      hold_read_latency(SHORT_INDEX_LATENCY);
      misses = "";
      multiply_rate_case("columns of 1, rows of 1 and 16", 1, 1, 16, measured);
      if (measured < SHORT_INDEX_BAR) begin
        misses = $sformatf("columns of 1, rows of 1 and 16 rate=%0.4f", measured);
      end
      multiply_rate_case("columns of 2, rows of 4 and 16", 2, 4, 16, measured);
      if (measured < SHORT_INDEX_BAR) begin
        misses = {misses, (misses == "") ? "" : "; ",
                  $sformatf("columns of 2, rows of 4 and 16 rate=%0.4f", measured)};
      end
      restore_memory();
      if (misses != "") begin
        bench_fail($sformatf("MULTIPLY sorter input below %0.2f products a cycle: %s", SHORT_INDEX_BAR, misses));
      end
    endtask

    // -------------------------------------------------------------------------
    // Idle tile: queue empty, link enabled, every clock running
    // -------------------------------------------------------------------------
    task test_idle();
      issued_descriptor record;
      element_t         a[$];
      element_t         b[$];
      logic [31:0]      earlier [COUNTERS];
      logic [31:0]      later [COUNTERS];
      longint unsigned  reads;
      longint unsigned  writes;
      int               packets;
      int               idle_us;

      idle_us = 3;
      void'($value$plusargs("idle_us=%d", idle_us));
      env.mem.stressed();
      setup_tile(8'h00, 6'd6, 1'b1, 64);
      random_matrix(8, 4, 12, 1'b1, SEMIRING_PLUS_TIMES, a);
      random_matrix(4, 8, 12, 1'b0, SEMIRING_PLUS_TIMES, b);
      issue(multiply(SEMIRING_PLUS_TIMES, FORMAT_COO, a, b), record);
      finish_step("before idle");

      read_counters(earlier);
      reads   = env.read_bursts;
      writes  = env.write_bursts;
      packets = env.tx_received.size();
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      #(1000.0 * idle_us);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      read_counters(later);
      if ((env.read_bursts != reads) || (env.write_bursts != writes) || (env.tx_received.size() != packets)) begin
        bench_fail("port traffic while idle");
      end
      for (int n = 0; n < COUNTERS; n++) begin
        if (later[n] != earlier[n]) begin
          bench_fail($sformatf("%s moved from %0d to %0d while idle", COUNTER_NAMES[n], earlier[n], later[n]));
        end
      end
      cfg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS while idle");
      check_irq("idle");
    endtask
