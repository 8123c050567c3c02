// ============================================================================
// msort_array.sv
// Systolic insertion array of the merge sorter
// ============================================================================

module msort_array #(
  parameter int WAYS = 16
) (
  input  logic                       clk,
  input  logic                       init,
  input  logic                       advance,
  input  logic [2:0]                 group_floor,

  // Leaf FIFOs and their fill ports, entry = {skip, end, last, group, elem}
  input  logic [WAYS-1:0][69:0]      leaf_head,
  input  logic [WAYS-1:0][69:0]      leaf_second,
  input  logic [WAYS-1:0]            leaf_has_head,
  input  logic [WAYS-1:0]            leaf_has_second,
  input  logic [WAYS-1:0]            fill_valid,
  input  logic [WAYS-1:0]            fill_end,
  input  logic [WAYS-1:0]            fill_skip,
  input  logic [WAYS/2-1:0][63:0]    fill_elem,
  input  logic [WAYS-1:0][2:0]       fill_group,
  input  logic [WAYS-1:0]            fill_last,

  output logic [WAYS-1:0]            leaf_pop,
  output logic                       entered,

  output logic                       token_valid,
  output logic [63:0]                token_elem,
  output logic [4:0]                 token_way,
  output logic                       token_group_end,
  output logic                       token_desc_end,
  output logic                       token_empty,

  output logic [2:0]                 head_group,
  output logic                       head_ended,
  output logic                       finished
);

  // ---------------------------------------------------------------------------
  // Cell format
  // ---------------------------------------------------------------------------
  // A hole stands for a way whose next element is not in its leaf yet. Its key
  // is a lower bound of that element: the popped key, or the start of the next
  // group (keyed = 0) after a last-of-run. A hole emits nothing when it leaves.
  // A skip cell has neither hole nor keyed set. It stands at the start of its
  // group, is popped like an element, emits nothing, and its bound is the
  // start of the next group. A resting cell sorts behind every cell that has
  // not ended, and its group is the tag it came to rest with.
  localparam int WAY_W = $clog2(WAYS);

  typedef struct packed {
    logic             ended;
    logic             rest;
    logic [2:0]       group;
    logic             keyed;
    logic [15:0]      row;
    logic [15:0]      col;
    logic [WAY_W-1:0] way;
    logic [31:0]      value;
    logic             last;
    logic             hole;
  } cell_t;

  function automatic cell_t start_bound(input int way);
    cell_t c;
    c       = '0;
    c.way   = WAY_W'(way);
    c.hole  = 1'b1;
    return c;
  endfunction

  // A skip entry holds no element, so its row and column are cleared
  function automatic cell_t from_leaf(input logic [69:0] entry, input logic [WAY_W-1:0] way,
                                      input logic rest);
    cell_t c;
    logic  skip;
    skip    = entry[69] && !entry[68];
    c.ended = entry[68];
    c.rest  = skip && rest;
    c.last  = entry[67] && !entry[68];
    c.group = entry[66:64];
    c.keyed = !skip;
    c.row   = skip ? 16'd0 : entry[63:48];
    c.col   = skip ? 16'd0 : entry[47:32];
    c.value = entry[31:0];
    c.way   = way;
    c.hole  = 1'b0;
    return c;
  endfunction

  // A hole at the start of a group clears row and column, so that only a
  // released hole carries row bit 15 without keyed
  function automatic cell_t bound_of(input cell_t c);
    cell_t b;
    b       = c;
    b.rest  = 1'b0;
    b.group = c.group + {2'b00, c.last};
    b.keyed = c.keyed && !c.last;
    b.row   = (c.keyed && !c.last) ? c.row : (c.keyed ? 16'd0 : c.row);
    b.col   = (c.keyed && !c.last) ? c.col : (c.keyed ? 16'd0 : c.col);
    b.last  = 1'b0;
    b.hole  = 1'b1;
    return b;
  endfunction

  // Released holes compare equal within their group, whatever their way, so
  // that every order in which they were released is sorted
  function automatic logic [WAY_W-1:0] order_way(input cell_t c);
    return (!c.keyed && c.row[15]) ? WAY_W'(0) : c.way;
  endfunction

  function automatic logic [37:0] body_of(input cell_t c, input logic [WAY_W-1:0] way);
    return {c.keyed, c.row, c.col, 5'(way)};
  endfunction

  // A resting cell holds row and column 0 from its skip entry
  function automatic cell_t released_cell(input cell_t c, input logic [2:0] group);
    cell_t r;
    r         = c;
    r.rest    = 1'b0;
    r.group   = group;
    r.keyed   = 1'b0;
    r.row[15] = 1'b1;
    r.last    = 1'b0;
    r.hole    = 1'b1;
    return r;
  endfunction

  function automatic cell_t released_of(input cell_t c, input logic [2:0] group);
    cell_t r;
    r       = c;
    r.rest  = 1'b0;
    r.group = group;
    r.keyed = 1'b0;
    r.row   = 16'h8000;
    r.col   = 16'd0;
    r.last  = 1'b0;
    r.hole  = 1'b1;
    return r;
  endfunction

  function automatic logic later(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] diff;
    diff = a - b;
    return (diff != 3'd0) && !diff[2];
  endfunction

  // Prefix compare, so that the depth stays logarithmic whatever synthesis does
  function automatic logic magnitude_less(input logic [37:0] a, input logic [37:0] b);
    logic [63:0] less;
    logic [63:0] equal;
    less  = '0;
    equal = '1;
    for (int i = 0; i < 38; i++) begin
      less[i]  = !a[i] && b[i];
      equal[i] = (a[i] == b[i]);
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        less[i]  = less[i + span] || (equal[i + span] && less[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return less[0];
  endfunction

  // Group tags differ by at most three, so the sign of the 3-bit difference
  // orders them. A resting x goes behind every resting cell.
  function automatic logic key_less(input cell_t a, input cell_t b, input logic [37:0] b_body);
    logic [2:0] group_diff;
    logic       body_less;
    logic       way_less;
    group_diff = a.group - b.group;
    body_less  = magnitude_less(body_of(a, order_way(a)), b_body);
    way_less   = (a.way < b.way);
    if (a.ended || b.ended) begin
      return b.ended && (!a.ended || way_less);
    end else if (a.rest || b.rest) begin
      return b.rest;
    end else if (group_diff != 3'd0) begin
      return group_diff[2];
    end else begin
      return body_less;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Loop
  // ---------------------------------------------------------------------------
  cell_t [WAYS-1:0] cells;
  cell_t [WAYS-1:0] cells_next;
  cell_t [WAYS-1:0] cells_new;
  logic [WAYS-1:0]  cell_load;
  cell_t            cell0_now;
  cell_t            same_way;
  cell_t            other_way;
  cell_t            same_next;
  cell_t            other_next;
  cell_t            x;
  logic [WAY_W-1:0] same_order;
  logic [WAY_W-1:0] other_order;
  logic [37:0]      x_body;
  logic             x_waiting;
  logic             take_other;
  logic             advance_taken;
  logic [WAYS:0]    below;
  logic             desc_end_sent;

  assign x      = take_other ? other_way : same_way;
  assign x_body = body_of(x, take_other ? other_order : same_order);

  // Held-back entries and released ways stand as holes that only a later
  // bound can move
  assign x_waiting = x.hole && !x.keyed && x.row[15];

  // A resting cell 0 waits while its way refreshes, and is released where
  // the way has no entry
  assign advance_taken = advance && !(cells[0].rest && (x.hole || x.rest));

  assign below[0]    = 1'b1;
  assign below[WAYS] = 1'b0;
  for (genvar j = 1; j < WAYS; j++) begin : g_compare
    assign below[j] = key_less(cells[j], x, x_body);
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_cell
    if (i < WAYS - 1) begin : g_inner
      assign cells_next[i] = below[i + 1] ? cells[i + 1] : (below[i] ? x : cells[i]);
    end else begin : g_end
      assign cells_next[i] = below[i] ? x : cells[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates for the next x
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0] same_select;
  logic [WAYS-1:0] other_select;
  logic [69:0]     same_head;
  logic [69:0]     same_second;
  logic [69:0]     same_fill;
  logic [69:0]     other_head;
  logic [69:0]     other_fill;
  logic            same_has_head;
  logic            same_has_second;
  logic            same_fill_valid;
  logic            other_has_head;
  logic            other_fill_valid;
  logic [69:0]     same_entry;
  logic            same_found;
  logic [69:0]     other_entry;
  logic            other_found;
  logic            pop_valid;

  assign pop_valid = advance_taken && !x.hole && !x.rest;
  assign entered   = advance_taken && !x.hole;

  // Leaves of the ways in cells 0 and 1, selected one-hot
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      same_select[w]  = (cells[0].way == WAY_W'(w));
      other_select[w] = (cells[1].way == WAY_W'(w));
    end
    same_head   = '0;
    same_second = '0;
    same_fill   = '0;
    other_head  = '0;
    other_fill  = '0;
    for (int w = 0; w < WAYS; w++) begin
      same_head   = same_head   | ({70{same_select[w]}}  & leaf_head[w]);
      same_second = same_second | ({70{same_select[w]}}  & leaf_second[w]);
      other_head  = other_head  | ({70{other_select[w]}} & leaf_head[w]);
    end
    for (int m = 0; m < WAYS / 2; m++) begin
      same_fill[63:0]  = same_fill[63:0]  | ({64{same_select[2*m] || same_select[2*m+1]}} & fill_elem[m]);
      other_fill[63:0] = other_fill[63:0] | ({64{other_select[2*m] || other_select[2*m+1]}} & fill_elem[m]);
    end
    for (int w = 0; w < WAYS; w++) begin
      same_fill[67:64]  = same_fill[67:64]  | ({4{same_select[w]}}  & {fill_last[w], fill_group[w]});
      other_fill[67:64] = other_fill[67:64] | ({4{other_select[w]}} & {fill_last[w], fill_group[w]});
    end
    same_fill[69]    = |(same_select & fill_skip);
    other_fill[69]   = |(other_select & fill_skip);
    same_fill[68]    = |(same_select & fill_end);
    other_fill[68]   = |(other_select & fill_end);
    same_has_head    = |(same_select & leaf_has_head);
    same_has_second  = |(same_select & leaf_has_second);
    same_fill_valid  = |(same_select & fill_valid);
    other_has_head   = |(other_select & leaf_has_head);
    other_fill_valid = |(other_select & fill_valid);
  end

  // Way of cell 0 after this edge: the second entry if its head leaves now
  always_comb begin
    if (pop_valid) begin
      same_found = same_has_second || same_fill_valid;
      same_entry = same_has_second ? same_second : same_fill;
    end else begin
      same_found = same_has_head || same_fill_valid;
      same_entry = same_has_head ? same_head : same_fill;
    end
    other_found = other_has_head || other_fill_valid;
    other_entry = other_has_head ? other_head : other_fill;
  end

  // ---------------------------------------------------------------------------
  // Resting ways
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0]       resting;
  logic [WAYS-1:0]       released;
  logic [WAYS-1:0][2:0]  rest_group;
  logic [WAYS-1:0]       head_skip;
  logic [WAYS-1:0]       head_element;
  logic [WAYS-1:0]       bounding;
  logic [WAYS-1:0]       new_rest;
  logic                  rest_entry;
  logic [WAYS-1:0]       refresh;
  logic [WAYS-1:0]       cell_active;
  logic [WAYS-1:0]       last_active;
  logic [WAYS-1:0]       first_rest;
  logic                  any_active;
  logic [2:0]            top_group;
  logic [WAYS-1:0][2:0]  bound_ahead;
  logic [2:0]            least_ahead;
  logic [2:0]            least_next;
  logic [2:0]            release_group;
  logic                  wake;
  logic                  release_cell;
  logic                  same_rest;
  logic                  other_rest;
  logic                  same_take;
  logic                  other_take;
  logic                  same_late;
  logic                  other_late;
  logic                  same_blocked;
  logic                  other_blocked;
  logic [WAY_W-1:0]      first_rest_way;
  cell_t                 woken;

  // A skip entry that comes to rest bounds the other ways from the cycle in
  // which it enters, because the candidates selected then are not checked
  // again before they enter
  assign rest_entry = advance && x.rest && !cells[0].rest;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      head_skip[w]    = leaf_has_head[w] && leaf_head[w][69] && !leaf_head[w][68];
      head_element[w] = leaf_has_head[w] && !leaf_head[w][69] && !leaf_head[w][68];
      new_rest[w]     = rest_entry && same_select[w];
      bounding[w]     = (resting[w] || new_rest[w]) && !(leaf_has_head[w] && leaf_head[w][68]);
      refresh[w]      = resting[w] && head_skip[w] && !(pop_valid && same_select[w]);
    end
  end

  // Cells that neither rest nor have ended come first, so the last of them
  // holds the highest group
  always_comb begin
    for (int j = 0; j < WAYS; j++) begin
      cell_active[j] = !cells[j].rest && !cells[j].ended;
    end
    for (int j = 0; j < WAYS; j++) begin
      last_active[j] = cell_active[j] && (j == WAYS - 1 || !cell_active[(j + 1) % WAYS]);
      first_rest[j]  = cells[j].rest && (j == 0 || !cells[(j + WAYS - 1) % WAYS].rest);
    end
    any_active = cell_active[0];
    first_rest_way = '0;
    top_group      = '0;
    for (int j = 0; j < WAYS; j++) begin
      first_rest_way = first_rest_way | ({WAY_W{first_rest[j]}} & cells[j].way);
      top_group      = top_group | ({3{last_active[j]}} & cells[j].group);
    end
  end

  // Rest bounds span five groups, from sort_group - 1 to sort_group + 3, one
  // more than a modulo-8 compare of tags can order. They are therefore
  // compared as distances from group_floor, which is sort_group - 1.
  function automatic logic [2:0] ahead_of(input logic [2:0] group);
    return group - group_floor;
  endfunction

  // A hole after a bound of sort_group + 3 is kept at sort_group + 3, because
  // a tag four groups ahead would sort ahead of the current group
  function automatic logic [2:0] after(input logic [2:0] ahead);
    return group_floor + ((ahead > 3'd3) ? 3'd4 : ahead + 3'd1);
  endfunction

  // Lowest rest bound
  always_comb begin
    logic [2:0] least;
    least = 3'd7;
    for (int w = 0; w < WAYS; w++) begin
      bound_ahead[w] = ahead_of(new_rest[w] ? x.group : rest_group[w]);
      if (bounding[w] && bound_ahead[w] < least) begin
        least = bound_ahead[w];
      end
    end
    least_ahead   = least;
    least_next    = after(least);
    release_group = (any_active || |bounding) ? least_next : group_floor + 3'd1;
  end

  // Hold-back: an entry later than another resting way's bound stays in its leaf
  function automatic logic held_back(input logic [2:0] group, input logic [WAYS-1:0] own);
    logic       held;
    logic [2:0] ahead;
    held  = 1'b0;
    ahead = ahead_of(group);
    for (int w = 0; w < WAYS; w++) begin
      held = held || (bounding[w] && !own[w] && ahead > bound_ahead[w]);
    end
    return held;
  endfunction

  // A skip entry may rest where no cell or x that neither rests nor has ended
  // is in a later group, and no cell changes in place in this cycle
  // It also keeps the lowest bound, so that no held-back hole is above it.
  function automatic logic may_rest(input logic [2:0] group);
    return !(any_active && later(top_group, group)) &&
           !(!x.rest && !x.ended && later(x.group, group)) &&
           !(|bounding && least_ahead > ahead_of(group)) && !wake && !release_cell;
  endfunction

  // A skip entry of a way that already rests is its refresh, never a skip cell
  assign same_rest     = same_entry[69] && !same_entry[68] && (|(resting & same_select) ||
                                                                may_rest(same_entry[66:64]));
  assign other_rest    = other_entry[69] && !other_entry[68] && (|(resting & other_select) ||
                                                                  may_rest(other_entry[66:64]));
  assign same_late     = held_back(same_entry[66:64], same_select);
  assign other_late    = held_back(other_entry[66:64], other_select);
  assign same_blocked  = !same_entry[68] && !same_rest && same_late;
  assign other_blocked = !other_entry[68] && !other_rest && other_late;
  assign same_take     = same_found && !same_blocked;
  assign other_take    = other_found && !other_blocked;

  // Wake: the first resting cell in cell 1 takes its way's next element in place
  assign wake  = cell_active[0] && cells[1].rest && other_has_head && !other_entry[69] && !other_entry[68] &&
                 !other_late && !(advance_taken && (x.rest || x.ended));
  assign woken = from_leaf(other_entry, cells[1].way, 1'b0);

  // Release: the first resting cell becomes a hole at the start of the group
  // after the lowest bound, when a waiting hole enters while a resting way has
  // an element, or cell 0 rests alone. A way with an element behind the first
  // resting cell can only enter once the cells ahead of it are released.
  assign release_cell = (advance_taken && x_waiting && !wake && |(resting & head_element)) ||
                        (advance && cells[0].rest && x.hole);

  // The first resting cell is also where cells_next keeps it, because x
  // neither rests nor has ended when it is released
  always_comb begin
    for (int j = 0; j < WAYS; j++) begin
      cell_load[j] = advance_taken || (release_cell && first_rest[j]);
      cells_new[j] = (release_cell && first_rest[j]) ? released_cell(cells_next[j], release_group)
                                                     : cells_next[j];
    end
    if (wake) begin
      cell_load[1] = 1'b1;
      cells_new[1] = woken;
    end
  end

  // A held-back entry stands as a hole at the start of the group after the
  // lowest bound, behind every element that may still leave before it
  // A released way keeps its last rest bound, and its hole moves up to it as
  // the lowest bound of the other ways rises, so that sort_group can reach
  // the groups that its reader still has to send
  function automatic logic [2:0] lifted(input logic [2:0] ahead);
    return after((|bounding && ahead > least_ahead) ? least_ahead : ahead);
  endfunction

  assign cell0_now = (release_cell && cells[0].rest) ? released_cell(cells[0], release_group) : cells[0];

  always_comb begin
    logic [2:0] same_bound;
    logic [2:0] other_bound;
    logic       same_released;
    logic       other_released;
    same_bound     = '0;
    other_bound    = '0;
    for (int w = 0; w < WAYS; w++) begin
      same_bound  = same_bound  | ({3{same_select[w]}}  & bound_ahead[w]);
      other_bound = other_bound | ({3{other_select[w]}} & bound_ahead[w]);
    end
    // A way that enters in this cycle is released no longer
    same_released  = |(released & same_select) && !entered;
    other_released = |(released & other_select);
    if (same_take) begin
      same_next = from_leaf(same_entry, cells[0].way, same_rest);
    end else if (same_found) begin
      same_next = released_of(advance_taken ? x : cell0_now, least_next);
    end else if (same_released) begin
      same_next = released_of(advance_taken ? x : cell0_now, lifted(same_bound));
    end else begin
      same_next = bound_of(advance_taken ? x : cell0_now);
    end
    if (other_take) begin
      other_next = from_leaf(other_entry, cells[1].way, other_rest);
    end else if (other_found) begin
      other_next = released_of(cells[1], least_next);
    end else if (other_released) begin
      other_next = released_of(cells[1], lifted(other_bound));
    end else begin
      other_next = bound_of(cells[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      for (int i = 0; i < WAYS; i++) begin
        cells[i] <= start_bound(i);
      end
      same_way    <= start_bound(0);
      other_way   <= start_bound(1);
      same_order  <= WAY_W'(0);
      other_order <= WAY_W'(1);
      take_other  <= 1'b0;
    end else begin
      for (int j = 0; j < WAYS; j++) begin
        if (cell_load[j]) begin
          cells[j] <= cells_new[j];
        end
      end
      same_way    <= same_next;
      other_way   <= other_next;
      same_order  <= order_way(same_next);
      other_order <= order_way(other_next);
      take_other  <= advance_taken && below[1];
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      released <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (entered && same_select[w]) begin
          released[w] <= 1'b0;
        end
        if (release_cell && first_rest_way == WAY_W'(w)) begin
          released[w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      resting <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (entered && same_select[w]) begin
          resting[w] <= x.rest;
        end
        if ((wake && other_select[w]) || (release_cell && first_rest_way == WAY_W'(w))) begin
          resting[w] <= 1'b0;
        end
      end
    end
  end

  // An element at the head of a resting way's leaf raises the bound to the
  // group before it, so that ways with runs close behind it are not held back
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (refresh[w]) begin
        rest_group[w] <= leaf_head[w][66:64];
      end else if (entered && x.rest && same_select[w]) begin
        rest_group[w] <= x.group;
      end else if (resting[w] && head_element[w]) begin
        rest_group[w] <= leaf_head[w][66:64] - 3'd1;
      end
    end
  end

  assign leaf_pop = ({WAYS{pop_valid}} & same_select) | ({WAYS{wake}} & other_select) | refresh;

  // ---------------------------------------------------------------------------
  // Output tokens
  // ---------------------------------------------------------------------------
  logic       group_goes_on;
  logic       cell0_element;
  logic       group_open;
  logic [2:0] open_group;
  logic       open_goes_on;
  logic       close_group;

  // x is the next entry of cell 0's way, so after the last element of a run
  // it holds nothing more of that group, even as a hole of the same group
  assign cell0_element = !cells[0].ended && !cells[0].hole && cells[0].keyed;
  assign group_goes_on = (!cells[1].ended && !cells[1].rest && cells[1].group == cells[0].group) ||
                         (!x.ended && !x.rest && !cells[0].last && x.group == cells[0].group);

  // An element that left without its group end while a hole of its group
  // stood behind it leaves the group open. The group is closed by an empty
  // token once that hole has left cell 0 without an element of the group.
  assign open_goes_on = (!cells[1].ended && !cells[1].rest && cells[1].group == open_group) ||
                        (!x.ended && !x.rest && x.group == open_group);
  assign close_group  = group_open && !cells[0].ended && !cell0_element && !open_goes_on;

  assign token_valid     = advance_taken && (cells[0].ended ? !desc_end_sent : (cell0_element || close_group));
  assign token_empty     = !cell0_element;
  assign token_elem      = {cells[0].row, cells[0].col, cells[0].value};
  assign token_way       = 5'(cells[0].way);
  assign token_group_end = cells[0].ended ? group_open : (!cell0_element || !group_goes_on);
  assign token_desc_end  = cells[0].ended || (cells[1].ended && x.ended);
  // With every cell at rest the group being emitted is the one after the
  // lowest bound, so that the readers go on sending
  assign head_group      = !cells[0].rest ? cells[0].group : (|bounding ? least_next : group_floor + 3'd1);
  assign head_ended      = cells[0].ended;
  assign finished        = cells[0].ended && (desc_end_sent || advance);

  always_ff @(posedge clk) begin
    if (init) begin
      group_open <= 1'b0;
    end else if (token_valid) begin
      group_open <= !token_empty && !token_group_end && !token_desc_end;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid && !token_empty) begin
      open_group <= cells[0].group;
    end
  end

`ifndef SYNTHESIS
  // The cells are random until the first init
  bit init_seen = 1'b0;

  always @(posedge clk) begin
    if (init) begin
      init_seen <= 1'b1;
    end
  end

  open_group_first : assert property (@(posedge clk) disable iff (init)
    init_seen && token_valid && !token_empty && group_open |-> cells[0].group == open_group);
`endif

  always_ff @(posedge clk) begin
    if (init) begin
      desc_end_sent <= 1'b0;
    end else if (token_valid && token_desc_end) begin
      desc_end_sent <= 1'b1;
    end
  end

endmodule
