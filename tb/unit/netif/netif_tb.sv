// ============================================================================
// netif_tb.sv
// Unit testbench of the network interface
// ============================================================================

`timescale 1ns/1ps

module netif_tb;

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
  int seed   = 1;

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

  function automatic logic [63:0] tx_word(input int unsigned seq);
    return {seq, seq ^ 32'h5A3C_96E1};
  endfunction

  function automatic logic [7:0] tx_head(input int unsigned seq);
    return 8'((seq * 37) ^ (seq >> 3));
  endfunction

  logic core_reset_prev = 1'b0;
  logic net_reset_prev  = 1'b0;

  always @(posedge clk_core) begin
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
      if (tx_run && $urandom_range(99) < tx_valid_pct) begin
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
    else net_tx_ready <= $urandom_range(99) < link_ready_pct;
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
    pick = $urandom_range(99);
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
    rx_dest = (rx_kind == KIND_WRONG) ? node_id + 6'd1 + 6'($urandom_range(40)) : node_id;
    rx_orig = elem;
    code = make_code(elem, rx_dest, 2'($urandom_range(3)));
    case (rx_kind)
      KIND_SINGLE: code = flip_position(code, $urandom_range(79));
      KIND_CHECK:  code = flip_position(code, 1 << $urandom_range(6));
      KIND_DOUBLE: begin
        p1 = $urandom_range(79);
        p2 = (p1 + 1 + $urandom_range(78)) % 80;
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
      if (rx_run && $urandom_range(99) < rx_valid_pct) begin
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

  always @(posedge clk_core) begin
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
    rx_ready <= $urandom_range(99) < rx_ready_pct;
  end

  // ---------------------------------------------------------------------------
  // Port rules during resets
  // ---------------------------------------------------------------------------
  int core_reset_age = 0;
  int net_reset_age  = 0;
  int core_reset_net_age = 0;
  int link_off_age   = 0;
  int net_drops      = 0;

  always @(posedge clk_core) begin
    core_reset_age = core_reset ? core_reset_age + 1 : 0;
    if (core_reset_age >= 2 && tx_ready) fail("tx_ready high in core reset");
    if (core_reset_age >= 2 && rx_valid) fail("rx_valid high in core reset");
    if (net_drop) net_drops++;
  end

  // The link side learns of a core reset through a synchronizer
  always @(posedge clk_net) begin
    net_reset_age      = net_reset ? net_reset_age + 1 : 0;
    core_reset_net_age = core_reset ? core_reset_net_age + 1 : 0;
    link_off_age       = !link_enable ? link_off_age + 1 : 0;
    if (net_reset_age >= 2 && (net_tx_valid || net_rx_ready)) fail("link active in link reset");
    if (core_reset_net_age >= 6 && (net_tx_valid || net_rx_ready)) fail("link active in core reset");
    if (link_off_age >= 6 && net_tx_valid && !link_prev_valid) fail("new packet with the link disabled");
    if (link_off_age >= 5 && net_rx_ready) fail("net_rx_ready high with the link disabled");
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
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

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
      core_cycles($urandom_range(0, 60));
      if ($urandom_range(1) == 0) short_net_reset();
      else raw_net_reset(1.0 + $urandom_range(40) * 0.1);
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
        repeat ($urandom_range(0, 1)) @(posedge clk_core);
        #0.05 core_reset_direct = 1'b1;
        tx_hold_after_reset = 1'b1;
        @(posedge clk_core);
        #0.05 core_reset_direct = 1'b0;
        tx_hold_after_reset = 1'b0;
      end else begin
        repeat ($urandom_range(0, 5)) @(posedge clk_net);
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
      core_cycles($urandom_range(0, 60));
      case ($urandom_range(3))
        0: short_net_reset();
        1: raw_net_reset(1.0 + $urandom_range(40) * 0.1);
        2: begin
          tx_hold_after_reset = 1'b1;
          core_reset_pulse($urandom_range(1, 3));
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
