// ============================================================================
// rest_tables.svh
// Directed tables of the sorter's resting cells
// ============================================================================

  // ---------------------------------------------------------------------------
  // Scripted reader tables
  // ---------------------------------------------------------------------------
  // A scripted beat is sent once its gate has passed: gate_way -1 counts
  // gate_delay cycles from the table's start, -2 waits for gate_delay
  // elements out, and a way counts from the cycle in which that way first
  // came to rest (or was released, with gate_release).
  bit          script_on = 1'b0;
  beat_t       script_beats [WAYS][WAY_ROOM];
  int          script_gate_way [WAYS][WAY_ROOM];
  int          script_gate_delay [WAYS][WAY_ROOM];
  bit          script_gate_release [WAYS][WAY_ROOM];
  int          script_count [WAYS];
  bit          script_ends [WAYS];
  longint      script_start = 0;
  longint      rest_since [WAYS];
  longint      release_since [WAYS];

  // Each table starts from a reset, so that a fault stays in its own table
  task automatic rest_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset      = 1'b0;
    producing  = 1'b0;
    readers_on = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic script_clear();
    for (int w = 0; w < WAYS; w++) begin
      script_count[w] = 0;
      script_ends[w]  = 1'b0;
    end
  endtask

  function automatic void script_put(input int way, input beat_t beat, input int gate_way, input int delay,
                                     input bit on_release);
    script_beats[way][script_count[way]]        = beat;
    script_gate_way[way][script_count[way]]     = gate_way;
    script_gate_delay[way][script_count[way]]   = delay;
    script_gate_release[way][script_count[way]] = on_release;
    script_count[way]++;
  endfunction

  // Run of length elements in group, counted from 0 and below 256
  function automatic void script_run(input int way, input int group, input int length,
                                     input int gate_way = -1, input int delay = 0, input bit on_release = 0);
    int unsigned keys [$];
    for (int i = 0; i < length; i++) begin
      keys.push_back(random_key(1'b0));
    end
    keys.sort();
    for (int i = 0; i < length; i++) begin
      beat_t beat;
      beat          = '0;
      beat.way      = 5'(way);
      beat.group    = 3'(group);
      beat.last     = (i == length - 1);
      beat.elem     = {keys[i], 8'(group), 24'(i)};
      script_put(way, beat, gate_way, delay, on_release);
    end
  endfunction

  function automatic void script_skip(input int way, input int group,
                                      input int gate_way = -1, input int delay = 0, input bit on_release = 0);
    beat_t beat;
    beat          = '0;
    beat.way      = 5'(way);
    beat.group    = 3'(group);
    beat.last     = 1'b1;
    beat.end_mark = 1'b1;
    beat.skip     = 1'b1;
    script_put(way, beat, gate_way, delay, on_release);
  endfunction

  // Called by build in place of the run lengths
  task automatic script_build();
    longint unsigned order [$];

    gen_queue.delete();
    expected.delete();
    elems.delete();
    out_cycle.delete();
    in_cycle.delete();
    out_index = 0;
    script_start = cycle;
    for (int w = 0; w < WAYS; w++) begin
      way_first[w]       = 0;
      way_count[w]       = script_count[w];
      credit[w]          = 64;
      way_end_pending[w] = script_ends[w];
      for (int i = 0; i < script_count[w]; i++) begin
        way_beats[w][i] = script_beats[w][i];
      end
    end
    end_pending[0] = 1'b1;
    end_pending[1] = 1'b1;

    // Element numbers in way order, then the reference merge: group, key,
    // way, then run order
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < script_count[w]; i++) begin
        if (!way_beats[w][i].skip) begin
          longint unsigned group;
          longint unsigned number;
          group  = longint'(way_beats[w][i].elem[31:24]);
          number = longint'(elems.size());
          way_beats[w][i].elem[23:0]  = 24'(number);
          way_beats[w][i].elem[31:24] = 8'(desc_count);
          elems.push_back(way_beats[w][i].elem);
          order.push_back({group[7:0], way_beats[w][i].elem[63:32], 5'(w), number[18:0]});
        end
      end
    end
    order.sort();
    for (int i = 0; i < order.size(); i++) begin
      token_t token;
      token.elem      = elems[order[i][18:0]];
      token.way       = order[i][23:19];
      token.group_end = (i == order.size() - 1) || (order[i + 1][63:56] != order[i][63:56]);
      expected.push_back(token);
    end
  endtask

  // Reader choice: the lowest way whose next beat has passed its gate
  function automatic void script_pick(ref int choices [$]);
    int kept [$];
    foreach (choices[c]) begin
      int w;
      w = choices[c];
      if (w >= WAYS) begin
        kept.push_back(w);
      end else begin
        int     gate;
        longint from;
        gate = script_gate_way[w][way_first[w]];
        from = (gate == -2) ? ((out_index >= script_gate_delay[w][way_first[w]]) ? cycle : -1) :
               (gate < 0) ? script_start :
               script_gate_release[w][way_first[w]] ? release_since[gate] : rest_since[gate];
        if (from >= 0 && (gate == -2 || cycle >= from + longint'(script_gate_delay[w][way_first[w]]))) begin
          kept.push_back(w);
        end
      end
    end
    choices.delete();
    if (kept.size() != 0) begin
      kept.sort();
      choices.push_back(kept[0]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Probes of the array
  // ---------------------------------------------------------------------------
  // Each counts the cycles in which the case that a table is written for is
  // present, so that a table that no longer reaches its case fails
  localparam int WAY_BITS = $clog2(WAYS);

  int     probe_wake_release;
  int     probe_end_resting;
  int     probe_rest_held;
  int     probe_released_skip_cell;
  int     probe_released_rest;
  int     probe_rest_above;
  int     probe_skip_cell;
  int     probe_rest_entry;
  int     probe_full_read;
  int     probe_full_skip;
  int     probe_reset_resting;
  int     probe_port_refused;
  logic [2:0] last_sort_group = '0;
  bit     sort_group_known = 1'b0;

  task automatic probes_clear();
    probe_wake_release       = 0;
    probe_end_resting        = 0;
    probe_rest_held          = 0;
    probe_released_skip_cell = 0;
    probe_released_rest      = 0;
    probe_rest_above         = 0;
    probe_skip_cell          = 0;
    probe_rest_entry         = 0;
    probe_full_read          = 0;
    probe_full_skip          = 0;
    probe_port_refused       = 0;
  endtask

  always @(posedge clk) begin
    if (reset) begin
      for (int w = 0; w < WAYS; w++) begin
        rest_since[w]    = -1;
        release_since[w] = -1;
      end
    end else if (dut.active && !dut.init) begin
      logic [2:0] floor;
      logic [2:0] least;
      bit         any_bound;
      bit         end_resting;
      floor       = dut.u_array.group_floor;
      least       = 3'd7;
      any_bound   = 1'b0;
      end_resting = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (dut.u_array.resting[w] && !(dut.leaf_has_head[w] && dut.leaf_head[w][68])) begin
          any_bound = 1'b1;
          if (3'(dut.u_array.rest_group[w] - floor) < least) begin
            least = 3'(dut.u_array.rest_group[w] - floor);
          end
        end
        if (dut.u_array.resting[w] && dut.leaf_has_head[w] && dut.leaf_head[w][68]) begin
          end_resting = 1'b1;
        end
        if (dut.u_array.resting[w] && rest_since[w] < 0) begin
          rest_since[w] = cycle;
        end
        if (dut.u_array.released[w] && release_since[w] < 0) begin
          release_since[w] = cycle;
        end
      end

      if (dut.u_array.wake && dut.u_array.advance_taken && dut.u_array.x_waiting &&
          |(dut.u_array.resting & dut.u_array.head_element)) begin
        probe_wake_release++;
      end
      if (end_resting && dut.u_array.cell_active[0]) begin
        probe_end_resting++;
      end
      if (dut.u_array.cells[0].rest && dut.u_array.same_found && dut.u_array.same_late &&
          !dut.u_array.same_entry[69] && !dut.u_array.same_entry[68]) begin
        probe_rest_held++;
      end
      if (dut.u_array.entered && |(dut.u_array.released & dut.u_array.same_select)) begin
        if (dut.u_array.x.rest) begin
          probe_released_rest++;
        end else if (!dut.u_array.x.keyed && !dut.u_array.x.ended) begin
          probe_released_skip_cell++;
        end
      end
      if (dut.u_array.entered && !dut.u_array.x.keyed && !dut.u_array.x.rest && !dut.u_array.x.ended) begin
        probe_skip_cell++;
      end
      if (dut.u_array.rest_entry) begin
        probe_rest_entry++;
        if (any_bound && 3'(dut.u_array.x.group - floor) > least) begin
          probe_rest_above++;
        end
      end
    end
  end

  // Leaf full with a read or a skip pass still in flight, and the way not
  // popped: a further read now would overrun the leaf
  for (genvar m = 0; m < WAYS / 2; m++) begin : g_slot_probe
    always @(posedge clk) begin
      if (!reset && dut.active) begin
        for (int i = 0; i < 2; i++) begin
          if (dut.g_macro[m].u_window.slots[i] == 3'd3 && !dut.g_macro[m].u_window.leaf_pop[i] &&
              (dut.g_macro[m].u_window.avail[i] != 7'd0 || dut.g_macro[m].u_window.head_skip[i])) begin
            if (dut.g_macro[m].u_window.skip_mid[i] || dut.g_macro[m].u_window.skip_data[i]) begin
              probe_full_skip++;
            end else if (dut.g_macro[m].u_window.inflight[i]) begin
              probe_full_read++;
            end
          end
        end
      end
    end
  end

  // A way with data in its window and room in its leaf that is refused the
  // read port, because its macro partner is popped
  for (genvar m = 0; m < WAYS / 2; m++) begin : g_port_probe
    always @(posedge clk) begin
      if (!reset && dut.active) begin
        for (int i = 0; i < 2; i++) begin
          if (dut.g_macro[m].u_window.want[i] && !dut.g_macro[m].u_window.issue[i] &&
              dut.g_macro[m].u_window.slots[i] == 3'd0) begin
            probe_port_refused++;
          end
        end
      end
    end
  end

  // sort_group never steps back within a descriptor
  always @(posedge clk) begin
    if (reset || dut.init) begin
      sort_group_known <= 1'b0;
    end else if (dut.active) begin
      if (sort_group_known && 3'(sort_group - last_sort_group) > 3'd3) begin
        $error("sort_group stepped back from %0d to %0d at cycle %0d", last_sort_group, sort_group, cycle);
        errors++;
      end
      last_sort_group  <= sort_group;
      sort_group_known <= 1'b1;
    end
  end

  // Array trace with +rest_trace
  bit rest_trace = 1'b0;

  initial begin
    rest_trace = $test$plusargs("rest_trace");
  end

  function automatic string cell_text(input int w, input logic ended, input logic rest, input logic hole,
                                      input logic keyed, input logic [2:0] group);
    return $sformatf("%0d%s%0d", w, ended ? "E" : rest ? "R" : hole ? (keyed ? "h" : "H") : (keyed ? "." : "S"),
                     group);
  endfunction

  always @(posedge clk) begin
    if (rest_trace && script_on && dut.active && !dut.init) begin
      string line;
      line = $sformatf("%0d sg%0d fl%0d adv%0d x=%s", cycle - script_start, sort_group, dut.u_array.group_floor,
                       dut.u_array.advance_taken,
                       cell_text(dut.u_array.x.way, dut.u_array.x.ended, dut.u_array.x.rest, dut.u_array.x.hole,
                                 dut.u_array.x.keyed, dut.u_array.x.group));
      for (int j = 0; j < WAYS; j++) begin
        line = {line, " ", cell_text(dut.u_array.cells[j].way, dut.u_array.cells[j].ended, dut.u_array.cells[j].rest,
                                     dut.u_array.cells[j].hole, dut.u_array.cells[j].keyed,
                                     dut.u_array.cells[j].group)};
      end
      line = {line, $sformatf(" rest %b rel %b wake %0d relc %0d least %0d", dut.u_array.resting,
                              dut.u_array.released, dut.u_array.wake, dut.u_array.release_cell,
                              dut.u_array.least_ahead)};
      $display("%s", line);
    end
  end

  function automatic void probe_need(input string name, input string what, input int count);
    $display("%-12s probe %s: %0d", name, what, count);
    if (count == 0) begin
      $error("%s: the table did not reach its case (%s)", name, what);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  // Ways 0 and 1 play the named ways of each case, the others fill the
  // array. Every table checks each element, the group ends and its own end.
  task automatic rest_tables();
    int saved_ways;
    saved_ways   = way_ends;
    produce_rate = 100;
    ready_rate   = 100;
    key_range    = 65536;
    dominant     = 1'b0;
    way_ends     = 1'b1;
    script_on    = 1'b1;

    // Wake and release at once: way 0's element of group 5 is held back by
    // way 1's bound 4, so way 0 stands as a waiting hole in cell 0 while the
    // other ways rest at 5 behind it. Way 1's element of group 5 then wakes
    // cell 1 as the waiting hole enters.
    script_clear();
    for (int w = 0; w < WAYS; w++) begin
      for (int g = 0; g < 4; g++) begin
        script_run(w, g, 3);
      end
      script_ends[w] = 1'b1;
    end
    script_run(0, 4, 8);
    script_run(0, 5, 4);
    script_skip(1, 4);
    script_run(1, 5, 4, 1, 400);
    for (int w = 2; w < WAYS; w++) begin
      script_skip(w, 5, 1, 0);
    end
    probes_clear();
    rest_reset();
    run(KIND_READ, "R1_wake");
    probe_need("R1_wake", "wake while a waiting hole enters with an element at a resting head",
               probe_wake_release);

    // An end entry at a resting way's head: ways 0 and 1 run through 16
    // groups, way 2 has runs in groups 0 and 1, then skip tokens every second
    // group and its end, and the other ways end at the start
    script_clear();
    for (int g = 0; g < 16; g++) begin
      script_run(0, g, 5);
      script_run(1, g, 5);
    end
    script_run(2, 0, 5);
    script_run(2, 1, 5);
    for (int g = 3; g < 15; g += 2) begin
      script_skip(2, g);
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    probes_clear();
    rest_reset();
    run(KIND_READ, "R2_end");
    probe_need("R2_end", "end entry at the head of a resting way", probe_end_resting);

    // Every cell rests with a held-back head: way 0 rests first, its bound
    // goes to 6 once way 1 rests at 4, and its element of group 7 reaches
    // its head while the others finish group 4. Way 1's run of group 5 comes
    // late, so way 0's element must wait behind it.
    script_clear();
    for (int w = 0; w < WAYS; w++) begin
      script_run(w, 0, 3);
      script_run(w, 1, 3);
      script_ends[w] = 1'b1;
    end
    script_skip(0, 4);
    script_skip(0, 6, 1, 1);
    script_run(0, 7, 4, 1, 1);
    for (int g = 2; g < 4; g++) begin
      script_run(1, g, 3);
    end
    script_skip(1, 4);
    script_run(1, 5, 4, 1, 1500);
    for (int w = 2; w < WAYS; w++) begin
      script_run(w, 2, 3);
      script_run(w, 3, 3);
      script_run(w, 4, 60);
    end
    probes_clear();
    rest_reset();
    run(KIND_READ, "R4_held");
    probe_need("R4_held", "every cell resting and cell 0's element held back", probe_rest_held);

    // A released way's next entry is a skip token that cannot rest. Way 0
    // rests first at 1 and way 1 behind it, way 1's element of group 2 makes
    // way 2's held-back hole release way 0, and way 0's skip token of group 2
    // comes while way 3, which has no run in group 2, holds group 3.
    script_clear();
    for (int w = 0; w < WAYS; w++) begin
      script_run(w, 0, 3);
      script_ends[w] = 1'b1;
    end
    script_skip(0, 1);
    script_skip(0, 2, 0, 40, 1);
    script_run(0, 4, 3);
    script_skip(1, 1, 0, 0);
    script_run(1, 2, 3, 1, 30);
    script_run(2, 2, 3, 1, 0);
    script_run(2, 3, 3);
    for (int w = 3; w < WAYS; w++) begin
      script_run(w, 1, 3);
      for (int g = 2; g < 6; g++) begin
        if (w != 3 || g != 2) begin
          script_run(w, g, 3, 1, 0);
        end
      end
    end
    probes_clear();
    rest_reset();
    run(KIND_READ, "R5_released");
    probe_need("R5_released", "released way entering with a skip cell", probe_released_skip_cell);

    // The rotating table with skip tokens every second group after each run,
    // as the readers send them: skip entries above the lowest bound rest
    script_clear();
    for (int g = 0; g < 3 * WAYS; g++) begin
      script_run(g % WAYS, g, 24);
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    script_rotate_skips(3 * WAYS);
    probes_clear();
    rest_reset();
    run(KIND_READ, "R3_rotate");
    $display("%-12s %0d skip entries came to rest, %0d of them above the lowest bound, %0d skip cells",
             "R3_rotate", probe_rest_entry, probe_rest_above, probe_skip_cell);
    probe_need("R3_rotate", "skip entry resting above the lowest bound", probe_rest_above);
    rest_lost("R3_rotate");

    // Groups that open on two resting ways: the rotating table with a second
    // run of each group on way g + 5, against the rotating table above
    script_clear();
    for (int g = 0; g < 3 * WAYS; g++) begin
      script_run(g % WAYS, g, 24);
      script_run((g + 5) % WAYS, g, 24);
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    script_pair_skips(3 * WAYS);
    probes_clear();
    rest_reset();
    run(KIND_READ, "R9_two_ways");
    rest_lost("R9_two_ways");
    probe_need("R9_two_ways", "skip entry coming to rest", probe_rest_entry);

    // Ways 0 and 1 share a macro and take turns by group. Each run reaches
    // the window either early or, from group 2 on, only once the other
    // way's run has begun to leave, when the popped way keeps the read port.
    // Groups 0 and 1 come early, because they prime the start gate.
    for (int late = 0; late < 2; late++) begin
      script_clear();
      for (int g = 0; g < 16; g++) begin
        script_run(g % 2, g, 24, (late && g > 1) ? -2 : -1, (late && g > 1) ? 24 * (g - 1) + 1 : 0);
        script_skip(g % 2, g + 1);
      end
      for (int w = 0; w < WAYS; w++) begin
        script_ends[w] = 1'b1;
      end
      probes_clear();
      rest_reset();
      run(KIND_READ, late ? "R7_late" : "R7_early");
      rest_lost(late ? "R7_late" : "R7_early");
      if (late) begin
        probe_need("R7_late", "empty leaf refused the read port", probe_port_refused);
      end else begin
        $display("%-12s probe empty leaf refused the read port: %0d", "R7_early", probe_port_refused);
      end
    end

    // The same with each way's skip token after its run sent early or only
    // once its run's last element has left
    script_clear();
    for (int g = 0; g < 16; g++) begin
      script_run(g % 2, g, 24);
      script_skip(g % 2, g + 1, -2, 24 * (g + 1));
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    rest_reset();
    run(KIND_READ, "R8_late_skip");
    rest_lost("R8_late_skip");

    // Leaf slots: ways 0 and 1 share a macro, way 1 passes a skip token
    // between each of its runs while both take turns in cell 0
    script_clear();
    for (int g = 0; g < 16; g++) begin
      script_run(0, g, 20);
      if (g % 2 == 0) begin
        script_run(1, g, 20);
      end else begin
        script_skip(1, g);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    probes_clear();
    rest_reset();
    run(KIND_READ, "R11_slots");
    probe_need("R11_slots", "full leaf with a read in flight", probe_full_read);
    probe_need("R11_slots", "full leaf with a skip pass in flight", probe_full_skip);

    script_on = 1'b0;
    way_ends  = saved_ways;
  endtask

  // Skip tokens of the rotating table: each way sends one for every second
  // group before its first run and after each run, up to the group before
  // its next run
  function automatic void script_rotate_skips(input int groups);
    for (int w = 0; w < WAYS; w++) begin
      beat_t merged [$];
      merged.delete();
      for (int i = 0; i < script_count[w]; i++) begin
        merged.push_back(script_beats[w][i]);
      end
      script_count[w] = 0;
      for (int s = w % 2; s < w - 1; s += 2) begin
        script_skip(w, s);
      end
      for (int i = 0; i < merged.size(); i++) begin
        int g;
        g = script_group_of(merged[i]);
        script_put(w, merged[i], -1, 0, 0);
        if (merged[i].last) begin
          for (int s = g + 2; s < g + WAYS - 1 && s < groups; s += 2) begin
            script_skip(w, s);
          end
        end
      end
    end
  endfunction

  // Skip tokens of a table with runs on ways g and g + 5 in group g: a way
  // sends one for every second group after each run, up to the group before
  // its next run
  function automatic void script_pair_skips(input int groups);
    for (int w = 0; w < WAYS; w++) begin
      beat_t merged [$];
      int    first;
      merged.delete();
      for (int i = 0; i < script_count[w]; i++) begin
        merged.push_back(script_beats[w][i]);
      end
      script_count[w] = 0;
      first = script_group_of(merged[0]);
      for (int s = first % 2; s < first - 1; s += 2) begin
        script_skip(w, s);
      end
      for (int i = 0; i < merged.size(); i++) begin
        int g;
        int next;
        g = script_group_of(merged[i]);
        script_put(w, merged[i], -1, 0, 0);
        if (merged[i].last) begin
          next = groups;
          for (int j = i + 1; j < merged.size(); j++) begin
            if (script_group_of(merged[j]) != g) begin
              next = script_group_of(merged[j]);
              break;
            end
          end
          for (int s = g + 2; s < next - 1; s += 2) begin
            script_skip(w, s);
          end
        end
      end
    end
  endfunction

  // Output cycles lost over the middle half of the table
  function automatic void rest_lost(input string name);
    int     total;
    longint first;
    longint last;
    total = out_cycle.size();
    first = longint'(total) / 4;
    last  = 3 * longint'(total) / 4;
    $display("%-12s elements %0d to %0d: %0d cycles, %0d lost", name, first, last,
             out_cycle[last] - out_cycle[first], out_cycle[last] - out_cycle[first] - (last - first));
  endfunction

  function automatic int script_group_of(input beat_t beat);
    return int'(beat.elem[31:24]);
  endfunction

  // Starts a table as run does and resets the sorter a number of cycles
  // after the given way came to rest
  task automatic run_cut(input string name, input int way, input int delay);
    longint started;
    build(KIND_READ);
    desc_count++;
    @(negedge clk);
    desc                       = '0;
    desc[DESC_KIND_LSB +: 2]   = read_kind;
    desc[DESC_FORMAT_LSB +: 2] = FORMAT_COO;
    desc_start                 = 1'b1;
    desc_done  = 1'b0;
    readers_on = 1'b1;
    @(negedge clk);
    desc_start = 1'b0;
    producing  = 1'b1;
    started    = cycle;
    while (!dut.u_array.resting[way] && cycle - started < longint'(WATCHDOG)) begin
      @(posedge clk);
    end
    repeat (delay) @(posedge clk);
  endtask

  // Reset in the middle of a table with resting ways, then the next table
  // from tag 0 after a table that ended at tag 5
  task automatic rest_cut();
    int saved_ways;
    saved_ways   = way_ends;
    produce_rate = 100;
    ready_rate   = 100;
    way_ends     = 1'b1;
    script_on    = 1'b1;

    script_clear();
    for (int g = 0; g < 6; g++) begin
      script_run(0, g, 12);
      script_skip(1, g);
    end
    for (int w = 2; w < WAYS; w++) begin
      script_run(w, 0, 2);
      script_skip(w, 3);
      script_skip(w, 5);
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    run(KIND_READ, "R12_ends_5");

    script_clear();
    for (int g = 0; g < 12; g++) begin
      script_run(0, g, 12);
      if (g % 3 == 0) begin
        script_skip(1, g);
      end else begin
        script_run(1, g, 4);
      end
    end
    for (int w = 2; w < WAYS; w++) begin
      script_run(w, 0, 2);
      script_skip(w, 3);
      script_skip(w, 6);
      script_run(w, 8, 2);
    end
    for (int w = 0; w < WAYS; w++) begin
      script_ends[w] = 1'b1;
    end
    run_cut("R12_cut", 3, 40);
    probe_reset_resting = $countones(dut.u_array.resting);
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset      = 1'b0;
    producing  = 1'b0;
    readers_on = 1'b0;
    desc_done  = 1'b0;
    expected.delete();
    $display("%-12s reset with %0d ways resting", "R12_cut", probe_reset_resting);
    probe_need("R12_cut", "ways resting at the reset", probe_reset_resting);
    repeat (4) @(posedge clk);

    run(KIND_READ, "R12_after");

    script_on = 1'b0;
    way_ends  = saved_ways;
  endtask

  // The tables alone, with +rest_only
  task automatic rest_alone();
    rest_tables();
    rest_cut();
    $display("%s", (errors == 0) ? "BENCH PASS" : $sformatf("BENCH FAIL: %0d errors", errors));
    $finish;
  endtask
