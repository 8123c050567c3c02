// ============================================================================
// regblk_tb.sv
// Unit testbench of the register block and descriptor sequencer
// ============================================================================

`timescale 1ns/1ps

module regblk_tb;

  import abacot_pkg::*;
  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, edge-aligned, configuration clock in either phase
  // ---------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  int   phase    = 0;
  int   core_rises = 0;

  // Both clocks change in one process, so every coincident edge is one event
  initial begin
    if ($value$plusargs("phase=%d", phase)) begin
    end
    forever begin
      #0.625;
      clk_core = !clk_core;
      if (clk_core) begin
        core_rises++;
        clk_cfg = ((core_rises + phase) % 2) == 0;
      end
    end
  end

  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic core_reset;
  logic cfg_reset;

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

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic [11:0]            s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 1'b0;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 1'b0;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready = 1'b0;
  logic [11:0]            s_axil_araddr = '0;
  logic                   s_axil_arvalid = 1'b0;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready = 1'b0;
  logic                   cfg_irq;
  logic                   cfg_toggle;
  logic                   desc_valid;
  logic [DESC_BITS-1:0]   desc_word;
  logic                   cmd_clear;
  logic                   link_enable;
  logic [NODE_BITS-1:0]   node_id;
  logic [7:0]             mem_base_hi;
  logic [31:0]            inbox_addr;
  logic [31:0]            inbox_limit;
  logic                   desc_pop;
  logic                   done_event;
  logic                   done_error;
  logic [31:0]            done_elements;
  logic [31:0]            done_runs;
  logic                   core_busy;
  logic                   drop_event;
  logic [COUNTERS*32-1:0] counters;
  logic [DESC_BITS-1:0]   desc;
  logic                   desc_start;
  logic                   clear;
  logic                   wr_done = 1'b0;
  logic                   wr_error = 1'b0;
  logic [31:0]            wr_elements = '0;
  logic [31:0]            wr_runs = '0;
  logic                   gen_done = 1'b0;
  logic                   rda_error = 1'b0;
  logic                   rdb_error = 1'b0;
  logic                   net_drop = 1'b0;
  logic                   wr_drop = 1'b0;
  logic [4*32-1:0]        sort_counters = '0;
  logic [6*32-1:0]        net_counters = '0;
  logic [3*32-1:0]        wr_counters = '0;

  regblk u_regblk (
    .clk            (clk_cfg),
    .reset          (cfg_reset),
    .scan_en        (1'b0),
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

  dseq u_dseq (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (1'b0),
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
    .desc_start     (desc_start),
    .clear          (clear),
    .wr_done        (wr_done),
    .wr_error       (wr_error),
    .wr_elements    (wr_elements),
    .wr_runs        (wr_runs),
    .gen_done       (gen_done),
    .rda_error      (rda_error),
    .rdb_error      (rdb_error),
    .net_drop       (net_drop),
    .wr_drop        (wr_drop),
    .sort_counters  (sort_counters),
    .net_counters   (net_counters),
    .wr_counters    (wr_counters)
  );

  // ---------------------------------------------------------------------------
  // Register offsets and bits
  // ---------------------------------------------------------------------------
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_NODE        = 12'h008;
  localparam logic [11:0] A_BASE        = 12'h00C;
  localparam logic [11:0] A_INBOX       = 12'h010;
  localparam logic [11:0] A_LIMIT       = 12'h014;
  localparam logic [11:0] A_CMD         = 12'h018;
  localparam logic [11:0] A_STATUS      = 12'h01C;
  localparam logic [11:0] A_IRQ         = 12'h020;
  localparam logic [11:0] A_IRQ_ENABLE  = 12'h024;
  localparam logic [11:0] A_LAST_STATUS = 12'h028;
  localparam logic [11:0] A_LAST_ELEMS  = 12'h02C;
  localparam logic [11:0] A_LAST_RUNS   = 12'h030;
  localparam logic [11:0] A_DESC        = 12'h040;
  localparam logic [11:0] A_COUNTER     = 12'h080;

  localparam logic [4:0] IRQ_DONE   = 5'b00001;
  localparam logic [4:0] IRQ_ERROR  = 5'b00010;
  localparam logic [4:0] IRQ_DROP   = 5'b00100;
  localparam logic [4:0] IRQ_ABORT  = 5'b01000;
  localparam logic [4:0] IRQ_REJECT = 5'b10000;

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int errors = 0;

  // One stream a drawing process
  random_stream sequence_draws = open_stream(0);
  random_stream core_draws     = open_stream(1);

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: read %h, expected %h", what, got, want));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration port master
  // ---------------------------------------------------------------------------
  // Tasks start just after a clk_cfg edge and return just after one
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done  = 1'b0;
    s_axil_awaddr  = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1'b1;
      #0.05;
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
    end
    forever begin
      @(posedge clk_cfg);
      if (s_axil_bvalid) break;
    end
    if (s_axil_bresp != 2'b00) fail("write response not OKAY");
    #0.05 s_axil_bready = 1'b0;
  endtask

  // Address and data presented some cycles apart, in either order
  task automatic axi_write_split(input logic [11:0] addr, input logic [31:0] data, input int aw_wait,
                                 input int w_wait);
    fork
      begin
        repeat (aw_wait) @(posedge clk_cfg);
        #0.05;
        s_axil_awaddr  = addr;
        s_axil_awvalid = 1'b1;
        forever begin
          @(posedge clk_cfg);
          if (s_axil_awready) break;
        end
        #0.05 s_axil_awvalid = 1'b0;
      end
      begin
        repeat (w_wait) @(posedge clk_cfg);
        #0.05;
        s_axil_wdata  = data;
        s_axil_wstrb  = 4'hF;
        s_axil_wvalid = 1'b1;
        forever begin
          @(posedge clk_cfg);
          if (s_axil_wready) break;
        end
        #0.05 s_axil_wvalid = 1'b0;
      end
    join
    s_axil_bready = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axil_bvalid) break;
    end
    #0.05 s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    s_axil_araddr  = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axil_arready) break;
    end
    #0.05 s_axil_arvalid = 1'b0;
    forever begin
      @(posedge clk_cfg);
      if (s_axil_rvalid) break;
    end
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00) fail("read response not OKAY");
    #0.05 s_axil_rready = 1'b0;
  endtask

  task automatic check_read(input string what, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    axi_read(addr, data);
    expect_equal(what, data, want);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #0.05;
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------
  logic [DESC_BITS-1:0] started [$];
  logic [DESC_BITS-1:0] expected [$];
  int unsigned          next_id = 1;

  function automatic logic [DESC_BITS-1:0] make_desc(input logic [1:0] kind, input logic [1:0] format,
                                                     input int unsigned id);
    logic [DESC_BITS-1:0] word;
    word = '0;
    word[DESC_KIND_LSB +: 2]     = kind;
    word[DESC_SEMIRING_LSB +: 2] = 2'(id % 3);
    word[DESC_FORMAT_LSB +: 2]   = format;
    word[DESC_DEST_LSB +: 6]     = 6'(id);
    word[DESC_ROWS_LSB +: 16]    = 16'(id);
    word[DESC_A_ADDR_LSB +: 32]  = 32'h1000_0000 + 32'(id) * 64;
    word[DESC_A_COUNT_LSB +: 32] = id;
    word[DESC_B_ADDR_LSB +: 32]  = 32'h2000_0000 + 32'(id) * 64;
    word[DESC_B_COUNT_LSB +: 32] = 32'(id % 7);
    word[DESC_OUT_ADDR_LSB +: 32] = 32'h3000_0000 + 32'(id) * 64;
    word[DESC_AUX_ADDR_LSB +: 32] = 32'h4000_0000 + 32'(id) * 64;
    return word;
  endfunction

  function automatic logic [DESC_BITS-1:0] random_good(input int unsigned id);
    case (sequence_draws.range(4))
      0: return make_desc(KIND_MULTIPLY, FORMAT_COO, id);
      1: return make_desc(KIND_MULTIPLY, FORMAT_REMOTE, id);
      2: return make_desc(KIND_MERGE, FORMAT_CSR, id);
      3: return make_desc(KIND_ADD, FORMAT_COO, id);
      default: return make_desc(KIND_EMUL, FORMAT_CSR, id);
    endcase
  endfunction

  task automatic stage_desc(input logic [DESC_BITS-1:0] word);
    for (int i = 0; i < 8; i++) begin
      axi_write(A_DESC + 12'(4 * i), word[32*i +: 32]);
    end
  endtask

  // Invalid by rule n of the descriptor checks
  function automatic logic [DESC_BITS-1:0] bad_desc(input int rule, input int unsigned id);
    logic [DESC_BITS-1:0] word;
    word = make_desc(KIND_ADD, FORMAT_COO, id);
    case (rule)
      0: word[DESC_SEMIRING_LSB +: 2] = 2'd3;
      1: word[DESC_FORMAT_LSB +: 2] = 2'd3;
      2: word[DESC_FORMAT_LSB +: 2] = FORMAT_REMOTE;
      3: begin
        word[DESC_KIND_LSB +: 2]   = KIND_MULTIPLY;
        word[DESC_FORMAT_LSB +: 2] = FORMAT_CSR;
      end
      4: word[DESC_FIXED_BIT] = 1'b1;
      5: begin
        word[DESC_KIND_LSB +: 2]    = KIND_MERGE;
        word[DESC_FIXED_BIT]        = 1'b1;
        word[DESC_B_COUNT_LSB +: 32] = '0;
      end
      6: word[DESC_A_ADDR_LSB] = 1'b1;
      7: word[DESC_B_ADDR_LSB + 1] = 1'b1;
      8: word[DESC_OUT_ADDR_LSB + 2] = 1'b1;
      9: word[DESC_AUX_ADDR_LSB + 2] = 1'b1;
      10: begin
        word[DESC_FORMAT_LSB +: 2] = FORMAT_CSR;
        word[DESC_AUX_ADDR_LSB + 1] = 1'b1;
      end
      default: begin
        word[DESC_KIND_LSB +: 2]   = KIND_MULTIPLY;
        word[DESC_FORMAT_LSB +: 2] = FORMAT_REMOTE;
        word[DESC_ROWS_LSB] = 1'b1;
        word[DESC_A_ADDR_LSB + 2] = 1'b1;
      end
    endcase
    return word;
  endfunction

  // Allowed forms: each is valid although it looks odd
  function automatic logic [DESC_BITS-1:0] odd_good(input int form, input int unsigned id);
    logic [DESC_BITS-1:0] word;
    case (form)
      0: begin
        word = make_desc(KIND_MERGE, FORMAT_COO, id);
        word[DESC_FIXED_BIT] = 1'b1;
        word[DESC_B_COUNT_LSB +: 32] = 32'd4;
        word[DESC_B_ADDR_LSB +: 3] = 3'd5;
      end
      1: begin
        word = make_desc(KIND_MULTIPLY, FORMAT_REMOTE, id);
        word[DESC_OUT_ADDR_LSB +: 3] = 3'd3;
        word[DESC_AUX_ADDR_LSB +: 3] = 3'd7;
      end
      default: begin
        word = make_desc(KIND_EMUL, FORMAT_CSR, id);
        word[DESC_AUX_ADDR_LSB +: 3] = 3'd4;
      end
    endcase
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Core units model
  // ---------------------------------------------------------------------------
  int          hold_cycles = 10;
  bit          fail_next = 1'b0;
  int          countdown = -1;
  bit          running_remote = 1'b0;
  int unsigned completions = 0;
  int unsigned started_count = 0;
  logic [31:0] last_elements_expected;
  logic [31:0] last_runs_expected;
  bit          last_error_expected;
  logic [DESC_BITS-1:0] current;

  always @(posedge clk_core) begin
    wr_done   <= 1'b0;
    gen_done  <= 1'b0;
    rda_error <= 1'b0;
    if (core_reset) begin
      countdown = -1;
    end else begin
      if (desc_start) begin
        started_count++;
        current = desc;
        if (expected.size() == 0) fail("descriptor started that was not pushed or is invalid");
        else if (expected[0] != desc) fail($sformatf("descriptor %0d started out of order", desc[DESC_A_COUNT_LSB +: 32]));
        else void'(expected.pop_front());
        running_remote = desc[DESC_FORMAT_LSB +: 2] == FORMAT_REMOTE;
        countdown = hold_cycles < 0 ? core_draws.range(0, 40) : hold_cycles;
      end else if (countdown > 0) begin
        countdown--;
        if (running_remote) net_counters[31:0] <= net_counters[31:0] + 32'd1;
        if (countdown == 3 && fail_next) rda_error <= 1'b1;
      end else if (countdown == 0) begin
        countdown = -1;
        completions++;
        last_error_expected = fail_next;
        if (running_remote) begin
          gen_done <= 1'b1;
          last_elements_expected = (hold_cycles < 0) ? 'x : 32'(hold_cycles);
          last_runs_expected = 32'd0;
        end else begin
          wr_done     <= 1'b1;
          wr_elements <= current[DESC_A_COUNT_LSB +: 32] * 3;
          wr_runs     <= current[DESC_A_COUNT_LSB +: 32] + 5;
          last_elements_expected = current[DESC_A_COUNT_LSB +: 32] * 3;
          last_runs_expected = current[DESC_A_COUNT_LSB +: 32] + 5;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exactly-once monitors
  // ---------------------------------------------------------------------------
  int unsigned pops_seen = 0;
  int unsigned dones_seen = 0;
  int unsigned drops_seen = 0;
  int unsigned clears_seen = 0;
  int unsigned clear_writes = 0;
  logic        prev_done = 1'b0;
  logic [31:0] prev_elements;

  always @(posedge clk_cfg) begin
    if (!cfg_reset) begin
      if (desc_pop) pops_seen++;
      if (done_event) dones_seen++;
      if (drop_event) drops_seen++;
    end
  end

  always @(posedge clk_core) begin
    if (clear) clears_seen++;
    if (prev_done && done_event && done_elements != prev_elements) fail("done_elements changed while done_event held");
    prev_done     <= done_event;
    prev_elements <= done_elements;
  end

  // Events change only at core edges that are clk_cfg edges, except when a
  // core reset clears them
  always @(posedge clk_core) begin
    logic [3:0] events_before;
    logic       was_reset;
    logic       at_cfg_edge;
    events_before      = {desc_pop, done_event, drop_event, core_busy};
    was_reset   = core_reset;
    at_cfg_edge = clk_cfg;
    #0.2;
    if (!was_reset && !at_cfg_edge && {desc_pop, done_event, drop_event, core_busy} != events_before)
      fail("event changed away from a clk_cfg edge");
  end

  // Every event is held across exactly one clk_cfg edge
  int core_high_pop = 0;
  int core_high_done = 0;

  always @(posedge clk_core) begin
    core_high_pop  = desc_pop ? core_high_pop + 1 : 0;
    core_high_done = done_event ? core_high_done + 1 : 0;
    if (core_high_pop > 2 || core_high_done > 2) fail("event held longer than one clk_cfg cycle");
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------------
  task automatic push(input logic [DESC_BITS-1:0] word, input bit good);
    stage_desc(word);
    if (good) expected.push_back(word);
    axi_write(A_CMD, 32'd1);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((desc_valid || core_busy || countdown >= 0 || done_event) && guard < 5000) begin
      @(posedge clk_cfg);
      guard++;
    end
    cfg_cycles(4);
    if (guard >= 5000) fail("sequencer did not go idle");
  endtask

  task automatic clear_irq();
    axi_write(A_IRQ, 32'h1F);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int unsigned base_done;

    $display("phase %0d", phase);

    // Reset, with an access in the first cycle after
    repeat (8) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    while (cfg_reset) @(posedge clk_cfg);
    #0.05;
    axi_write(A_CTRL, 32'h1);
    check_read("ID", A_ID, {16'hABAC, 8'd1, 8'(SORTER_WAYS)});

    // Registers, strobes, unmapped addresses
    check_read("CTRL", A_CTRL, 32'h1);
    if (!link_enable) fail("link_enable low");
    axi_write(A_NODE, 32'hFFFF_FFEA);
    check_read("NODE", A_NODE, 32'h2A);
    if (node_id != 6'h2A) fail("node_id output");
    axi_write(A_BASE, 32'h1234_56C3, 4'b0001);
    check_read("MEM_BASE_HI", A_BASE, 32'hC3);
    axi_write(A_INBOX, 32'hDEAD_BEEF);
    check_read("INBOX_ADDR", A_INBOX, 32'hDEAD_BEE8);
    axi_write(A_INBOX, 32'h1111_2222, 4'b0100);
    check_read("INBOX_ADDR strobe", A_INBOX, 32'hDE11_BEE8);
    if (inbox_addr != 32'hDE11_BEE8) fail("inbox_addr output");
    axi_write(A_LIMIT, 32'h0000_1000);
    check_read("INBOX_LIMIT", A_LIMIT, 32'h1000);
    if (inbox_limit != 32'h1000 || mem_base_hi != 8'hC3) fail("limit or base output");
    axi_write(A_DESC + 12'h8, 32'hCAFE_F00D, 4'b1010);
    check_read("DESC2 strobe", A_DESC + 12'h8, 32'hCA00_F000);
    axi_write(A_ID, 32'hFFFF_FFFF);
    check_read("ID after write", A_ID, {16'hABAC, 8'd1, 8'(SORTER_WAYS)});
    check_read("unmapped 0x034", 12'h034, 32'h0);
    check_read("unmapped 0x0BC", 12'h0BC, 32'h0);
    check_read("unmapped 0xFFC", 12'hFFC, 32'h0);
    check_read("address bits ignored", A_LIMIT + 12'd3, 32'h1000);
    check_read("STATUS idle", A_STATUS, 32'h0);
    axi_write_split(A_LIMIT, 32'h0000_2000, 0, 3);
    check_read("INBOX_LIMIT, data late", A_LIMIT, 32'h2000);
    axi_write_split(A_LIMIT, 32'h0000_3000, 4, 0);
    check_read("INBOX_LIMIT, address late", A_LIMIT, 32'h3000);
    axi_write(A_LIMIT, 32'h0000_1000);

    // A read and a write in the same cycle: the read sees the write
    for (int order = 0; order < 3; order++) begin
      fork
        axi_write(A_LIMIT, 32'h5000 + order);
        begin
          if (order == 1) #2.5;
          axi_read(A_LIMIT, data);
        end
      join
      if (order != 1) expect_equal("read with write", data, 32'h5000 + order);
    end

    // Counters come from the core
    sort_counters = {32'h44, 32'h33, 32'h22, 32'h11};
    net_counters  = {32'h66, 32'h55, 32'h44, 32'h33, 32'h22, 32'h0};
    wr_counters   = {32'h99, 32'h88, 32'h77};
    cfg_cycles(2);
    check_read("CNT_SORTER_IN", A_COUNTER + 12'h4, 32'h11);
    check_read("CNT_SORTER_OUT_CYCLES", A_COUNTER + 12'h10, 32'h44);
    check_read("CNT_PKT_RECV", A_COUNTER + 12'h1C, 32'h77);
    check_read("CNT_DROP_ECC", A_COUNTER + 12'h20, 32'h22);
    check_read("CNT_DROP_DEST", A_COUNTER + 12'h24, 32'h33);
    check_read("CNT_CORRECTED", A_COUNTER + 12'h28, 32'h44);
    check_read("CNT_DROP_OVERFLOW", A_COUNTER + 12'h2C, 32'h88);
    check_read("CNT_LOST_TX", A_COUNTER + 12'h30, 32'h55);
    check_read("CNT_LOST_RX", A_COUNTER + 12'h34, 32'h66);
    check_read("CNT_DROP_WRITE", A_COUNTER + 12'h38, 32'h99);

    // One descriptor, its completion and interrupt
    axi_write(A_IRQ_ENABLE, 32'h1F);
    push(make_desc(KIND_ADD, FORMAT_COO, next_id), 1'b1);
    next_id++;
    wait_idle();
    if (started_count != 1) fail("descriptor not started once");
    check_read("IRQ after done", A_IRQ, {27'd0, IRQ_DONE});
    if (!cfg_irq) fail("cfg_irq low with DONE enabled");
    check_read("LAST_STATUS", A_LAST_STATUS, 32'd0);
    check_read("LAST_ELEMENTS", A_LAST_ELEMS, last_elements_expected);
    check_read("LAST_RUNS", A_LAST_RUNS, last_runs_expected);
    check_read("CNT_DESC_DONE", A_COUNTER, 32'd1);
    clear_irq();
    cfg_cycles(1);
    if (cfg_irq) fail("cfg_irq high after clearing");
    axi_write(A_IRQ_ENABLE, 32'h0);

    // Invalid descriptors complete at once, failed, and never start
    for (int rule = 0; rule < 12; rule++) begin
      push(bad_desc(rule, next_id), 1'b0);
      next_id++;
      wait_idle();
      check_read($sformatf("IRQ after invalid %0d", rule), A_IRQ, {27'd0, IRQ_DONE | IRQ_ERROR});
      check_read($sformatf("LAST_STATUS invalid %0d", rule), A_LAST_STATUS, 32'd1);
      clear_irq();
    end
    for (int form = 0; form < 3; form++) begin
      push(odd_good(form, next_id), 1'b1);
      next_id++;
      wait_idle();
      check_read($sformatf("IRQ after odd form %0d", form), A_IRQ, {27'd0, IRQ_DONE});
      clear_irq();
    end
    if (started_count != 4) fail($sformatf("%0d descriptors started, 4 expected", started_count));
    check_read("CNT_DESC_DONE", A_COUNTER, 32'd16);

    // Read error marks the descriptor failed
    fail_next = 1'b1;
    push(make_desc(KIND_MERGE, FORMAT_COO, next_id), 1'b1);
    next_id++;
    wait_idle();
    fail_next = 1'b0;
    check_read("IRQ after read error", A_IRQ, {27'd0, IRQ_DONE | IRQ_ERROR});
    check_read("LAST_STATUS read error", A_LAST_STATUS, 32'd1);
    clear_irq();

    // Remote multiply reports the packets it sent
    hold_cycles = 17;
    push(make_desc(KIND_MULTIPLY, FORMAT_REMOTE, next_id), 1'b1);
    next_id++;
    wait_idle();
    check_read("LAST_ELEMENTS remote", A_LAST_ELEMS, 32'd17);
    check_read("LAST_RUNS remote", A_LAST_RUNS, 32'd0);
    clear_irq();

    // Queue of four behind a running descriptor, a fifth push is refused
    hold_cycles = 400;
    for (int i = 0; i < 5; i++) begin
      push(make_desc(KIND_ADD, FORMAT_CSR, next_id), 1'b1);
      next_id++;
    end
    cfg_cycles(4);
    check_read("STATUS full", A_STATUS, {27'd0, 1'b0, 1'b1, 3'd4});
    stage_desc(make_desc(KIND_ADD, FORMAT_CSR, next_id));
    axi_write(A_CMD, 32'd1);
    check_read("IRQ after refused push", A_IRQ, {27'd0, IRQ_REJECT});
    clear_irq();
    hold_cycles = 5;
    wait_idle();
    check_read("IRQ after queue", A_IRQ, {27'd0, IRQ_DONE});
    clear_irq();

    // Core reset discards running and queued descriptors
    hold_cycles = 400;
    for (int i = 0; i < 3; i++) begin
      push(make_desc(KIND_EMUL, FORMAT_COO, next_id), i == 0);
      next_id++;
    end
    stage_desc(make_desc(KIND_ADD, FORMAT_COO, next_id));
    cfg_cycles(4);
    fork
      core_reset_pulse(40);
      begin
        cfg_cycles(3);
        axi_write(A_CMD, 32'd1);
        check_read("STATUS in core reset", A_STATUS, {27'd0, 1'b1, 1'b0, 3'd0});
      end
    join
    countdown = -1;
    cfg_cycles(4);
    check_read("IRQ after abort", A_IRQ, {27'd0, IRQ_ABORT | IRQ_REJECT});
    check_read("LAST_STATUS abort", A_LAST_STATUS, 32'd2);
    check_read("STATUS after abort", A_STATUS, 32'd0);
    check_read("CNT_DESC_DONE after core reset", A_COUNTER, 32'd0);
    clear_irq();

    // Push in the first cycles after the core reset
    hold_cycles = 5;
    push(make_desc(KIND_ADD, FORMAT_COO, next_id), 1'b1);
    next_id++;
    wait_idle();
    check_read("IRQ after reset push", A_IRQ, {27'd0, IRQ_DONE});
    clear_irq();

    // A push around the end of a core reset is either refused or runs once
    for (int offset = 0; offset < 8; offset++) begin
      int unsigned before_started;
      logic [31:0] irq;
      hold_cycles = 3;
      before_started = started_count;
      stage_desc(make_desc(KIND_ADD, FORMAT_COO, next_id));
      expected.push_back(make_desc(KIND_ADD, FORMAT_COO, next_id));
      fork
        core_reset_pulse(6);
        begin
          @(negedge rst_core_n);
          repeat (offset + 2) @(posedge clk_core);
          @(posedge clk_cfg);
          #0.05;
          axi_write(A_CMD, 32'd1);
        end
      join
      countdown = -1;
      cfg_cycles(30);
      axi_read(A_IRQ, irq);
      $display("push at core reset end, offset %0d: %s", offset, irq[4] ? string'("refused") : string'("taken"));
      if (irq[4]) begin
        if (started_count != before_started) fail("refused push started");
        void'(expected.pop_back());
      end else begin
        if (started_count != before_started + 1) fail($sformatf("push at reset end, offset %0d, not started once", offset));
        if (irq != {27'd0, IRQ_DONE}) fail($sformatf("push at reset end, offset %0d: IRQ %h", offset, irq));
      end
      next_id++;
      clear_irq();
    end

    // Core resets too short to be sampled on clk_cfg still abort
    for (int trial = 0; trial < 4; trial++) begin
      hold_cycles = 400;
      push(make_desc(KIND_ADD, FORMAT_COO, next_id), 1'b1);
      next_id++;
      cfg_cycles(6);
      if (trial % 2 == 1) @(posedge clk_core);
      core_reset_pulse(trial < 2 ? 1 : trial);
      countdown = -1;
      expected.delete();
      cfg_cycles(8);
      check_read($sformatf("IRQ after core reset %0d", trial), A_IRQ, {27'd0, IRQ_ABORT});
      check_read("STATUS after short reset", A_STATUS, 32'd0);
      clear_irq();
      hold_cycles = 3;
      push(make_desc(KIND_ADD, FORMAT_COO, next_id), 1'b1);
      next_id++;
      wait_idle();
      check_read("IRQ after short reset", A_IRQ, {27'd0, IRQ_DONE});
      clear_irq();
    end

    // Clear reaches the core once, and a push in the same write follows it
    base_done = clears_seen;
    check_read("CNT_DESC_DONE before clear", A_COUNTER, 32'd1);
    axi_write(A_CMD, 32'd2);
    cfg_cycles(4);
    if (clears_seen != base_done + 1) fail("clear not taken once");
    check_read("CNT_DESC_DONE after clear", A_COUNTER, 32'd0);
    check_read("CNT_BUSY_CYCLES after clear", A_COUNTER + 12'h14, 32'd0);
    stage_desc(make_desc(KIND_ADD, FORMAT_COO, next_id));
    expected.push_back(make_desc(KIND_ADD, FORMAT_COO, next_id));
    next_id++;
    axi_write(A_CMD, 32'd3);
    wait_idle();
    if (clears_seen != base_done + 2) fail("clear with push not taken once");
    check_read("CNT_DESC_DONE after clear and push", A_COUNTER, 32'd1);
    clear_irq();

    // Drops, merged or not, set DROP; an event meeting the clear keeps it
    net_drop = 1'b1;
    @(posedge clk_core);
    #0.1 net_drop = 1'b0;
    wr_drop = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    #0.1 wr_drop = 1'b0;
    cfg_cycles(3);
    check_read("IRQ after drops", A_IRQ, {27'd0, IRQ_DROP});
    fork
      axi_write(A_IRQ, {27'd0, IRQ_DROP});
      repeat (40) begin
        @(posedge clk_core);
        #0.1 net_drop = 1'b1;
        @(posedge clk_core);
        #0.1 net_drop = 1'b0;
      end
    join
    cfg_cycles(3);
    check_read("IRQ with drops during clear", A_IRQ, {27'd0, IRQ_DROP});
    repeat (200) @(posedge clk_core);
    clear_irq();
    check_read("IRQ after clear", A_IRQ, 32'd0);

    // A drop event sampled in the same cycle as the write that clears it.
    // The write is accepted at the next clk_cfg edge and takes effect one
    // edge later, when the drop raised in the last core cycle is sampled.
    axi_write(A_IRQ_ENABLE, {27'd0, IRQ_DROP});
    fork
      axi_write(A_IRQ, {27'd0, IRQ_DROP});
      begin
        #1.25;
        net_drop = 1'b1;
        @(posedge clk_core);
        #0.1 net_drop = 1'b0;
      end
    join
    cfg_cycles(2);
    check_read("IRQ with drop meeting its clear", A_IRQ, {27'd0, IRQ_DROP});
    if (!cfg_irq) fail("cfg_irq low with DROP set and enabled");
    clear_irq();
    axi_write(A_IRQ_ENABLE, 32'd0);
    check_read("IRQ after second clear", A_IRQ, 32'd0);

    // Many descriptors back to back, valid and invalid, random durations
    hold_cycles = -1;
    base_done = completions;
    for (int i = 0; i < 60; i++) begin
      if (sequence_draws.range(4) == 0) begin
        push(bad_desc(sequence_draws.range(11), next_id), 1'b0);
      end else begin
        push(random_good(next_id), 1'b1);
      end
      next_id++;
      if (sequence_draws.range(3) == 0) cfg_cycles(sequence_draws.range(30));
    end
    wait_idle();
    if (expected.size() != 0) fail($sformatf("%0d descriptors never started", expected.size()));
    check_read("IRQ after burst", A_IRQ, {27'd0, IRQ_DONE | IRQ_ERROR});
    clear_irq();
    // Five descriptors were running at a core reset and never completed
    if (pops_seen != dones_seen + 5) fail($sformatf("%0d pops and %0d done events seen", pops_seen, dones_seen));

    // Configuration reset during a descriptor: no report, link disabled
    hold_cycles = 200;
    push(make_desc(KIND_ADD, FORMAT_COO, next_id), 1'b1);
    next_id++;
    push(make_desc(KIND_ADD, FORMAT_COO, next_id), 1'b0);
    next_id++;
    cfg_cycles(6);
    @(posedge clk_cfg);
    #0.1 rst_cfg_n = 1'b0;
    repeat (5) @(posedge clk_cfg);
    #0.1 rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    while (cfg_reset) @(posedge clk_cfg);
    #0.05;
    if (link_enable) fail("link_enable high after configuration reset");
    check_read("CTRL after configuration reset", A_CTRL, 32'd0);
    repeat (100) @(posedge clk_cfg);
    #0.05;
    check_read("IRQ after unreported completion", A_IRQ, 32'd0);
    check_read("LAST_ELEMENTS not reported", A_LAST_ELEMS, 32'd0);
    check_read("STATUS after configuration reset", A_STATUS, 32'd0);
    hold_cycles = 5;
    push(make_desc(KIND_EMUL, FORMAT_CSR, next_id), 1'b1);
    next_id++;
    wait_idle();
    check_read("IRQ after configuration reset push", A_IRQ, {27'd0, IRQ_DONE});

    if (expected.size() != 0) fail("descriptors left unstarted");
    $display("%0d descriptors started, %0d completions, %0d pops and %0d done events at clk_cfg",
             started_count, completions, pops_seen, dones_seen);
    random_report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(100000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
