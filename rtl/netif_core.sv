// ============================================================================
// netif_core.sv
// Core side of the network interface
// ============================================================================

module netif_core (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,

  // Transmit port from the generator
  input  logic         tx_valid,
  output logic         tx_ready,

  // Receive port to the writer
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [63:0]  rx_elem,

  // Link side state, synchronized
  input  logic         net_hold,
  input  logic [6:0]   tx_sent_gray,
  input  logic [6:0]   rx_write_gray,
  input  logic [3:0]   ecc_gray,
  input  logic [3:0]   dest_gray,
  input  logic [3:0]   fixed_gray,
  input  logic [3:0]   lost_gray,

  // Core side state to the link
  output logic         request,
  output logic         ack,
  output logic         seen,
  output logic [6:0]   tx_write_gray,
  output logic [6:0]   rx_done_gray,

  // Transmit queue write port
  output logic         txq_write_en,
  output logic [5:0]   txq_write_addr,

  // Receive queue read port
  output logic         rxq_read_en,
  output logic [5:0]   rxq_read_addr,
  input  logic [63:0]  rxq_read_data,

  output logic         net_drop,
  output logic [191:0] counters
);

  // ---------------------------------------------------------------------------
  // Queue reset handshake
  // ---------------------------------------------------------------------------
  logic hold;
  logic hold_next;
  logic saw_low;
  logic request_next;
  logic live;
  logic ack_rise;
  logic zero;
  logic net_zero;
  logic accumulate;

  assign net_zero = tx_sent_gray == '0 && rx_write_gray == '0 && ecc_gray == '0 && dest_gray == '0
                    && fixed_gray == '0 && lost_gray == '0;

  // A core reset raises request until a hold that rose after it is seen. A
  // hold left over from the last exchange must not end it, because a short
  // request could then be missed by the link side.
  assign request_next = reset || (request && !(saw_low && net_hold));

  always_ff @(posedge clk) begin
    request <= request_next;
    saw_low <= request_next && (saw_low || !net_hold);
  end

  always_comb begin
    hold_next = hold;
    if (reset) begin
      hold_next = 1'b1;
    end else if (!hold) begin
      hold_next = net_hold;
    end else if (!net_hold && seen && !request) begin
      hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    hold <= hold_next;
  end

  // Zero the pointers only while the link side holds, which is after the
  // link side stopped reading them. A hold seen late after a release finds
  // them zero already.
  assign zero     = hold && net_hold && !reset;
  assign ack_rise = zero && !ack;

  always_ff @(posedge clk) begin
    if (reset || !net_hold) begin
      ack  <= 1'b0;
      seen <= 1'b0;
    end else begin
      if (hold) begin
        ack <= 1'b1;
      end
      if (ack && net_zero) begin
        seen <= 1'b1;
      end
    end
  end

  // Lost entries are counted when a hold from the link side meets running
  // queues. After a core reset they are not, as the counters restart.
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 1'b0;
    end else if ((!hold && net_hold) || ack_rise) begin
      // ack_rise comes only under hold
      live <= !hold;
    end
  end

  // Event counts are added while the queues run, while a hold from running
  // queues is not yet answered, and again once the zeroed counts have
  // crossed, so drops after the link side's release are kept.
  assign accumulate = !hold || live || seen;

  // ---------------------------------------------------------------------------
  // Transmit queue write
  // ---------------------------------------------------------------------------
  logic [6:0] tx_write;
  logic [6:0] tx_write_step;
  logic [6:0] tx_sent;
  logic [6:0] tx_used;
  logic       tx_take;
  logic       tx_room;

  gray_decode #(.WIDTH(7)) u_tx_sent (
    .gray  (tx_sent_gray),
    .binary(tx_sent)
  );

  assign tx_take        = tx_valid && tx_ready;
  assign tx_write_step  = tx_write + 7'd1;
  assign tx_used        = tx_write - tx_sent;
  assign tx_room        = tx_used <= 7'd62 || (tx_used == 7'd63 && !tx_take);
  assign txq_write_en   = tx_take;
  assign txq_write_addr = tx_write[5:0];

  always_ff @(posedge clk) begin
    tx_ready <= !hold_next && tx_room;
  end

  always_ff @(posedge clk) begin
    if (zero) begin
      tx_write      <= '0;
      tx_write_gray <= '0;
    end else if (tx_take) begin
      tx_write      <= tx_write_step;
      tx_write_gray <= tx_write_step ^ (tx_write_step >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Receive queue read
  // ---------------------------------------------------------------------------
  logic [6:0] rx_write;
  logic [6:0] rx_done;
  logic [6:0] rx_done_step;
  logic       rx_deliver;

  gray_decode #(.WIDTH(7)) u_rx_write (
    .gray  (rx_write_gray),
    .binary(rx_write)
  );

  netif_fetch #(.WIDTH(64)) u_fetch (
    .clk        (clk),
    .flush      (hold_next),
    .enable     (1'b1),
    .write_ptr  (rx_write),
    .restart_ptr(rx_done),
    .read_en    (rxq_read_en),
    .read_addr  (rxq_read_addr),
    .arrive_data(rxq_read_data),
    .out_valid  (rx_valid),
    .out_ready  (rx_ready),
    .out_data   (rx_elem),
    .deliver    (rx_deliver)
  );

  // The writer's pointer to the link side counts delivered entries, so
  // entries in the read stages keep their place until they leave.
  assign rx_done_step = rx_done + 7'd1;

  always_ff @(posedge clk) begin
    if (zero) begin
      rx_done      <= '0;
      rx_done_gray <= '0;
    end else if (rx_deliver) begin
      rx_done      <= rx_done_step;
      rx_done_gray <= rx_done_step ^ (rx_done_step >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Lost entries
  // ---------------------------------------------------------------------------
  logic       lost_valid;
  logic [6:0] lost_tx;
  logic [6:0] lost_rx;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= ack_rise && live;
    end
    if (ack_rise && live) begin
      lost_tx <= tx_write - tx_sent;
      lost_rx <= rx_write - rx_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [31:0] pkt_sent;
  logic [31:0] lost_tx_count;
  logic [31:0] lost_rx_count;
  logic [31:0] ecc_count;
  logic [31:0] dest_count;
  logic [31:0] fixed_count;
  logic        ecc_event;
  logic        dest_event;
  logic        link_lost_event;
  logic [3:0]  link_lost;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pkt_sent <= '0;
    end else if (tx_take) begin
      pkt_sent <= pkt_sent + 32'd1;
    end
  end

  // Received packets lost from the link stages arrive as event steps, and
  // those lost from the queue when the core answers the hold
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      lost_tx_count <= '0;
    end else if (lost_valid) begin
      lost_tx_count <= lost_tx_count + 32'(lost_tx);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      lost_rx_count <= '0;
    end else if (lost_valid || link_lost_event) begin
      lost_rx_count <= lost_rx_count + 32'(lost_valid ? lost_rx : 7'd0) + 32'(link_lost);
    end
  end

  netif_event_count u_ecc (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .accumulate(accumulate),
    .gray      (ecc_gray),
    .count     (ecc_count),
    .event_seen(ecc_event),
    .increment ()
  );

  netif_event_count u_dest (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .accumulate(accumulate),
    .gray      (dest_gray),
    .count     (dest_count),
    .event_seen(dest_event),
    .increment ()
  );

  netif_event_count u_fixed (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .accumulate(accumulate),
    .gray      (fixed_gray),
    .count     (fixed_count),
    .event_seen(),
    .increment ()
  );

  // Only the steps are used, so the unit's own count is left unconnected
  netif_event_count u_lost (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear),
    .accumulate(accumulate),
    .gray      (lost_gray),
    .count     (),
    .event_seen(link_lost_event),
    .increment (link_lost)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      net_drop <= 1'b0;
    end else begin
      net_drop <= ecc_event || dest_event || link_lost_event || (lost_valid && (lost_tx != '0 || lost_rx != '0));
    end
  end

  assign counters = {lost_rx_count, lost_tx_count, fixed_count, dest_count, ecc_count, pkt_sent};

endmodule
