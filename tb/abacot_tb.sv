// ============================================================================
// abacot_tb.sv
// Self-checking top-level testbench of the tile
// ============================================================================

module abacot_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import abacot_model::*;
  import abacot_tb_pkg::*;
  import abacot_bench_pkg::*;
  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  abacot_tb_if tb_if ();

  real   core_period = 1.25;
  real   net_period  = 1.0;
  int    cfg_phase   = 0;
  int    seed        = 1;
  int    timeout_us  = 200;
  string test_name   = "kinds";

  // clk_cfg toggles on every clk_core rising edge in the same time step, so
  // both rising edges meet as at the tile's pins. cfg_phase picks whether
  // clk_cfg rises on odd or even clk_core edges.
  initial begin : core_and_cfg_clocks
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
    tb_if.clk_cfg = (cfg_phase != 0);
    forever begin
      #(core_period / 2.0);
      tb_if.clk_core = 1'b1;
      tb_if.clk_cfg  = !tb_if.clk_cfg;
      #(core_period / 2.0);
      tb_if.clk_core = 1'b0;
    end
  end

  initial begin : net_clock
    void'($value$plusargs("net_period_ns=%f", net_period));
    #0.37;
    forever begin
      #(net_period / 2.0);
      tb_if.clk_net = !tb_if.clk_net;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  logic [11:0]  scan_out;

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;


  logic         net_tx_valid;
  logic         net_tx_ready;
  logic [95:0]  net_tx_data;
  logic         net_rx_valid;
  logic         net_rx_ready;
  logic [95:0]  net_rx_data;

  abacot_smt dut (
    .clk_core       (tb_if.clk_core),
    .clk_cfg        (tb_if.clk_cfg),
    .clk_net        (tb_if.clk_net),
    .rst_core_n     (tb_if.rst_core_n),
    .rst_cfg_n      (tb_if.rst_cfg_n),
    .rst_net_n      (tb_if.rst_net_n),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (tb_if.s_axil_awaddr),
    .s_axil_awvalid (tb_if.s_axil_awvalid),
    .s_axil_awready (tb_if.s_axil_awready),
    .s_axil_wdata   (tb_if.s_axil_wdata),
    .s_axil_wstrb   (tb_if.s_axil_wstrb),
    .s_axil_wvalid  (tb_if.s_axil_wvalid),
    .s_axil_wready  (tb_if.s_axil_wready),
    .s_axil_bresp   (tb_if.s_axil_bresp),
    .s_axil_bvalid  (tb_if.s_axil_bvalid),
    .s_axil_bready  (tb_if.s_axil_bready),
    .s_axil_araddr  (tb_if.s_axil_araddr),
    .s_axil_arvalid (tb_if.s_axil_arvalid),
    .s_axil_arready (tb_if.s_axil_arready),
    .s_axil_rdata   (tb_if.s_axil_rdata),
    .s_axil_rresp   (tb_if.s_axil_rresp),
    .s_axil_rvalid  (tb_if.s_axil_rvalid),
    .s_axil_rready  (tb_if.s_axil_rready),
    .cfg_irq        (tb_if.cfg_irq),
    .net_tx_valid   (net_tx_valid),
    .net_tx_ready   (net_tx_ready),
    .net_tx_data    (net_tx_data),
    .net_rx_valid   (net_rx_valid),
    .net_rx_ready   (net_rx_ready),
    .net_rx_data    (net_rx_data)
  );

  // ---------------------------------------------------------------------------
  // Memory, router and port checks
  // ---------------------------------------------------------------------------
  axi_memory u_memory (
    .clk     (tb_if.clk_core),
    .rst_n   (tb_if.rst_core_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  router_link u_router (
    .clk      (tb_if.clk_net),
    .rst_n    (tb_if.rst_net_n),
    .tx_valid (net_tx_valid),
    .tx_ready (net_tx_ready),
    .tx_data  (net_tx_data),
    .rx_valid (net_rx_valid),
    .rx_ready (net_rx_ready),
    .rx_data  (net_rx_data)
  );

  protocol_checks u_checks (
    .clk_core       (tb_if.clk_core),
    .clk_cfg        (tb_if.clk_cfg),
    .clk_net        (tb_if.clk_net),
    .rst_core_n     (tb_if.rst_core_n),
    .rst_cfg_n      (tb_if.rst_cfg_n),
    .rst_net_n      (tb_if.rst_net_n),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awready (tb_if.s_axil_awready),
    .s_axil_wready  (tb_if.s_axil_wready),
    .s_axil_bresp   (tb_if.s_axil_bresp),
    .s_axil_bvalid  (tb_if.s_axil_bvalid),
    .s_axil_bready  (tb_if.s_axil_bready),
    .s_axil_arready (tb_if.s_axil_arready),
    .s_axil_rdata   (tb_if.s_axil_rdata),
    .s_axil_rresp   (tb_if.s_axil_rresp),
    .s_axil_rvalid  (tb_if.s_axil_rvalid),
    .s_axil_rready  (tb_if.s_axil_rready),
    .net_tx_valid   (net_tx_valid),
    .net_tx_ready   (net_tx_ready),
    .net_tx_data    (net_tx_data),
    .net_rx_ready   (net_rx_ready)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(1000.0 * timeout_us);
    bench_fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    abacot_bench bench;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("net_period_ns=%f", net_period));
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
    sequence_draws = new(seed, STREAM_SEQUENCE);
    if (random_check() != 0) begin
      bench_fail("random stream differs from its known answer");
    end
    env   = new();
    bench = new(tb_if, core_period, net_period, cfg_phase);
    $display("abacot_tb: test %s seed %0d clk_core %0.3f ns cfg_phase %0d", test_name, seed, core_period, cfg_phase);

    bench.run(test_name);

    repeat (20) @(posedge tb_if.clk_core);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
