// ============================================================================
// netif.sv
// Network interface, queues and clock crossings
// ============================================================================

module netif (
  input  logic         clk_core,
  input  logic         clk_net,
  input  logic         core_reset,
  input  logic         net_reset,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         link_enable,
  input  logic [5:0]   node_id,

  // Transmit port from the generator
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [63:0]  tx_elem,
  input  logic [7:0]   tx_header,

  // Receive port to the writer
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [63:0]  rx_elem,

  // Router link
  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [95:0]  net_tx_data,
  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [95:0]  net_rx_data,

  output logic         net_drop,
  output logic [191:0] counters
);

  // ---------------------------------------------------------------------------
  // Core to link crossings
  // ---------------------------------------------------------------------------
  // Each synchronizer takes flop outputs of the other clock directly: Gray
  // pointers and event counts that move one step at a time, and levels of
  // the queue reset exchange. Queue words and header entries are read only
  // behind a synchronized pointer, and the node number only behind the
  // synchronized link enable.
  logic       core_request;
  logic       core_ack;
  logic       core_seen;
  logic [6:0] tx_write_gray;
  logic [6:0] rx_done_gray;
  logic [2:0] core_state_sync;
  logic [6:0] tx_write_sync;
  logic [6:0] rx_done_sync;
  logic       link_on;

  sync_bits #(.WIDTH(3)) u_sync_core_state (
    .clk(clk_net),
    .d  ({core_request, core_ack, core_seen}),
    .q  (core_state_sync)
  );

  sync_bits #(.WIDTH(7)) u_sync_tx_write (
    .clk(clk_net),
    .d  (tx_write_gray),
    .q  (tx_write_sync)
  );

  sync_bits #(.WIDTH(7)) u_sync_rx_done (
    .clk(clk_net),
    .d  (rx_done_gray),
    .q  (rx_done_sync)
  );

  // Link enable comes from the configuration clock
  sync_bits #(.WIDTH(1)) u_sync_link (
    .clk(clk_net),
    .d  (link_enable),
    .q  (link_on)
  );

  // ---------------------------------------------------------------------------
  // Link to core crossings
  // ---------------------------------------------------------------------------
  logic        net_hold;
  logic [6:0]  tx_sent_gray;
  logic [6:0]  rx_write_gray;
  logic [3:0]  ecc_gray;
  logic [3:0]  dest_gray;
  logic [3:0]  fixed_gray;
  logic [3:0]  lost_gray;
  logic        net_hold_sync;
  logic [6:0]  tx_sent_sync;
  logic [6:0]  rx_write_sync;
  logic [15:0] events_sync;

  sync_bits #(.WIDTH(1)) u_sync_net_hold (
    .clk(clk_core),
    .d  (net_hold),
    .q  (net_hold_sync)
  );

  sync_bits #(.WIDTH(7)) u_sync_tx_sent (
    .clk(clk_core),
    .d  (tx_sent_gray),
    .q  (tx_sent_sync)
  );

  sync_bits #(.WIDTH(7)) u_sync_rx_write (
    .clk(clk_core),
    .d  (rx_write_gray),
    .q  (rx_write_sync)
  );

  sync_bits #(.WIDTH(16)) u_sync_events (
    .clk(clk_core),
    .d  ({lost_gray, fixed_gray, dest_gray, ecc_gray}),
    .q  (events_sync)
  );

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------
  logic        txq_write_en;
  logic [5:0]  txq_write_addr;
  logic        txq_read_en;
  logic [5:0]  txq_read_addr;
  logic [63:0] txq_read_data;
  logic [7:0]  tx_header_read;
  logic        rxq_write_en;
  logic [5:0]  rxq_write_addr;
  logic [63:0] rxq_write_data;
  logic        rxq_read_en;
  logic [5:0]  rxq_read_addr;
  logic [63:0] rxq_read_data;

  sram_netq u_txq (
    .write_clk (clk_core),
    .write_en  (txq_write_en),
    .write_addr(txq_write_addr),
    .write_data(tx_elem),
    .read_clk  (clk_net),
    .read_en   (txq_read_en),
    .read_addr (txq_read_addr),
    .read_data (txq_read_data)
  );

  netif_hdrq u_hdrq (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .write_en  (txq_write_en),
    .write_addr(txq_write_addr),
    .write_data(tx_header),
    .read_addr (txq_read_addr),
    .read_data (tx_header_read)
  );

  sram_netq u_rxq (
    .write_clk (clk_net),
    .write_en  (rxq_write_en),
    .write_addr(rxq_write_addr),
    .write_data(rxq_write_data),
    .read_clk  (clk_core),
    .read_en   (rxq_read_en),
    .read_addr (rxq_read_addr),
    .read_data (rxq_read_data)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  netif_core u_core (
    .clk           (clk_core),
    .reset         (core_reset),
    .clear         (clear),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_elem       (rx_elem),
    .net_hold      (net_hold_sync),
    .tx_sent_gray  (tx_sent_sync),
    .rx_write_gray (rx_write_sync),
    .ecc_gray      (events_sync[3:0]),
    .dest_gray     (events_sync[7:4]),
    .fixed_gray    (events_sync[11:8]),
    .lost_gray     (events_sync[15:12]),
    .request       (core_request),
    .ack           (core_ack),
    .seen          (core_seen),
    .tx_write_gray (tx_write_gray),
    .rx_done_gray  (rx_done_gray),
    .txq_write_en  (txq_write_en),
    .txq_write_addr(txq_write_addr),
    .rxq_read_en   (rxq_read_en),
    .rxq_read_addr (rxq_read_addr),
    .rxq_read_data (rxq_read_data),
    .net_drop      (net_drop),
    .counters      (counters)
  );

  // ---------------------------------------------------------------------------
  // Link side
  // ---------------------------------------------------------------------------
  netif_net u_net (
    .clk           (clk_net),
    .reset         (net_reset),
    .link_on       (link_on),
    .node_id       (node_id),
    .core_request  (core_state_sync[2]),
    .core_ack      (core_state_sync[1]),
    .core_seen     (core_state_sync[0]),
    .tx_write_gray (tx_write_sync),
    .rx_done_gray  (rx_done_sync),
    .hold          (net_hold),
    .tx_sent_gray  (tx_sent_gray),
    .rx_write_gray (rx_write_gray),
    .ecc_gray      (ecc_gray),
    .dest_gray     (dest_gray),
    .fixed_gray    (fixed_gray),
    .lost_gray     (lost_gray),
    .txq_read_en   (txq_read_en),
    .txq_read_addr (txq_read_addr),
    .txq_read_data (txq_read_data),
    .tx_header     (tx_header_read),
    .rxq_write_en  (rxq_write_en),
    .rxq_write_addr(rxq_write_addr),
    .rxq_write_data(rxq_write_data),
    .net_tx_valid  (net_tx_valid),
    .net_tx_ready  (net_tx_ready),
    .net_tx_data   (net_tx_data),
    .net_rx_valid  (net_rx_valid),
    .net_rx_ready  (net_rx_ready),
    .net_rx_data   (net_rx_data)
  );

endmodule
