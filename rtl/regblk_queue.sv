// ============================================================================
// regblk_queue.sv
// Four-entry descriptor queue
// ============================================================================

module regblk_queue #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             discard,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic [2:0]       count,
  output logic [WIDTH-1:0] head_word
);

  logic             gated_clk;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [WIDTH-1:0] entry [4];

  assign tail = head + count[1:0];

  clock_gate u_gate (
    .clk_in     (clk),
    .enable     (push),
    .test_enable(scan_en),
    .clk_out    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[tail] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || discard) begin
      head  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_word = entry[head];

endmodule
