// ============================================================================
// axi_rd_arb.sv
// Read port arbiter between the two matrix readers
// ============================================================================

module axi_rd_arb
  import abacot_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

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
  // Ready goes to one reader at a time and only when the output register will
  // be empty, so a request is taken straight into the output register.
  logic a_take;
  logic b_take;
  logic arvalid_next;
  logic a_wants;
  logic b_wants;
  logic grant_a_next;
  logic last_grant_b;

  assign a_take       = a_ar_valid & a_ar_ready;
  assign b_take       = b_ar_valid & b_ar_ready;
  assign arvalid_next = a_take | b_take | (m_axi_arvalid & ~m_axi_arready);
  assign a_wants      = a_ar_valid & ~a_take;
  assign b_wants      = b_ar_valid & ~b_take;
  assign grant_a_next = (a_wants & (~b_wants | last_grant_b)) | (~a_wants & ~b_wants & last_grant_b);

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_arvalid <= 1'b0;
      a_ar_ready    <= 1'b0;
      b_ar_ready    <= 1'b0;
      last_grant_b  <= 1'b0;
    end else begin
      m_axi_arvalid <= arvalid_next;
      a_ar_ready    <= ~arvalid_next & grant_a_next;
      b_ar_ready    <= ~arvalid_next & ~grant_a_next;
      if (a_take || b_take) begin
        last_grant_b <= b_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_take) begin
      m_axi_arid   <= AXI_ID_READER_A;
      m_axi_araddr <= a_ar_addr;
      m_axi_arlen  <= a_ar_len;
    end else if (b_take) begin
      m_axi_arid   <= AXI_ID_READER_B;
      m_axi_araddr <= b_ar_addr;
      m_axi_arlen  <= b_ar_len;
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
