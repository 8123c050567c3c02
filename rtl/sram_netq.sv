// ============================================================================
// sram_netq.sv
// Network queue memory, 64x64, write and read clocks
// ============================================================================

module sram_netq (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (macro_data)
  );

  // Output register beside the macro, loaded only after a read
  always_ff @(posedge read_clk) begin
    read_pending <= read_en;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
