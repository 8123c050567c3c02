// ============================================================================
// netif_net.sv
// Link side of the network interface
// ============================================================================

module netif_net (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_on,
  input  logic [5:0]  node_id,

  // Core side state, synchronized
  input  logic        core_request,
  input  logic        core_ack,
  input  logic        core_seen,
  input  logic [6:0]  tx_write_gray,
  input  logic [6:0]  rx_done_gray,

  // Link side state to the core
  output logic        hold,
  output logic [6:0]  tx_sent_gray,
  output logic [6:0]  rx_write_gray,
  output logic [3:0]  ecc_gray,
  output logic [3:0]  dest_gray,
  output logic [3:0]  fixed_gray,
  output logic [3:0]  lost_gray,

  // Transmit queue read port and header side queue
  output logic        txq_read_en,
  output logic [5:0]  txq_read_addr,
  input  logic [63:0] txq_read_data,
  input  logic [7:0]  tx_header,

  // Receive queue write port
  output logic        rxq_write_en,
  output logic [5:0]  rxq_write_addr,
  output logic [63:0] rxq_write_data,

  // Router link
  output logic        net_tx_valid,
  input  logic        net_tx_ready,
  output logic [95:0] net_tx_data,
  input  logic        net_rx_valid,
  output logic        net_rx_ready,
  input  logic [95:0] net_rx_data
);

  // ---------------------------------------------------------------------------
  // Node number copy
  // ---------------------------------------------------------------------------
  // The register is copied only while the synchronized link enable is low.
  // The node number is written before the link is enabled, so the copy holds
  // still whenever packets are checked against it.
  logic [5:0] node_local;

  always_ff @(posedge clk) begin
    if (!link_on) begin
      node_local <= node_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue reset handshake
  // ---------------------------------------------------------------------------
  logic       pending;
  logic [2:0] settle;
  logic       run;
  logic       core_zero;
  logic       zero;
  logic [1:0] lost_pending;

  assign run       = !pending && !hold;
  assign core_zero = tx_write_gray == '0 && rx_done_gray == '0;

  // The link side's pointers and counts move to zero only after the core
  // has acknowledged the hold, because the core stops reading them then.
  assign zero = hold && core_ack;

  // Raise hold five cycles after the link side stopped, and only after the
  // core dropped its answer to the previous hold. The packets that a link
  // reset cleared from the receive stages are counted in the three cycles
  // after its first edge, so everything the core reads from this side has
  // settled for two cycles when the hold arrives. The wait is fixed rather
  // than taken from the pending loss count, which is unknown until the first
  // exchange after power-up. Packets in the check stages may still write the
  // queue, which is cleared anyway. A link reset starts a new exchange from
  // the beginning.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b1;
      hold    <= 1'b0;
      settle  <= '0;
    end else if (hold) begin
      if (core_ack && core_seen && core_zero) begin
        hold <= 1'b0;
      end
    end else if (pending) begin
      if (settle != 3'd5) begin
        settle <= settle + 3'd1;
      end
      if (settle == 3'd5 && !core_ack && !core_seen) begin
        pending <= 1'b0;
        hold    <= 1'b1;
      end
    end else begin
      settle <= '0;
      if (core_request) begin
        pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit path
  // ---------------------------------------------------------------------------
  logic [6:0]  tx_write_ptr;
  logic [6:0]  tx_sent;
  logic [6:0]  tx_sent_step;
  logic [7:0]  header_first;
  logic [7:0]  header_second;
  logic [71:0] tx_word;
  logic [7:0]  tx_check;
  logic [79:0] tx_packet;
  logic        tx_deliver;

  gray_decode #(.WIDTH(7)) u_tx_write (
    .gray  (tx_write_gray),
    .binary(tx_write_ptr)
  );

  // Header follows the macro read by two cycles. The side queue entry was
  // written before its write pointer could cross, as for the macro word.
  always_ff @(posedge clk) begin
    if (txq_read_en) begin
      header_first <= tx_header;
    end
    header_second <= header_first;
  end

  assign tx_word = {header_second, txq_read_data};

  secded_encode u_encode (
    .data (tx_word),
    .check(tx_check)
  );

  netif_fetch #(.WIDTH(80)) u_fetch (
    .clk        (clk),
    .flush      (!run || reset || core_request),
    .enable     (link_on),
    .write_ptr  (tx_write_ptr),
    .restart_ptr(tx_sent),
    .read_en    (txq_read_en),
    .read_addr  (txq_read_addr),
    .arrive_data({tx_check, tx_word}),
    .out_valid  (net_tx_valid),
    .out_ready  (net_tx_ready),
    .out_data   (tx_packet),
    .deliver    (tx_deliver)
  );

  assign net_tx_data = {16'd0, tx_packet};

  // The core sees sent entries, not read ones, so a word replayed from the
  // queue is never overwritten, and entries lost to a reset can be counted.
  assign tx_sent_step = tx_sent + 7'd1;

  always_ff @(posedge clk) begin
    if (zero) begin
      tx_sent      <= '0;
      tx_sent_gray <= '0;
    end else if (tx_deliver) begin
      tx_sent      <= tx_sent_step;
      tx_sent_gray <= tx_sent_step ^ (tx_sent_step >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Receive link register
  // ---------------------------------------------------------------------------
  logic [6:0]  rx_done;
  logic [6:0]  rx_write;
  logic [6:0]  rx_write_step;
  logic [6:0]  rx_used;
  logic        rx_accept;
  logic        link_valid;
  logic [79:0] link_code;

  gray_decode #(.WIDTH(7)) u_rx_done (
    .gray  (rx_done_gray),
    .binary(rx_done)
  );

  // Ready is registered, so room is kept for five packets beyond the queue:
  // three in the link and check stages, the one arriving now and the next.
  assign rx_used   = rx_write - rx_done;
  assign rx_accept = net_rx_valid && net_rx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      net_rx_ready <= 1'b0;
    end else begin
      net_rx_ready <= run && !core_request && link_on && rx_used <= 7'd59;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= rx_accept;
    end
    if (rx_accept) begin
      link_code <= net_rx_data[79:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Receive check stages
  // ---------------------------------------------------------------------------
  logic [6:0]  syndrome;
  logic        parity;
  logic        check_valid;
  logic [6:0]  check_syndrome;
  logic        check_parity;
  logic [71:0] check_data;
  logic [71:0] fixed_data;
  logic        uncorrectable;
  logic        corrected;
  logic        wrong_dest;
  logic        write_valid;
  logic        count_ecc;
  logic        count_dest;
  logic        count_fixed;
  logic [63:0] write_elem;

  secded_syndrome u_syndrome (
    .code    (link_code),
    .syndrome(syndrome),
    .parity  (parity)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= link_valid;
    end
    if (link_valid) begin
      check_syndrome <= syndrome;
      check_parity   <= parity;
      check_data     <= link_code[71:0];
    end
  end

  secded_correct u_correct (
    .data         (check_data),
    .syndrome     (check_syndrome),
    .parity       (check_parity),
    .fixed        (fixed_data),
    .uncorrectable(uncorrectable),
    .corrected    (corrected)
  );

  assign wrong_dest = fixed_data[69:64] != node_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      count_ecc   <= 1'b0;
      count_dest  <= 1'b0;
      count_fixed <= 1'b0;
    end else begin
      write_valid <= check_valid && !uncorrectable && !wrong_dest;
      count_ecc   <= check_valid && uncorrectable;
      count_dest  <= check_valid && !uncorrectable && wrong_dest;
      count_fixed <= check_valid && corrected;
    end
    if (check_valid) begin
      write_elem <= fixed_data[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Receive queue write
  // ---------------------------------------------------------------------------
  assign rxq_write_en   = write_valid;
  assign rxq_write_addr = rx_write[5:0];
  assign rxq_write_data = write_elem;

  assign rx_write_step = rx_write + 7'd1;

  always_ff @(posedge clk) begin
    if (zero) begin
      rx_write      <= '0;
      rx_write_gray <= '0;
    end else if (write_valid) begin
      rx_write      <= rx_write_step;
      rx_write_gray <= rx_write_step ^ (rx_write_step >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Packets lost at a link reset
  // ---------------------------------------------------------------------------
  // The first reset edge clears the link and syndrome stages and takes the
  // packet accepted at that edge, up to three packets. They are counted one
  // a cycle afterwards, because a Gray count may move one step at a time.
  // The write stage still writes the queue at that edge.
  logic [1:0] lost_now;

  assign lost_now = reset ? {1'b0, rx_accept} + {1'b0, link_valid} + {1'b0, check_valid} : 2'd0;

  always_ff @(posedge clk) begin
    if (zero) begin
      lost_pending <= '0;
    end else if (lost_pending != 2'd0) begin
      lost_pending <= lost_pending - 2'd1 + lost_now;
    end else begin
      lost_pending <= lost_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counts for the core
  // ---------------------------------------------------------------------------
  // Four bits are enough: the core reads them every cycle and adds the
  // difference to its own counters.
  logic [3:0] ecc_count;
  logic [3:0] dest_count;
  logic [3:0] fixed_count;
  logic [3:0] lost_count;
  logic [3:0] ecc_step;
  logic [3:0] dest_step;
  logic [3:0] fixed_step;
  logic [3:0] lost_step;

  assign ecc_step   = ecc_count + 4'd1;
  assign dest_step  = dest_count + 4'd1;
  assign fixed_step = fixed_count + 4'd1;
  assign lost_step  = lost_count + 4'd1;

  always_ff @(posedge clk) begin
    if (zero) begin
      ecc_count   <= '0;
      ecc_gray    <= '0;
      dest_count  <= '0;
      dest_gray   <= '0;
      fixed_count <= '0;
      fixed_gray  <= '0;
      lost_count  <= '0;
      lost_gray   <= '0;
    end else begin
      if (lost_pending != 2'd0) begin
        lost_count <= lost_step;
        lost_gray  <= lost_step ^ (lost_step >> 1);
      end
      if (count_ecc) begin
        ecc_count <= ecc_step;
        ecc_gray  <= ecc_step ^ (ecc_step >> 1);
      end
      if (count_dest) begin
        dest_count <= dest_step;
        dest_gray  <= dest_step ^ (dest_step >> 1);
      end
      if (count_fixed) begin
        fixed_count <= fixed_step;
        fixed_gray  <= fixed_step ^ (fixed_step >> 1);
      end
    end
  end

endmodule
