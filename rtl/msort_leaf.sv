// ============================================================================
// msort_leaf.sv
// Leaf FIFO of one sorter way
// ============================================================================

module msort_leaf #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 69
) (
  input  logic             clk,
  input  logic             init,
  input  logic             pop,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  output logic             has_head,
  output logic             has_second
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [2:0]                  count;
  logic [2:0]                  write_index;

  // Entry 0 is always the head, so the array reads fixed positions
  assign head        = entry[0];
  assign second      = entry[1];
  assign has_head    = (count != 3'd0);
  assign has_second  = (count > 3'd1);
  assign write_index = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (init) begin
      count <= 3'd0;
    end else if (push != pop) begin
      count <= push ? count + 3'd1 : count - 3'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;

    assign write = push && (write_index == 3'(i));

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (pop && 3'(i + 1) < count) begin
          entry[i] <= entry[i + 1];
        end else if (write) begin
          entry[i] <= push_entry;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (write) begin
          entry[i] <= push_entry;
        end
      end
    end
  end

  // Checks
`ifndef SYNTHESIS
  // Checks wait for the first init, because a random power-up state can
  // break them before the core reset arrives. The flag stands in the
  // property, which samples it before the edge, and not in disable iff,
  // which would see it set on the edge of that first init.
  bit init_applied = 1'b0;

  always @(posedge clk) begin
    if (init) begin
      init_applied <= 1'b1;
    end
  end

  leaf_overflow : assert property (@(posedge clk) disable iff (init)
    init_applied |-> !(push && !pop && count == 3'(DEPTH)));
  leaf_underflow : assert property (@(posedge clk) disable iff (init)
    init_applied |-> !(pop && count == 3'd0));
`endif

endmodule
