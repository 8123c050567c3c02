// ============================================================================
// msort.sv
// Merge sorter: loader, run windows, leaves, insertion array
// ============================================================================

module msort
  import abacot_pkg::*;
#(
  parameter int WAYS = SORTER_WAYS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [DESC_BITS-1:0]  desc,
  input  logic                  desc_start,
  input  logic                  clear,

  input  logic                  gen_valid,
  output logic                  gen_ready,
  input  logic [ELEM_BITS-1:0]  gen_elem,
  input  logic [WAY_BITS-1:0]   gen_way,
  input  logic [GROUP_BITS-1:0] gen_group,
  input  logic                  gen_last,
  input  logic                  gen_end,

  input  logic                  rda_valid,
  output logic                  rda_ready,
  input  logic [ELEM_BITS-1:0]  rda_elem,
  input  logic [WAY_BITS-1:0]   rda_way,
  input  logic [GROUP_BITS-1:0] rda_group,
  input  logic                  rda_last,
  input  logic                  rda_end,
  input  logic                  rda_skip,
  input  logic                  rda_side_valid,
  input  logic [WAY_BITS-1:0]   rda_side_way,
  input  logic [GROUP_BITS-1:0] rda_side_group,

  input  logic                  rdb_valid,
  output logic                  rdb_ready,
  input  logic [ELEM_BITS-1:0]  rdb_elem,
  input  logic [WAY_BITS-1:0]   rdb_way,
  input  logic [GROUP_BITS-1:0] rdb_group,
  input  logic                  rdb_last,
  input  logic                  rdb_end,
  input  logic                  rdb_skip,
  input  logic                  rdb_side_valid,
  input  logic [WAY_BITS-1:0]   rdb_side_way,
  input  logic [GROUP_BITS-1:0] rdb_side_group,

  output logic [WAYS-1:0]       win_release,
  output logic [GROUP_BITS-1:0] sort_group,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [ELEM_BITS-1:0]  out_elem,
  output logic [WAY_BITS-1:0]   out_way,
  output logic                  out_group_end,
  output logic                  out_desc_end,
  output logic                  out_empty,

  output logic [4*32-1:0]       counters
);

  localparam int MACROS     = WAYS / 2;
  localparam int WAY_W      = $clog2(WAYS);
  localparam int SPLIT      = 2 * ((WAYS + 3) / 4);
  localparam int LEAF_DEPTH  = 3;
  localparam int START_DEPTH = 48;
  localparam int PRIME_WAIT  = 96;
  localparam int SETTLE      = 6;

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  logic [1:0] desc_kind;
  logic [1:0] desc_format;
  logic       start;
  logic       starting;
  logic       start_multiply;
  logic       active;
  logic       multiply;
  logic       finished;
  logic       running_next;

  assign desc_kind      = desc[DESC_KIND_LSB +: 2];
  assign desc_format    = desc[DESC_FORMAT_LSB +: 2];
  assign start_multiply = (desc_kind == KIND_MULTIPLY);

  // A remote MULTIPLY sends its products to the network, the sorter idles
  assign start        = desc_start && !(start_multiply && desc_format == FORMAT_REMOTE);
  assign running_next = starting || (active && !finished);

  // The sorter state behind the clock gate starts one cycle after desc_start,
  // from this flop. Sampled straight from the port at the edge that the port
  // itself opens, the start can be missed there, and the previous
  // descriptor's ended array would then stay finished.
  always_ff @(posedge clk) begin
    if (reset) begin
      starting <= 1'b0;
    end else if (start || starting) begin
      starting <= start;
    end
  end

  // finished still shows the previous descriptor while starting is high
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start || (finished && !starting)) begin
      active <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply <= 1'b0;
    end else if (start) begin
      multiply <= start_multiply;
    end
  end

  // ---------------------------------------------------------------------------
  // Coarse clock gate
  // ---------------------------------------------------------------------------
  logic clk_sort;
  logic init;

  assign init = reset || starting;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (reset || active),
    .test_enable (scan_en),
    .clk_out     (clk_sort)
  );

  // ---------------------------------------------------------------------------
  // Loader ready and lanes
  // ---------------------------------------------------------------------------
  // Lane 0 carries the generator in MULTIPLY and reader A otherwise, lane 1
  // carries reader B. The owners never write the same macro in one cycle.
  // Ready rises with the init edge, so no beat is taken before it.
  logic [WAYS-1:0] window_full;
  logic            lane0_fire;
  logic            lane1_fire;
  logic            lane0_end_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      gen_ready <= 1'b0;
      rda_ready <= 1'b0;
      rdb_ready <= 1'b0;
    end else if (starting) begin
      gen_ready <= multiply;
      rda_ready <= !multiply;
      rdb_ready <= !multiply;
    end else begin
      gen_ready <= active && !finished && multiply && !(|window_full);
      rda_ready <= active && !finished && !multiply;
      rdb_ready <= active && !finished && !multiply;
    end
  end

  assign lane0_fire   = multiply ? (gen_valid && gen_ready) : (rda_valid && rda_ready);
  assign lane1_fire   = rdb_valid && rdb_ready;
  assign lane0_end_in = multiply ? gen_end : rda_end;

  logic [1:0]                 lane_valid;
  logic [1:0][ELEM_BITS-1:0]  lane_elem;
  logic [1:0][WAY_W-1:0]      lane_way;
  logic [1:0][GROUP_BITS-1:0] lane_group;
  logic [1:0]                 lane_last;
  logic [1:0]                 lane_end;
  logic [1:0]                 lane_skip;

  always_ff @(posedge clk_sort) begin
    if (init) begin
      lane_valid[0] <= 1'b0;
      lane_valid[1] <= 1'b0;
    end else begin
      lane_valid[0] <= lane0_fire;
      lane_valid[1] <= lane1_fire;
    end
  end

  always_ff @(posedge clk_sort) begin
    if (lane0_fire) begin
      lane_elem[0]  <= multiply ? gen_elem  : rda_elem;
      lane_way[0]   <= WAY_W'(multiply ? gen_way : rda_way);
      lane_group[0] <= multiply ? gen_group : rda_group;
      lane_last[0]  <= multiply ? gen_last  : rda_last;
      lane_end[0]   <= lane0_end_in;
      lane_skip[0]  <= !multiply && rda_skip;
    end
    if (lane1_fire) begin
      lane_elem[1]  <= rdb_elem;
      lane_way[1]   <= WAY_W'(rdb_way);
      lane_group[1] <= rdb_group;
      lane_last[1]  <= rdb_last;
      lane_end[1]   <= rdb_end;
      lane_skip[1]  <= rdb_skip;
    end
  end

  // Skip tokens that the readers send beside their elements
  logic [1:0]                 side_valid;
  logic [1:0][WAY_W-1:0]      side_way;
  logic [1:0][GROUP_BITS-1:0] side_group;

  always_ff @(posedge clk_sort) begin
    if (init) begin
      side_valid <= 2'b00;
    end else begin
      side_valid[0] <= !multiply && rda_side_valid && rda_ready;
      side_valid[1] <= rdb_side_valid && rdb_ready;
    end
  end

  always_ff @(posedge clk_sort) begin
    side_way[0]   <= WAY_W'(rda_side_way);
    side_group[0] <= rda_side_group;
    side_way[1]   <= WAY_W'(rdb_side_way);
    side_group[1] <= rdb_side_group;
  end

  // Window occupancy from the loader port to the macro read, as the window's
  // own count plus the element in the lane. The generator may send whenever
  // every way has a free entry after this edge. A read in this cycle is not
  // counted there, which keeps the pop out of gen_ready.
  logic [WAYS-1:0][6:0] occupied;
  logic [WAYS-1:0][6:0] window_count;

  for (genvar w = 0; w < WAYS; w++) begin : g_occupied
    logic take;
    logic in_lane;

    assign take = (lane0_fire && !lane0_end_in && (multiply ? gen_way : rda_way) == 5'(w)) ||
                  (lane1_fire && !rdb_end && rdb_way == 5'(w));
    assign in_lane = (lane_valid[0] && !lane_end[0] && lane_way[0] == WAY_W'(w)) ||
                     (lane_valid[1] && !lane_end[1] && lane_way[1] == WAY_W'(w));
    assign occupied[w]    = window_count[w] + 7'(in_lane);
    assign window_full[w] = (occupied[w] == 7'd64) || (occupied[w] == 7'd63 && take);
  end

  // End tokens. An end token with last set ends only the way it names, so a
  // reader can release a way without a run in the last group while its other
  // ways still stream. ADD and EMUL use only way 0 and way SPLIT, the others
  // start ended. A skip token comes as an end token but ends nothing.
  logic            start_pair;
  logic [WAYS-1:0] pair_unused;
  logic [WAYS-1:0] owner_ended;

  assign start_pair = (desc_kind == KIND_ADD) || (desc_kind == KIND_EMUL);

  always_comb begin
    pair_unused        = '1;
    pair_unused[0]     = 1'b0;
    pair_unused[SPLIT] = 1'b0;
  end

  always_ff @(posedge clk_sort) begin
    if (reset) begin
      owner_ended <= '0;
    end else if (starting) begin
      owner_ended <= start_pair ? pair_unused : '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (lane_valid[0] && lane_end[0] && !lane_skip[0] && (lane_last[0] ? lane_way[0] == WAY_W'(w)
                                                                            : (multiply || w < SPLIT))) begin
          owner_ended[w] <= 1'b1;
        end
        if (lane_valid[1] && lane_end[1] && !lane_skip[1] && w >= SPLIT &&
            (!lane_last[1] || lane_way[1] == WAY_W'(w))) begin
          owner_ended[w] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run windows, leaves and insertion array
  // ---------------------------------------------------------------------------
  logic                          entered;
  logic [WAYS-1:0]               leaf_pop;
  logic [WAYS-1:0]               fill_valid;
  logic [WAYS-1:0]               fill_end;
  logic [WAYS-1:0]               fill_skip;
  logic [MACROS-1:0][63:0]       fill_elem;
  logic [WAYS-1:0][2:0]          fill_group;
  logic [WAYS-1:0]               fill_last;
  logic [WAYS-1:0][69:0]         leaf_head;
  logic [WAYS-1:0][69:0]         leaf_second;
  logic [WAYS-1:0]               leaf_has_head;
  logic [WAYS-1:0]               leaf_has_second;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic lane0_hit;
    logic lane1_hit;
    logic lane0_skip;
    logic lane1_skip;
    logic side0_hit;
    logic side1_hit;

    assign lane0_hit  = lane_valid[0] && !lane_end[0] && (lane_way[0][WAY_W-1:1] == (WAY_W-1)'(m));
    assign lane1_hit  = lane_valid[1] && !lane_end[1] && (lane_way[1][WAY_W-1:1] == (WAY_W-1)'(m));
    assign lane0_skip = lane_valid[0] && lane_skip[0] && (lane_way[0][WAY_W-1:1] == (WAY_W-1)'(m));
    assign lane1_skip = lane_valid[1] && lane_skip[1] && (lane_way[1][WAY_W-1:1] == (WAY_W-1)'(m));
    assign side0_hit  = side_valid[0] && (side_way[0][WAY_W-1:1] == (WAY_W-1)'(m));
    assign side1_hit  = side_valid[1] && (side_way[1][WAY_W-1:1] == (WAY_W-1)'(m));

    msort_window #(
      .LEAF_DEPTH (LEAF_DEPTH)
    ) u_window (
      .clk           (clk_sort),
      .init          (init),
      .write_valid   (lane0_hit || lane1_hit),
      .write_skip    (lane0_skip || lane1_skip),
      .write_odd     ((lane1_hit || lane1_skip) ? lane_way[1][0] : lane_way[0][0]),
      .write_elem    (lane1_hit ? lane_elem[1]   : lane_elem[0]),
      .write_group   ((lane1_hit || lane1_skip) ? lane_group[1]  : lane_group[0]),
      .write_last    (lane1_hit ? lane_last[1]   : lane_last[0]),
      .side_skip     (side0_hit || side1_hit),
      .side_odd      (side1_hit ? side_way[1][0] : side_way[0][0]),
      .side_group    (side1_hit ? side_group[1] : side_group[0]),
      .owner_ended   (owner_ended[2*m +: 2]),
      .leaf_pop      (leaf_pop[2*m +: 2]),
      .fill_valid    (fill_valid[2*m +: 2]),
      .fill_end      (fill_end[2*m +: 2]),
      .fill_skip     (fill_skip[2*m +: 2]),
      .fill_elem     (fill_elem[m]),
      .fill_group    (fill_group[2*m +: 2]),
      .fill_last     (fill_last[2*m +: 2]),
      .count         (window_count[2*m +: 2]),
      .release_pulse (win_release[2*m +: 2])
    );
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_leaf
    msort_leaf #(
      .DEPTH (LEAF_DEPTH),
      .WIDTH (70)
    ) u_leaf (
      .clk        (clk_sort),
      .init       (init),
      .pop        (leaf_pop[w]),
      .push       (fill_valid[w]),
      .push_entry ({fill_skip[w], fill_end[w], fill_last[w], fill_group[w], fill_elem[w/2]}),
      .head       (leaf_head[w]),
      .second     (leaf_second[w]),
      .has_head   (leaf_has_head[w]),
      .has_second (leaf_has_second[w])
    );
  end

  logic                  advance;
  logic                  token_valid;
  logic [ELEM_BITS-1:0]  token_elem;
  logic [WAY_BITS-1:0]   token_way;
  logic                  token_group_end;
  logic                  token_desc_end;
  logic                  token_empty;
  logic [GROUP_BITS-1:0] head_group;
  logic [GROUP_BITS-1:0] group_floor;
  logic                  head_ended;

  msort_array #(
    .WAYS (WAYS)
  ) u_array (
    .clk             (clk_sort),
    .init            (init),
    .advance         (advance),
    .group_floor     (group_floor),
    .leaf_head       (leaf_head),
    .leaf_second     (leaf_second),
    .leaf_has_head   (leaf_has_head),
    .leaf_has_second (leaf_has_second),
    .fill_valid      (fill_valid),
    .fill_end        (fill_end),
    .fill_skip       (fill_skip),
    .fill_elem       (fill_elem),
    .fill_group      (fill_group),
    .fill_last       (fill_last),
    .leaf_pop        (leaf_pop),
    .entered         (entered),
    .token_valid     (token_valid),
    .token_elem      (token_elem),
    .token_way       (token_way),
    .token_group_end (token_group_end),
    .token_desc_end  (token_desc_end),
    .token_empty     (token_empty),
    .head_group      (head_group),
    .head_ended      (head_ended),
    .finished        (finished)
  );

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  // Two entries: the array stops on a registered almost-full, so out_ready
  // never reaches the cells in the same cycle. No token arrives while the
  // second entry is full.
  logic                  out_fire;
  logic                  load_out;
  logic                  skid_valid;
  logic [ELEM_BITS-1:0]  skid_elem;
  logic [WAY_BITS-1:0]   skid_way;
  logic                  skid_group_end;
  logic                  skid_desc_end;
  logic                  skid_empty;
  logic [1:0]            out_count_next;

  assign out_fire = out_valid && out_ready;
  assign load_out = !out_valid || out_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid  <= skid_valid || token_valid;
        skid_valid <= 1'b0;
      end else if (token_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_out && skid_valid) begin
      out_elem      <= skid_elem;
      out_way       <= skid_way;
      out_group_end <= skid_group_end;
      out_desc_end  <= skid_desc_end;
      out_empty     <= skid_empty;
    end else if (load_out && token_valid) begin
      out_elem      <= token_elem;
      out_way       <= token_way;
      out_group_end <= token_group_end;
      out_desc_end  <= token_desc_end;
      out_empty     <= token_empty;
    end
    if (!load_out && token_valid) begin
      skid_elem      <= token_elem;
      skid_way       <= token_way;
      skid_group_end <= token_group_end;
      skid_desc_end  <= token_desc_end;
      skid_empty     <= token_empty;
    end
  end

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a random power-up state can
  // break them while the reset synchronizer still shows no reset. The flag
  // stands in the property, which samples it before the edge, and not in
  // disable iff, which would see it set on the edge of that first reset.
  bit reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_applied <= 1'b1;
    end
  end

  output_overflow : assert property (@(posedge clk) disable iff (reset)
    reset_applied |-> !(skid_valid && token_valid));
`endif

  assign out_count_next = 2'(out_valid) + 2'(skid_valid) + 2'(token_valid) - 2'(out_fire);

  // ---------------------------------------------------------------------------
  // Start gate
  // ---------------------------------------------------------------------------
  // In MULTIPLY the first group merges only once the generator has begun
  // group 2 (or ended). The generator then runs two groups ahead, and every
  // run that ends finds its successor already in its window. In the other
  // kinds a way is primed when its window holds START_DEPTH elements, the
  // fourth or last element of its third run is loaded, a skip token for it
  // is loaded, or it has ended. A way that the array drains alone after the
  // opening is refilled only behind the beats already queued for its
  // reader's other ways, so the depth covers that queue as well as a read
  // latency. Every cycle of it lengthens the input span.
  logic            loaded_far;
  logic [WAYS-1:0] primed;
  logic            hold;
  logic [4:0]      seeded;
  logic            seed_more;

  always_ff @(posedge clk_sort) begin
    if (init) begin
      loaded_far <= 1'b0;
    end else if (lane0_fire && multiply && (gen_end || gen_group >= 3'd2)) begin
      loaded_far <= 1'b1;
    end
  end

  logic [WAYS-1:0]      first_loaded;
  logic [WAYS-1:0]      second_loaded;
  logic [WAYS-1:0][1:0] third_count;
  logic [6:0]           prime_wait;

  for (genvar w = 0; w < WAYS; w++) begin : g_primed
    logic elem_loaded;
    logic run_loaded;
    logic skip_loaded;
    logic third_arrived;
    logic window_deep;

    assign window_deep = (occupied[w] >= 7'(START_DEPTH));

    assign elem_loaded = (lane_valid[0] && !lane_end[0] && lane_way[0] == WAY_W'(w)) ||
                         (lane_valid[1] && !lane_end[1] && lane_way[1] == WAY_W'(w));

    assign run_loaded = (lane_valid[0] && !lane_end[0] && lane_last[0] && lane_way[0] == WAY_W'(w)) ||
                        (lane_valid[1] && !lane_end[1] && lane_last[1] && lane_way[1] == WAY_W'(w));

    assign skip_loaded = (lane_valid[0] && lane_skip[0] && lane_way[0] == WAY_W'(w)) ||
                         (lane_valid[1] && lane_skip[1] && lane_way[1] == WAY_W'(w)) ||
                         (side_valid[0] && side_way[0] == WAY_W'(w)) ||
                         (side_valid[1] && side_way[1] == WAY_W'(w));

    // A way whose first runs are short also waits for its third run,
    // because a last element could leave before the next run and put a hole
    // into a change of group. The first elements of a run often share a
    // beat with the end of the run before and arrive with it, while the
    // rest needs a request of its own. The third run therefore counts only
    // with its fourth element, which no beat of the second run can hold, or
    // with its last. The wait is bounded, since a source may hold these
    // elements back until their group is emitted.
    always_ff @(posedge clk_sort) begin
      if (init) begin
        first_loaded[w]  <= 1'b0;
        second_loaded[w] <= 1'b0;
      end else if (run_loaded) begin
        first_loaded[w]  <= 1'b1;
        second_loaded[w] <= first_loaded[w];
      end
    end

    always_ff @(posedge clk_sort) begin
      if (init) begin
        third_count[w] <= 2'd0;
      end else if (second_loaded[w] && elem_loaded && third_count[w] != 2'd3) begin
        third_count[w] <= third_count[w] + 2'd1;
      end
    end

    assign third_arrived = second_loaded[w] && (run_loaded || (elem_loaded && third_count[w] == 2'd3));

    always_ff @(posedge clk_sort) begin
      if (init) begin
        primed[w] <= 1'b0;
      end else if (!primed[w] && (window_deep || skip_loaded || third_arrived || owner_ended[w])) begin
        primed[w] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_sort) begin
    if (init) begin
      prime_wait <= '0;
    end else if (&(primed | first_loaded) && prime_wait != 7'(PRIME_WAIT)) begin
      prime_wait <= prime_wait + 7'd1;
    end
  end

  // The gate opens SETTLE cycles after the last way is primed. An entry that
  // primes its way is then in the leaf before the way's first element can
  // leave, which would otherwise put a hole into the first change of group.
  logic       ready_all;
  logic [2:0] settle;

  assign ready_all = &primed || prime_wait == 7'(PRIME_WAIT);

  always_ff @(posedge clk_sort) begin
    if (init) begin
      settle <= '0;
    end else if (ready_all && settle != 3'(SETTLE)) begin
      settle <= settle + 3'd1;
    end
  end

  assign hold = multiply ? !loaded_far : (settle != 3'(SETTLE));

  // The start holes are replaced while the gate is shut, so the first
  // element leaves in the cycle after it opens. A start hole always sorts
  // ahead of every element, so cell 0 holds one until all are replaced.
  always_ff @(posedge clk_sort) begin
    if (init) begin
      seeded <= 5'd0;
    end else if (entered && seeded != 5'(WAYS)) begin
      seeded <= seeded + 5'd1;
    end
  end

  assign seed_more = (seeded != 5'(WAYS)) && !(entered && seeded == 5'(WAYS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end else begin
      advance <= running_next && (!hold || seed_more) && (out_count_next < 2'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Group being emitted
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || start || starting) begin
      sort_group <= '0;
    end else if (active && !head_ended && sort_group != head_group) begin
      sort_group <= head_group;
    end
  end

  // The array counts its rest bounds from a copy of sort_group - 1 of its
  // own, because sort_group also times the readers' requests, and the
  // array's compares on it made that net the latest path to the readers
  always_ff @(posedge clk_sort) begin
    if (init) begin
      group_floor <= 3'd7;
    end else if (active && !head_ended && sort_group != head_group) begin
      group_floor <= head_group - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [1:0]  in_step;
  logic        out_step;
  logic [31:0] count_in;
  logic [31:0] count_out;
  logic [31:0] cycles_in;
  logic [31:0] cycles_out;
  logic        in_started;
  logic        out_started;
  logic [31:0] in_gap;
  logic [31:0] out_gap;

  // Elements are counted one cycle after acceptance, at the lanes
  assign in_step  = 2'(lane_valid[0] && !lane_end[0]) + 2'(lane_valid[1] && !lane_end[1]);
  assign out_step = out_fire && !out_empty;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count_in   <= '0;
      cycles_in  <= '0;
    end else if (in_step != 2'd0) begin
      count_in   <= count_in + 32'(in_step);
      cycles_in  <= cycles_in + in_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count_out  <= '0;
      cycles_out <= '0;
    end else if (out_step) begin
      count_out  <= count_out + 32'd1;
      cycles_out <= cycles_out + out_gap;
    end
  end

  // Cycles since the last element, added to the span at the next element.
  // The first element of a descriptor adds one.
  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      in_started  <= 1'b0;
      out_started <= 1'b0;
    end else begin
      if (in_step != 2'd0) begin
        in_started <= 1'b1;
      end
      if (out_step) begin
        out_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || desc_start || in_step != 2'd0) begin
      in_gap <= 32'd1;
    end else if (in_started && active) begin
      in_gap <= in_gap + 32'd1;
    end
    if (reset || desc_start || out_step) begin
      out_gap <= 32'd1;
    end else if (out_started && (active || out_valid)) begin
      out_gap <= out_gap + 32'd1;
    end
  end

  assign counters = {cycles_out, cycles_in, count_out, count_in};

endmodule
