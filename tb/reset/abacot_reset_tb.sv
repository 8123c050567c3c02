// ============================================================================
// abacot_reset_tb.sv
// Four-state reset test of the tile's control outputs
// ============================================================================

module abacot_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  // A reset acts two synchronizer flops and one register after it is
  // asserted, so checking starts eight clk_cfg cycles into reset.
  localparam real CORE_PERIOD  = 1.25;
  localparam real NET_PERIOD   = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 8;
  localparam int  AFTER_CYCLES = 800;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // clk_cfg toggles on every clk_core rising edge, so their rising edges meet
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_net  = 1'b0;

  initial begin : core_and_cfg_clocks
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_cfg  = !clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : net_clock
    #0.37;
    forever begin
      #(NET_PERIOD / 2.0);
      clk_net = !clk_net;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic rst_net_n  = 1'b0;

  logic [11:0]  scan_out;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         cfg_irq;
  logic         net_tx_valid;
  logic [95:0]  net_tx_data;
  logic         net_rx_ready;

  // Idle inputs: every valid and ready low, data and scan at 0. A low ready
  // keeps an unknown valid unknown instead of clearing it.
  abacot_smt dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_net        (clk_net),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_net_n      (rst_net_n),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .cfg_irq        (cfg_irq),
    .net_tx_valid   (net_tx_valid),
    .net_tx_ready   (1'b0),
    .net_tx_data    (net_tx_data),
    .net_rx_valid   (1'b0),
    .net_rx_ready   (net_rx_ready),
    .net_rx_data    (96'd0)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // m_axi_wlast is part of the write beat, which AXI reads only while
  // m_axi_wvalid is high, so it stays with the data bits and may be
  // unknown until the first beat.
  localparam int OUTPUTS = 13;

  string names [OUTPUTS] = '{
    "m_axi_arvalid", "m_axi_rready", "m_axi_awvalid", "m_axi_wvalid",
    "m_axi_bready", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "cfg_irq",
    "net_tx_valid", "net_rx_ready"
  };

  logic [OUTPUTS-1:0] control;
  assign control = {
    m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid,
    m_axi_bready, s_axil_awready, s_axil_wready,
    s_axil_bvalid, s_axil_arready, s_axil_rvalid, cfg_irq,
    net_tx_valid, net_rx_ready
  };

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs are sampled on the falling edges of clk_core and clk_net, away
  // from the rising edges on which they change.
  bit checking = 1'b0;
  int samples  = 0;
  int unknown [OUTPUTS];

  task automatic sample(string clock);
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(control[OUTPUTS-1-i])) begin
        if (unknown[i] == 0) begin
          $display("abacot_reset_tb: %s is %b at %0t (falling %s)",
                   names[i], control[OUTPUTS-1-i], $realtime, clock);
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk_core) if (checking) sample("clk_core");
  always @(negedge clk_net)  if (checking) sample("clk_net");

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Assertions in the tile are off until every reset has reached its
  // logic. Before that the synchronizers' own flops are unknown, and with
  // them the disable condition of each assertion.
  initial begin : run
    int    failed;
    string checked;

    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);

    repeat (SETTLE) @(posedge clk_cfg);
    $asserton(0, dut);
    checking = 1'b1;

    repeat (RESET_CYCLES - SETTLE) @(posedge clk_cfg);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_net_n  = 1'b1;

    repeat (AFTER_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      checked = {checked, " ", names[i]};
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("abacot_reset_tb: %s unknown in %0d of %0d samples", names[i], unknown[i], samples);
        failed++;
      end
    end
    $display("abacot_reset_tb: outputs%s", checked);
    $display("abacot_reset_tb: %0d outputs, %0d samples from %0d clk_cfg cycles into reset to %0d clk_core cycles after release",
             OUTPUTS, samples, SETTLE, AFTER_CYCLES);
    if (failed == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
