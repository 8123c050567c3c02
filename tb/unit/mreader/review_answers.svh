// ============================================================================
// review_answers.svh
// Directed tables for the group step and slot reviews
// ============================================================================

  // ---------------------------------------------------------------------------
  // Table check and its counters
  // ---------------------------------------------------------------------------
  bit     answer_break;
  int     answer_tables;
  int     answer_misses;
  longint answer_end;
  int     answer_way_steps [2];
  int     answer_slot_steps [2];
  int     answer_slot_empty;

  always @(posedge clk) begin
    if (!reset && srt_valid && srt_ready && srt_desc_end && answer_end < 0) begin
      answer_end = cycle;
    end
    if (!reset && running) begin
      answer_way_steps[0]  += int'(u_reader_a.fire && u_reader_a.fire_op == 3'd2);
      answer_way_steps[1]  += int'(u_reader_b.fire && u_reader_b.fire_op == 3'd2);
      answer_slot_steps[0] += int'(u_reader_a.slot_fire);
      answer_slot_steps[1] += int'(u_reader_b.slot_fire);
      answer_slot_empty    += int'(u_reader_a.slot_arrive && u_reader_a.entry_length == 32'd0);
      answer_slot_empty    += int'(u_reader_b.slot_arrive && u_reader_b.entry_length == 32'd0);
    end
  end

  // With +answer_break one key of the expected merge is changed at the
  // start, so that every table must report a miss
  initial answer_break = $test$plusargs("answer_break");

  always @(posedge clk) begin
    if (answer_break && desc_start && expect_q.size() > 0) begin
      int middle;
      middle = expect_q.size() / 2;
      expect_q[middle][32] = ~expect_q[middle][32];
    end
  end

  // Every element is checked by run_merge. The table must also end within
  // 1,000 cycles plus 8 an element and 4 a table entry, far above any rate
  // the readers reach, so that only a hang or a stall of that order fails.
  task automatic answer_table(input string name, input logic [31:0] table_addr, input int lengths [$]);
    int     errors_before;
    longint elements;
    longint limit;
    longint span;
    real    rate;
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    errors_before = errors;
    elements = 0;
    foreach (lengths[n]) begin
      elements += longint'(lengths[n]);
    end
    limit       = 1000 + 8 * elements + 4 * longint'(lengths.size());
    answer_end  = -1;
    answer_way_steps  = '{0, 0};
    answer_slot_steps = '{0, 0};
    answer_slot_empty = 0;
    merge_lengths(name, 32'h0300_0000, table_addr, lengths, 1, 1 << 30, 0, 0);

    span = (answer_end < 0) ? -1 : answer_end - desc_begin;
    if (answer_end < 0 || span > limit) begin
      $error("%s: table %s, limit %0d cycles", name,
             (answer_end < 0) ? "never ended" : $sformatf("took %0d cycles", span), limit);
      errors++;
    end
    rate = (got_q.size() > 1) ? real'(got_q.size()) / real'(last_out - first_out + 1) : 0.0;
    $display("FIGURE merge_answers %s: %s, %0d of %0d elements out, rate %0.4f, %0d cycles of %0d, own steps A %0d B %0d, slot steps A %0d B %0d, empty slot entries %0d",
             name, (errors == errors_before) ? "pass" : "FAIL", got_q.size(), expect_q.size(), rate, span, limit,
             answer_way_steps[0], answer_way_steps[1], answer_slot_steps[0], answer_slot_steps[1], answer_slot_empty);
    answer_tables++;
    if (errors != errors_before) begin
      answer_misses++;
    end
  endtask

  task automatic answer_memory(input int latency, input int out_percent = 100, input int ready_percent = 100);
    ar_ready_pct = ready_percent;
    r_pct        = 100;
    out_pct      = out_percent;
    min_latency  = latency;
    max_latency  = latency;
    rate_latency = latency;
    rate_floor   = -1.0;
  endtask

  task automatic answer_done(input string set);
    $display("FIGURE merge_answers %s: %0d tables, %0d missed", set, answer_tables, answer_misses);
    if (answer_tables == 0) begin
      $error("%s answers: no table was run", set);
      errors++;
    end
    rate_latency = -1;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask

  // Lengths of a table of groups with one run length on every way
  function automatic void answer_runs(output int lengths [$], input int groups, input int length);
    lengths.delete();
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back(length);
    end
  endfunction

  // Groups first to last empty on every way
  function automatic void answer_empty(ref int lengths [$], input int first, input int last);
    for (int g = first; g <= last; g++) begin
      for (int w = 0; w < K; w++) begin
        lengths[g * K + w] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Group steps
  // ---------------------------------------------------------------------------
  // Runs of one lie back to back, so that every group stays short and the
  // group pointer makes the steps until a group that is not short. A run of
  // eight makes its group not short.
  task automatic answers_group();
    int  lengths [$];
    int  latencies [$] = '{10, 30, 37};
    int  split_group;
    int  ends [$];
    logic [31:0] page;
    answer_tables = 0;
    answer_misses = 0;

    foreach (latencies[l]) begin
      int latency;
      latency = latencies[l];
      answer_memory(latency);

      // Fold of groups 6 to 105 while the group pointer waits at position 8
      answer_runs(lengths, 176, 1);
      answer_empty(lengths, 6, 105);
      answer_table($sformatf("group F1 fold 6 to 105 at %0d", latency), 32'h0320_0000, lengths);

      // Hand-over at the first group after the fold, on each reader
      lengths[106 * K] = 8;
      answer_table($sformatf("group F1 hand-over at 106 on A at %0d", latency), 32'h0320_0000, lengths);
      lengths[106 * K] = 1;
      lengths[106 * K + SPLIT + 1] = 8;
      answer_table($sformatf("group F1 hand-over at 106 on B at %0d", latency), 32'h0320_0000, lengths);

      // A second stretch after the fold, which needs its own fold step
      answer_runs(lengths, 180, 1);
      answer_empty(lengths, 6, 105);
      answer_empty(lengths, 116, 140);
      answer_table($sformatf("group F1 second fold 116 to 140 at %0d", latency), 32'h0328_0000, lengths);

      // Runs of one, with run-less groups passed and folded
      answer_runs(lengths, 64, 1);
      answer_table($sformatf("group F2 runs of one at %0d", latency), 32'h0330_0000, lengths);
      answer_empty(lengths, 20, 22);
      answer_empty(lengths, 40, 41);
      answer_table($sformatf("group F2 run-less 20 to 22 and 40 to 41 at %0d", latency), 32'h0330_0000, lengths);

      // Runs of one, then an empty run every other group on one way of each
      // reader, which ends the group steps and brings skip tokens
      answer_runs(lengths, 64, 1);
      for (int g = 33; g < 64; g += 2) begin
        lengths[g * K + 2] = 0;
        lengths[g * K + SPLIT + 2] = 0;
      end
      answer_table($sformatf("group F2 empty runs from 33 at %0d", latency), 32'h0330_0000, lengths);

      // Placement of every way's cursor at a hand-over, with the last way of
      // each reader not short
      answer_runs(lengths, 40, 1);
      lengths[10 * K + SPLIT - 1] = 8;
      answer_table($sformatf("group F3 hand-over on way %0d at %0d", SPLIT - 1, latency), 32'h0338_0000, lengths);
      answer_runs(lengths, 40, 1);
      lengths[10 * K + K - 1] = 8;
      answer_table($sformatf("group F3 hand-over on way %0d at %0d", K - 1, latency), 32'h0338_0000, lengths);

      // Hand-over at group 20 while the record of group 21 is held, with two
      // run-less groups that take ring positions 14 to 17 groups later
      for (int distance = 14; distance <= 17; distance++) begin
        answer_runs(lengths, 48, 1);
        lengths[20 * K] = 8;
        answer_empty(lengths, 20 + distance, 21 + distance);
        answer_table($sformatf("group F4 hand-over at 20, run-less at +%0d at %0d", distance, latency),
                     32'h0340_0000, lengths);
      end
      answer_runs(lengths, 48, 1);
      lengths[20 * K + SPLIT] = 8;
      answer_empty(lengths, 36, 37);
      answer_table($sformatf("group F4 hand-over at 20 on B, run-less at +16 at %0d", latency), 32'h0340_0000,
                   lengths);

      // Both readers hand over at group 20, so that no group pointer holds
      // the sweep while the dropped records are held
      for (int distance = 14; distance <= 17; distance++) begin
        answer_runs(lengths, 48, 1);
        lengths[20 * K] = 8;
        lengths[20 * K + SPLIT] = 8;
        answer_empty(lengths, 20 + distance, 21 + distance);
        answer_table($sformatf("group F4 hand-over at 20 on A and B, run-less at +%0d at %0d", distance, latency),
                     32'h0340_0000, lengths);
      end

      // Reader B's entries of one group cross a 4 KB page when the table
      // starts on the page before
      page        = 32'h0350_0000;
      split_group = 0;
      while (split_group * K + K - 1 < 512) begin
        split_group++;
      end
      if (split_group * K + SPLIT >= 512) begin
        $display("FIGURE merge_answers group F5: reader B's entries of group %0d do not cross the page",
                 split_group);
      end
      ends = '{split_group * K + K, split_group * K + SPLIT + 2, split_group * K + SPLIT + 3,
               (split_group + 1) * K + SPLIT};
      foreach (ends[e]) begin
        answer_runs(lengths, split_group + 2, 1);
        lengths = lengths[0:ends[e] - 1];
        answer_table($sformatf("group F5 table of %0d entries ends by the page at %0d", ends[e], latency), page,
                     lengths);
      end
      for (int way = SPLIT; way < K; way++) begin
        answer_runs(lengths, split_group + 24, 1);
        lengths[split_group * K + way] = 8;
        answer_table($sformatf("group F5 hand-over on way %0d in the split group at %0d", way, latency), page,
                     lengths);
      end
      answer_runs(lengths, split_group + 24, 1);
      lengths[(split_group - 1) * K + SPLIT] = 8;
      answer_table($sformatf("group F5 hand-over the group before the split at %0d", latency), page, lengths);
      answer_runs(lengths, split_group + 24, 1);
      lengths[(split_group - 1) * K + SPLIT] = 8;
      lengths = lengths[0:(split_group + 1) * K - 1];
      answer_table($sformatf("group F5 hand-over before the split, end after it at %0d", latency), page, lengths);

      // The same hand-overs with the address channel ready 30% of cycles,
      // so that the second half of a split step waits while a record fills
      answer_memory(latency, 100, 30);
      answer_runs(lengths, split_group + 24, 1);
      lengths[(split_group - 1) * K + SPLIT] = 8;
      answer_table($sformatf("group F5 hand-over the group before the split at %0d, ready 30%%", latency), page,
                   lengths);
      answer_runs(lengths, split_group + 24, 1);
      lengths[(split_group - 1) * K] = 8;
      lengths[(split_group - 1) * K + SPLIT] = 8;
      answer_table($sformatf("group F5 hand-over on A and B the group before the split at %0d, ready 30%%",
                             latency), page, lengths);
      answer_runs(lengths, split_group + 24, 1);
      lengths[split_group * K + K - 1] = 8;
      answer_table($sformatf("group F5 hand-over on way %0d in the split group at %0d, ready 30%%", K - 1,
                             latency), page, lengths);
      answer_memory(latency);

      // Reader A's entries of the group before cross the page when the
      // table starts that many words into the page before
      page = 32'h0350_0000 + 32'(8 * (510 - (split_group - 1) * K));
      answer_runs(lengths, split_group + 24, 1);
      answer_table($sformatf("group F5 reader A across the page at %0d", latency), page, lengths);
      lengths[(split_group - 1) * K + 3] = 8;
      answer_table($sformatf("group F5 reader A hand-over across the page at %0d", latency), page, lengths);
    end

    // Hand-over on both readers the group before the split, over read
    // latencies and address channel stalls, so that a record can fill while
    // the second half of the split step still waits for the channel
    for (int latency = 10; latency <= 40; latency += 3) begin
      for (int ready = 25; ready <= 75; ready += 25) begin
        answer_memory(latency, 100, ready);
        answer_runs(lengths, split_group + 24, 1);
        lengths[(split_group - 1) * K] = 8;
        lengths[(split_group - 1) * K + SPLIT] = 8;
        answer_table($sformatf("group F5 hand-over on A and B the group before the split at %0d, ready %0d%%",
                               latency, ready), 32'h0350_0000, lengths);
      end
    end

    // Core reset alone in mid-table, then a table checked as any other. The
    // case with the memory keeping its reads hangs the next table, so it
    // comes last.
    answer_memory(30);
    answer_reset("group F6 reset with the memory at 30", 1'b1);
    answer_reset("group F6 reset with the memory keeping its reads at 30", 1'b0);
    answer_done("group");
  endtask

  // Reset while reader A owes table or sweep beats, with group steps running
  task automatic answer_reset(input string name, input bit memory_too);
    int     lengths [$];
    longint t0;
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    answer_runs(lengths, 64, 1);
    foreach (lengths[n]) begin
      fill_run(32'h0300_0000, longint'(n), 1, 1 << 30);
      mem_table[longint'(32'h0380_0000 + 32'(n * 8))] = {32'd1, 32'(n)};
    end
    @(posedge clk);
    desc <= '0;
    desc[DESC_KIND_LSB +: 2]     <= KIND_MERGE;
    desc[DESC_A_ADDR_LSB +: 32]  <= 32'h0300_0000;
    desc[DESC_A_COUNT_LSB +: 32] <= 32'(lengths.size());
    desc[DESC_B_ADDR_LSB +: 32]  <= 32'h0380_0000;
    desc_start <= 1'b1;
    @(posedge clk);
    desc_start <= 1'b0;
    t0 = cycle;
    while (!(cycle - t0 > 100 && u_reader_a.other_count >= 2) && cycle - t0 < 20000) begin
      @(posedge clk);
    end
    $display("FIGURE merge_answers %s: reset %0d cycles into the table, reader A %0d requests queued, B %0d", name,
             cycle - t0, u_reader_a.other_count, u_reader_b.other_count);
    memory_resets = memory_too;
    reset <= 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);
    memory_resets = 1'b0;
    repeat (8) @(posedge clk);
    answer_runs(lengths, 32, 1);
    answer_table({name, ", next table"}, 32'h0388_0000, lengths);
  endtask

  // ---------------------------------------------------------------------------
  // Slot of the heavy way
  // ---------------------------------------------------------------------------
  // One heavy way with runs of 24, every other way one element a group
  function automatic void answer_heavy_runs(output int lengths [$], input int groups, input int heavy,
                                            input int length = 24);
    lengths.delete();
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back((n % K == heavy) ? length : 1);
    end
  endfunction

  task automatic answers_heavy();
    int lengths [$];
    int heavy_ways [$];
    int after [$];
    heavy_ways    = '{0, SPLIT, K - 1};
    answer_tables = 0;
    answer_misses = 0;

    // Entries of the next step arriving around the commit of the last data
    // request, with the sorter's output stalled so that credits run short
    foreach (heavy_ways[h]) begin
      for (int latency = 29; latency <= 31; latency++) begin
        for (int out_percent = 100; out_percent >= 50; out_percent -= 25) begin
          answer_memory(latency, out_percent);
          answer_heavy_runs(lengths, 32, heavy_ways[h]);
          answer_table($sformatf("heavy F1 way %0d runs of 24 at %0d, output %0d%%", heavy_ways[h], latency,
                                 out_percent), 32'h0360_0000, lengths);
        end
      end
    end

    // End of the table inside the last group, with the heavy way's entry past
    // the end, then the next table at once
    answer_memory(30);
    answer_heavy_runs(after, 16, 0);
    foreach (heavy_ways[h]) begin
      for (int word = 0; word < 4; word++) begin
        answer_heavy_runs(lengths, 16, heavy_ways[h]);
        lengths = lengths[0:15 * K + heavy_ways[h] - 1];
        answer_table($sformatf("heavy F3 way %0d entry past the end from word %0d", heavy_ways[h], word),
                     32'h0368_0000 + 32'(8 * word), lengths);
        answer_table($sformatf("heavy F3 way %0d from word %0d, next table", heavy_ways[h], word),
                     32'h036C_0000, after);
      end
    end
    answer_heavy_runs(lengths, 16, K - 1);
    lengths = lengths[0:15 * K + SPLIT - 1];
    answer_table($sformatf("heavy F3 way %0d entry past the end, reader B ends at its first way", K - 1),
                 32'h0368_0000, lengths);
    answer_table("heavy F3 reader B ends at its first way, next table", 32'h036C_0000, after);

    // Slot free at the opening and after tag lead stalls, with the heavy
    // way first on each reader and the sorter's output ready 25% of cycles
    foreach (heavy_ways[h]) begin
      int latencies [$] = '{20, 30, 37};
      foreach (latencies[l]) begin
        answer_memory(latencies[l]);
        answer_heavy_runs(lengths, 8, heavy_ways[h]);
        answer_table($sformatf("heavy F2 way %0d slot free at the opening at %0d", heavy_ways[h], latencies[l]),
                     32'h0364_0000, lengths);
      end
      answer_memory(30, 25);
      answer_heavy_runs(lengths, 24, heavy_ways[h]);
      answer_table($sformatf("heavy F2 way %0d after lead stalls at 30, output 25%%", heavy_ways[h]), 32'h0364_0000,
                   lengths);
    end

    // Sweep requests across a 4 KB page, the table starting 3 beats before
    // the page at each word of a beat, with heavy runs and runs of one
    answer_memory(30);
    for (int word = 0; word < 4; word++) begin
      answer_heavy_runs(lengths, 16, 0);
      answer_table($sformatf("heavy F10 sweep across a page from word %0d, heavy way 0", word),
                   32'h0367_0FA0 + 32'(8 * word), lengths);
      answer_runs(lengths, 32, 1);
      answer_table($sformatf("heavy F10 sweep across a page from word %0d, runs of one", word),
                   32'h0367_0FA0 + 32'(8 * word), lengths);
    end

    // Empty runs of the heavy way that arrive while the slot is full
    foreach (heavy_ways[h]) begin
      int latencies [$] = '{30, 37};
      foreach (latencies[l]) begin
        answer_memory(latencies[l]);
        answer_heavy_runs(lengths, 24, heavy_ways[h]);
        lengths[5 * K + heavy_ways[h]]  = 0;
        lengths[9 * K + heavy_ways[h]]  = 0;
        lengths[12 * K + heavy_ways[h]] = 0;
        lengths[13 * K + heavy_ways[h]] = 0;
        lengths[17 * K + heavy_ways[h]] = 0;
        lengths[18 * K + heavy_ways[h]] = 0;
        lengths[19 * K + heavy_ways[h]] = 0;
        answer_table($sformatf("heavy F4 way %0d empty runs at %0d", heavy_ways[h], latencies[l]), 32'h0370_0000,
                     lengths);
      end
    end

    // Lone empty runs of the heavy way, every 3, 5 or 7 groups, so that an
    // empty entry is read two ahead in steady state
    for (int h = 0; h < 2; h++) begin
      int latencies [$] = '{20, 30, 37};
      int heavy;
      heavy = (h == 0) ? 0 : K - 1;
      foreach (latencies[l]) begin
        for (int spacing = 3; spacing <= 7; spacing += 2) begin
          answer_memory(latencies[l]);
          answer_heavy_runs(lengths, 32, heavy);
          for (int g = 6; g < 32; g += spacing) begin
            lengths[g * K + heavy] = 0;
          end
          answer_table($sformatf("heavy F4 way %0d empty every %0d groups at %0d", heavy, spacing, latencies[l]),
                       32'h0374_0000, lengths);
        end
      end
    end

    // The slot's way passes two run-less groups, a fold of one and a fold
    // of 100
    foreach (heavy_ways[h]) begin
      int latencies [$] = '{30, 37};
      foreach (latencies[l]) begin
        answer_memory(latencies[l]);
        answer_heavy_runs(lengths, 139, heavy_ways[h]);
        answer_empty(lengths, 6, 7);
        answer_empty(lengths, 14, 16);
        answer_empty(lengths, 23, 122);
        answer_table($sformatf("heavy F5 way %0d across run-less groups at %0d", heavy_ways[h], latencies[l]),
                     32'h0378_0000, lengths);
      end
    end
    answer_done("heavy");
  endtask
