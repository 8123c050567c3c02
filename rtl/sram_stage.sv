// ============================================================================
// sram_stage.sv
// Writer staging memory, 256x64, single port
// ============================================================================

module sram_stage (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (macro_data)
  );

  // Output register beside the macro, loaded only after a read
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write_en;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
