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

  // Leaf FIFOs and their fill ports, entry = {skip, end, last, group, elem}
  input  logic [WAYS-1:0][69:0]      leaf_head,
  input  logic [WAYS-1:0][69:0]      leaf_second,
  input  logic [WAYS-1:0]            leaf_has_head,
  input  logic [WAYS-1:0]            leaf_has_second,
  input  logic [WAYS-1:0]            fill_valid,
  input  logic [WAYS-1:0]            fill_end,
  input  logic [WAYS-1:0]            fill_skip,
  input  logic [WAYS/2-1:0][63:0]    fill_elem,
  input  logic [WAYS/2-1:0][2:0]     fill_group,
  input  logic [WAYS/2-1:0]          fill_last,

  output logic                       pop_valid,
  output logic [4:0]                 pop_way,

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
  // A skip cell is the one cell with neither hole nor keyed set. It stands at
  // the start of its group, is popped like an element, emits nothing, and its
  // bound is the start of the next group.
  localparam int WAY_W = $clog2(WAYS);

  typedef struct packed {
    logic             ended;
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
  function automatic cell_t from_leaf(input logic [69:0] entry, input logic [WAY_W-1:0] way);
    cell_t c;
    logic  skip;
    skip    = entry[69] && !entry[68];
    c.ended = entry[68];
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

  function automatic cell_t bound_of(input cell_t c);
    cell_t b;
    b       = c;
    b.group = c.group + {2'b00, c.last};
    b.keyed = c.keyed && !c.last;
    b.last  = 1'b0;
    b.hole  = 1'b1;
    return b;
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
  // orders them
  function automatic logic key_less(input cell_t a, input cell_t b);
    logic [2:0] group_diff;
    logic       body_less;
    logic       way_less;
    group_diff = a.group - b.group;
    body_less  = magnitude_less({a.keyed, a.row, a.col, 5'(a.way)}, {b.keyed, b.row, b.col, 5'(b.way)});
    way_less   = (a.way < b.way);
    if (a.ended || b.ended) begin
      return b.ended && (!a.ended || way_less);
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
  cell_t            same_way;
  cell_t            other_way;
  cell_t            same_next;
  cell_t            other_next;
  cell_t            x;
  logic             take_other;
  logic [WAYS:0]    below;
  logic             desc_end_sent;

  assign x = take_other ? other_way : same_way;

  assign below[0]    = 1'b1;
  assign below[WAYS] = 1'b0;
  for (genvar j = 1; j < WAYS; j++) begin : g_compare
    assign below[j] = key_less(cells[j], x);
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

  assign pop_valid = advance && !x.hole;
  assign pop_way   = 5'(cells[0].way);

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
      same_fill  = same_fill  | ({70{same_select[2*m] || same_select[2*m+1]}} &
                                 {2'b00, fill_last[m], fill_group[m], fill_elem[m]});
      other_fill = other_fill | ({70{other_select[2*m] || other_select[2*m+1]}} &
                                 {2'b00, fill_last[m], fill_group[m], fill_elem[m]});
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

  assign same_next  = same_found ? from_leaf(same_entry, cells[0].way)
                                 : bound_of(advance ? x : cells[0]);
  assign other_next = other_found ? from_leaf(other_entry, cells[1].way)
                                  : bound_of(cells[1]);

  always_ff @(posedge clk) begin
    if (init) begin
      for (int i = 0; i < WAYS; i++) begin
        cells[i] <= start_bound(i);
      end
      same_way   <= start_bound(0);
      other_way  <= start_bound(1);
      take_other <= 1'b0;
    end else begin
      if (advance) begin
        cells <= cells_next;
      end
      same_way   <= same_next;
      other_way  <= other_next;
      take_other <= advance && below[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Output tokens
  // ---------------------------------------------------------------------------
  logic group_goes_on;

  assign group_goes_on   = (!cells[1].ended && cells[1].group == cells[0].group) ||
                           (!x.ended && x.group == cells[0].group);

  assign token_valid     = advance && (cells[0].ended ? !desc_end_sent : (!cells[0].hole && cells[0].keyed));
  assign token_empty     = cells[0].ended;
  assign token_elem      = {cells[0].row, cells[0].col, cells[0].value};
  assign token_way       = 5'(cells[0].way);
  assign token_group_end = !cells[0].ended && !group_goes_on;
  assign token_desc_end  = cells[0].ended || (cells[1].ended && x.ended);
  assign head_group      = cells[0].group;
  assign head_ended      = cells[0].ended;
  assign finished        = cells[0].ended && (desc_end_sent || advance);

  always_ff @(posedge clk) begin
    if (init) begin
      desc_end_sent <= 1'b0;
    end else if (token_valid && token_desc_end) begin
      desc_end_sent <= 1'b1;
    end
  end

endmodule
