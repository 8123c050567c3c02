// ============================================================================
// ppgen.sv
// Partial-product generator for MULTIPLY
// ============================================================================

module ppgen
  import abacot_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [DESC_BITS-1:0]  desc,
  input  logic                  desc_start,
  input  logic                  a_valid,
  output logic                  a_ready,
  input  logic [ELEM_BITS-1:0]  a_elem,
  input  logic                  a_last,
  input  logic                  b_valid,
  output logic                  b_ready,
  input  logic [ELEM_BITS-1:0]  b_elem,
  input  logic                  b_last,
  output logic                  rewind,
  output logic [31:0]           rewind_index,
  output logic                  ld_valid,
  input  logic                  ld_ready,
  output logic [ELEM_BITS-1:0]  ld_elem,
  output logic [WAY_BITS-1:0]   ld_way,
  output logic [GROUP_BITS-1:0] ld_group,
  output logic                  ld_last,
  output logic                  ld_end,
  input  logic [GROUP_BITS-1:0] sort_group,
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [ELEM_BITS-1:0]  tx_elem,
  output logic [7:0]            tx_header,
  output logic                  gen_done
);

  localparam int SEGMENT     = 16;
  localparam int SKID        = 3;
  localparam int LAST_IN_RUN = RUN_CUT - 1;

  typedef struct packed {
    logic [63:0] elem;
    logic        last;
  } stream_t;

  // ---------------------------------------------------------------------------
  // Clock gate and descriptor
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic running;
  logic clock_enable;

  assign clock_enable = reset | desc_start | running | gen_done;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  logic start;
  logic finished;
  logic remote;
  logic mode_plus_times;
  logic mode_min_plus;
  logic mode_or_and;

  assign start = desc_start && (desc[DESC_KIND_LSB +: 2] == KIND_MULTIPLY);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remote          <= (desc[DESC_FORMAT_LSB +: 2] == FORMAT_REMOTE);
      mode_plus_times <= (desc[DESC_SEMIRING_LSB +: 2] == SEMIRING_PLUS_TIMES);
      mode_min_plus   <= (desc[DESC_SEMIRING_LSB +: 2] == SEMIRING_MIN_PLUS);
      mode_or_and     <= (desc[DESC_SEMIRING_LSB +: 2] == SEMIRING_OR_AND);
      tx_header       <= {desc[DESC_PRIORITY_LSB +: 2], desc[DESC_DEST_LSB +: NODE_BITS]};
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------------------
  // Three entries each, because the head and the element after it are both
  // needed in every cycle to find the end of a column or row, and ready is
  // registered.
  stream_t     a_skid [SKID];
  logic [1:0]  a_count;
  logic [1:0]  a_read_ptr;
  logic [1:0]  a_write_ptr;
  logic        a_push;
  logic        a_pop;
  logic        a_flush;
  logic [1:0]  a_count_next;
  stream_t     a_head;
  logic        a_head_valid;
  logic [15:0] a_head_col;

  stream_t     b_skid [SKID];
  logic [1:0]  b_count;
  logic [1:0]  b_read_ptr;
  logic [1:0]  b_write_ptr;
  logic        b_push;
  logic        b_pop;
  logic [1:0]  b_count_next;
  stream_t     b_head;
  stream_t     b_next;
  logic        b_head_valid;
  logic        b_next_valid;
  logic [15:0] b_head_row;
  logic [15:0] b_next_row;

  logic        rewind_now;

  function automatic logic [1:0] skid_step(input logic [1:0] pointer);
    return (pointer == 2'(SKID - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Pointers never reach 3, so the last entry also answers for it
  function automatic stream_t skid_entry(input stream_t entries [SKID], input logic [1:0] pointer);
    return pointer[1] ? entries[2] : (pointer[0] ? entries[1] : entries[0]);
  endfunction

  assign a_push       = a_valid && a_ready;
  assign a_flush      = rewind;
  assign a_head       = skid_entry(a_skid, a_read_ptr);
  assign a_head_valid = (a_count != 2'd0);
  assign a_head_col   = a_head.elem[47:32];
  assign a_count_next = a_flush ? 2'd0 : a_count + {1'b0, a_push} - {1'b0, a_pop};

  assign b_push       = b_valid && b_ready;
  assign b_head       = skid_entry(b_skid, b_read_ptr);
  assign b_next       = skid_entry(b_skid, skid_step(b_read_ptr));
  assign b_head_valid = (b_count != 2'd0);
  assign b_next_valid = (b_count >= 2'd2);
  assign b_head_row   = b_head.elem[63:48];
  assign b_next_row   = b_next.elem[63:48];
  assign b_count_next = b_count + {1'b0, b_push} - {1'b0, b_pop};

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      a_count     <= 2'd0;
      a_read_ptr  <= 2'd0;
      a_write_ptr <= 2'd0;
      a_ready     <= 1'b0;
      b_count     <= 2'd0;
      b_read_ptr  <= 2'd0;
      b_write_ptr <= 2'd0;
      b_ready     <= 1'b0;
    end else begin
      a_count <= a_count_next;
      a_ready <= running && !finished && !rewind_now && (a_count_next != 2'(SKID));
      if (a_flush) begin
        a_read_ptr  <= 2'd0;
        a_write_ptr <= 2'd0;
      end else begin
        if (a_push) begin
          a_write_ptr <= skid_step(a_write_ptr);
        end
        if (a_pop) begin
          a_read_ptr <= skid_step(a_read_ptr);
        end
      end
      b_count <= b_count_next;
      b_ready <= running && !finished && (b_count_next != 2'(SKID));
      if (b_push) begin
        b_write_ptr <= skid_step(b_write_ptr);
      end
      if (b_pop) begin
        b_read_ptr <= skid_step(b_read_ptr);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (a_push) begin
      a_skid[a_write_ptr] <= '{elem: a_elem, last: a_last};
    end
    if (b_push) begin
      b_skid[b_write_ptr] <= '{elem: b_elem, last: b_last};
    end
  end

  // ---------------------------------------------------------------------------
  // Row store, 32 entries shared by up to four segments
  // ---------------------------------------------------------------------------
  // Segments are packed in load order and a segment can issue while it is
  // still loading, so a row of 16 after a row of 1 needs no wait for a whole
  // free buffer.
  localparam int POOL     = 2 * SEGMENT;
  localparam int RECORDS  = 4;

  logic [15:0] pool_col   [POOL];
  logic [31:0] pool_value [POOL];
  logic [4:0]  pool_head;
  logic [4:0]  pool_tail;
  logic [5:0]  pool_count;

  logic [RECORDS-1:0] segment_valid;
  logic [RECORDS-1:0] segment_closed;
  logic [RECORDS-1:0] segment_more;
  logic [15:0]        segment_row [RECORDS];
  logic [3:0]         segment_end [RECORDS];
  logic [1:0]         read_segment;
  logic [1:0]         write_segment;
  logic [2:0]         segment_count;

  logic        head_valid;
  logic        head_closed;
  logic        head_more;
  logic [15:0] head_row;
  logic [3:0]  head_end;
  logic [1:0]  next_segment;
  logic        next_valid;
  logic [15:0] next_row;
  logic        release_now;

  assign head_valid   = segment_valid[read_segment];
  assign head_closed  = segment_closed[read_segment];
  assign head_more    = segment_more[read_segment];
  assign head_row     = segment_row[read_segment];
  assign head_end     = segment_end[read_segment];
  assign next_segment = read_segment + 2'd1;
  assign next_valid   = segment_valid[next_segment];
  assign next_row     = segment_row[next_segment];

  // ---------------------------------------------------------------------------
  // Segment loader
  // ---------------------------------------------------------------------------
  logic [4:0]  load_count;
  logic [15:0] load_row;
  logic        b_done;
  logic        draining;

  logic        loading;
  logic        pool_room;
  logic        segment_room;
  logic        boundary;
  logic        store;
  logic        store_opens;
  logic [1:0]  store_segment;
  logic [3:0]  store_index;
  logic        store_closes;
  logic        store_more;

  assign loading      = (load_count != 5'd0);
  assign pool_room    = (pool_count != 6'(POOL));
  assign segment_room = (segment_count != 3'(RECORDS));

  // The open segment ends before the head when the row changes or 16 are held
  assign boundary = loading && b_head_valid &&
                    ((b_head_row != load_row) || (load_count == 5'(SEGMENT)));

  always_comb begin
    store         = 1'b0;
    store_segment = write_segment;
    store_index   = load_count[3:0];
    b_pop         = 1'b0;

    if (draining) begin
      b_pop = b_head_valid;
    end else if (b_head_valid) begin
      if (boundary) begin
        store_segment = write_segment + 2'd1;
        store_index   = 4'd0;
        store         = segment_room && pool_room;
      end else if (loading) begin
        store = pool_room;
      end else begin
        store       = segment_room && pool_room;
        store_index = 4'd0;
      end
    end
    store_opens = store && (store_index == 4'd0);

    // Close at once when the element after the stored one is in view
    store_closes = b_head.last ||
                   (b_next_valid && ((b_next_row != b_head_row) || (store_index == 4'(SEGMENT - 1))));
    store_more   = !b_head.last && (b_next_row == b_head_row);
    if (store) begin
      b_pop = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || start || draining) begin
      load_count     <= 5'd0;
      write_segment  <= 2'd0;
      read_segment   <= 2'd0;
      segment_count  <= 3'd0;
      segment_valid  <= '0;
      segment_closed <= '0;
      pool_head      <= 5'd0;
      pool_tail      <= 5'd0;
      pool_count     <= 6'd0;
    end else begin
      if (store) begin
        load_count <= store_closes ? 5'd0 : {1'b0, store_index} + 5'd1;
      end else if (boundary) begin
        load_count <= 5'd0;
      end
      write_segment <= write_segment + 2'(boundary) + 2'(store && store_closes);

      if (store) begin
        pool_tail <= pool_tail + 5'd1;
      end
      if (release_now) begin
        pool_head    <= pool_head + {1'b0, head_end} + 5'd1;
        read_segment <= next_segment;
      end
      pool_count    <= pool_count + 6'(store) - (release_now ? {2'b0, head_end} + 6'd1 : 6'd0);
      segment_count <= segment_count + 3'(store_opens) - 3'(release_now);

      for (int segment = 0; segment < RECORDS; segment++) begin
        if (release_now && read_segment == 2'(segment)) begin
          segment_valid[segment]  <= 1'b0;
          segment_closed[segment] <= 1'b0;
        end
        if (store_opens && store_segment == 2'(segment)) begin
          segment_valid[segment] <= 1'b1;
        end
        if ((boundary && write_segment == 2'(segment)) ||
            (store && store_closes && store_segment == 2'(segment))) begin
          segment_closed[segment] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store) begin
      load_row <= b_head_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < POOL; entry++) begin
      if (store && pool_tail == 5'(entry)) begin
        pool_col[entry]   <= b_head.elem[47:32];
        pool_value[entry] <= b_head.elem[31:0];
      end
    end
    for (int segment = 0; segment < RECORDS; segment++) begin
      if (store_opens && store_segment == 2'(segment)) begin
        segment_row[segment] <= b_head_row;
      end
      if (boundary && write_segment == 2'(segment)) begin
        segment_end[segment]  <= load_count[3:0] - 4'd1;
        segment_more[segment] <= (b_head_row == load_row);
      end
      if (store && store_closes && store_segment == 2'(segment)) begin
        segment_end[segment]  <= store_index;
        segment_more[segment] <= store_more;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Join and product issue
  // ---------------------------------------------------------------------------
  logic        current_valid;
  logic [15:0] current_row;
  logic [15:0] current_col;
  logic [31:0] current_value;
  logic        current_last;
  logic        end_known;
  logic        end_flag;
  logic [3:0]  position;
  logic        rewound;
  logic [31:0] column_start;
  logic [31:0] pop_index;
  logic        a_done;
  logic        end_sent;

  logic        advance;
  logic        group_ok;
  logic        end_decided;
  logic        end_now;
  logic        in_view;
  logic        last_position;
  logic        issue;
  logic        issue_end;
  logic        take_head;
  logic        new_column;
  logic        seeking;
  logic        seek_match;
  logic        product_last;
  logic [4:0]  read_index;

  logic [4:0]           run_position;
  logic [WAY_BITS-1:0]  run_way;
  logic [GROUP_BITS-1:0] run_group;
  logic [GROUP_BITS-1:0] group_lead;

  assign group_lead    = run_group - sort_group;
  assign group_ok      = remote || !group_lead[2];
  assign end_decided   = end_known || current_last || a_head_valid;
  assign end_now       = end_known ? end_flag : (current_last || (a_head_col != current_col));
  assign read_index    = pool_head + {1'b0, position};

  // An open segment issues up to the element before its newest, because only
  // the next element tells whether a position is the last
  assign in_view       = head_closed || ({1'b0, position} + 5'd1 < load_count);
  assign last_position = head_closed && (position == head_end);
  assign issue         = current_valid && advance && group_ok && in_view &&
                         (!last_position || end_decided);
  assign product_last  = (run_position == 5'(LAST_IN_RUN)) || (last_position && end_now);

  assign rewind_now = current_valid && end_decided && end_now && head_closed && head_more &&
                      !rewound && !rewind;

  assign seeking    = !current_valid && !rewind && running && !end_sent;
  assign seek_match = a_head_valid && head_valid && (a_head_col == head_row);
  assign draining   = seeking && a_done;
  assign issue_end  = draining && b_done && !head_valid && advance;

  always_comb begin
    a_pop       = 1'b0;
    take_head   = 1'b0;
    new_column  = 1'b0;
    release_now = 1'b0;
    if (issue && last_position) begin
      if (!end_now) begin
        a_pop     = 1'b1;
        take_head = 1'b1;
      end else begin
        release_now = 1'b1;
        if (!head_more && a_head_valid && !rewind && next_valid) begin
          if (a_head_col == next_row) begin
            a_pop      = 1'b1;
            take_head  = 1'b1;
            new_column = 1'b1;
          end else if (a_head_col < next_row) begin
            a_pop = 1'b1;
          end
        end
      end
    end else if (seeking && !a_done && a_head_valid) begin
      if (seek_match) begin
        a_pop      = 1'b1;
        take_head  = 1'b1;
        new_column = 1'b1;
      end else if (head_closed && (a_head_col > head_row)) begin
        release_now = 1'b1;
        if (next_valid && (a_head_col == next_row)) begin
          a_pop      = 1'b1;
          take_head  = 1'b1;
          new_column = 1'b1;
        end
      end else if (head_valid ? (a_head_col < head_row) : b_done) begin
        a_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      current_valid  <= 1'b0;
      rewind         <= 1'b0;
      rewound        <= 1'b0;
      end_known      <= 1'b0;
      position       <= 4'd0;
      pop_index      <= 32'd0;
      column_start   <= 32'd0;
      end_sent       <= 1'b0;
      a_done         <= (desc[DESC_A_COUNT_LSB +: COUNT_BITS] == 32'd0);
      b_done         <= (desc[DESC_B_COUNT_LSB +: COUNT_BITS] == 32'd0);
    end else begin
      if (take_head) begin
        current_valid <= 1'b1;
        end_known     <= 1'b0;
        position      <= 4'd0;
        rewound       <= 1'b0;
      end else begin
        if (issue) begin
          position <= last_position ? 4'd0 : position + 4'd1;
        end
        if (issue && last_position) begin
          current_valid <= 1'b0;
        end
        if (current_valid && end_decided) begin
          end_known <= 1'b1;
        end
        if (rewind_now) begin
          rewound <= 1'b1;
        end
      end

      // Reader A goes back to the column start, and what it had sent is dropped
      rewind <= rewind_now;
      if (rewind) begin
        pop_index <= column_start;
        a_done    <= 1'b0;
      end else if (a_pop) begin
        pop_index <= pop_index + 32'd1;
        if (a_head.last) begin
          a_done <= 1'b1;
        end
      end
      if (new_column) begin
        column_start <= pop_index;
      end

      if (b_pop && b_head.last) begin
        b_done <= 1'b1;
      end
      if (issue_end) begin
        end_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_head) begin
      current_row   <= a_head.elem[63:48];
      current_col   <= a_head_col;
      current_value <= a_head.elem[31:0];
      current_last  <= a_head.last;
    end
    if (current_valid && end_decided && !end_known) begin
      end_flag <= end_now;
    end
    if (rewind_now) begin
      rewind_index <= column_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Run cutting
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      run_position <= 5'd0;
      run_way      <= '0;
      run_group    <= '0;
    end else if (issue) begin
      if (product_last) begin
        run_position <= 5'd0;
        if (run_way == WAY_BITS'(SORTER_WAYS - 1)) begin
          run_way   <= '0;
          run_group <= run_group + GROUP_BITS'(1);
        end else begin
          run_way <= run_way + WAY_BITS'(1);
        end
      end else begin
        run_position <= run_position + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Semiring multiply, three stages
  // ---------------------------------------------------------------------------
  logic                  p_valid;
  logic                  p_end;
  logic [31:0]           p_a;
  logic [31:0]           p_b;
  logic [31:0]           p_key;
  logic [WAY_BITS-1:0]   p_way;
  logic [GROUP_BITS-1:0] p_group;
  logic                  p_last;

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= issue || issue_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      p_a     <= current_value;
      p_b     <= pool_value[read_index];
      p_key   <= {current_row, pool_col[read_index]};
      p_way   <= run_way;
      p_group <= run_group;
      p_last  <= product_last;
      p_end   <= 1'b0;
    end else if (issue_end) begin
      p_way   <= '0;
      p_group <= run_group;
      p_last  <= 1'b0;
      p_end   <= 1'b1;
    end
  end

  logic        product_valid;
  logic [31:0] product;
  logic        sum_valid;
  logic [31:0] sum;

  fp32_mul u_mul (
    .clk       (gated_clk),
    .reset     (reset),
    .enable    (advance),
    .in_valid  (p_valid && !p_end && mode_plus_times),
    .a         (p_a),
    .b         (p_b),
    .out_valid (product_valid),
    .result    (product)
  );

  fp32_add u_add (
    .clk       (gated_clk),
    .reset     (reset),
    .enable    (advance),
    .in_valid  (p_valid && !p_end && mode_min_plus),
    .a         (p_a),
    .b         (p_b),
    .out_valid (sum_valid),
    .result    (sum)
  );

  logic                  s_valid [1:3];
  logic                  s_end   [1:3];
  logic [31:0]           s_key   [1:3];
  logic [WAY_BITS-1:0]   s_way   [1:3];
  logic [GROUP_BITS-1:0] s_group [1:3];
  logic                  s_last  [1:3];
  logic [31:0]           s_and   [1:3];

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      s_valid[1] <= 1'b0;
      s_valid[2] <= 1'b0;
      s_valid[3] <= 1'b0;
    end else if (advance) begin
      s_valid[1] <= p_valid;
      s_valid[2] <= s_valid[1];
      s_valid[3] <= s_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && p_valid) begin
      s_end[1]   <= p_end;
      s_key[1]   <= p_key;
      s_way[1]   <= p_way;
      s_group[1] <= p_group;
      s_last[1]  <= p_last;
    end
    if (advance && p_valid && mode_or_and) begin
      s_and[1] <= p_a & p_b;
    end
    for (int n = 2; n <= 3; n++) begin
      if (advance && s_valid[n-1]) begin
        s_end[n]   <= s_end[n-1];
        s_key[n]   <= s_key[n-1];
        s_way[n]   <= s_way[n-1];
        s_group[n] <= s_group[n-1];
        s_last[n]  <= s_last[n-1];
      end
      if (advance && s_valid[n-1] && mode_or_and) begin
        s_and[n] <= s_and[n-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output to the sorter or the transmit queue
  // ---------------------------------------------------------------------------
  logic [31:0] value;

  assign value   = mode_plus_times ? product : (mode_min_plus ? sum : s_and[3]);
  assign advance = !(ld_valid && !ld_ready) && !(tx_valid && !tx_ready);

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      ld_valid <= 1'b0;
      tx_valid <= 1'b0;
    end else if (advance) begin
      ld_valid <= s_valid[3] && !remote;
      tx_valid <= s_valid[3] && !s_end[3] && remote;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && s_valid[3]) begin
      ld_elem  <= {s_key[3], value};
      ld_way   <= s_way[3];
      ld_group <= s_group[3];
      ld_last  <= s_last[3];
      ld_end   <= s_end[3];
    end
  end

  assign tx_elem = ld_elem;

  // In remote mode the end marker leaves as soon as the last product is taken
  assign finished = (ld_valid && ld_ready && ld_end) || (advance && s_valid[3] && s_end[3] && remote);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      gen_done <= 1'b0;
    end else begin
      gen_done <= finished;
    end
  end

endmodule
