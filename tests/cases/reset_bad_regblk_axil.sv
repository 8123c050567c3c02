// ============================================================================
// reset_bad_regblk_axil.sv
// regblk_axil with the reset of s_axil_bvalid removed
// ============================================================================

module regblk_axil (
  input  logic        clk,
  input  logic        reset,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Register access
  output logic        write_now,
  output logic [9:0]  write_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic [9:0]  read_index,
  input  logic [31:0] read_value
);

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------
  logic aw_full;
  logic w_full;
  logic aw_full_next;
  logic w_full_next;
  logic b_valid_next;

  // Address and data may arrive in either order. Each is taken only while
  // no write is held or answered, so one write is outstanding at a time.
  assign write_now    = aw_full && w_full;
  assign aw_full_next = write_now ? 1'b0 : (aw_full || (s_axil_awvalid && s_axil_awready));
  assign w_full_next  = write_now ? 1'b0 : (w_full || (s_axil_wvalid && s_axil_wready));
  assign b_valid_next = write_now || (s_axil_bvalid && !s_axil_bready);

  // Bad case: s_axil_bvalid has lost its reset
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_full        <= aw_full_next;
      w_full         <= w_full_next;
      s_axil_bvalid  <= b_valid_next;
      s_axil_awready <= !aw_full_next && !b_valid_next;
      s_axil_wready  <= !w_full_next && !b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_index <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic ar_full;
  logic ar_aged;
  logic read_now;
  logic ar_full_next;
  logic r_valid_next;

  // The read value is taken two cycles after the address, so a write that
  // completed in the same cycle as the read address (it takes effect one
  // cycle later) is seen by the read.
  assign read_now     = ar_full && ar_aged;
  assign ar_full_next = read_now ? 1'b0 : (ar_full || (s_axil_arvalid && s_axil_arready));
  assign r_valid_next = read_now || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_full        <= 1'b0;
      ar_aged        <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      ar_full        <= ar_full_next;
      ar_aged        <= ar_full && !read_now;
      s_axil_rvalid  <= r_valid_next;
      s_axil_arready <= !ar_full_next && !r_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_index <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rdata <= '0;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
