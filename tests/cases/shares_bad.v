// ============================================================================
// shares_bad.v
// Netlist with too many SLVT cells and ungated flops
// ============================================================================
//
// Six of the eleven counted cells are SLVT, and only one of the three flops
// is clocked through the clock gate (past a buffer). flop_core takes
// clk_core directly and flop_cfg takes clk_cfg through an inverter. The taps
// and the lockup latch must not be counted. shares_bad.def places the same
// instances.

module abacot_smt (clk_core, clk_cfg, clk_net, scan_en, data_in, data_out);
  input clk_core;
  input clk_cfg;
  input clk_net;
  input scan_en;
  input data_in;
  output data_out;

  wire enable;
  wire gated_clock;
  wire gated_clock_buffered;
  wire inverted_clock;
  wire q_gated;
  wire q_core;
  wire q_cfg;
  wire q_lockup;
  wire mixed;
  wire parity;

  TAPCELL_ASAP7_75t_R tap_left ();
  TAPCELL_ASAP7_75t_R tap_right ();

  NAND2xp5_ASAP7_75t_SL enable_logic (.A(data_in), .B(q_core), .Y(enable));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_SL gate_buffer (.A(gated_clock), .Y(gated_clock_buffered));
  SDFHx1_ASAP7_75t_L flop_gated (.CLK(gated_clock_buffered), .D(data_in), .SE(scan_en), .SI(q_lockup), .QN(q_gated));

  SDFHx1_ASAP7_75t_L flop_core (.CLK(clk_core), .D(mixed), .SE(scan_en), .SI(data_in), .QN(q_core));
  DLLx1_ASAP7_75t_L lockup (.CLK(clk_core), .D(q_core), .Q(q_lockup));

  INVx1_ASAP7_75t_SL cfg_inverter (.A(clk_cfg), .Y(inverted_clock));
  SDFLx1_ASAP7_75t_L flop_cfg (.CLK(inverted_clock), .D(parity), .SE(scan_en), .SI(q_gated), .QN(q_cfg));

  AND2x2_ASAP7_75t_SL mix (.A(q_gated), .B(q_cfg), .Y(mixed));
  XOR2xp5_ASAP7_75t_SL parity_gate (.A(q_core), .B(q_cfg), .Y(parity));
  BUFx2_ASAP7_75t_SL out_buffer (.A(parity), .Y(data_out));
endmodule
