// ============================================================================
// abacot_smt.sv
// Sparse-matrix node tile, top level
// ============================================================================

module abacot_smt
  import abacot_pkg::*;
(
  // Clocks, resets, scan
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_net,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_net_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // Memory read port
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
  output logic         m_axi_rready,

  // Memory write port
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Configuration port
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         cfg_irq,

  // Router link
  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [95:0]  net_tx_data,
  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [95:0]  net_rx_data
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset;
  logic cfg_reset;
  logic net_reset;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .reset_n_in(rst_core_n),
    .reset     (core_reset)
  );

  reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .reset_n_in(rst_cfg_n),
    .reset     (cfg_reset)
  );

  reset_sync u_rst_net (
    .clk       (clk_net),
    .reset_n_in(rst_net_n),
    .reset     (net_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Register block and descriptor sequencer
  // ---------------------------------------------------------------------------
  logic                         cfg_toggle;
  logic                         desc_valid;
  logic [DESC_BITS-1:0]         desc_word;
  logic                         cmd_clear;
  logic                         link_enable;
  logic [NODE_BITS-1:0]         node_id;
  logic [7:0]                   mem_base_hi;
  logic [31:0]                  inbox_addr;
  logic [31:0]                  inbox_limit;
  logic                         desc_pop;
  logic                         done_event;
  logic                         done_error;
  logic [31:0]                  done_elements;
  logic [31:0]                  done_runs;
  logic                         core_busy;
  logic                         drop_event;
  logic [COUNTERS*32-1:0]       counters;

  regblk u_regblk (
    .clk            (clk_cfg),
    .reset          (cfg_reset),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .cfg_toggle     (cfg_toggle),
    .desc_valid     (desc_valid),
    .desc_word      (desc_word),
    .cmd_clear      (cmd_clear),
    .link_enable    (link_enable),
    .node_id        (node_id),
    .mem_base_hi    (mem_base_hi),
    .inbox_addr     (inbox_addr),
    .inbox_limit    (inbox_limit),
    .core_reset     (core_reset),
    .desc_pop       (desc_pop),
    .done_event     (done_event),
    .done_error     (done_error),
    .done_elements  (done_elements),
    .done_runs      (done_runs),
    .core_busy      (core_busy),
    .drop_event     (drop_event),
    .counters       (counters)
  );

  logic [DESC_BITS-1:0]         desc;
  logic [7:0]                   desc_base_hi;
  logic                         desc_start;
  logic                         clear;
  logic                         sort_clear;
  logic                         unit_enable;
  logic                         wr_done;
  logic                         wr_error;
  logic [31:0]                  wr_elements;
  logic [31:0]                  wr_runs;
  logic                         gen_done;
  logic                         rda_error;
  logic                         rdb_error;
  logic                         rda_busy;
  logic                         rdb_busy;
  logic                         net_drop;
  logic                         wr_drop;
  logic [4*32-1:0]              sort_counters;
  logic [6*32-1:0]              net_counters;
  logic [3*32-1:0]              wr_counters;

  dseq u_dseq (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cfg_toggle     (cfg_toggle),
    .desc_valid     (desc_valid),
    .desc_word      (desc_word),
    .cmd_clear      (cmd_clear),
    .mem_base_hi    (mem_base_hi),
    .desc_pop       (desc_pop),
    .done_event     (done_event),
    .done_error     (done_error),
    .done_elements  (done_elements),
    .done_runs      (done_runs),
    .core_busy      (core_busy),
    .drop_event     (drop_event),
    .counters       (counters),
    .desc           (desc),
    .desc_base_hi   (desc_base_hi),
    .desc_start     (desc_start),
    .clear          (clear),
    .sort_clear     (sort_clear),
    .unit_enable    (unit_enable),
    .wr_done        (wr_done),
    .wr_error       (wr_error),
    .wr_elements    (wr_elements),
    .wr_runs        (wr_runs),
    .gen_done       (gen_done),
    .rda_error      (rda_error),
    .rdb_error      (rdb_error),
    .rda_busy       (rda_busy),
    .rdb_busy       (rdb_busy),
    .net_drop       (net_drop),
    .wr_drop        (wr_drop),
    .sort_counters  (sort_counters),
    .net_counters   (net_counters),
    .wr_counters    (wr_counters)
  );

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------
  // The readers and the sorter stop with their whole clock tree while no
  // descriptor is queued or running and no read is owed. Their inputs from the
  // generator move only while a descriptor runs. The readies and read beats of
  // the arbiter and the ALU are used only with the unit's own request or output
  // valid, and desc_base_hi only when a read request is loaded. The writer's
  // descriptor path stops with them, behind u_wr_gate, and its write channels
  // and inbox stay on clk_core.
  logic                         rda_clk;
  logic                         rdb_clk;
  logic                         sort_clk;
  logic                         wr_clk;

  clock_gate u_rda_gate (
    .clk_in     (clk_core),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .clk_out    (rda_clk)
  );

  clock_gate u_rdb_gate (
    .clk_in     (clk_core),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .clk_out    (rdb_clk)
  );

  clock_gate u_sort_gate (
    .clk_in     (clk_core),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .clk_out    (sort_clk)
  );

  clock_gate u_wr_gate (
    .clk_in     (clk_core),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .clk_out    (wr_clk)
  );

  // ---------------------------------------------------------------------------
  // Matrix readers and read arbiter
  // ---------------------------------------------------------------------------
  logic                         rda_ar_valid;
  logic                         rda_ar_ready;
  logic [39:0]                  rda_ar_addr;
  logic [7:0]                   rda_ar_len;
  logic                         rda_r_valid;
  logic [255:0]                 rda_r_data;
  logic                         rda_r_last;
  logic [1:0]                   rda_r_resp;
  logic                         rdb_ar_valid;
  logic                         rdb_ar_ready;
  logic [39:0]                  rdb_ar_addr;
  logic [7:0]                   rdb_ar_len;
  logic                         rdb_r_valid;
  logic [255:0]                 rdb_r_data;
  logic                         rdb_r_last;
  logic [1:0]                   rdb_r_resp;

  logic multiply_start;

  assign multiply_start = desc_start & (desc[DESC_KIND_LSB +: 2] == KIND_MULTIPLY);

  axi_rd_arb u_axi_rd_arb (
    .clk            (clk_core),
    .clk_unit       (rda_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .multiply_start (multiply_start),
    .a_ar_valid     (rda_ar_valid),
    .a_ar_ready     (rda_ar_ready),
    .a_ar_addr      (rda_ar_addr),
    .a_ar_len       (rda_ar_len),
    .a_r_valid      (rda_r_valid),
    .a_r_data       (rda_r_data),
    .a_r_last       (rda_r_last),
    .a_r_resp       (rda_r_resp),
    .b_ar_valid     (rdb_ar_valid),
    .b_ar_ready     (rdb_ar_ready),
    .b_ar_addr      (rdb_ar_addr),
    .b_ar_len       (rdb_ar_len),
    .b_r_valid      (rdb_r_valid),
    .b_r_data       (rdb_r_data),
    .b_r_last       (rdb_r_last),
    .b_r_resp       (rdb_r_resp),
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
    .m_axi_rready   (m_axi_rready)
  );

  // Stream to the generator (MULTIPLY)
  logic                         rda_out_valid;
  logic                         rda_out_ready;
  logic [ELEM_BITS-1:0]         rda_out_elem;
  logic                         rda_out_last;
  logic                         rdb_out_valid;
  logic                         rdb_out_ready;
  logic [ELEM_BITS-1:0]         rdb_out_elem;
  logic                         rdb_out_last;
  logic                         rewind;
  logic [31:0]                  rewind_index;

  // Runs into the sorter's windows (MERGE, ADD, EMUL)
  logic                         rda_ld_valid;
  logic                         rda_ld_ready;
  logic [ELEM_BITS-1:0]         rda_ld_elem;
  logic [WAY_BITS-1:0]          rda_ld_way;
  logic [GROUP_BITS-1:0]        rda_ld_group;
  logic                         rda_ld_last;
  logic                         rda_ld_end;
  logic                         rda_ld_skip;
  logic                         rda_side_valid;
  logic [WAY_BITS-1:0]          rda_side_way;
  logic [GROUP_BITS-1:0]        rda_side_group;
  logic                         rdb_ld_valid;
  logic                         rdb_ld_ready;
  logic [ELEM_BITS-1:0]         rdb_ld_elem;
  logic [WAY_BITS-1:0]          rdb_ld_way;
  logic [GROUP_BITS-1:0]        rdb_ld_group;
  logic                         rdb_ld_last;
  logic                         rdb_ld_end;
  logic                         rdb_ld_skip;
  logic                         rdb_side_valid;
  logic [WAY_BITS-1:0]          rdb_side_way;
  logic [GROUP_BITS-1:0]        rdb_side_group;
  logic [SORTER_WAYS-1:0]       win_release;
  logic [GROUP_BITS-1:0]        sort_group;

  // Run table sweep of reader A, shared with reader B
  logic [SWEEP_RING-1:0]        sweep_ring;
  logic [SWEEP_RING-1:0]        sweep_short;
  logic [SWEEP_RING-1:0][SORTER_WAYS-1:0] sweep_own;
  logic [$clog2(SWEEP_RING):0]  sweep_wr;
  logic                         fold_valid;
  logic [$clog2(SWEEP_RING):0]  fold_pos;
  logic [15:0]                  fold_skip;
  logic                         fold_held_b;
  logic                         sweep_done;
  logic [SWEEP_DEPTH-1:0]       sweep_room_b;

  mreader #(.READER(0)) u_mreader_a (
    .clk            (rda_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .desc           (desc),
    .desc_start     (desc_start),
    .mem_base_hi    (desc_base_hi),
    .ar_valid       (rda_ar_valid),
    .ar_ready       (rda_ar_ready),
    .ar_addr        (rda_ar_addr),
    .ar_len         (rda_ar_len),
    .r_valid        (rda_r_valid),
    .r_data         (rda_r_data),
    .r_last         (rda_r_last),
    .r_resp         (rda_r_resp),
    .out_valid      (rda_out_valid),
    .out_ready      (rda_out_ready),
    .out_elem       (rda_out_elem),
    .out_last       (rda_out_last),
    .rewind         (rewind),
    .rewind_index   (rewind_index),
    .ld_valid       (rda_ld_valid),
    .ld_ready       (rda_ld_ready),
    .ld_elem        (rda_ld_elem),
    .ld_way         (rda_ld_way),
    .ld_group       (rda_ld_group),
    .ld_last        (rda_ld_last),
    .ld_end         (rda_ld_end),
    .ld_skip        (rda_ld_skip),
    .side_valid     (rda_side_valid),
    .side_way       (rda_side_way),
    .side_group     (rda_side_group),
    .win_release    (win_release),
    .sort_group     (sort_group),
    .sweep_ring_out (sweep_ring),
    .sweep_short_out(sweep_short),
    .sweep_own_out  (sweep_own),
    .sweep_wr_out   (sweep_wr),
    .sweep_done_out (sweep_done),
    .sweep_room_out (),
    .sweep_ring_in  ('0),
    .sweep_short_in ('0),
    .sweep_own_in   ('0),
    .sweep_wr_in    ('0),
    .fold_valid_out (fold_valid),
    .fold_pos_out   (fold_pos),
    .fold_skip_out  (fold_skip),
    .fold_held_out  (),
    .fold_valid_in  (1'b0),
    .fold_pos_in    ('0),
    .fold_skip_in   ('0),
    .fold_held_in   (fold_held_b),
    .sweep_done_in  (1'b0),
    .sweep_room_in  (sweep_room_b),
    .rd_error       (rda_error),
    .rd_busy        (rda_busy)
  );

  mreader #(.READER(1)) u_mreader_b (
    .clk            (rdb_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .desc           (desc),
    .desc_start     (desc_start),
    .mem_base_hi    (desc_base_hi),
    .ar_valid       (rdb_ar_valid),
    .ar_ready       (rdb_ar_ready),
    .ar_addr        (rdb_ar_addr),
    .ar_len         (rdb_ar_len),
    .r_valid        (rdb_r_valid),
    .r_data         (rdb_r_data),
    .r_last         (rdb_r_last),
    .r_resp         (rdb_r_resp),
    .out_valid      (rdb_out_valid),
    .out_ready      (rdb_out_ready),
    .out_elem       (rdb_out_elem),
    .out_last       (rdb_out_last),
    .rewind         (1'b0),
    .rewind_index   (32'd0),
    .ld_valid       (rdb_ld_valid),
    .ld_ready       (rdb_ld_ready),
    .ld_elem        (rdb_ld_elem),
    .ld_way         (rdb_ld_way),
    .ld_group       (rdb_ld_group),
    .ld_last        (rdb_ld_last),
    .ld_end         (rdb_ld_end),
    .ld_skip        (rdb_ld_skip),
    .side_valid     (rdb_side_valid),
    .side_way       (rdb_side_way),
    .side_group     (rdb_side_group),
    .win_release    (win_release),
    .sort_group     (sort_group),
    .sweep_ring_out (),
    .sweep_short_out(),
    .sweep_own_out  (),
    .sweep_wr_out   (),
    .sweep_done_out (),
    .sweep_room_out (sweep_room_b),
    .sweep_ring_in  (sweep_ring),
    .sweep_short_in (sweep_short),
    .sweep_own_in   (sweep_own),
    .sweep_wr_in    (sweep_wr),
    .fold_valid_out (),
    .fold_pos_out   (),
    .fold_skip_out  (),
    .fold_held_out  (fold_held_b),
    .fold_valid_in  (fold_valid),
    .fold_pos_in    (fold_pos),
    .fold_skip_in   (fold_skip),
    .fold_held_in   (1'b0),
    .sweep_done_in  (sweep_done),
    .sweep_room_in  ('1),
    .rd_error       (rdb_error),
    .rd_busy        (rdb_busy)
  );

  // ---------------------------------------------------------------------------
  // Partial-product generator
  // ---------------------------------------------------------------------------
  logic                         gen_ld_valid;
  logic                         gen_ld_ready;
  logic [ELEM_BITS-1:0]         gen_ld_elem;
  logic [WAY_BITS-1:0]          gen_ld_way;
  logic [GROUP_BITS-1:0]        gen_ld_group;
  logic                         gen_ld_last;
  logic                         gen_ld_end;
  logic                         tx_valid;
  logic                         tx_ready;
  logic [ELEM_BITS-1:0]         tx_elem;
  logic [7:0]                   tx_header;

  ppgen u_ppgen (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .desc           (desc),
    .desc_start     (desc_start),
    .a_valid        (rda_out_valid),
    .a_ready        (rda_out_ready),
    .a_elem         (rda_out_elem),
    .a_last         (rda_out_last),
    .b_valid        (rdb_out_valid),
    .b_ready        (rdb_out_ready),
    .b_elem         (rdb_out_elem),
    .b_last         (rdb_out_last),
    .rewind         (rewind),
    .rewind_index   (rewind_index),
    .ld_valid       (gen_ld_valid),
    .ld_ready       (gen_ld_ready),
    .ld_elem        (gen_ld_elem),
    .ld_way         (gen_ld_way),
    .ld_group       (gen_ld_group),
    .ld_last        (gen_ld_last),
    .ld_end         (gen_ld_end),
    .sort_group     (sort_group),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_elem        (tx_elem),
    .tx_header      (tx_header),
    .gen_done       (gen_done)
  );

  // ---------------------------------------------------------------------------
  // Merge sorter
  // ---------------------------------------------------------------------------
  logic                         srt_valid;
  logic                         srt_ready;
  logic [ELEM_BITS-1:0]         srt_elem;
  logic [WAY_BITS-1:0]          srt_way;
  logic                         srt_group_end;
  logic                         srt_desc_end;
  logic                         srt_empty;

  msort u_msort (
    .clk            (sort_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .desc           (desc),
    .desc_start     (desc_start),
    .clear          (sort_clear),
    .gen_valid      (gen_ld_valid),
    .gen_ready      (gen_ld_ready),
    .gen_elem       (gen_ld_elem),
    .gen_way        (gen_ld_way),
    .gen_group      (gen_ld_group),
    .gen_last       (gen_ld_last),
    .gen_end        (gen_ld_end),
    .rda_valid      (rda_ld_valid),
    .rda_ready      (rda_ld_ready),
    .rda_elem       (rda_ld_elem),
    .rda_way        (rda_ld_way),
    .rda_group      (rda_ld_group),
    .rda_last       (rda_ld_last),
    .rda_end        (rda_ld_end),
    .rda_skip       (rda_ld_skip),
    .rda_side_valid (rda_side_valid),
    .rda_side_way   (rda_side_way),
    .rda_side_group (rda_side_group),
    .rdb_valid      (rdb_ld_valid),
    .rdb_ready      (rdb_ld_ready),
    .rdb_elem       (rdb_ld_elem),
    .rdb_way        (rdb_ld_way),
    .rdb_group      (rdb_ld_group),
    .rdb_last       (rdb_ld_last),
    .rdb_end        (rdb_ld_end),
    .rdb_skip       (rdb_ld_skip),
    .rdb_side_valid (rdb_side_valid),
    .rdb_side_way   (rdb_side_way),
    .rdb_side_group (rdb_side_group),
    .win_release    (win_release),
    .sort_group     (sort_group),
    .out_valid      (srt_valid),
    .out_ready      (srt_ready),
    .out_elem       (srt_elem),
    .out_way        (srt_way),
    .out_group_end  (srt_group_end),
    .out_desc_end   (srt_desc_end),
    .out_empty      (srt_empty),
    .counters       (sort_counters)
  );

  // ---------------------------------------------------------------------------
  // Semiring ALU
  // ---------------------------------------------------------------------------
  logic                         alu_valid;
  logic                         alu_ready;
  logic [ELEM_BITS-1:0]         alu_elem;
  logic                         alu_run_end;
  logic                         alu_desc_end;
  logic                         alu_empty;

  salu u_salu (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .desc           (desc),
    .desc_start     (desc_start),
    .in_valid       (srt_valid),
    .in_ready       (srt_ready),
    .in_elem        (srt_elem),
    .in_way         (srt_way),
    .in_group_end   (srt_group_end),
    .in_desc_end    (srt_desc_end),
    .in_empty       (srt_empty),
    .out_valid      (alu_valid),
    .out_ready      (alu_ready),
    .out_elem       (alu_elem),
    .out_run_end    (alu_run_end),
    .out_desc_end   (alu_desc_end),
    .out_empty      (alu_empty)
  );

  // ---------------------------------------------------------------------------
  // Matrix writer
  // ---------------------------------------------------------------------------
  logic                         rx_valid;
  logic                         rx_ready;
  logic [ELEM_BITS-1:0]         rx_elem;

  mwriter u_mwriter (
    .clk            (clk_core),
    .desc_clk       (wr_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .desc           (desc),
    .desc_start     (desc_start),
    .clear          (clear),
    .desc_base_hi   (desc_base_hi),
    .mem_base_hi    (mem_base_hi),
    .inbox_addr     (inbox_addr),
    .inbox_limit    (inbox_limit),
    .in_valid       (alu_valid),
    .in_ready       (alu_ready),
    .in_elem        (alu_elem),
    .in_run_end     (alu_run_end),
    .in_desc_end    (alu_desc_end),
    .in_empty       (alu_empty),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_elem        (rx_elem),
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
    .wr_done        (wr_done),
    .wr_error       (wr_error),
    .wr_elements    (wr_elements),
    .wr_runs        (wr_runs),
    .wr_drop        (wr_drop),
    .counters       (wr_counters)
  );

  // ---------------------------------------------------------------------------
  // Network interface
  // ---------------------------------------------------------------------------
  netif u_netif (
    .clk_core       (clk_core),
    .clk_net        (clk_net),
    .core_reset     (core_reset),
    .net_reset      (net_reset),
    .scan_en        (scan_en),
    .clear          (clear),
    .link_enable    (link_enable),
    .node_id        (node_id),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_elem        (tx_elem),
    .tx_header      (tx_header),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_elem        (rx_elem),
    .net_tx_valid   (net_tx_valid),
    .net_tx_ready   (net_tx_ready),
    .net_tx_data    (net_tx_data),
    .net_rx_valid   (net_rx_valid),
    .net_rx_ready   (net_rx_ready),
    .net_rx_data    (net_rx_data),
    .net_drop       (net_drop),
    .counters       (net_counters)
  );

endmodule
