// ============================================================================
// protocol_checks.sv
// Handshake and reset rules at the tile's ports
// ============================================================================

module protocol_checks (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_net,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_net_n,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic         m_axi_bready,

  input  logic         s_axil_awready,
  input  logic         s_axil_wready,
  input  logic [1:0]   s_axil_bresp,
  input  logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic         s_axil_arready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp,
  input  logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         net_tx_valid,
  input  logic         net_tx_ready,
  input  logic [95:0]  net_tx_data,
  input  logic         net_rx_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import abacot_tb_pkg::*;

  // A reset reaches the logic through two synchronizer flops and one more
  // register, so outputs are judged only after four cycles of reset.
  localparam int SETTLE        = 4;
  localparam int CORE_RUNNING  = 8;
  localparam realtime RECENT   = 20.0;

  int      core_low_cycles = 0;
  int      core_high_cycles = 0;
  int      cfg_low_cycles = 0;
  int      net_low_cycles = 0;
  realtime core_reset_seen = 0;
  realtime net_reset_seen = 0;

  always @(negedge rst_core_n) core_reset_seen = $realtime;
  always @(negedge rst_net_n) net_reset_seen = $realtime;

  // Each domain's checks start once its reset has been sampled, because
  // outputs are arbitrary from a random power-up state until then.
  bit core_reset_applied = 1'b0;
  bit cfg_reset_applied  = 1'b0;
  bit net_reset_applied  = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_applied <= 1'b1;
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_applied <= 1'b1;
    end
  end

  always @(posedge clk_net) begin
    if (!rst_net_n) begin
      net_reset_applied <= 1'b1;
    end
  end

  function automatic bit crosses_4k(logic [39:0] address, logic [7:0] length);
    return (int'(address[11:0]) + 32 * (int'(length) + 1)) > 4096;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  logic         ar_pending = 1'b0;
  logic [51:0]  ar_held = '0;
  logic         aw_pending = 1'b0;
  logic [51:0]  aw_held = '0;
  logic         w_pending = 1'b0;
  logic [288:0] w_held = '0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_cycles  <= core_low_cycles + 1;
      core_high_cycles <= 0;
    end else begin
      core_low_cycles  <= 0;
      core_high_cycles <= core_high_cycles + 1;
    end

    if (core_reset_applied) begin
      // Quiet in reset
      if (core_low_cycles >= SETTLE) begin
        if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready) begin
          bench_fail($sformatf("memory port active in core reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                               m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
        end
      end
      if ((core_high_cycles >= CORE_RUNNING) && (m_axi_rready !== 1'b1)) begin
        bench_fail("m_axi_rready low outside core reset");
      end

      if (rst_core_n && (core_high_cycles > 0)) begin
        // Read address
        if (ar_pending && (!m_axi_arvalid || ({m_axi_arid, m_axi_araddr, m_axi_arlen} != ar_held))) begin
          bench_fail($sformatf("read address changed before ARREADY: %b %h now, %h held", m_axi_arvalid, {m_axi_arid, m_axi_araddr, m_axi_arlen}, ar_held));
        end
        if (m_axi_arvalid) begin
          if ((m_axi_araddr[4:0] != 5'd0) || (m_axi_arlen > 8'd15) || crosses_4k(m_axi_araddr, m_axi_arlen)) begin
            bench_fail($sformatf("read burst at %h length %0d breaks alignment, length or 4 KiB rule",
                                 m_axi_araddr, m_axi_arlen));
          end
          if (m_axi_arid > 4'd1) begin
            bench_fail($sformatf("read ID %0d", m_axi_arid));
          end
          if (env.base_hi_known && (m_axi_araddr[39:32] != env.base_hi)) begin
            bench_fail($sformatf("read address %h outside MEM_BASE_HI %h", m_axi_araddr, env.base_hi));
          end
        end

        // Write address and data
        if (aw_pending && (!m_axi_awvalid || ({m_axi_awid, m_axi_awaddr, m_axi_awlen} != aw_held))) begin
          bench_fail("write address changed before AWREADY");
        end
        if (m_axi_awvalid) begin
          if ((m_axi_awaddr[4:0] != 5'd0) || (m_axi_awlen > 8'd15) || crosses_4k(m_axi_awaddr, m_axi_awlen)) begin
            bench_fail($sformatf("write burst at %h length %0d breaks alignment, length or 4 KiB rule",
                                 m_axi_awaddr, m_axi_awlen));
          end
          if (m_axi_awid > 4'd2) begin
            bench_fail($sformatf("write ID %0d", m_axi_awid));
          end
          if (env.base_hi_known && (m_axi_awaddr[39:32] != env.base_hi)) begin
            bench_fail($sformatf("write address %h outside MEM_BASE_HI %h", m_axi_awaddr, env.base_hi));
          end
        end
        if (w_pending && (!m_axi_wvalid || ({m_axi_wdata, m_axi_wstrb, m_axi_wlast} != w_held))) begin
          bench_fail("write data changed before WREADY");
        end
      end
    end

    ar_pending <= rst_core_n && m_axi_arvalid && !m_axi_arready;
    ar_held    <= {m_axi_arid, m_axi_araddr, m_axi_arlen};
    aw_pending <= rst_core_n && m_axi_awvalid && !m_axi_awready;
    aw_held    <= {m_axi_awid, m_axi_awaddr, m_axi_awlen};
    w_pending  <= rst_core_n && m_axi_wvalid && !m_axi_wready;
    w_held     <= {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
  end

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------
  logic        b_pending = 1'b0;
  logic [1:0]  b_held = '0;
  logic        r_pending = 1'b0;
  logic [33:0] r_held = '0;

  always @(posedge clk_cfg) begin
    cfg_low_cycles <= rst_cfg_n ? 0 : cfg_low_cycles + 1;

    if (cfg_reset_applied) begin
      if (cfg_low_cycles >= SETTLE) begin
        if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
          bench_fail("configuration port active in configuration reset");
        end
      end
      if (rst_cfg_n) begin
        if (b_pending && (!s_axil_bvalid || (s_axil_bresp != b_held))) begin
          bench_fail("write response dropped before BREADY");
        end
        if (r_pending && (!s_axil_rvalid || ({s_axil_rdata, s_axil_rresp} != r_held))) begin
          bench_fail("read data changed before RREADY");
        end
        if (s_axil_bvalid && (s_axil_bresp != 2'b00)) begin
          bench_fail("configuration write response not OKAY");
        end
        if (s_axil_rvalid && (s_axil_rresp != 2'b00)) begin
          bench_fail("configuration read response not OKAY");
        end
      end
    end
    b_pending <= rst_cfg_n && s_axil_bvalid && !s_axil_bready;
    b_held    <= s_axil_bresp;
    r_pending <= rst_cfg_n && s_axil_rvalid && !s_axil_rready;
    r_held    <= {s_axil_rdata, s_axil_rresp};
  end

  // ---------------------------------------------------------------------------
  // Router link
  // ---------------------------------------------------------------------------
  logic        tx_pending = 1'b0;
  logic [95:0] tx_held = '0;
  logic        tx_was_valid = 1'b0;

  always @(posedge clk_net) begin
    bit core_quiet;
    bit link_quiet;
    bit recent_reset;

    net_low_cycles <= rst_net_n ? 0 : net_low_cycles + 1;

    core_quiet   = !rst_core_n && ($realtime - core_reset_seen > RECENT);
    link_quiet   = cfg_reset_applied && !env.link_enable &&
                   ($realtime - env.link_enable_changed > RECENT);
    recent_reset = !rst_net_n || !rst_core_n || ($realtime - net_reset_seen < RECENT) ||
                   ($realtime - core_reset_seen < RECENT);

    if (net_reset_applied) begin
      if ((net_low_cycles >= SETTLE) || core_quiet) begin
        if (net_tx_valid || net_rx_ready) begin
          bench_fail($sformatf("link active in reset: tx_valid %b rx_ready %b", net_tx_valid, net_rx_ready));
        end
      end
      if (link_quiet) begin
        if (net_rx_ready) begin
          bench_fail("net_rx_ready high with the link disabled");
        end
        if (net_tx_valid && !tx_was_valid) begin
          bench_fail("packet offered with the link disabled");
        end
      end

      if (tx_pending && !recent_reset && (!net_tx_valid || (net_tx_data != tx_held))) begin
        bench_fail("net_tx_valid or data changed before net_tx_ready");
      end
    end

    tx_pending   <= net_tx_valid && !net_tx_ready;
    tx_held      <= net_tx_data;
    tx_was_valid <= net_tx_valid && !net_tx_ready;
  end

endmodule
