// ============================================================================
// equiv_undefined_read.sv
// Bad case: a read past the end of a twelve-entry array
// ============================================================================
module undefined_read (
  input  logic       clk,
  input  logic       write_en,
  input  logic [3:0] write_index,
  input  logic [7:0] write_data,
  input  logic [3:0] read_index,
  output logic [7:0] read_data
);
  logic [7:0] entries [12];

  always_ff @(posedge clk) begin
    if (write_en) entries[write_index] <= write_data;
    read_data <= entries[read_index];
  end
endmodule
