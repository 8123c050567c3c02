// ============================================================================
// abacot_tests_merge.svh
// MERGE output rate tests of the top-level testbench
// ============================================================================

    // -------------------------------------------------------------------------
    // MERGE output rate
    // -------------------------------------------------------------------------
    // The specification's throughput target (section 12) is one element per
    // core cycle out of the sorter at any k, for read latencies up to the 30
    // cycles that the MERGE refill is sized for (section 5.9). The bar lies 1%
    // below it, so a table of 2,048 elements may lose at most 20 cycles.
    // Beyond 30 cycles a skewed table runs out of beats and credits, and the
    // bar is the lowest rate that section 13.6 gives at 37 cycles.
    localparam real MERGE_RATE_BAR         = 0.99;
    localparam int  MERGE_RATE_LATENCY_MAX = 30;
    localparam real MERGE_RATE_BAR_BEYOND  = 0.98;
    // Runs of one, each on a 32-byte beat of its own, cost the read port a
    // beat and a quarter beat of entry each, so the port carries at most 0.8
    // elements a cycle of them at any latency (specification, section 13.3).
    // The bar is that bound less 1%.
    localparam real OWN_BEAT_RUNS_BAR      = 0.792;
    localparam int  MERGE_RATE_ELEMENTS    = 2048;
    localparam int  MERGE_RATE_STALL       = 20000;
    localparam int  HEAVY_WAY_GROUPS       = 16;
    localparam int  HEAVY_ONES_GROUPS      = 64;
    // Draws of the heavy runs of 48 with repeated keys, and the seed that
    // draw 0 restarts the sequence stream from
    localparam int unsigned HEAVY_REPEAT_SEED  = 32'h4800_0000;
    // Each draw lays its table from an address of its own, so that its
    // layout, page crossings included, is the same in every run
    localparam logic [31:0] HEAVY_REPEAT_BASE  = 32'h2000_0000;
    localparam logic [31:0] HEAVY_REPEAT_SPAN  = 32'h0002_0000;
    localparam int  HEAVY_REPEAT_COUNT     = 10;
    localparam int  HEAVY_REPEAT_DRAWS[HEAVY_REPEAT_COUNT] = '{1248, 1249, 2396, 2397, 5996, 5997, 6514, 6515,
                                                               6849, 6850};

    real least_out_rate;

    function real merge_rate_bar(int latency);
      return (latency <= MERGE_RATE_LATENCY_MAX) ? MERGE_RATE_BAR : MERGE_RATE_BAR_BEYOND;
    endfunction

    // First way of reader B
    function int reader_split();
      return 2 * ((ways + 3) / 4);
    endfunction

    // One way carries a long run in every group, every other way a run of
    // one element. The heavy run is sized so that the heavy way holds at
    // least 90% of the elements.
    function void skewed_table(int heavy_way, logic [1:0] semiring, ref element_t runs[$][$]);
      element_t run[$];
      int       heavy_length;
      int       groups;
      heavy_length = (10 * (ways - 1) > 160) ? 10 * (ways - 1) : 160;
      groups       = (MERGE_RATE_ELEMENTS + heavy_length + ways - 2) / (heavy_length + ways - 1);
      runs.delete();
      for (int n = 0; n < groups * ways; n++) begin
        if (n % ways == heavy_way) begin
          random_run(heavy_length, 64, 256, 1'b1, semiring, run);
        end else begin
          random_run(1, 64, 256, 1'b1, semiring, run);
        end
        runs.push_back(run);
      end
    endfunction

    // As skewed_table, with heavy runs shorter than a window. The reader then
    // takes the heavy way's next run ahead only while more than 32 elements
    // of the current run are still to be requested.
    function void short_skewed_table(int heavy_way, int heavy_length, logic [1:0] semiring,
                                     ref element_t runs[$][$], input int elements = MERGE_RATE_ELEMENTS);
      element_t run[$];
      int       groups;
      groups = (elements + heavy_length + ways - 2) / (heavy_length + ways - 1);
      runs.delete();
      for (int n = 0; n < groups * ways; n++) begin
        if (n % ways == heavy_way) begin
          random_run(heavy_length, 64, 256, 1'b1, semiring, run);
        end else begin
          random_run(1, 64, 256, 1'b1, semiring, run);
        end
        runs.push_back(run);
      end
    endfunction

    // One heavy way with a run in every group, the other ways empty or
    // holding one element each
    function void heavy_way_table(int heavy_way, int heavy_length, int light_length, int groups,
                                  ref element_t runs[$][$]);
      element_t run[$];
      runs.delete();
      for (int n = 0; n < groups * ways; n++) begin
        random_run((n % ways == heavy_way) ? heavy_length : light_length, 64, 256, 1'b1, SEMIRING_OR_AND, run);
        runs.push_back(run);
      end
    endfunction

    // Groups empty on every way, at the start or after half the groups
    function void stretch_table(int count, bit middle, logic [1:0] semiring, ref element_t runs[$][$],
                                input int elements = MERGE_RATE_ELEMENTS);
      element_t run[$];
      element_t filled[$][$];
      int       total;
      int       first;
      total = 0;
      filled.delete();
      while ((total < elements) || (filled.size() % ways != 0)) begin
        random_run(14 + random_word() % 5, 16, 64, 1'b1, semiring, run);
        filled.push_back(run);
        total += run.size();
      end
      first = middle ? ways * (filled.size() / ways / 2) : 0;
      runs.delete();
      foreach (filled[n]) begin
        if (n == first) begin
          run.delete();
          for (int e = 0; e < count * ways; e++) begin
            runs.push_back(run);
          end
        end
        runs.push_back(filled[n]);
      end
    endfunction

    // Runs laid back to back, each after a gap of 1 to 6 unused words with
    // a chance of one in three, or each on a 32-byte beat of its own
    function descriptor merge_table_gapped(logic [1:0] semiring, element_t runs[$][$], bit own_beats);
      descriptor   d;
      element_t    flat[$];
      logic [63:0] table_entries[$];
      int          total;
      if (own_beats) begin
        return merge_table_laid(semiring, runs, 1'b1);
      end
      d     = make_descriptor(KIND_MERGE, semiring, FORMAT_COO);
      total = 0;
      foreach (runs[r]) begin
        if (random_word() % 3 == 0) begin
          int gap;
          gap = 1 + random_word() % 6;
          for (int g = 0; g < gap; g++) begin
            flat.push_back(random_element());
          end
        end
        table_entries.push_back({32'(runs[r].size()), 32'(flat.size())});
        for (int e = 0; e < runs[r].size(); e++) begin
          flat.push_back(runs[r][e]);
        end
        total += runs[r].size();
      end
      d.a_addr  = place(flat);
      d.b_addr  = place_words(table_entries);
      d.a_count = runs.size();
      set_outputs(d, total + 1);
      return d;
    endfunction

    // Sorter output counters
    task read_output_counts(output logic [31:0] elements, output logic [31:0] cycles);
      cfg_read(REG_COUNTERS + 4 * C_SORTER_OUT, elements);
      cfg_read(REG_COUNTERS + 4 * C_OUT_CYCLES, cycles);
    endtask

    // One MERGE over runs, checked like every other descriptor. A table that
    // does not finish within MERGE_RATE_STALL core cycles is ended by a core
    // reset and counts as a miss with a rate of 0.
    task merge_rate_case(string name, element_t runs[$][$], logic [1:0] semiring, output real measured,
                         output bit stalled);
      issued_descriptor record;
      logic [31:0]      elements_before;
      logic [31:0]      cycles_before;

      read_output_counts(elements_before, cycles_before);
      issue(merge_table(semiring, FORMAT_COO, runs), record);
      merge_rate_finish(name, record, elements_before, cycles_before, measured, stalled);
    endtask

    // As merge_rate_case, with the runs laid by merge_table_laid
    task merge_rate_laid_case(string name, element_t runs[$][$], logic [1:0] semiring, bit own_beats,
                              output real measured, output bit stalled);
      issued_descriptor record;
      logic [31:0]      elements_before;
      logic [31:0]      cycles_before;

      read_output_counts(elements_before, cycles_before);
      issue(merge_table_laid(semiring, runs, own_beats), record);
      merge_rate_finish(name, record, elements_before, cycles_before, measured, stalled);
    endtask

    task merge_rate_finish(string name, issued_descriptor record, logic [31:0] elements_before,
                           logic [31:0] cycles_before, output real measured, output bit stalled);
      logic [31:0]     elements_after;
      logic [31:0]     cycles_after;
      logic [31:0]     done;
      longint unsigned start;

      start = vif.core_cycle;
      do begin
        wait_core_cycles(30);
        cfg_read(REG_COUNTERS + 4 * C_DESC_DONE, done);
      end while ((done != expected_count[C_DESC_DONE]) && (vif.core_cycle - start < MERGE_RATE_STALL));
      stalled  = (done != expected_count[C_DESC_DONE]);
      measured = 0.0;
      if (stalled) begin
        $display("abacot_tb: %0t %s: not finished after %0d core cycles", $realtime, name, MERGE_RATE_STALL);
        reset_after_stall(record, name);
        return;
      end

      finish_step(name);
      read_output_counts(elements_after, cycles_after);
      if (elements_after - elements_before != record.r.sorter_elements) begin
        bench_fail($sformatf("%s: CNT_SORTER_OUT grew by %0d, the model has %0d elements", name,
                             elements_after - elements_before, record.r.sorter_elements));
      end
      measured = rate(elements_after - elements_before, cycles_after - cycles_before);
      $display("abacot_tb: %s: %0d elements out in %0d cycles", name, elements_after - elements_before,
               cycles_after - cycles_before);
    endtask

    // As merge_rate_case, with the runs laid by merge_table_gapped
    task issue_gapped_case(string name, element_t runs[$][$], bit own_beats, output real measured,
                           output bit stalled);
      issued_descriptor record;
      logic [31:0]      elements_before;
      logic [31:0]      cycles_before;

      read_output_counts(elements_before, cycles_before);
      issue(merge_table_gapped(SEMIRING_PLUS_TIMES, runs, own_beats), record);
      merge_rate_finish(name, record, elements_before, cycles_before, measured, stalled);
    endtask

    // Fixed read latency, earlier settings kept
    memory_settings saved_memory;

    function void hold_read_latency(int latency);
      saved_memory = env.mem;
      env.mem      = new();
      env.mem.steady(latency);
    endfunction

    function void restore_memory();
      env.mem = saved_memory;
    endfunction

    function void note_miss(string name, real measured, ref int missed, ref string misses);
      if (missed > 0) begin
        misses = {misses, "; "};
      end
      misses = {misses, $sformatf("%s rate=%0.4f", name, measured)};
      missed++;
    endfunction

    task test_merge_rate();
      element_t runs[$][$];
      int       latencies[4] = '{10, 20, 30, 37};
      int       stretches[3] = '{3, 4, 8};
      int       short_lengths[2] = '{48, 63};
      int       heavy[$];
      string    position[$];
      string    misses;
      int       cases;
      int       missed;
      real      measured;
      bit       stalled;
      string    name;
      string    readers[2]     = '{"A", "B"};
      string    places[2]      = '{"start", "middle"};
      string    stall_marks[2] = '{"", " stalled"};
      int       split;
      int       heavy_ways[2];
      int       heavy_way_lengths[4] = '{12, 24, 40, 150};

      setup_tile(8'h00, 6'd4, 1'b0, 0);
      clear_counters();
      split      = reader_split();
      heavy_ways = '{split / 2, ways - 1};

      // First, middle and last way of each reader
      heavy    = '{0, split / 2, split - 1, split, split + (ways - split) / 2, ways - 1};
      position = '{"first", "middle", "last", "first", "middle", "last"};

      cases  = 0;
      missed = 0;
      misses = "";
      foreach (latencies[l]) begin
        hold_read_latency(latencies[l]);

        // One way carrying most elements
        foreach (heavy[h]) begin
          int         heavy_elements;
          int         total;
          logic [1:0] semiring;
          semiring = (h % 2 == 0) ? SEMIRING_PLUS_TIMES : SEMIRING_MIN_PLUS;
          skewed_table(heavy[h], semiring, runs);
          heavy_elements = 0;
          total          = 0;
          foreach (runs[r]) begin
            total += runs[r].size();
            if (r % ways == heavy[h]) begin
              heavy_elements += runs[r].size();
            end
          end
          if ((total < MERGE_RATE_ELEMENTS) || (10 * heavy_elements < 9 * total)) begin
            bench_fail($sformatf("skewed table of way %0d has %0d of %0d elements on that way", heavy[h],
                                 heavy_elements, total));
          end
          name = $sformatf("skew lat=%0d heavy=way%0d reader=%s", latencies[l], heavy[h], readers[heavy[h] >= split]);
          merge_rate_case(name, runs, semiring, measured, stalled);
          $display("MERGE_RATE %s position=%s share=%0.3f rate=%0.4f%s", name, position[h],
                   real'(heavy_elements) / real'(total), measured, stall_marks[stalled]);
          cases++;
          if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
            note_miss(name, measured, missed, misses);
          end
        end

        // Heavy runs of 48 and 63 elements. At 10 cycles the window covers
        // the entry round trip several times over, so only 20 and 30 run.
        if ((latencies[l] >= 20) && (latencies[l] <= MERGE_RATE_LATENCY_MAX)) begin
          foreach (heavy[h]) begin
            foreach (short_lengths[k]) begin
              short_skewed_table(heavy[h], short_lengths[k], SEMIRING_PLUS_TIMES, runs);
              name = $sformatf("short skew lat=%0d heavy=way%0d length=%0d", latencies[l], heavy[h],
                               short_lengths[k]);
              merge_rate_case(name, runs, SEMIRING_PLUS_TIMES, measured, stalled);
              $display("MERGE_RATE %s position=%s rate=%0.4f%s", name, position[h], measured,
                       stall_marks[stalled]);
              cases++;
              if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
                note_miss(name, measured, missed, misses);
              end
            end
          end
        end

        // Groups empty on every way
        foreach (stretches[s]) begin
          for (int middle = 0; middle < 2; middle++) begin
            stretch_table(stretches[s], middle[0], SEMIRING_PLUS_TIMES, runs);
            name = $sformatf("empty lat=%0d groups=%0d at=%s", latencies[l], stretches[s], places[middle]);
            merge_rate_case(name, runs, SEMIRING_PLUS_TIMES, measured, stalled);
            $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
            cases++;
            if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
              note_miss(name, measured, missed, misses);
            end
          end
        end

        restore_memory();
      end

      // One heavy way and empty light ways, 16 groups laid as the tile
      // writes them, runs of 150 at 30 and 37 cycles only. They run after
      // the other tables, which then keep their own draws.
      foreach (latencies[l]) begin
        hold_read_latency(latencies[l]);
        foreach (heavy_ways[h]) begin
          foreach (heavy_way_lengths[k]) begin
            if ((heavy_way_lengths[k] == 150) && (latencies[l] < MERGE_RATE_LATENCY_MAX)) begin
              continue;
            end
            heavy_way_table(heavy_ways[h], heavy_way_lengths[k], 0, HEAVY_WAY_GROUPS, runs);
            name = $sformatf("heavy way lat=%0d heavy=way%0d reader=%s length=%0d light=0", latencies[l],
                             heavy_ways[h], readers[heavy_ways[h] >= split], heavy_way_lengths[k]);
            merge_rate_laid_case(name, runs, SEMIRING_OR_AND, 1'b0, measured, stalled);
            $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
            cases++;
            if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
              note_miss(name, measured, missed, misses);
            end
          end
        end
        // Heavy runs of 24 on the first way of reader B, one element on
        // every other way
        if (latencies[l] == 20) begin
          heavy_way_table(split, 24, 1, HEAVY_ONES_GROUPS, runs);
          name = $sformatf("heavy way lat=%0d heavy=way%0d reader=B length=24 light=1", latencies[l], split);
          merge_rate_laid_case(name, runs, SEMIRING_OR_AND, 1'b0, measured, stalled);
          $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
          cases++;
          if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
            note_miss(name, measured, missed, misses);
          end
        end
        restore_memory();
      end

      // Heavy runs of 48 with repeated keys and one element on every other
      // way, at 30 cycles, laid with gaps or on beats of their own. Each
      // table starts after a core reset, from its own addresses and with
      // the sequence and memory streams restarted from its own draw number,
      // so that a draw gives the same table and rate in every run and seed.
      // They run last, because the restarts move the streams. The default
      // draws are those of the list below; +heavy_draws=FIRST:LAST runs
      // that range instead.
      begin
        int draws[$];
        int first_draw;
        int last_draw;
        string draw_range;
        foreach (HEAVY_REPEAT_DRAWS[n]) begin
          draws.push_back(HEAVY_REPEAT_DRAWS[n]);
        end
        if ($value$plusargs("heavy_draws=%s", draw_range) &&
            ($sscanf(draw_range, "%d:%d", first_draw, last_draw) == 2)) begin
          draws.delete();
          for (int n = first_draw; n <= last_draw; n++) begin
            draws.push_back(n);
          end
        end
        hold_read_latency(MERGE_RATE_LATENCY_MAX);
        foreach (draws[d]) begin
          int          heavy_way;
          bit          own_beats;
          logic [31:0] saved_free;
          heavy_way = heavy[draws[d] % heavy.size()];
          own_beats = (draws[d] / heavy.size()) % 2;
          name = $sformatf("heavy repeat lat=%0d heavy=way%0d reader=%s length=48 layout=%s draw=%0d",
                           MERGE_RATE_LATENCY_MAX, heavy_way, readers[heavy_way >= split],
                           own_beats ? "beats" : "gaps", draws[d]);
          core_reset_enter(1'b1);
          core_reset_leave(name);
          sequence_draws.restart(HEAVY_REPEAT_SEED + draws[d]);
          restart_streams(STREAM_MEMORY, HEAVY_REPEAT_SEED + draws[d]);
          saved_free = next_free;
          next_free  = HEAVY_REPEAT_BASE + HEAVY_REPEAT_SPAN * draws[d];
          short_skewed_table(heavy_way, 48, SEMIRING_PLUS_TIMES, runs);
          issue_gapped_case(name, runs, own_beats, measured, stalled);
          next_free = saved_free;
          $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
          cases++;
          if (stalled || (measured < MERGE_RATE_BAR)) begin
            note_miss(name, measured, missed, misses);
          end
        end
        restore_memory();
      end

      // Misses are reported after the last table, so that every case runs
      if (missed > 0) begin
        bench_fail($sformatf("%0d of %0d MERGE tables below %0.2f elements a cycle (%0.2f beyond %0d cycles): %s",
                             missed, cases, MERGE_RATE_BAR, MERGE_RATE_BAR_BEYOND, MERGE_RATE_LATENCY_MAX,
                             misses));
      end
    endtask

    // -------------------------------------------------------------------------
    // MERGE tables of the known limits
    // -------------------------------------------------------------------------
    // Each table stays near 1,000 elements, or at the group count of the
    // known limit's own table, to keep the run short.
    localparam int MERGE_TABLE_ELEMENTS = 1000;
    localparam int ONE_WAY_GROUPS       = 7;
    localparam int ONE_WAY_LENGTH       = 150;
    localparam int ROTATING_GROUPS      = 48;
    localparam int ROTATING_LENGTH      = 24;
    localparam int SHORT_RUN_GROUPS     = 32;

    // Every element on one way, every other way empty
    function void one_way_table(int way, logic [1:0] semiring, ref element_t runs[$][$]);
      element_t run[$];
      runs.delete();
      for (int n = 0; n < ONE_WAY_GROUPS * ways; n++) begin
        if (n % ways == way) begin
          random_run(ONE_WAY_LENGTH, 64, 256, 1'b1, semiring, run);
        end else begin
          run.delete();
        end
        runs.push_back(run);
      end
    endfunction

    // One run a group, group g on way g mod ways
    function void rotating_table(logic [1:0] semiring, ref element_t runs[$][$]);
      element_t run[$];
      runs.delete();
      for (int n = 0; n < ROTATING_GROUPS * ways; n++) begin
        if (n % ways == (n / ways) % ways) begin
          random_run(ROTATING_LENGTH, 64, 256, 1'b1, semiring, run);
        end else begin
          run.delete();
        end
        runs.push_back(run);
      end
    endfunction

    // Runs of one length on every way
    function void short_run_table(int length, logic [1:0] semiring, ref element_t runs[$][$]);
      element_t run[$];
      runs.delete();
      for (int n = 0; n < SHORT_RUN_GROUPS * ways; n++) begin
        random_run(length, 64, 256, 1'b1, semiring, run);
        runs.push_back(run);
      end
    endfunction

    // Runs laid as the tile writes a result and its run table, each from the
    // end of the one before and the first at element 0, or each from a
    // 32-byte beat of its own with unused elements between
    function descriptor merge_table_laid(logic [1:0] semiring, element_t runs[$][$], bit own_beats);
      descriptor   d;
      element_t    flat[$];
      logic [63:0] table_entries[$];
      int          total;
      d     = make_descriptor(KIND_MERGE, semiring, FORMAT_COO);
      total = 0;
      foreach (runs[r]) begin
        total += runs[r].size();
      end
      d.a_addr = allocate(8 * (total + 3 * runs.size()), !own_beats);
      foreach (runs[r]) begin
        while (own_beats && (((d.a_addr + 32'(8 * flat.size())) & 32'd31) != 0)) begin
          int unsigned filler_row;
          int unsigned filler_col;
          int unsigned filler_value;
          filler_row   = random_word();
          filler_col   = random_word();
          filler_value = random_word();
          flat.push_back(make_element(filler_row, filler_col, filler_value));
        end
        table_entries.push_back({32'(runs[r].size()), 32'(flat.size())});
        for (int e = 0; e < runs[r].size(); e++) begin
          flat.push_back(runs[r][e]);
        end
      end
      foreach (flat[n]) begin
        env.preset64(env.full_address(d.a_addr + 32'(8 * n)), flat[n]);
      end
      d.b_addr  = place_words(table_entries);
      d.a_count = runs.size();
      set_outputs(d, total + 1);
      return d;
    endfunction

    function void judge_table(string name, int latency, real measured, bit stalled, ref int cases,
                              ref int missed, ref string misses, input real bar = -1.0);
      string stall_marks[2] = '{"", " stalled"};
      $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
      cases++;
      if (bar < 0.0) begin
        bar = merge_rate_bar(latency);
      end
      if (stalled || (measured < bar)) begin
        note_miss(name, measured, missed, misses);
      end
    endfunction

    task test_merge_tables();
      element_t runs[$][$];
      int       latencies[4]     = '{10, 20, 30, 37};
      int       heavy_lengths[6] = '{24, 28, 32, 33, 36, 39};
      int       stretches[2]     = '{64, 100};
      string    readers[2]       = '{"A", "B"};
      string    places[2]        = '{"start", "middle"};
      string    layouts[2]       = '{"packed", "beats"};
      int       heavy[2];
      string    misses;
      int       cases;
      int       missed;
      real      measured;
      bit       stalled;
      string    name;
      int       split;

      setup_tile(8'h00, 6'd4, 1'b0, 0);
      clear_counters();
      split = reader_split();
      heavy = '{0, ways - 1};

      cases  = 0;
      missed = 0;
      misses = "";
      foreach (latencies[l]) begin
        hold_read_latency(latencies[l]);

        // Heavy runs of 24 to 39 elements, up to 30 cycles
        if (latencies[l] <= MERGE_RATE_LATENCY_MAX) begin
          foreach (heavy[h]) begin
            foreach (heavy_lengths[k]) begin
              short_skewed_table(heavy[h], heavy_lengths[k], SEMIRING_PLUS_TIMES, runs, MERGE_TABLE_ELEMENTS);
              name = $sformatf("heavy run lat=%0d heavy=way%0d reader=%s length=%0d", latencies[l], heavy[h],
                               readers[heavy[h] >= split], heavy_lengths[k]);
              merge_rate_case(name, runs, SEMIRING_PLUS_TIMES, measured, stalled);
              judge_table(name, latencies[l], measured, stalled, cases, missed, misses);
            end
          end
        end

        // Long stretches of empty groups
        foreach (stretches[s]) begin
          for (int middle = 0; middle < 2; middle++) begin
            stretch_table(stretches[s], middle[0], SEMIRING_PLUS_TIMES, runs, MERGE_TABLE_ELEMENTS);
            name = $sformatf("long empty lat=%0d groups=%0d at=%s", latencies[l], stretches[s], places[middle]);
            merge_rate_case(name, runs, SEMIRING_PLUS_TIMES, measured, stalled);
            judge_table(name, latencies[l], measured, stalled, cases, missed, misses);
          end
        end

        // Skip cells
        foreach (heavy[h]) begin
          one_way_table(heavy[h], SEMIRING_MIN_PLUS, runs);
          name = $sformatf("one way lat=%0d way=%0d reader=%s", latencies[l], heavy[h], readers[heavy[h] >= split]);
          merge_rate_case(name, runs, SEMIRING_MIN_PLUS, measured, stalled);
          judge_table(name, latencies[l], measured, stalled, cases, missed, misses);
        end
        rotating_table(SEMIRING_PLUS_TIMES, runs);
        name = $sformatf("rotating lat=%0d length=%0d", latencies[l], ROTATING_LENGTH);
        merge_rate_case(name, runs, SEMIRING_PLUS_TIMES, measured, stalled);
        judge_table(name, latencies[l], measured, stalled, cases, missed, misses);

        // Short runs on every way
        for (int length = 1; length <= 4; length++) begin
          for (int own_beats = 0; own_beats < 2; own_beats++) begin
            short_run_table(length, SEMIRING_PLUS_TIMES, runs);
            name = $sformatf("short runs lat=%0d length=%0d layout=%s", latencies[l], length, layouts[own_beats]);
            merge_rate_laid_case(name, runs, SEMIRING_PLUS_TIMES, own_beats[0], measured, stalled);
            judge_table(name, latencies[l], measured, stalled, cases, missed, misses,
                        (length == 1 && own_beats == 1) ? OWN_BEAT_RUNS_BAR : -1.0);
          end
        end

        restore_memory();
      end

      // Misses are reported after the last table, so that every case runs
      if (missed > 0) begin
        bench_fail({$sformatf("%0d of %0d MERGE tables of the known limits below %0.2f elements a cycle", missed,
                              cases, MERGE_RATE_BAR),
                    $sformatf(" (%0.2f beyond %0d cycles, %0.3f for runs of one on own beats): %s",
                              MERGE_RATE_BAR_BEYOND, MERGE_RATE_LATENCY_MAX, OWN_BEAT_RUNS_BAR, misses)});
      end
    endtask

    // -------------------------------------------------------------------------
    // Skewed MERGE of the workload run
    // -------------------------------------------------------------------------
    // Runs at the workload's own memory settings after its MULTIPLY and
    // MERGE, then a table of runs of one laid as the tile writes one and a
    // table with 64 groups empty on every way in its middle. Sets
    // least_out_rate to the lowest output rate of the five.
    task workload_skewed_merge(real earlier[2]);
      element_t runs[$][$];
      real      measured [3];
      bit       stalled;

      skewed_table(0, SEMIRING_PLUS_TIMES, runs);
      merge_rate_case("workload skewed MERGE", runs, SEMIRING_PLUS_TIMES, measured[0], stalled);
      if (stalled) begin
        bench_fail("workload skewed MERGE stalled");
      end
      short_run_table(1, SEMIRING_PLUS_TIMES, runs);
      merge_rate_laid_case("workload runs of one", runs, SEMIRING_PLUS_TIMES, 1'b0, measured[1], stalled);
      if (stalled) begin
        bench_fail("workload runs of one stalled");
      end
      stretch_table(64, 1'b1, SEMIRING_PLUS_TIMES, runs, MERGE_TABLE_ELEMENTS);
      merge_rate_case("workload empty groups", runs, SEMIRING_PLUS_TIMES, measured[2], stalled);
      if (stalled) begin
        bench_fail("workload empty groups stalled");
      end
      $display("abacot_tb: sorter output MULTIPLY %0.4f", earlier[0]);
      $display("abacot_tb: sorter output MERGE %0.4f", earlier[1]);
      $display("abacot_tb: sorter output skewed MERGE %0.4f", measured[0]);
      $display("abacot_tb: sorter output runs of one %0.4f", measured[1]);
      $display("abacot_tb: sorter output empty groups %0.4f", measured[2]);
      least_out_rate = earlier[0];
      if (earlier[1] < least_out_rate) begin
        least_out_rate = earlier[1];
      end
      foreach (measured[n]) begin
        if (measured[n] < least_out_rate) begin
          least_out_rate = measured[n];
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // One way alone
    // -------------------------------------------------------------------------
    // The tables of the specification's one-way case: one way of each reader
    // carries a run of 12, 24, 40 or 150 elements in every one of 16 groups,
    // every other way is empty, and the runs lie back to back. Runs of 150
    // run at 30 and 37 cycles only.
    task test_one_way();
      element_t runs[$][$];
      int       latencies[4] = '{10, 20, 30, 37};
      int       lengths[4]   = '{12, 24, 40, 150};
      string    readers[2]   = '{"A", "B"};
      string    stall_marks[2] = '{"", " stalled"};
      int       heavy_ways[2];
      int       split;
      string    misses;
      int       cases;
      int       missed;
      real      measured;
      bit       stalled;
      string    name;

      setup_tile(8'h00, 6'd4, 1'b0, 0);
      clear_counters();
      split      = reader_split();
      heavy_ways = '{split / 2, ways - 1};
      cases      = 0;
      missed     = 0;
      misses     = "";
      foreach (latencies[l]) begin
        hold_read_latency(latencies[l]);
        foreach (heavy_ways[h]) begin
          foreach (lengths[k]) begin
            if ((lengths[k] == 150) && (latencies[l] < MERGE_RATE_LATENCY_MAX)) begin
              continue;
            end
            heavy_way_table(heavy_ways[h], lengths[k], 0, HEAVY_WAY_GROUPS, runs);
            name = $sformatf("one way lat=%0d way=%0d reader=%s length=%0d", latencies[l], heavy_ways[h],
                             readers[heavy_ways[h] >= split], lengths[k]);
            merge_rate_laid_case(name, runs, SEMIRING_OR_AND, 1'b0, measured, stalled);
            $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
            cases++;
            if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
              note_miss(name, measured, missed, misses);
            end
          end
        end
        restore_memory();
      end
      if (missed > 0) begin
        bench_fail($sformatf("%0d of %0d one-way MERGE tables below %0.2f elements a cycle (%0.2f beyond %0d cycles): %s",
                             missed, cases, MERGE_RATE_BAR, MERGE_RATE_BAR_BEYOND, MERGE_RATE_LATENCY_MAX,
                             misses));
      end
    endtask

    // -------------------------------------------------------------------------
    // Group ends behind a way's last element
    // -------------------------------------------------------------------------
    // Two or-and tables in which a group's only element ends its way's run
    // while the memory is still to answer for other ways. Every run lies on
    // a 32-byte beat of its own, and every draw takes fresh 22-bit keys,
    // unique within each run. The run table and LAST_RUNS must match the
    // model's, one entry for every non-empty group.
    localparam int GROUP_END_DRAWS = 8;

    function void unique_run(int count, ref element_t elements[$]);
      bit              used [longint unsigned];
      longint unsigned keys[$];
      elements.delete();
      while (keys.size() < count) begin
        int row;
        int col;
        row = random_word() % 64;
        col = random_word() % 65536;
        if (!used.exists({row[15:0], col[15:0]})) begin
          used[{row[15:0], col[15:0]}] = 1'b1;
          keys.push_back({row[15:0], col[15:0]});
        end
      end
      keys.sort();
      foreach (keys[n]) begin
        elements.push_back(make_element(keys[n][31:16], keys[n][15:0], random_value(SEMIRING_OR_AND)));
      end
    endfunction

    // One group, lengths of ways 0 to 11, any further way empty
    function void lengths_group(int lengths[12], ref element_t runs[$][$]);
      element_t run[$];
      for (int w = 0; w < ways; w++) begin
        unique_run((w < 12) ? lengths[w] : 0, run);
        runs.push_back(run);
      end
    endfunction

    function void ends_table(int which, ref element_t runs[$][$]);
      int none[12] = '{default: 0};
      int shape[12];
      runs.delete();
      if (which == 0) begin
        shape = none; shape[6] = 1;                      lengths_group(shape, runs);
        shape = none; shape[5] = 191;                    lengths_group(shape, runs);
        lengths_group('{187, 118, 187, 139, 186, 105, 141, 107, 169, 107, 150, 139}, runs);
        lengths_group('{0, 0, 9, 0, 0, 23, 0, 8, 0, 6, 0, 33}, runs);
        lengths_group(none, runs);
        shape = none; shape[3] = 191; shape[10] = 191;   lengths_group(shape, runs);
        shape = none; shape[9] = 191; shape[10] = 191;   lengths_group(shape, runs);
        shape = none; shape[5] = 1;                      lengths_group(shape, runs);
        lengths_group(none, runs);
        shape = none; shape[7] = 191; shape[11] = 191;   lengths_group(shape, runs);
        shape = none; shape[5] = 1;                      lengths_group(shape, runs);
      end else begin
        shape = none; shape[0] = 191; shape[7] = 191;    lengths_group(shape, runs);
        lengths_group(none, runs);
        lengths_group('{0, 0, 18, 0, 0, 24, 24, 0, 4, 11, 0, 25}, runs);
        shape = none; shape[1] = 1;                      lengths_group(shape, runs);
        lengths_group(none, runs);
        shape = none; shape[2] = 40; shape[7] = 15; shape[10] = 14;
        lengths_group(shape, runs);
        shape = none; shape[3] = 1;                      lengths_group(shape, runs);
        shape = none; shape[3] = 191; shape[11] = 191;   lengths_group(shape, runs);
        lengths_group(none, runs);
        for (int w = 0; w < 12; w++) begin
          shape[w] = 116 + random_word() % 83;
        end
        lengths_group(shape, runs);
        lengths_group(none, runs);
        lengths_group('{0, 0, 10, 5, 3, 0, 36, 22, 3, 0, 0, 34}, runs);
        shape = none; shape[7] = 1;                      lengths_group(shape, runs);
      end
    endfunction

    task test_group_ends();
      int               latencies[2] = '{25, 10};
      element_t         runs[$][$];
      issued_descriptor record;
      string            name;

      if (ways < 12) begin
        bench_fail($sformatf("group_ends: its tables need 12 ways, the tile has %0d", ways));
        return;
      end
      setup_tile(8'h00, 6'd5, 1'b0, 0);
      foreach (latencies[t]) begin
        hold_read_latency(latencies[t]);
        for (int draw = 0; draw < GROUP_END_DRAWS; draw++) begin
          ends_table(t, runs);
          name = $sformatf("group ends table %0d at %0d cycles, draw %0d", t + 1, latencies[t], draw + 1);
          issue(merge_table_laid(SEMIRING_OR_AND, runs, 1'b1), record);
          finish_step(name);
          restore_memory();
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Stretches behind short heads
    // -------------------------------------------------------------------------
    // The tables of the specification's stretches behind a short head: one
    // or two groups of runs of one to four elements, 64 or 100 groups empty
    // on every way, then 14 groups of runs of 1 to 40 elements, laid back to
    // back. No sign-off run holds this test. It gives the tile's rates of
    // these known limits for the drawn figures of the listed misses.
    task test_stretch_heads();
      element_t runs[$][$];
      element_t run[$];
      int       latencies[3] = '{20, 30, 37};
      int       stretches[2] = '{64, 100};
      string    stall_marks[2] = '{"", " stalled"};
      string    misses;
      int       cases;
      int       missed;
      real      measured;
      bit       stalled;
      string    name;

      setup_tile(8'h00, 6'd4, 1'b0, 0);
      clear_counters();
      cases  = 0;
      missed = 0;
      misses = "";
      foreach (latencies[l]) begin
        hold_read_latency(latencies[l]);
        foreach (stretches[s]) begin
          for (int head = 1; head <= 2; head++) begin
            runs.delete();
            for (int n = 0; n < head * ways; n++) begin
              random_run(1 + n % 4, 64, 256, 1'b1, SEMIRING_OR_AND, run);
              runs.push_back(run);
            end
            run.delete();
            for (int n = 0; n < stretches[s] * ways; n++) begin
              runs.push_back(run);
            end
            for (int n = 0; n < 14 * ways; n++) begin
              random_run(1 + random_word() % 40, 64, 256, 1'b1, SEMIRING_OR_AND, run);
              runs.push_back(run);
            end
            name = $sformatf("stretch lat=%0d head=%0d empty=%0d", latencies[l], head, stretches[s]);
            merge_rate_laid_case(name, runs, SEMIRING_OR_AND, 1'b0, measured, stalled);
            $display("MERGE_RATE %s rate=%0.4f%s", name, measured, stall_marks[stalled]);
            cases++;
            if (stalled || (measured < merge_rate_bar(latencies[l]))) begin
              note_miss(name, measured, missed, misses);
            end
          end
        end
        restore_memory();
      end
      if (missed > 0) begin
        bench_fail($sformatf("%0d of %0d MERGE tables with stretches behind short heads below the bar: %s", missed,
                             cases, misses));
      end
    endtask

    // -------------------------------------------------------------------------
    // A stretch of 100 groups in the middle, behind overlapping runs
    // -------------------------------------------------------------------------
    // 106 groups laid back to back: groups 0 to 2 and 103 to 105 hold a run
    // of 14 to 18 elements on every way, groups 3 to 102 are empty on every
    // way. The key of element i of way w's run is 64 (k0 + d1 + ... + di) + w,
    // with k0 drawn from 0 to 1000 for each run and each step d from 1 to 3,
    // so that the runs of a group overlap in part only. Ten tables at 37
    // cycles of read latency. No sign-off run holds this test. It gives the
    // tile's rates of this known limit for the drawn figures of the listed
    // misses.
    localparam int MIDDLE_STRETCH_TABLES = 10;

    function void overlapping_run(int way, ref element_t run[$]);
      int unsigned step_sum;
      int unsigned key;
      int          length;
      run.delete();
      length   = 14 + random_word() % 5;
      step_sum = random_word() % 1001;
      for (int e = 0; e < length; e++) begin
        step_sum += 1 + random_word() % 3;
        key = 64 * step_sum + way;
        run.push_back(make_element(key[31:16], key[15:0], random_value(SEMIRING_OR_AND)));
      end
    endfunction

    task test_middle_stretch();
      element_t runs[$][$];
      element_t run[$];
      string    misses;
      int       cases;
      int       missed;
      real      measured;
      bit       stalled;
      string    name;

      setup_tile(8'h00, 6'd4, 1'b0, 0);
      clear_counters();
      cases  = 0;
      missed = 0;
      misses = "";
      hold_read_latency(37);
      for (int t = 0; t < MIDDLE_STRETCH_TABLES; t++) begin
        runs.delete();
        for (int g = 0; g < 106; g++) begin
          for (int w = 0; w < ways; w++) begin
            if ((g >= 3) && (g <= 102)) begin
              run.delete();
            end else begin
              overlapping_run(w, run);
            end
            runs.push_back(run);
          end
        end
        name = $sformatf("middle stretch lat=37 empty=100 table=%0d", t);
        merge_rate_laid_case(name, runs, SEMIRING_OR_AND, 1'b0, measured, stalled);
        judge_table(name, 37, measured, stalled, cases, missed, misses);
      end
      restore_memory();
      if (missed > 0) begin
        bench_fail($sformatf("%0d of %0d MERGE tables with a stretch in the middle below the bar: %s", missed,
                             cases, misses));
      end
    endtask
