// ============================================================================
// netif_fetch.sv
// Queue reader with two-cycle macro latency and replay
// ============================================================================

module netif_fetch #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             enable,
  input  logic [6:0]       write_ptr,
  input  logic [6:0]       restart_ptr,

  // Queue macro read port
  output logic             read_en,
  output logic [5:0]       read_addr,
  input  logic [WIDTH-1:0] arrive_data,

  // Output register
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             deliver
);

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  logic [6:0] read_ptr;
  logic       first_valid;
  logic       second_valid;
  logic [6:0] first_ptr;
  logic [6:0] second_ptr;
  logic       ready_seen;
  logic       stalled;
  logic       land;
  logic       replay;

  // No read while the output register waited last cycle, so a stalled link
  // does not keep reading and replaying the same entries.
  assign stalled   = out_valid && !ready_seen;
  assign read_en   = !flush && enable && read_ptr != write_ptr && !stalled;
  assign read_addr = read_ptr[5:0];

  // Entries stay in the queue until delivered, so a word that finds the
  // output register busy is dropped and read again from its own index.
  assign land    = second_valid && enable && (!out_valid || out_ready);
  assign replay  = second_valid && !land;
  assign deliver = out_valid && out_ready;

  always_ff @(posedge clk) begin
    ready_seen <= out_ready;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      read_ptr     <= restart_ptr;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= read_en && !replay;
      second_valid <= first_valid && !replay;
      if (replay) begin
        read_ptr <= second_ptr;
      end else if (read_en) begin
        read_ptr <= read_ptr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      first_ptr <= read_ptr;
    end
    if (first_valid) begin
      second_ptr <= first_ptr;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid <= 1'b0;
    end else if (land) begin
      out_valid <= 1'b1;
    end else if (deliver) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      out_data <= arrive_data;
    end
  end

endmodule
