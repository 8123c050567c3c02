// ============================================================================
// sram_runbuf.sv
// Run-window memory, 128x64, one write and one read port
// ============================================================================

module sram_runbuf (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (macro_data)
  );

  // Output register beside the macro, loaded only after a read
  always_ff @(posedge clk) begin
    read_pending <= read_en;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
