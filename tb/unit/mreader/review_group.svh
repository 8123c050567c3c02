// ============================================================================
// review_group.svh
// Directed tables for the second review of group steps
// ============================================================================

  // ---------------------------------------------------------------------------
  // Table check and its counters
  // ---------------------------------------------------------------------------
  bit     review_break;
  int     review_tables;
  int     review_misses;
  int     review_held_steps;
  longint review_end;
  int     review_records [2];
  int     review_falls [2];

  always @(posedge clk) begin
    if (!reset && srt_valid && srt_ready && srt_desc_end && review_end < 0) begin
      review_end = cycle;
    end
    if (!reset && running) begin
      review_records[0] += int'(u_reader_a.group_last);
      review_records[1] += int'(u_reader_b.group_last);
      review_falls[0]   += int'(u_reader_a.group_fall);
      review_falls[1]   += int'(u_reader_b.group_fall);
    end
  end

  // Cycles from a record's claim to the cycle its last way takes its run
  longint review_claim [2][2];
  longint review_held [2];
  longint review_held_least [2];
  int     review_freed [2];

  always @(posedge clk) begin
    if (!reset && running) begin
      if (u_reader_a.group_push && !u_reader_a.group_second) begin
        review_claim[0][u_reader_a.rec_wr] = cycle;
      end
      if (u_reader_b.group_push && !u_reader_b.group_second) begin
        review_claim[1][u_reader_b.rec_wr] = cycle;
      end
      if (u_reader_a.group_apply) begin
        review_held[0] += cycle - review_claim[0][u_reader_a.rec_rd];
        review_held_least[0] = (cycle - review_claim[0][u_reader_a.rec_rd] < review_held_least[0]) ?
                               cycle - review_claim[0][u_reader_a.rec_rd] : review_held_least[0];
        review_freed[0]++;
      end
      if (u_reader_b.group_apply) begin
        review_held[1] += cycle - review_claim[1][u_reader_b.rec_rd];
        review_held_least[1] = (cycle - review_claim[1][u_reader_b.rec_rd] < review_held_least[1]) ?
                               cycle - review_claim[1][u_reader_b.rec_rd] : review_held_least[1];
        review_freed[1]++;
      end
    end
  end

  task automatic review_rate(input string name, input int groups, input int length, input int gap);
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    review_held       = '{0, 0};
    review_held_least = '{1 << 30, 1 << 30};
    review_freed      = '{0, 0};
    merge_short(name, 32'h03A0_0000, 32'h03B0_0000, groups, length, gap, 0);
    for (int r = 0; r < 2; r++) begin
      $display("FIGURE merge_review_records %s reader %s: %0d records, held %0.1f cycles on average, %0d at the least",
               name, (r == 0) ? "A" : "B", review_freed[r],
               (review_freed[r] > 0) ? real'(review_held[r]) / real'(review_freed[r]) : 0.0,
               (review_freed[r] > 0) ? review_held_least[r] : 0);
    end
  endtask

  // A way may neither step nor send a skip token while its reader's group
  // steps or records hold it
  always @(posedge clk) begin
    if (!reset && running) begin
      if (u_reader_a.fire && u_reader_a.group_hold &&
          (u_reader_a.fire_op == 3'd2 || u_reader_a.fire_op == 3'd4)) begin
        review_held_steps++;
      end
      if (u_reader_b.fire && u_reader_b.group_hold &&
          (u_reader_b.fire_op == 3'd2 || u_reader_b.fire_op == 3'd4)) begin
        review_held_steps++;
      end
    end
  end

  // With +review_break one key of the expected merge is changed at the
  // start, so that every table must report a miss
  initial review_break = $test$plusargs("review_break");

  always @(posedge clk) begin
    if (review_break && desc_start && expect_q.size() > 0) begin
      int middle;
      middle = expect_q.size() / 2;
      expect_q[middle][32] = ~expect_q[middle][32];
    end
  end

  // Runs lie back to back from element 5, each after the extra words given
  // for it. Every element is checked by run_merge, and the table must end
  // within 1,000 cycles plus 8 an element and 4 a table entry.
  task automatic review_table(input string name, input logic [31:0] table_addr, input int lengths [$],
                              input int extra [$]);
    longint starts [$];
    longint lens [$];
    longint place;
    longint elements;
    longint limit;
    longint span;
    int     errors_before;
    int     held_before;
    if (select_case != "" && !name_has(name, select_case)) begin
      return;
    end
    void'($urandom(seed ^ name_seed(name)));
    place    = 5;
    elements = 0;
    for (int n = 0; n < lengths.size(); n++) begin
      place += longint'(extra[n]);
      fill_run(32'h0300_0000, place, longint'(lengths[n]), 1 << 30);
      mem_table[longint'(table_addr + 32'(n * 8))] = {32'(lengths[n]), 32'(place)};
      starts.push_back(place);
      lens.push_back(longint'(lengths[n]));
      place    += longint'(lengths[n]);
      elements += longint'(lengths[n]);
    end
    errors_before     = errors;
    held_before       = review_held_steps;
    limit             = 1000 + 8 * elements + 4 * longint'(lengths.size());
    review_end        = -1;
    review_records    = '{0, 0};
    review_falls      = '{0, 0};
    run_merge(name, KIND_MERGE, 0, 32'h0300_0000, lengths.size(), table_addr, 0, starts, lens);

    span = (review_end < 0) ? -1 : review_end - desc_begin;
    if (review_end < 0 || span > limit) begin
      $error("%s: table %s, limit %0d cycles", name,
             (review_end < 0) ? "never ended" : $sformatf("took %0d cycles", span), limit);
      errors++;
    end
    if (review_held_steps != held_before) begin
      $error("%s: %0d own steps or skip tokens while group steps held the ways", name,
             review_held_steps - held_before);
      errors++;
    end
    $display("FIGURE merge_review_group %s: %s, %0d of %0d elements out, %0d cycles of %0d, group steps A %0d B %0d, hand-overs at a record A %0d B %0d",
             name, (errors == errors_before) ? "pass" : "FAIL", got_q.size(), expect_q.size(), span, limit,
             review_records[0], review_records[1], review_falls[0], review_falls[1]);
    review_tables++;
    if (errors != errors_before) begin
      review_misses++;
    end
  endtask

  task automatic review_memory(input int latency, input int out_percent = 100, input int ready_percent = 100);
    ar_ready_pct = ready_percent;
    r_pct        = 100;
    out_pct      = out_percent;
    min_latency  = latency;
    max_latency  = latency;
    rate_latency = latency;
    rate_floor   = -1.0;
  endtask

  // Lengths of groups with one run length on every way, packed
  function automatic void review_runs(output int lengths [$], output int extra [$], input int groups,
                                      input int length);
    lengths.delete();
    extra.delete();
    for (int n = 0; n < groups * K; n++) begin
      lengths.push_back(length);
      extra.push_back(0);
    end
  endfunction

  function automatic void review_empty(ref int lengths [$], input int first, input int last);
    for (int g = first; g <= last; g++) begin
      for (int w = 0; w < K; w++) begin
        lengths[g * K + w] = 0;
      end
    end
  endfunction

  // The last way of the reader starting at way first starts 30 words further
  // out, so that the reader's record of the group is not near
  function automatic void review_far(ref int extra [$], input int group, input int first);
    extra[group * K + first + SPLIT - 1] = 30;
  endfunction

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  task automatic review_group_cases();
    int lengths [$];
    int extra [$];
    int latencies [$] = '{4, 10, 30, 37};
    int rate_latencies [$] = '{10, 20, 30, 37};
    int outputs [$] = '{100, 50};
    review_tables     = 0;
    review_misses     = 0;
    review_held_steps = 0;

    foreach (latencies[l]) begin
      int latency;
      latency = latencies[l];

      // F2: every way takes each record once. Ways commit their runs at
      // different times under a slow output, and the last way of each
      // reader holds runs of four.
      foreach (outputs[o]) begin
        review_memory(latency, outputs[o]);
        review_runs(lengths, extra, 48, 1);
        review_table($sformatf("F2 runs of one at %0d, output %0d%%", latency, outputs[o]), 32'h0380_0000,
                     lengths, extra);
        for (int n = 0; n < lengths.size(); n++) begin
          if (n % K == SPLIT - 1 || n % K == K - 1) begin
            lengths[n] = 4;
          end
        end
        review_table($sformatf("F2 last ways of four at %0d, output %0d%%", latency, outputs[o]),
                     32'h0380_0000, lengths, extra);
        for (int n = 0; n < lengths.size(); n++) begin
          lengths[n] = 1 + (n * 7 + n / K) % 4;
        end
        review_table($sformatf("F2 runs of one to four at %0d, output %0d%%", latency, outputs[o]),
                     32'h0380_0000, lengths, extra);
      end

      // F2 again with the read port ready part of the time, so that data
      // requests commit late and a way that took a record can be found
      // without a run again before another way takes it
      for (int ready = 30; ready <= 60; ready += 30) begin
        review_memory(latency, 100, ready);
        review_runs(lengths, extra, 96, 1);
        review_table($sformatf("F2 runs of one at %0d, ready %0d%%", latency, ready), 32'h0380_0000, lengths,
                     extra);
        for (int n = 0; n < lengths.size(); n++) begin
          lengths[n] = 1 + (n * 5 + n / K) % 4;
        end
        review_table($sformatf("F2 runs of one to four at %0d, ready %0d%%", latency, ready), 32'h0380_0000,
                     lengths, extra);
      end

      // F5: the previous table leaves ring position 0 with no run, or short,
      // and the next table's first group differs. The group pointer must
      // wait for the sweep at position 0.
      foreach (outputs[o]) begin
        int ready;
        ready = (outputs[o] == 100) ? 100 : 30;
        review_memory(latency, 100, ready);
        review_runs(lengths, extra, 18, 1);
        review_empty(lengths, 16, 16);
        review_table($sformatf("F5 run-less group at ring 0 at %0d, ready %0d%%", latency, ready),
                     32'h0388_0000, lengths, extra);
        review_runs(lengths, extra, 24, 1);
        review_table($sformatf("F5 after run-less ring 0, runs of one at %0d, ready %0d%%", latency, ready),
                     32'h038C_0000, lengths, extra);
        review_runs(lengths, extra, 17, 1);
        review_table($sformatf("F5 short group at ring 0 at %0d, ready %0d%%", latency, ready),
                     32'h0388_0000, lengths, extra);
        review_runs(lengths, extra, 24, 1);
        lengths[0] = 8;
        review_table($sformatf("F5 after short ring 0, long first group on A at %0d, ready %0d%%", latency,
                               ready), 32'h038C_0000, lengths, extra);
        review_runs(lengths, extra, 17, 1);
        review_table($sformatf("F5 short group at ring 0 again at %0d, ready %0d%%", latency, ready),
                     32'h0388_0000, lengths, extra);
        review_runs(lengths, extra, 24, 1);
        lengths[SPLIT] = 8;
        review_table($sformatf("F5 after short ring 0, long first group on B at %0d, ready %0d%%", latency,
                               ready), 32'h038C_0000, lengths, extra);
        review_runs(lengths, extra, 32, 1);
        for (int g = 1; g < 32; g += 2) begin
          review_empty(lengths, g, g);
        end
        review_table($sformatf("F5 run-less every other group at %0d, ready %0d%%", latency, ready),
                     32'h0388_0000, lengths, extra);
        review_runs(lengths, extra, 32, 1);
        review_table($sformatf("F5 after run-less odd positions, runs of one at %0d, ready %0d%%", latency,
                               ready), 32'h038C_0000, lengths, extra);
      end

      // F6: a record that is not near at the first group after a fold, or
      // one group later, so that the ways are placed with the record's
      // cursor and fold flag from before its step
      review_memory(latency);
      for (int reader = 0; reader < 3; reader++) begin
        string at;
        at = (reader == 0) ? "A" : (reader == 1) ? "B" : "A and B";
        for (int after = 0; after < 2; after++) begin
          review_runs(lengths, extra, 140, 1);
          review_empty(lengths, 6, 105);
          if (reader != 1) review_far(extra, 106 + after, 0);
          if (reader != 0) review_far(extra, 106 + after, SPLIT);
          review_table($sformatf("F6 fold 6 to 105, not near at %0d on %s at %0d", 106 + after, at, latency),
                       32'h0390_0000, lengths, extra);
        end
        review_runs(lengths, extra, 160, 1);
        review_empty(lengths, 6, 105);
        review_empty(lengths, 116, 140);
        if (reader != 1) review_far(extra, 106, 0);
        if (reader != 0) review_far(extra, 106, SPLIT);
        review_table($sformatf("F6 not near at 106 on %s, second fold 116 to 140 at %0d", at, latency),
                     32'h0390_0000, lengths, extra);
      end

      // F8 and F9: the record of group 20 is not near while the record of
      // group 21 is near and filled, and group 22 is not short, so both
      // hand-overs are armed. Run-less groups after 21 are passed by the
      // group pointer, and run-less groups 14 to 17 past the hand-over
      // would overwrite its ring position if the ways did not hold the
      // sweep from placement on.
      foreach (outputs[o]) begin
        review_memory(latency, outputs[o]);
        for (int reader = 0; reader < 3; reader++) begin
          string at;
          at = (reader == 0) ? "A" : (reader == 1) ? "B" : "A and B";
          review_runs(lengths, extra, 48, 1);
          if (reader != 1) review_far(extra, 20, 0);
          if (reader != 0) review_far(extra, 20, SPLIT);
          review_table($sformatf("F9 not near at 20 on %s at %0d, output %0d%%", at, latency, outputs[o]),
                       32'h0398_0000, lengths, extra);
          if (reader != 1) review_far(extra, 21, 0);
          if (reader != 0) review_far(extra, 21, SPLIT);
          review_table($sformatf("F9 not near at 20 and 21 on %s at %0d, output %0d%%", at, latency,
                                 outputs[o]), 32'h0398_0000, lengths, extra);
          review_runs(lengths, extra, 48, 1);
          if (reader != 1) review_far(extra, 20, 0);
          if (reader != 0) review_far(extra, 20, SPLIT);
          lengths[22 * K + ((reader == 1) ? SPLIT : 0)] = 8;
          review_table($sformatf("F8 not near at 20 on %s, long at 22 at %0d, output %0d%%", at, latency,
                                 outputs[o]), 32'h0398_0000, lengths, extra);
          lengths = lengths[0:22 * K + SPLIT + 2];
          extra   = extra[0:22 * K + SPLIT + 2];
          review_table($sformatf("F8 not near at 20 on %s, table ends in 22 at %0d, output %0d%%", at, latency,
                                 outputs[o]), 32'h0398_0000, lengths, extra);
          for (int distance = 14; distance <= 17; distance++) begin
            review_runs(lengths, extra, 48, 1);
            if (reader != 1) review_far(extra, 20, 0);
            if (reader != 0) review_far(extra, 20, SPLIT);
            review_empty(lengths, 22, 23);
            lengths[24 * K + ((reader == 1) ? SPLIT : 0)] = 8;
            review_empty(lengths, 20 + distance, 20 + distance);
            review_table($sformatf("F8 not near at 20 on %s, passes 22 and 23, run-less at +%0d at %0d, output %0d%%",
                                   at, distance, latency, outputs[o]), 32'h0398_0000, lengths, extra);
          end
        end
      end
    end

    // Steady-state rates of runs of one and two, on tables eight times as
    // long as those of the short set, so that the sweep's lead at the start
    // counts little
    foreach (rate_latencies[l]) begin
      review_memory(rate_latencies[l]);
      for (int length = 1; length <= 2; length++) begin
        review_rate($sformatf("C runs of %0d packed, 256 groups at %0d", length, rate_latencies[l]), 256, length,
                    0);
        review_rate($sformatf("C runs of %0d own beats, 256 groups at %0d", length, rate_latencies[l]), 256,
                    length, -1);
      end
    end

    $display("FIGURE merge_review_group: %0d tables, %0d missed", review_tables, review_misses);
    if (review_tables == 0) begin
      $error("review_group: no table was run");
      errors++;
    end
    rate_latency = -1;
    min_latency  = 2;
    max_latency  = 40;
    ar_ready_pct = 80;
    r_pct        = 85;
    out_pct      = 90;
  endtask
