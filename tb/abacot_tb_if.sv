// ============================================================================
// abacot_tb_if.sv
// Clocks, resets and configuration port for the sequences
// ============================================================================

interface abacot_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic            clk_core   = 1'b0;
  logic            clk_cfg    = 1'b0;
  logic            clk_net    = 1'b0;
  logic            rst_core_n = 1'b0;
  logic            rst_cfg_n  = 1'b0;
  logic            rst_net_n  = 1'b0;
  longint unsigned core_cycle = 0;

  logic [11:0]     s_axil_awaddr  = '0;
  logic            s_axil_awvalid = 1'b0;
  logic            s_axil_awready;
  logic [31:0]     s_axil_wdata   = '0;
  logic [3:0]      s_axil_wstrb   = '0;
  logic            s_axil_wvalid  = 1'b0;
  logic            s_axil_wready;
  logic [1:0]      s_axil_bresp;
  logic            s_axil_bvalid;
  logic            s_axil_bready  = 1'b0;
  logic [11:0]     s_axil_araddr  = '0;
  logic            s_axil_arvalid = 1'b0;
  logic            s_axil_arready;
  logic [31:0]     s_axil_rdata;
  logic [1:0]      s_axil_rresp;
  logic            s_axil_rvalid;
  logic            s_axil_rready  = 1'b0;
  logic            cfg_irq;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

endinterface
