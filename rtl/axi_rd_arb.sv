// ============================================================================
// axi_rd_arb.sv
// Read port arbiter between the two matrix readers
// ============================================================================

module axi_rd_arb
  import abacot_pkg::*;
(
  input  logic         clk,
  input  logic         clk_unit,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         multiply_start,

  input  logic         a_ar_valid,
  output logic         a_ar_ready,
  input  logic [39:0]  a_ar_addr,
  input  logic [7:0]   a_ar_len,
  output logic         a_r_valid,
  output logic [255:0] a_r_data,
  output logic         a_r_last,
  output logic [1:0]   a_r_resp,

  input  logic         b_ar_valid,
  output logic         b_ar_ready,
  input  logic [39:0]  b_ar_addr,
  input  logic [7:0]   b_ar_len,
  output logic         b_r_valid,
  output logic [255:0] b_r_data,
  output logic         b_r_last,
  output logic [1:0]   b_r_resp,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // ---------------------------------------------------------------------------
  // Address channel
  // ---------------------------------------------------------------------------
  // Ready goes to one reader at a time, registered, and only while a request
  // can still be held. The port register is backed by a second one, so that
  // a request can be taken in every cycle that the port accepts one.
  //
  // The readers ask for whole beats, at most 16 of them, and their IDs fit
  // in one bit, so the request registers leave out the address bits below
  // a beat, the upper length bits and the upper ID bits, which stay 0.
  logic        a_take;
  logic        b_take;
  logic        take;
  logic        port_take;
  logic        a_wants;
  logic        b_wants;
  logic        grant_a_next;
  logic        last_grant_b;
  logic        spare_valid;
  logic        spare_id;
  logic [39:5] spare_addr;
  logic [3:0]  spare_len;
  logic [1:0]  held_next;
  logic        take_id;
  logic [39:5] take_addr;
  logic [3:0]  take_len;
  logic        port_id;
  logic [39:5] port_addr;
  logic [3:0]  port_len;

  assign a_take       = a_ar_valid & a_ar_ready;
  assign b_take       = b_ar_valid & b_ar_ready;
  assign take         = a_take | b_take;
  assign port_take    = m_axi_arvalid & m_axi_arready;
  assign held_next    = 2'(m_axi_arvalid) + 2'(spare_valid) + 2'(take) - 2'(port_take);
  assign a_wants      = a_ar_valid & ~a_take;
  assign b_wants      = b_ar_valid & ~b_take;
  assign grant_a_next = (a_wants & (~b_wants | last_grant_b)) | (~a_wants & ~b_wants & last_grant_b);
  assign take_id      = a_take ? AXI_ID_READER_A[0] : AXI_ID_READER_B[0];
  assign take_addr    = a_take ? a_ar_addr[39:5] : b_ar_addr[39:5];
  assign take_len     = a_take ? a_ar_len[3:0] : b_ar_len[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_arvalid <= 1'b0;
      a_ar_ready    <= 1'b0;
      b_ar_ready    <= 1'b0;
      last_grant_b  <= 1'b0;
    end else begin
      m_axi_arvalid <= held_next != 2'd0;
      a_ar_ready    <= (held_next != 2'd2) & grant_a_next;
      b_ar_ready    <= (held_next != 2'd2) & ~grant_a_next;
      // A MULTIPLY starts with reader A, whatever the last descriptor
      // granted. A single-beat first request of reader B would send its
      // products well ahead of the rest, a gap that the input rate counts.
      if (multiply_start) begin
        last_grant_b <= 1'b1;
      end else if (take) begin
        last_grant_b <= b_take;
      end
    end
  end

  // The port register takes the spare request, or the new one when there is
  // no spare
  always_ff @(posedge clk) begin
    if (!m_axi_arvalid || port_take) begin
      if (spare_valid) begin
        port_id   <= spare_id;
        port_addr <= spare_addr;
        port_len  <= spare_len;
      end else if (take) begin
        port_id   <= take_id;
        port_addr <= take_addr;
        port_len  <= take_len;
      end
    end
  end

  assign m_axi_arid   = {3'd0, port_id};
  assign m_axi_araddr = {port_addr, 5'd0};
  assign m_axi_arlen  = {4'd0, port_len};

  // The spare takes a request that finds the port busy. It runs from the
  // readers' gated clock, because a request that it holds is owed to a
  // reader, which keeps the unit gate open until the request's beats are in.
  always_ff @(posedge clk_unit) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= held_next == 2'd2;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (take && (spare_valid || (m_axi_arvalid && !port_take))) begin
      spare_id   <= take_id;
      spare_addr <= take_addr;
      spare_len  <= take_len;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------
  logic         capture_clk;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  clock_gate u_capture_gate (
    .clk_in     (clk),
    .enable     (m_axi_rvalid),
    .test_enable(scan_en),
    .clk_out    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_rready <= 1'b0;
      a_r_valid    <= 1'b0;
      b_r_valid    <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      a_r_valid    <= m_axi_rvalid & m_axi_rready & (m_axi_rid == AXI_ID_READER_A);
      b_r_valid    <= m_axi_rvalid & m_axi_rready & (m_axi_rid == AXI_ID_READER_B);
    end
  end

  assign a_r_data = r_data;
  assign a_r_resp = r_resp;
  assign a_r_last = r_last;
  assign b_r_data = r_data;
  assign b_r_resp = r_resp;
  assign b_r_last = r_last;

endmodule
