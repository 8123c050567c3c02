// ============================================================================
// netif_tb.sv
// Unit testbench of the network interface
// ============================================================================

`timescale 1ns/1ps

module netif_tb;

  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_net  = 1'b0;
  real  net_half = 0.4985;
  real  net_offset = 0.173;

  always #0.625 clk_core = !clk_core;

  initial begin
    if ($value$plusargs("net_offset=%f", net_offset)) begin
    end
    #(net_offset);
    forever #(net_half) clk_net = !clk_net;
  end

  logic core_reset_direct = 1'b1;
  logic net_reset_direct  = 1'b1;
  logic rst_net_n         = 1'b1;
  logic rst_core_n        = 1'b1;
  logic net_reset_synced;
  logic core_reset_synced;
  logic core_reset;
  logic net_reset;

  reset_sync u_rst_net (
    .clk       (clk_net),
    .reset_n_in(rst_net_n),
    .reset     (net_reset_synced)
  );

  reset_sync u_rst_core (
    .clk       (clk_core),
    .reset_n_in(rst_core_n),
    .reset     (core_reset_synced)
  );

  assign core_reset = core_reset_direct || core_reset_synced;
  assign net_reset  = net_reset_direct || net_reset_synced;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic         clear = 1'b0;
  logic         link_enable = 1'b0;
  logic [5:0]   node_id = 6'd21;
  logic         tx_valid = 1'b0;
  logic         tx_ready;
  logic [63:0]  tx_elem = '0;
  logic [7:0]   tx_header = '0;
  logic         rx_valid;
  logic         rx_ready = 1'b0;
  logic [63:0]  rx_elem;
  logic         net_tx_valid;
  logic         net_tx_ready = 1'b0;
  logic [95:0]  net_tx_data;
  logic         net_rx_valid = 1'b0;
  logic         net_rx_ready;
  logic [95:0]  net_rx_data = '0;
  logic         net_drop;
  logic [191:0] counters;

  netif dut (
    .clk_core    (clk_core),
    .clk_net     (clk_net),
    .core_reset  (core_reset),
    .net_reset   (net_reset),
    .scan_en     (1'b0),
    .clear       (clear),
    .link_enable (link_enable),
    .node_id     (node_id),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_elem     (tx_elem),
    .tx_header   (tx_header),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_elem     (rx_elem),
    .net_tx_valid(net_tx_valid),
    .net_tx_ready(net_tx_ready),
    .net_tx_data (net_tx_data),
    .net_rx_valid(net_rx_valid),
    .net_rx_ready(net_rx_ready),
    .net_rx_data (net_rx_data),
    .net_drop    (net_drop),
    .counters    (counters)
  );

  wire [31:0] cnt_pkt_sent  = counters[31:0];
  wire [31:0] cnt_drop_ecc  = counters[63:32];
  wire [31:0] cnt_drop_dest = counters[95:64];
  wire [31:0] cnt_corrected = counters[127:96];
  wire [31:0] cnt_lost_tx   = counters[159:128];
  wire [31:0] cnt_lost_rx   = counters[191:160];

  // ---------------------------------------------------------------------------
  // Reference code, computed bit by bit from the code positions
  // ---------------------------------------------------------------------------
  function automatic int data_position(input int index);
    int count;
    count = 0;
    for (int p = 3; p < 80; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) return p;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic logic [7:0] reference_check(input logic [71:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 72; j++) begin
      for (int i = 0; i < 7; i++) begin
        if (data[j] && ((data_position(j) >> i) & 1) == 1) check[i] = !check[i];
      end
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int errors = 0;

  // One stream a drawing process
  random_stream sequence_draws = open_stream(0);
  random_stream transmit_draws = open_stream(1);
  random_stream link_draws     = open_stream(2);
  random_stream receive_draws  = open_stream(3);
  random_stream consumer_draws = open_stream(4);

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Time of the latest reset activity, for the relaxed protocol checks
  realtime last_disturb = 0.0;

  always @(posedge clk_net) begin
    if (core_reset || net_reset || !link_enable) last_disturb = $realtime;
  end

  function automatic bit disturbed();
    return ($realtime - last_disturb) < 80.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit producer (core clock)
  // ---------------------------------------------------------------------------
  bit          tx_run = 1'b0;
  int          tx_valid_pct = 80;
  int unsigned tx_offered = 0;
  int unsigned tx_accepted = 0;
  int unsigned tx_accepted_since = 0;
  int unsigned tx_first_after_reset = 0;
  bit          tx_accepted_seq [int unsigned];
  bit          tx_hold_after_reset = 1'b0;
  int unsigned tx_stop_at = 0;

  function automatic logic [63:0] tx_word(input int unsigned seq);
    return {seq, seq ^ 32'h5A3C_96E1};
  endfunction

  function automatic logic [7:0] tx_head(input int unsigned seq);
    return 8'((seq * 37) ^ (seq >> 3));
  endfunction

  logic core_reset_prev = 1'b0;
  logic net_reset_prev  = 1'b0;

  always @(posedge clk_core) begin
    bit offer;
    if (tx_valid && tx_ready) begin
      if (core_reset && core_reset_prev) fail("transmit accepted during core reset");
      tx_accepted_seq[tx_elem[63:32]] = 1'b1;
      tx_accepted++;
      tx_accepted_since++;
    end
    if (core_reset && !core_reset_prev) begin
      // A fresh packet is offered through the reset when asked, so the
      // first cycle after it already attempts a transfer
      tx_first_after_reset = tx_offered;
      tx_valid  <= tx_hold_after_reset;
      tx_elem   <= tx_word(tx_offered);
      tx_header <= tx_head(tx_offered);
      if (tx_hold_after_reset) tx_offered++;
    end else if (core_reset) begin
      if (!tx_hold_after_reset) tx_valid <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      offer = (transmit_draws.range(99) < tx_valid_pct);
      if (tx_run && (tx_stop_at == 0 || tx_offered < tx_stop_at) && offer) begin
        tx_valid  <= 1'b1;
        tx_elem   <= tx_word(tx_offered);
        tx_header <= tx_head(tx_offered);
        tx_offered++;
      end else begin
        tx_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) core_reset_prev <= core_reset;
  always @(posedge clk_net) net_reset_prev <= net_reset;

  // ---------------------------------------------------------------------------
  // Link transmit sink (link clock)
  // ---------------------------------------------------------------------------
  int          link_ready_pct = 70;
  int          link_ready_period = 0;
  int          link_ready_high = 1;
  int unsigned link_cycle = 0;
  int unsigned link_seen = 0;
  int unsigned link_last_seq = 0;
  bit          link_any = 1'b0;
  int unsigned link_min_seq = 0;
  logic        link_prev_valid = 1'b0;
  logic [95:0] link_prev_data;
  logic        link_prev_ready = 1'b0;

  always @(posedge clk_net) begin
    if (net_tx_valid && net_tx_ready) begin
      logic [63:0] elem;
      int unsigned seq;
      elem = net_tx_data[63:0];
      seq  = elem[63:32];
      if (net_tx_data[95:80] != 16'd0) fail("reserved packet bits set");
      if (net_tx_data[79:72] != reference_check(net_tx_data[71:0])) fail($sformatf("check byte of packet %0d", seq));
      if (elem != tx_word(seq)) fail($sformatf("element of packet %0d", seq));
      if (net_tx_data[71:64] != tx_head(seq)) fail($sformatf("header of packet %0d", seq));
      if (!tx_accepted_seq.exists(seq)) fail($sformatf("packet %0d sent but never accepted", seq));
      if (link_any && seq <= link_last_seq) fail($sformatf("packet %0d sent after %0d", seq, link_last_seq));
      if (seq < link_min_seq) fail($sformatf("packet %0d written before a core reset sent after it", seq));
      link_any      = 1'b1;
      link_last_seq = seq;
      link_seen++;
    end
    if (link_prev_valid && !(link_prev_ready) && !disturbed()) begin
      if (!net_tx_valid) fail("link valid dropped before transfer");
      else if (net_tx_data != link_prev_data) fail("link data changed before transfer");
    end
    link_prev_valid <= net_tx_valid;
    link_prev_data  <= net_tx_data;
    link_prev_ready <= net_tx_ready;
    link_cycle++;
    if (link_ready_period != 0) net_tx_ready <= link_cycle % link_ready_period < link_ready_high;
    else net_tx_ready <= link_draws.range(99) < link_ready_pct;
  end

  // ---------------------------------------------------------------------------
  // Transmit rate while packets are queued
  // ---------------------------------------------------------------------------
  // A ready cycle counts only with at least eight packets accepted and not
  // yet sent, so the link side has seen them through the pointer crossing.
  bit          rate_on = 1'b0;
  int unsigned rate_ready = 0;
  int unsigned rate_sent = 0;
  int unsigned rate_missed = 0;

  always @(posedge clk_net) begin
    if (rate_on && net_tx_ready && tx_accepted_since - link_seen >= 8) begin
      rate_ready++;
      if (net_tx_valid) rate_sent++;
      else rate_missed++;
    end
  end

  // ---------------------------------------------------------------------------
  // Link receive source (link clock)
  // ---------------------------------------------------------------------------
  typedef enum int {KIND_GOOD, KIND_SINGLE, KIND_DOUBLE, KIND_WRONG, KIND_BEYOND, KIND_CHECK} kind_t;

  bit          rx_run = 1'b0;
  int          rx_valid_pct = 70;
  int          rx_error_pct = 30;
  bit          rx_only_bad = 1'b0;
  int unsigned rx_stop_at = 0;
  int unsigned rx_made = 0;
  int unsigned rx_link_accepted = 0;
  int unsigned exp_good = 0;
  int unsigned exp_ecc = 0;
  int unsigned exp_dest = 0;
  int unsigned exp_fixed = 0;
  logic [63:0] rx_expected [$];
  kind_t       rx_kind;
  logic [5:0]  rx_dest;
  logic [63:0] rx_orig;

  function automatic logic [79:0] make_code(input logic [63:0] elem, input logic [5:0] dest, input logic [1:0] prio);
    logic [71:0] data;
    data = {prio, dest, elem};
    return {reference_check(data), data};
  endfunction

  // Flip the bit at code position p (0 is the overall parity bit)
  function automatic logic [79:0] flip_position(input logic [79:0] code, input int p);
    int index;
    if (p == 0) begin
      code[79] = !code[79];
      return code;
    end
    if ((p & (p - 1)) == 0) begin
      index = 72 + $clog2(p);
      code[index] = !code[index];
      return code;
    end
    for (int j = 0; j < 72; j++) begin
      if (data_position(j) == p) code[j] = !code[j];
    end
    return code;
  endfunction

  task automatic new_packet();
    logic [63:0] elem;
    logic [79:0] code;
    int          pick;
    int          p1;
    int          p2;
    elem = {32'hC000_0000 | rx_made, rx_made * 32'd2654435761};
    pick = receive_draws.range(99);
    if (rx_only_bad) begin
      rx_kind = (pick % 2 == 0) ? KIND_DOUBLE : KIND_WRONG;
    end else if (pick >= rx_error_pct) begin
      rx_kind = KIND_GOOD;
    end else begin
      case (pick % 6)
        0, 1: rx_kind = KIND_SINGLE;
        2:    rx_kind = KIND_DOUBLE;
        3:    rx_kind = KIND_WRONG;
        4:    rx_kind = KIND_BEYOND;
        default: rx_kind = KIND_CHECK;
      endcase
    end
    rx_dest = (rx_kind == KIND_WRONG) ? node_id + 6'd1 + 6'(receive_draws.range(40)) : node_id;
    rx_orig = elem;
    code = make_code(elem, rx_dest, 2'(receive_draws.range(3)));
    case (rx_kind)
      KIND_SINGLE: code = flip_position(code, receive_draws.range(79));
      KIND_CHECK:  code = flip_position(code, 1 << receive_draws.range(6));
      KIND_DOUBLE: begin
        p1 = receive_draws.range(79);
        p2 = (p1 + 1 + receive_draws.range(78)) % 80;
        code = flip_position(flip_position(code, p1), p2);
      end
      KIND_BEYOND: code = flip_position(flip_position(flip_position(code, 79), 48), 0);
      default: ;
    endcase
    net_rx_data <= {16'hFFFF, code};
    rx_made++;
  endtask

  task automatic account_packet();
    rx_link_accepted++;
    case (rx_kind)
      KIND_GOOD, KIND_SINGLE, KIND_CHECK, KIND_WRONG: begin
        if (rx_kind == KIND_SINGLE || rx_kind == KIND_CHECK) exp_fixed++;
        if (rx_dest == node_id) begin
          exp_good++;
          rx_expected.push_back(rx_orig);
        end else begin
          exp_dest++;
        end
      end
      default: exp_ecc++;
    endcase
  endtask

  // Packets in the link register and check stages at a link reset are
  // cleared with them, so those accepted at the first reset edge and the two
  // before are at risk.
  int unsigned rx_at_risk = 0;
  logic [1:0]  rx_accept_history = '0;

  always @(posedge clk_net) begin
    bit offer;
    if (net_reset && !net_reset_prev) begin
      rx_at_risk += rx_accept_history[0] + rx_accept_history[1] + (net_rx_valid && net_rx_ready);
    end
    rx_accept_history = {rx_accept_history[0], net_rx_valid && net_rx_ready};
    if (net_rx_valid && net_rx_ready) begin
      if (net_reset && net_reset_prev) fail("receive accepted during link reset");
      account_packet();
    end
    if (net_reset) begin
      net_rx_valid <= 1'b0;
    end else if (!net_rx_valid || net_rx_ready) begin
      offer = (receive_draws.range(99) < rx_valid_pct);
      if (rx_run && (rx_stop_at == 0 || rx_made < rx_stop_at) && offer) begin
        net_rx_valid <= 1'b1;
        new_packet();
      end else begin
        net_rx_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receive consumer (core clock)
  // ---------------------------------------------------------------------------
  int          rx_ready_pct = 70;
  int unsigned rx_delivered = 0;
  int unsigned rx_skipped = 0;
  bit          rx_skip_allowed = 1'b0;
  int unsigned rx_take_limit = '1;

  always @(posedge clk_core) begin
    bit take;
    if (rx_valid && rx_ready) begin
      if (core_reset && core_reset_prev) fail("receive delivered during core reset");
      rx_delivered++;
      if (rx_expected.size() == 0) begin
        fail($sformatf("unexpected element %h", rx_elem));
      end else if (rx_expected[0] == rx_elem) begin
        void'(rx_expected.pop_front());
      end else if (rx_skip_allowed) begin
        while (rx_expected.size() > 0 && rx_expected[0] != rx_elem) begin
          void'(rx_expected.pop_front());
          rx_skipped++;
        end
        if (rx_expected.size() == 0) fail($sformatf("element %h delivered out of order or twice", rx_elem));
        else void'(rx_expected.pop_front());
      end else begin
        fail($sformatf("element %h delivered, %h expected", rx_elem, rx_expected[0]));
      end
    end
    take = (consumer_draws.range(99) < rx_ready_pct);
    rx_ready <= take && rx_delivered < rx_take_limit;
  end

  // ---------------------------------------------------------------------------
  // Port rules during resets
  // ---------------------------------------------------------------------------
  int core_reset_age = 0;
  int net_reset_age  = 0;
  int core_reset_net_age = 0;
  int last_accept_age    = 0;
  int link_off_age   = 0;
  int net_drops      = 0;

  always @(posedge clk_core) begin
    core_reset_age = core_reset ? core_reset_age + 1 : 0;
    if (core_reset_age >= 2 && tx_ready) fail("tx_ready high in core reset");
    if (core_reset_age >= 2 && rx_valid) fail("rx_valid high in core reset");
    if (net_drop) net_drops++;
  end

  // The link side learns of a core reset through the registered request and
  // a synchronizer that can resolve one edge late, so its port is low from
  // the seventh link edge of the reset on
  always @(posedge clk_net) begin
    net_reset_age      = net_reset ? net_reset_age + 1 : 0;
    core_reset_net_age = core_reset ? core_reset_net_age + 1 : 0;
    link_off_age       = !link_enable ? link_off_age + 1 : 0;
    // The age of an accepted packet is taken here, after the count, because
    // a process of its own read the count before or after it by simulator
    if (net_rx_valid && net_rx_ready && core_reset_net_age > last_accept_age) last_accept_age = core_reset_net_age;
    if (net_reset_age >= 2 && (net_tx_valid || net_rx_ready)) fail("link active in link reset");
    if (core_reset_net_age >= 7 && (net_tx_valid || net_rx_ready))
      fail($sformatf("link active in core reset (net_tx_valid %0d, net_rx_ready %0d, link edge %0d of the reset)",
                     net_tx_valid, net_rx_ready, core_reset_net_age));
    if (link_off_age >= 6 && net_tx_valid && !link_prev_valid) fail("new packet with the link disabled");
    if (link_off_age >= 5 && net_rx_ready) fail("net_rx_ready high with the link disabled");
  end

  // ---------------------------------------------------------------------------
  // Pointer steps across the crossings (C6, C9)
  // ---------------------------------------------------------------------------
  // While a side runs, the pointers it sees from the other side may only
  // move forward, by at most three between two samples. A jump to zero or
  // back would let the reader take stale entries.
  logic [6:0] core_rx_write_prev = '0;
  logic [6:0] core_tx_sent_prev  = '0;
  logic       core_running_prev  = 1'b0;
  logic [6:0] net_tx_write_prev  = '0;
  logic [6:0] net_rx_done_prev   = '0;
  logic       net_running_prev   = 1'b0;
  int unsigned pointer_jumps     = 0;

  always @(posedge clk_core) begin
    if (core_running_prev && !dut.u_core.hold) begin
      if ((7'(dut.u_core.rx_write - core_rx_write_prev) > 7'd3)) begin
        pointer_jumps++;
        fail($sformatf("core sees the receive write pointer jump from %0d to %0d", core_rx_write_prev, dut.u_core.rx_write));
      end
      if ((7'(dut.u_core.tx_sent - core_tx_sent_prev) > 7'd3)) begin
        pointer_jumps++;
        fail($sformatf("core sees the transmit pass pointer jump from %0d to %0d", core_tx_sent_prev, dut.u_core.tx_sent));
      end
    end
    core_rx_write_prev = dut.u_core.rx_write;
    core_tx_sent_prev  = dut.u_core.tx_sent;
    core_running_prev  = !dut.u_core.hold && !core_reset;
  end

  always @(posedge clk_net) begin
    if (net_running_prev && dut.u_net.run) begin
      if ((7'(dut.u_net.tx_write_ptr - net_tx_write_prev) > 7'd3)) begin
        pointer_jumps++;
        fail($sformatf("link sees the transmit write pointer jump from %0d to %0d", net_tx_write_prev, dut.u_net.tx_write_ptr));
      end
      if ((7'(dut.u_net.rx_done - net_rx_done_prev) > 7'd3)) begin
        pointer_jumps++;
        fail($sformatf("link sees the receive done pointer jump from %0d to %0d", net_rx_done_prev, dut.u_net.rx_done));
      end
    end
    net_tx_write_prev = dut.u_net.tx_write_ptr;
    net_rx_done_prev  = dut.u_net.rx_done;
    net_running_prev  = dut.u_net.run && !net_reset;
  end

  // ---------------------------------------------------------------------------
  // Updates at the first edge of a link reset (C7)
  // ---------------------------------------------------------------------------
  bit edge_taken;
  bit edge_written;
  bit edge_dropped;

  always @(posedge clk_net) begin
    if (net_reset && !net_reset_prev) begin
      edge_taken   = net_tx_valid && net_tx_ready;
      edge_written = dut.u_net.write_valid;
      edge_dropped = dut.u_net.count_ecc || dut.u_net.count_dest;
    end
  end

  // ---------------------------------------------------------------------------
  // Loss steps against the queue release (C14)
  // ---------------------------------------------------------------------------
  // After a link reset the link takes packets again only once its losses
  // have reached the core, so no loss step may arrive after that.
  bit          released = 1'b0;
  int unsigned last_loss_cycle = 0;
  int unsigned loss_to_hold_min = '1;
  int unsigned late_loss_steps = 0;
  logic [3:0]  lost_gray_prev = '0;
  logic        net_hold_prev = 1'b0;

  always @(posedge clk_net) begin
    if (net_reset) released = 1'b0;
    else if (net_rx_ready) released = 1'b1;
    if (dut.u_net.lost_gray != lost_gray_prev) last_loss_cycle = link_cycle;
    if (dut.u_net.hold && !net_hold_prev && last_loss_cycle != 0 && link_cycle - last_loss_cycle < loss_to_hold_min)
      loss_to_hold_min = link_cycle - last_loss_cycle;
    lost_gray_prev = dut.u_net.lost_gray;
    net_hold_prev  = dut.u_net.hold;
  end

  always @(posedge clk_core) begin
    if (dut.u_core.link_lost_event && released && !core_reset && !core_reset_prev) begin
      late_loss_steps++;
      fail("a loss step reached the core after the link took packets again");
    end
  end

  // ---------------------------------------------------------------------------
  // Idle queues when the totals balance (C13)
  // ---------------------------------------------------------------------------
  // Whenever the counters and the packets seen at the router agree on both
  // sides, nothing may be left in the queues or the link stages. Sampled on
  // the falling edge, so the bench's counts and the unit's state are from
  // the same side of every rising edge.
  bit          balance_on = 1'b0;
  int unsigned balanced_cycles = 0;

  always @(negedge clk_core) begin
    if (balance_on && !core_reset && !net_reset && !dut.u_core.hold && !dut.u_net.hold && !dut.u_net.pending
        && cnt_pkt_sent == link_seen + cnt_lost_tx
        && rx_link_accepted == rx_delivered + cnt_drop_ecc + cnt_drop_dest + cnt_lost_rx) begin
      balanced_cycles++;
      if (net_tx_valid || rx_valid || dut.u_net.link_valid || dut.u_net.check_valid || dut.u_net.write_valid
          || dut.u_core.tx_write != dut.u_net.tx_sent || dut.u_net.rx_write != dut.u_core.rx_done)
        fail($sformatf("totals balance while a packet is in the queues or link stages (tx %0d rx %0d stages %0d%0d%0d, pointers %0d %0d %0d %0d)",
                       net_tx_valid, rx_valid, dut.u_net.link_valid, dut.u_net.check_valid, dut.u_net.write_valid,
                       dut.u_core.tx_write, dut.u_net.tx_sent, dut.u_net.rx_write, dut.u_core.rx_done));
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pulse_clear();
    @(posedge clk_core);
    #0.05 clear = 1'b1;
    @(posedge clk_core);
    #0.05 clear = 1'b0;
    @(posedge clk_core);
    tx_accepted_since = 0;
  endtask

  task automatic reset_marks();
    rx_link_accepted = 0;
    exp_good  = 0;
    exp_ecc   = 0;
    exp_dest  = 0;
    exp_fixed = 0;
    link_seen = 0;
    rx_delivered = 0;
    rx_skipped = 0;
    net_drops = 0;
    rx_at_risk = 0;
  endtask

  // Wait until no port has moved for a while
  task automatic drain();
    int quiet;
    tx_run = 1'b0;
    rx_run = 1'b0;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk_core);
      if (tx_valid || rx_valid || net_tx_valid || net_rx_valid) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic check_counters_exact(input string phase);
    if (cnt_pkt_sent != tx_accepted_since) fail($sformatf("%s: pkt_sent %0d, expected %0d", phase, cnt_pkt_sent, tx_accepted_since));
    if (link_seen != tx_accepted_since) fail($sformatf("%s: %0d packets on the link, %0d accepted", phase, link_seen, tx_accepted_since));
    if (cnt_drop_ecc != exp_ecc) fail($sformatf("%s: drop_ecc %0d, expected %0d", phase, cnt_drop_ecc, exp_ecc));
    if (cnt_drop_dest != exp_dest) fail($sformatf("%s: drop_dest %0d, expected %0d", phase, cnt_drop_dest, exp_dest));
    if (cnt_corrected != exp_fixed) fail($sformatf("%s: corrected %0d, expected %0d", phase, cnt_corrected, exp_fixed));
    if (cnt_lost_tx != 0 || cnt_lost_rx != 0) fail($sformatf("%s: lost %0d %0d", phase, cnt_lost_tx, cnt_lost_rx));
    if (rx_delivered != exp_good) fail($sformatf("%s: %0d delivered, %0d expected", phase, rx_delivered, exp_good));
    if (rx_expected.size() != 0) fail($sformatf("%s: %0d elements not delivered", phase, rx_expected.size()));
    if ((exp_ecc + exp_dest) != 0 && net_drops == 0) fail($sformatf("%s: no net_drop pulse", phase));
    $display("%s: sent %0d, received %0d (ecc %0d, dest %0d, corrected %0d), delivered %0d",
             phase, link_seen, rx_link_accepted, exp_ecc, exp_dest, exp_fixed, rx_delivered);
  endtask

  // After link resets every packet is counted exactly once: accepted into
  // the transmit queue is sent or lost, and accepted at the link is
  // delivered, dropped or lost, those in the link stages at a reset too.
  task automatic check_counters_link_reset(input string phase, input int resets);
    int unsigned accounted;
    if (cnt_pkt_sent != tx_accepted_since) fail($sformatf("%s: pkt_sent %0d, expected %0d", phase, cnt_pkt_sent, tx_accepted_since));
    if (link_seen + cnt_lost_tx != tx_accepted_since)
      fail($sformatf("%s: sent %0d + lost %0d != accepted %0d", phase, link_seen, cnt_lost_tx, tx_accepted_since));
    accounted = rx_delivered + cnt_drop_ecc + cnt_drop_dest + cnt_lost_rx;
    if (accounted != rx_link_accepted)
      fail($sformatf("%s: delivered %0d + dropped %0d + lost %0d != %0d received (%0d in the link stages at a reset)",
                     phase, rx_delivered, cnt_drop_ecc + cnt_drop_dest, cnt_lost_rx, rx_link_accepted, rx_at_risk));
    if (rx_skipped > cnt_lost_rx) fail($sformatf("%s: %0d skipped, %0d lost", phase, rx_skipped, cnt_lost_rx));
    if ((cnt_lost_tx + cnt_lost_rx) != 0 && net_drops == 0) fail($sformatf("%s: no net_drop pulse for lost entries", phase));
    $display("%s: sent %0d lost %0d of %0d; received %0d delivered %0d dropped %0d lost %0d (%0d in the link stages)",
             phase, link_seen, cnt_lost_tx, tx_accepted_since, rx_link_accepted, rx_delivered,
             cnt_drop_ecc + cnt_drop_dest, cnt_lost_rx, rx_at_risk);
  endtask

  // The losses of a single link reset must be counted before the link
  // takes packets again
  int unsigned early_lost_tx = 0;
  int unsigned early_lost_rx = 0;

  task automatic sample_lost_at_release();
    @(negedge net_reset);
    @(posedge net_rx_ready);
    early_lost_tx = cnt_lost_tx;
    early_lost_rx = cnt_lost_rx;
  endtask

  task automatic check_lost_at_release(input string phase);
    if (early_lost_tx != cnt_lost_tx || early_lost_rx != cnt_lost_rx)
      fail($sformatf("%s: lost %0d %0d when the link took packets again, %0d %0d at the end",
                     phase, early_lost_tx, early_lost_rx, cnt_lost_tx, cnt_lost_rx));
  endtask

  // Packets sent per ready cycle with the queue kept full by the generator
  task automatic measure_rate(input string pattern, input int percent, input int period, input int high);
    link_ready_pct    = percent;
    link_ready_period = period;
    link_ready_high   = high;
    tx_valid_pct      = 100;
    tx_run            = 1'b1;
    core_cycles(200);
    rate_ready  = 0;
    rate_sent   = 0;
    rate_missed = 0;
    rate_on     = 1'b1;
    core_cycles(2000);
    rate_on = 1'b0;
    $display("transmit rate, %s: %0d packets in %0d ready cycles with packets queued (%0.3f), %0d ready cycles missed",
             pattern, rate_sent, rate_ready, real'(rate_sent) / real'(rate_ready), rate_missed);
    if (rate_missed != 0) fail($sformatf("transmit rate, %s: %0d ready cycles without a packet", pattern, rate_missed));
    drain();
    link_ready_period = 0;
    link_ready_pct    = 70;
    tx_valid_pct      = 80;
  endtask

  // Both paths must move again after the last reset
  task automatic expect_progress(input string phase);
    int unsigned sent_before;
    int unsigned taken_before;
    core_cycles(60);
    sent_before  = link_seen;
    taken_before = rx_delivered;
    core_cycles(300);
    if (link_seen - sent_before < 50) fail($sformatf("%s: transmit path stalled", phase));
    if (rx_delivered - taken_before < 50) fail($sformatf("%s: receive path stalled", phase));
    drain();
  endtask

  task automatic start_traffic();
    tx_run = 1'b1;
    rx_run = 1'b1;
  endtask

  // One link cycle of reset that starts just after a core edge, so it lies
  // between two core edges
  task automatic short_net_reset();
    realtime core_edge;
    forever begin
      @(posedge clk_core);
      core_edge = $realtime;
      @(posedge clk_net);
      if ($realtime - core_edge < 0.2) break;
    end
    #0.05 net_reset_direct = 1'b1;
    @(posedge clk_net);
    #0.05 net_reset_direct = 1'b0;
  endtask

  task automatic raw_net_reset(input realtime width);
    #(0.37);
    rst_net_n = 1'b0;
    #(width);
    rst_net_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #0.05 core_reset_direct = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #0.05 core_reset_direct = 1'b0;
  endtask

  // Packets written before a core reset must not appear on the link once
  // the link side has seen that reset
  task automatic core_reset_traffic(input string phase, input int cycles);
    tx_hold_after_reset = 1'b1;
    core_reset_pulse(cycles);
    tx_hold_after_reset = 1'b0;
    tx_accepted_since = 0;
    repeat (12) @(posedge clk_net);
    link_min_seq = tx_first_after_reset;
    rx_skip_allowed = 1'b1;
    $display("%s: core reset of %0d cycles", phase, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Design review cases
  // ---------------------------------------------------------------------------
  // A link reset with no traffic brings every queue pointer back to zero
  task automatic quiet_link_reset();
    drain();
    short_net_reset();
    drain();
    if (dut.u_core.tx_write != 0 || dut.u_net.tx_sent != 0 || dut.u_net.rx_write != 0 || dut.u_core.rx_done != 0)
      fail("queue pointers not zero after a quiet link reset");
  endtask

  task automatic link_reset_of(input realtime width);
    if (width == 0.0) short_net_reset();
    else raw_net_reset(width);
  endtask

  // C6: the receive reader has passed 18 entries and prefetched the next
  // ones when a link reset hits, with the link's write pointer at 21
  task automatic review_reader_mid_queue(input string phase, input realtime width);
    pulse_clear();
    reset_marks();
    rx_expected.delete();
    rx_skip_allowed = 1'b0;
    quiet_link_reset();
    rx_error_pct  = 0;
    rx_valid_pct  = 100;
    rx_take_limit = 18;
    rx_ready_pct  = 100;
    rx_stop_at    = rx_made + 21;
    rx_run        = 1'b1;
    for (int t = 0; t < 2000 && !(rx_delivered == 18 && dut.u_net.rx_write == 21); t++) @(posedge clk_core);
    core_cycles(20);
    $display("%s: before the reset, link write pointer %0d, core passed %0d, fetch pointer %0d, output register %0s",
             phase, dut.u_net.rx_write, dut.u_core.rx_done, dut.u_core.u_fetch.read_ptr,
             dut.u_core.u_fetch.out_valid ? string'("full") : string'("empty"));
    if (dut.u_net.rx_write != 21 || dut.u_core.rx_done != 18 || dut.u_core.u_fetch.read_ptr != 21)
      fail($sformatf("%s: case not reached", phase));
    rx_take_limit = '1;
    link_reset_of(width);
    core_cycles(300);
    rx_run     = 1'b0;
    rx_stop_at = 0;
    drain();
    $display("%s: after the reset, %0d delivered and %0d lost of 21, %0d pointer jumps seen",
             phase, rx_delivered, cnt_lost_rx, pointer_jumps);
    if (rx_delivered + cnt_lost_rx != 21) fail($sformatf("%s: %0d delivered + %0d lost != 21", phase, rx_delivered, cnt_lost_rx));
    if (rx_expected.size() != cnt_lost_rx) fail($sformatf("%s: %0d not delivered, %0d lost", phase, rx_expected.size(), cnt_lost_rx));
    rx_expected.delete();
    rx_error_pct = 30;
    rx_valid_pct = 70;
    rx_ready_pct = 70;
  endtask

  // C9: the core's write pointer has wrapped to 0 and the link's pass
  // pointer is three entries behind it; the receive pointers are both at 0
  task automatic review_wrapped_pointer(input string phase);
    pulse_clear();
    reset_marks();
    rx_expected.delete();
    rx_skip_allowed = 1'b0;
    quiet_link_reset();
    rx_error_pct   = 0;
    link_ready_pct = 100;
    tx_valid_pct   = 100;
    rx_valid_pct   = 100;
    rx_ready_pct   = 100;
    tx_stop_at     = tx_offered + 125;
    rx_stop_at     = rx_made + 128;
    start_traffic();
    for (int t = 0; t < 5000 && !(link_seen == 125 && rx_delivered == 128); t++) @(posedge clk_core);
    link_ready_pct = 0;
    core_cycles(10);
    tx_stop_at = tx_offered + 3;
    for (int t = 0; t < 500 && tx_accepted_since != 128; t++) @(posedge clk_core);
    core_cycles(20);
    $display("%s: before the reset, core write pointer %0d, link pass pointer %0d, core done pointer %0d, link write pointer %0d",
             phase, dut.u_core.tx_write, dut.u_net.tx_sent, dut.u_core.rx_done, dut.u_net.rx_write);
    if (dut.u_core.tx_write != 0 || dut.u_net.tx_sent != 125 || dut.u_core.rx_done != 0 || dut.u_net.rx_write != 0)
      fail($sformatf("%s: case not reached", phase));
    short_net_reset();
    link_min_seq   = tx_offered;
    link_ready_pct = 100;
    core_cycles(300);
    tx_run = 1'b0;
    rx_run = 1'b0;
    tx_stop_at = 0;
    rx_stop_at = 0;
    drain();
    $display("%s: after the reset, sent %0d and lost %0d of %0d", phase, link_seen, cnt_lost_tx, tx_accepted_since);
    if (cnt_lost_tx != 3) fail($sformatf("%s: %0d transmit entries lost, 3 expected", phase, cnt_lost_tx));
    check_counters_link_reset(phase, 1);
    link_min_seq   = 0;
    rx_error_pct   = 30;
    link_ready_pct = 70;
    tx_valid_pct   = 80;
    rx_valid_pct   = 70;
    rx_ready_pct   = 70;
  endtask

  // C10: entries 30 to 33 are not passed on at a link reset; the reader
  // must start from entry 0 of the empty queue afterwards
  int          first_read_addr = -1;
  bit          watch_first_read = 1'b0;

  always @(posedge clk_net) begin
    if (watch_first_read && dut.u_net.txq_read_en) begin
      first_read_addr  = dut.u_net.txq_read_addr;
      watch_first_read = 1'b0;
    end
  end

  task automatic review_restart(input string phase);
    int unsigned first_after;
    pulse_clear();
    reset_marks();
    quiet_link_reset();
    link_ready_pct = 100;
    tx_valid_pct   = 100;
    tx_stop_at     = tx_offered + 30;
    tx_run         = 1'b1;
    for (int t = 0; t < 2000 && link_seen != 30; t++) @(posedge clk_core);
    link_ready_pct = 0;
    core_cycles(10);
    tx_stop_at = tx_offered + 4;
    for (int t = 0; t < 500 && tx_accepted_since != 34; t++) @(posedge clk_core);
    core_cycles(20);
    $display("%s: before the reset, core write pointer %0d, link pass pointer %0d, link fetch pointer %0d",
             phase, dut.u_core.tx_write, dut.u_net.tx_sent, dut.u_net.u_fetch.read_ptr);
    if (dut.u_core.tx_write != 34 || dut.u_net.tx_sent != 30) fail($sformatf("%s: case not reached", phase));
    short_net_reset();
    first_after      = tx_offered;
    link_min_seq     = first_after;
    watch_first_read = 1'b1;
    link_ready_pct   = 70;
    for (int t = 0; t < 500 && !(net_rx_ready && !dut.u_core.hold); t++) @(posedge clk_core);
    tx_stop_at = 0;
    core_cycles(100);
    tx_valid_pct = 80;
    core_cycles(200);
    drain();
    $display("%s: after the reset, lost %0d, first read from entry %0d, sent %0d of %0d",
             phase, cnt_lost_tx, first_read_addr, link_seen, tx_accepted_since);
    if (cnt_lost_tx != 4) fail($sformatf("%s: %0d transmit entries lost, 4 expected", phase, cnt_lost_tx));
    if (first_read_addr != 0) fail($sformatf("%s: first read after the reset from entry %0d", phase, first_read_addr));
    if (link_seen + cnt_lost_tx != tx_accepted_since)
      fail($sformatf("%s: sent %0d + lost %0d != accepted %0d", phase, link_seen, cnt_lost_tx, tx_accepted_since));
    link_min_seq   = 0;
    link_ready_pct = 70;
  endtask

  // C12: a core reset of the shortest length and a link reset that begins
  // a few link cycles after it (core first), or a core reset that begins
  // before the exchange of a link reset has ended (link first). Counting
  // starts where the exchange ends and net_rx_ready rises again. Every
  // packet accepted from then on must be counted, and no loss of the link
  // reset. Packets accepted after the core reset but before that point are
  // only reported.
  int unsigned accepted_mark = 0;
  int unsigned delivered_mark = 0;
  int unsigned core_end_mark = 0;

  task automatic review_overlap(input string phase, input bit core_first, input int offset);
    reset_marks();
    rx_expected.delete();
    rx_skip_allowed = 1'b1;
    rx_error_pct = 0;
    rx_valid_pct = 100;
    rx_run = 1'b1;
    core_cycles(100);
    last_accept_age = 0;
    fork
      if (core_first) begin
        fork
          core_reset_pulse(4);
          begin
            @(posedge core_reset);
            repeat (offset) @(posedge clk_net);
            #0.05 net_reset_direct = 1'b1;
            @(posedge clk_net);
            #0.05 net_reset_direct = 1'b0;
          end
        join
      end else begin
        short_net_reset();
        repeat (offset) @(posedge clk_core);
        core_reset_pulse(4);
      end
      begin
        @(posedge core_reset);
        @(negedge core_reset);
        core_end_mark = rx_link_accepted;
        wait (!net_rx_ready);
        @(posedge net_rx_ready);
        accepted_mark  = rx_link_accepted;
        delivered_mark = rx_delivered;
      end
    join
    core_cycles(300);
    rx_run = 1'b0;
    drain();
    $display("%s: last packet accepted %0d link cycles into the core reset, %0d after it before the exchange ended, %0d after the exchange; delivered %0d dropped %0d lost %0d %0d",
             phase, last_accept_age, accepted_mark - core_end_mark, rx_link_accepted - accepted_mark,
             rx_delivered - delivered_mark, cnt_drop_ecc + cnt_drop_dest, cnt_lost_tx, cnt_lost_rx);
    if (cnt_lost_tx != 0 || cnt_lost_rx != 0) fail($sformatf("%s: loss of the link reset counted", phase));
    if (rx_delivered - delivered_mark + cnt_drop_ecc + cnt_drop_dest + cnt_lost_rx != rx_link_accepted - accepted_mark)
      fail($sformatf("%s: %0d packets accepted after the exchange, %0d counted", phase, rx_link_accepted - accepted_mark,
                     rx_delivered - delivered_mark + cnt_drop_ecc + cnt_drop_dest + cnt_lost_rx));
    rx_error_pct = 30;
    rx_valid_pct = 70;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    // Both domains reset, with a transfer offered in the first cycle after
    repeat (6) @(posedge clk_core);
    tx_hold_after_reset = 1'b1;
    rx_run = 1'b1;
    @(posedge clk_net);
    #0.05 net_reset_direct = 1'b0;
    @(posedge clk_core);
    #0.05 core_reset_direct = 1'b0;
    tx_hold_after_reset = 1'b0;
    link_enable = 1'b1;
    core_cycles(100);
    rx_run = 1'b0;
    drain();
    $display("C8 power-up: drop_ecc %0d drop_dest %0d (expected %0d %0d), lost %0d %0d",
             cnt_drop_ecc, cnt_drop_dest, exp_ecc, exp_dest, cnt_lost_tx, cnt_lost_rx);
    if ($isunknown(counters) || $isunknown(net_drop)) fail("C8: counters or net_drop unknown after power-up");
    else if (cnt_lost_tx != 0 || cnt_lost_rx != 0 || cnt_drop_ecc != exp_ecc || cnt_drop_dest != exp_dest)
      fail("C8: counts after power-up differ from the packets seen");
    pulse_clear();
    reset_marks();
    rx_expected.delete();
    if (counters != '0) fail("counters not zero after clear");

    // Random traffic with errors
    start_traffic();
    core_cycles(1500);
    drain();
    check_counters_exact("traffic");

    // Full link speed, then stalls on every port
    pulse_clear();
    reset_marks();
    link_ready_pct = 100;
    rx_ready_pct = 100;
    tx_valid_pct = 100;
    rx_valid_pct = 100;
    start_traffic();
    core_cycles(100);
    begin
      int unsigned sent_before;
      int unsigned taken_before;
      sent_before  = link_seen;
      taken_before = rx_delivered;
      core_cycles(500);
      $display("rates: %0d packets sent and %0d delivered in 500 core cycles at full rate",
               link_seen - sent_before, rx_delivered - taken_before);
      if (link_seen - sent_before < 480) fail("transmit path below one packet a core cycle");
      if (rx_delivered - taken_before < 450) fail("receive path below 0.9 packets a core cycle");
    end
    link_ready_pct = 20;
    rx_ready_pct = 20;
    core_cycles(600);
    drain();
    check_counters_exact("rates");
    link_ready_pct = 70;
    rx_ready_pct = 70;
    tx_valid_pct = 80;
    rx_valid_pct = 70;

    // Transmit rate at low router ready
    pulse_clear();
    reset_marks();
    measure_rate("periodic 50%, 1 of 2", 50, 2, 1);
    measure_rate("periodic 50%, 2 of 4", 50, 4, 2);
    measure_rate("random 50%", 50, 0, 0);
    measure_rate("periodic 25%, 1 of 4", 25, 4, 1);
    measure_rate("periodic 25%, 2 of 8", 25, 8, 2);
    measure_rate("random 25%", 25, 0, 0);
    check_counters_exact("transmit rate");

    // Dropped packets in consecutive link cycles
    pulse_clear();
    reset_marks();
    rx_only_bad = 1'b1;
    rx_valid_pct = 100;
    rx_run = 1'b1;
    repeat (40) @(posedge clk_net);
    rx_run = 1'b0;
    drain();
    rx_only_bad = 1'b0;
    rx_valid_pct = 70;
    check_counters_exact("back-to-back drops");

    // Link disabled in mid-traffic, node number changed, enabled again
    pulse_clear();
    reset_marks();
    start_traffic();
    core_cycles(300);
    link_enable = 1'b0;
    core_cycles(40);
    node_id = 6'd42;
    core_cycles(60);
    link_enable = 1'b1;
    core_cycles(400);
    drain();
    check_counters_exact("link disable");

    // One link cycle of reset between two core edges
    pulse_clear();
    reset_marks();
    rx_skip_allowed = 1'b1;
    start_traffic();
    core_cycles(300);
    fork
      short_net_reset();
      sample_lost_at_release();
    join
    core_cycles(400);
    drain();
    check_counters_link_reset("short link reset", 1);
    check_lost_at_release("short link reset");

    // Three nanoseconds on the link reset pin
    pulse_clear();
    reset_marks();
    start_traffic();
    core_cycles(300);
    fork
      raw_net_reset(3.0);
      sample_lost_at_release();
    join
    core_cycles(400);
    drain();
    check_counters_link_reset("3 ns link reset", 1);
    check_lost_at_release("3 ns link reset");

    // Long link reset
    pulse_clear();
    reset_marks();
    start_traffic();
    core_cycles(300);
    fork
      raw_net_reset(25.0);
      sample_lost_at_release();
    join
    core_cycles(400);
    drain();
    check_counters_link_reset("long link reset", 1);
    check_lost_at_release("long link reset");

    // One core cycle of core reset
    reset_marks();
    start_traffic();
    core_cycles(300);
    core_reset_traffic("short core reset", 1);
    core_cycles(400);
    drain();
    if (cnt_pkt_sent != tx_accepted_since) fail("short core reset: pkt_sent");
    if (cnt_lost_tx != 0 || cnt_lost_rx != 0) fail("short core reset: lost counted");
    link_min_seq = 0;

    // Long core reset
    reset_marks();
    start_traffic();
    core_cycles(300);
    core_reset_traffic("long core reset", 20);
    core_cycles(400);
    drain();
    if (cnt_pkt_sent != tx_accepted_since) fail("long core reset: pkt_sent");
    link_min_seq = 0;

    // Both resets together
    reset_marks();
    start_traffic();
    core_cycles(300);
    fork
      core_reset_traffic("both resets", 3);
      raw_net_reset(4.0);
    join
    core_cycles(400);
    drain();
    if (cnt_pkt_sent != tx_accepted_since) fail("both resets: pkt_sent");
    link_min_seq = 0;

    // Link resets at random, some while the last exchange is still running
    pulse_clear();
    reset_marks();
    start_traffic();
    for (int i = 0; i < 40; i++) begin
      core_cycles(sequence_draws.range(0, 60));
      if (sequence_draws.range(1) == 0) short_net_reset();
      else raw_net_reset(1.0 + sequence_draws.range(40) * 0.1);
    end
    core_cycles(600);
    drain();
    check_counters_link_reset("link reset storm", 40);

    // A reset of either domain just as the link side leaves a hold, while
    // the core may still be answering it. The release is taken from inside
    // the unit to hit the few cycles that matter.
    pulse_clear();
    reset_marks();
    tx_valid_pct = 100;
    rx_valid_pct = 100;
    start_traffic();
    short_net_reset();
    for (int i = 0; i < 100; i++) begin
      @(negedge dut.u_net.hold);
      if (i % 2 == 1) begin
        repeat (sequence_draws.range(0, 1)) @(posedge clk_core);
        #0.05 core_reset_direct = 1'b1;
        tx_hold_after_reset = 1'b1;
        @(posedge clk_core);
        #0.05 core_reset_direct = 1'b0;
        tx_hold_after_reset = 1'b0;
      end else begin
        repeat (sequence_draws.range(0, 5)) @(posedge clk_net);
        #0.05 net_reset_direct = 1'b1;
        @(posedge clk_net);
        #0.05 net_reset_direct = 1'b0;
      end
    end
    tx_valid_pct = 80;
    rx_valid_pct = 70;
    expect_progress("resets at release");

    // Random resets of either domain during traffic
    pulse_clear();
    reset_marks();
    start_traffic();
    for (int i = 0; i < 60; i++) begin
      core_cycles(sequence_draws.range(0, 60));
      case (sequence_draws.range(3))
        0: short_net_reset();
        1: raw_net_reset(1.0 + sequence_draws.range(40) * 0.1);
        2: begin
          tx_hold_after_reset = 1'b1;
          core_reset_pulse(sequence_draws.range(1, 3));
          tx_hold_after_reset = 1'b0;
        end
        default: fork
          short_net_reset();
          core_reset_pulse(1);
        join
      endcase
    end
    expect_progress("reset storm");

    // Traffic again after all resets, exact counts
    pulse_clear();
    reset_marks();
    rx_expected.delete();
    rx_skip_allowed = 1'b0;
    start_traffic();
    core_cycles(800);
    drain();
    check_counters_exact("after resets");

    // Design review cases
    review_reader_mid_queue("C6 one-cycle link reset", 0.0);
    review_reader_mid_queue("C6 100 ns link reset", 100.0);

    pulse_clear();
    reset_marks();
    rx_expected.delete();
    rx_skip_allowed = 1'b1;
    link_ready_pct = 100;
    tx_valid_pct   = 100;
    rx_valid_pct   = 100;
    rx_error_pct   = 40;
    begin
      int unsigned taken_hits;
      int unsigned written_hits;
      int unsigned dropped_hits;
      taken_hits   = 0;
      written_hits = 0;
      dropped_hits = 0;
      for (int i = 0; i < 30; i++) begin
        start_traffic();
        core_cycles(sequence_draws.range(40, 80));
        short_net_reset();
        drain();
        taken_hits   += edge_taken;
        written_hits += edge_written;
        dropped_hits += edge_dropped;
        check_counters_link_reset($sformatf("C7 reset %0d (taken %0d, written %0d, dropped %0d at the edge)",
                                            i, edge_taken, edge_written, edge_dropped), 1);
      end
      $display("C7: of 30 one-cycle link resets, %0d took a packet, %0d wrote one and %0d dropped one at the first edge",
               taken_hits, written_hits, dropped_hits);
      if (taken_hits == 0 || written_hits == 0 || dropped_hits == 0) fail("C7: an edge case was not reached");
    end
    link_ready_pct = 70;
    tx_valid_pct   = 80;
    rx_valid_pct   = 70;
    rx_error_pct   = 30;

    // C8: drop counts of 5 and 10 across link resets
    pulse_clear();
    reset_marks();
    rx_only_bad  = 1'b1;
    rx_valid_pct = 100;
    for (int round = 1; round <= 2; round++) begin
      rx_stop_at = rx_made + 5;
      rx_run = 1'b1;
      core_cycles(60);
      rx_run = 1'b0;
      rx_stop_at = 0;
      drain();
      $display("C8 round %0d: link Gray counts ecc %b dest %b before the reset", round, dut.u_net.ecc_gray, dut.u_net.dest_gray);
      short_net_reset();
      drain();
      $display("C8 round %0d: drop_ecc %0d drop_dest %0d (expected %0d %0d), lost %0d %0d after the reset",
               round, cnt_drop_ecc, cnt_drop_dest, exp_ecc, exp_dest, cnt_lost_tx, cnt_lost_rx);
      if (cnt_drop_ecc != exp_ecc || cnt_drop_dest != exp_dest || exp_ecc + exp_dest != 5 * round)
        fail($sformatf("C8 round %0d: drop counts %0d %0d, expected %0d %0d", round, cnt_drop_ecc, cnt_drop_dest, exp_ecc, exp_dest));
      if (cnt_lost_tx != 0 || cnt_lost_rx != 0) fail($sformatf("C8 round %0d: losses counted", round));
    end
    rx_only_bad  = 1'b0;
    rx_valid_pct = 70;

    review_wrapped_pointer("C9 wrapped pointers");
    review_restart("C10 restart after a link reset");

    for (int offset = 1; offset <= 8; offset++) begin
      review_overlap($sformatf("C12 core reset first, link reset %0d link cycles later", offset), 1'b1, offset);
    end
    for (int offset = 0; offset <= 6; offset += 2) begin
      review_overlap($sformatf("C12 link reset first, core reset %0d core cycles later", offset), 1'b0, offset);
    end

    // C13: traffic in bursts, with link resets, and the idle check whenever
    // the totals balance
    pulse_clear();
    reset_marks();
    rx_expected.delete();
    rx_skip_allowed = 1'b1;
    balance_on = 1'b1;
    for (int i = 0; i < 20; i++) begin
      start_traffic();
      core_cycles(sequence_draws.range(20, 120));
      if (i % 4 == 3) short_net_reset();
      tx_run = 1'b0;
      rx_run = 1'b0;
      core_cycles(sequence_draws.range(10, 150));
    end
    drain();
    balance_on = 1'b0;
    $display("C13: totals balanced in %0d core cycles", balanced_cycles);
    if (balanced_cycles == 0) fail("C13: totals never balanced");

    $display("C14: shortest time from the last loss step to the hold, %0d link cycles; %0d loss steps after a release",
             loss_to_hold_min, late_loss_steps);

    random_report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
