// ============================================================================
// abacot_bench.sv
// Bench sequences, register access and result checks
// ============================================================================

package abacot_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import abacot_model::*;
  import abacot_tb_pkg::*;
  import abacot_random_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and bits
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_NODE          = 12'h008;
  localparam logic [11:0] REG_MEM_BASE_HI   = 12'h00C;
  localparam logic [11:0] REG_INBOX_ADDR    = 12'h010;
  localparam logic [11:0] REG_INBOX_LIMIT   = 12'h014;
  localparam logic [11:0] REG_CMD           = 12'h018;
  localparam logic [11:0] REG_STATUS        = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h024;
  localparam logic [11:0] REG_LAST_STATUS   = 12'h028;
  localparam logic [11:0] REG_LAST_ELEMENTS = 12'h02C;
  localparam logic [11:0] REG_LAST_RUNS     = 12'h030;
  localparam logic [11:0] REG_DESC0         = 12'h040;
  localparam logic [11:0] REG_COUNTERS      = 12'h080;

  localparam int C_DESC_DONE      = 0;
  localparam int C_SORTER_IN      = 1;
  localparam int C_SORTER_OUT     = 2;
  localparam int C_IN_CYCLES      = 3;
  localparam int C_OUT_CYCLES     = 4;
  localparam int C_BUSY_CYCLES    = 5;
  localparam int C_PKT_SENT       = 6;
  localparam int C_PKT_RECV       = 7;
  localparam int C_DROP_ECC       = 8;
  localparam int C_DROP_DEST      = 9;
  localparam int C_CORRECTED      = 10;
  localparam int C_DROP_OVERFLOW  = 11;
  localparam int C_LOST_TX        = 12;
  localparam int C_LOST_RX        = 13;
  localparam int C_DROP_WRITE     = 14;
  localparam int COUNTERS         = 15;

  localparam string COUNTER_NAMES [COUNTERS] = '{
    "CNT_DESC_DONE", "CNT_SORTER_IN", "CNT_SORTER_OUT", "CNT_SORTER_IN_CYCLES", "CNT_SORTER_OUT_CYCLES",
    "CNT_BUSY_CYCLES", "CNT_PKT_SENT", "CNT_PKT_RECV", "CNT_DROP_ECC", "CNT_DROP_DEST", "CNT_CORRECTED",
    "CNT_DROP_OVERFLOW", "CNT_LOST_TX", "CNT_LOST_RX", "CNT_DROP_WRITE"
  };

  localparam int IRQ_DONE   = 0;
  localparam int IRQ_ERROR  = 1;
  localparam int IRQ_DROP   = 2;
  localparam int IRQ_ABORT  = 3;
  localparam int IRQ_REJECT = 4;

  localparam logic [11:0] UNMAPPED [8] = '{12'h034, 12'h038, 12'h03C, 12'h060, 12'h07C, 12'h0BC, 12'h100, 12'hFFC};

  localparam logic [31:0] CMD_PUSH  = 32'd1;
  localparam logic [31:0] CMD_CLEAR = 32'd2;

  class issued_descriptor;
    descriptor      d;
    expected_result r;
    int             index;
    bit             check_memory;
    bit             expect_error;
    bit             checked;
  endclass

  // ---------------------------------------------------------------------------
  // Bench
  // ---------------------------------------------------------------------------
  class abacot_bench;

    // Inputs of the tile change DRIVE_SKEW after the clock edge on which the
    // handshake was sampled, so that no clocked process in the tile can see
    // them change on that same edge.
    localparam real DRIVE_SKEW = 0.1;

    virtual abacot_tb_if vif;
    real                 core_period;
    real                 net_period;
    int                  cfg_phase;

    abacot_reference  reference;
    int               ways = 16;
    issued_descriptor issued[$];
    packet_t          expected_tx[$];
    int               tx_checked = 0;
    logic [31:0]      expected_count [COUNTERS];
    bit               count_known [COUNTERS];
    logic [4:0]       expected_irq = '0;
    logic [4:0]       irq_enable = '0;
    logic [31:0]      staged [8];
    logic [5:0]       node = '0;
    logic [5:0]       link_node = '0;
    logic [31:0]      inbox_addr = '0;
    logic [31:0]      inbox_limit = '0;
    longint unsigned  inbox_index = 0;
    int               rx_classified = 0;
    logic [31:0]      next_free = 32'h0010_0000;
    longint unsigned  rx_baseline = 0;
    longint unsigned  inbox_errors_taken = 0;
    bit               work_since_clear = 1'b0;

    function new(virtual abacot_tb_if bench_if, real core_period_ns, real net_period_ns, int phase);
      vif         = bench_if;
      core_period = core_period_ns;
      net_period  = net_period_ns;
      cfg_phase   = phase;
      reference   = new(16);
      clear_expected_counters();
      foreach (staged[n]) begin
        staged[n] = '0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration port master
    // -------------------------------------------------------------------------
    function int small_delay();
      return (random_word() % 4 == 0) ? (random_word() % 3) : 0;
    endfunction

    task wait_cfg_cycles(int cycles);
      repeat (cycles) @(posedge vif.clk_cfg);
    endtask

    task wait_core_cycles(int cycles);
      repeat (cycles) @(posedge vif.clk_core);
    endtask

    task next_cfg_edge();
      @(posedge vif.clk_cfg);
    endtask

    // Address and data go out at once, or either first. With now set, the
    // first valid is driven at once instead of after the next clk_cfg edge.
    task cfg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, bit now = 1'b0);
      int aw_delay;
      int w_delay;
      int b_delay;
      bit aw_done;
      bit w_done;
      int cycle;

      aw_delay = small_delay();
      w_delay  = small_delay();
      b_delay  = small_delay();
      aw_done  = 1'b0;
      w_done   = 1'b0;

      // LINK_EN changes when the tile issues the response, which the bench
      // learns only when it takes the response. The link checks hold off
      // over the whole access.
      if ({address[11:2], 2'b00} == REG_CTRL) begin
        env.link_enable_changed = $realtime + 1000.0;
      end

      if (now) begin
        aw_delay = 0;
        w_delay  = 0;
      end else begin
        next_cfg_edge();
        #(DRIVE_SKEW);
      end

      vif.s_axil_awaddr = address;
      vif.s_axil_wdata  = data;
      vif.s_axil_wstrb  = strobe;
      cycle = 0;
      forever begin
        if (!aw_done && (cycle >= aw_delay)) begin
          vif.s_axil_awvalid = 1'b1;
        end
        if (!w_done && (cycle >= w_delay)) begin
          vif.s_axil_wvalid = 1'b1;
        end
        next_cfg_edge();
        if (vif.s_axil_awvalid && vif.s_axil_awready) begin
          aw_done = 1'b1;
        end
        if (vif.s_axil_wvalid && vif.s_axil_wready) begin
          w_done = 1'b1;
        end
        #(DRIVE_SKEW);
        if (aw_done) begin
          vif.s_axil_awvalid = 1'b0;
        end
        if (w_done) begin
          vif.s_axil_wvalid = 1'b0;
        end
        if (aw_done && w_done) begin
          break;
        end
        cycle++;
        if (cycle > 200) begin
          bench_fail($sformatf("configuration write to %h not accepted", address));
          vif.s_axil_awvalid = 1'b0;
          vif.s_axil_wvalid  = 1'b0;
          return;
        end
      end

      cycle = 0;
      forever begin
        if (cycle >= b_delay) begin
          vif.s_axil_bready = 1'b1;
        end
        next_cfg_edge();
        if (vif.s_axil_bvalid && vif.s_axil_bready) begin
          #(DRIVE_SKEW);
          vif.s_axil_bready = 1'b0;
          break;
        end
        #(DRIVE_SKEW);
        cycle++;
        if (cycle > 200) begin
          bench_fail($sformatf("configuration write to %h got no response", address));
          vif.s_axil_bready = 1'b0;
          return;
        end
      end
      note_write(address, data, strobe);
    endtask

    task cfg_read(logic [11:0] address, output logic [31:0] data);
      int ar_delay;
      int r_delay;
      int cycle;

      ar_delay = small_delay();
      r_delay  = small_delay();
      data     = 'x;
      next_cfg_edge();
      #(DRIVE_SKEW);
      vif.s_axil_araddr = address;
      cycle = 0;
      forever begin
        if (cycle >= ar_delay) begin
          vif.s_axil_arvalid = 1'b1;
        end
        next_cfg_edge();
        if (vif.s_axil_arvalid && vif.s_axil_arready) begin
          #(DRIVE_SKEW);
          vif.s_axil_arvalid = 1'b0;
          break;
        end
        #(DRIVE_SKEW);
        cycle++;
        if (cycle > 200) begin
          bench_fail($sformatf("configuration read of %h not accepted", address));
          vif.s_axil_arvalid = 1'b0;
          return;
        end
      end

      cycle = 0;
      forever begin
        if (cycle >= r_delay) begin
          vif.s_axil_rready = 1'b1;
        end
        next_cfg_edge();
        if (vif.s_axil_rvalid && vif.s_axil_rready) begin
          data = vif.s_axil_rdata;
          #(DRIVE_SKEW);
          vif.s_axil_rready = 1'b0;
          break;
        end
        #(DRIVE_SKEW);
        cycle++;
        if (cycle > 200) begin
          bench_fail($sformatf("configuration read of %h got no data", address));
          vif.s_axil_rready = 1'b0;
          return;
        end
      end
    endtask

    // Write and read presented in the same cycle
    task cfg_write_and_read(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
      bit aw_done;
      bit w_done;
      bit ar_done;
      bit b_done;
      bit r_done;

      next_cfg_edge();
      #(DRIVE_SKEW);
      vif.s_axil_awaddr  = address;
      vif.s_axil_wdata   = data;
      vif.s_axil_wstrb   = 4'hF;
      vif.s_axil_araddr  = address;
      vif.s_axil_awvalid = 1'b1;
      vif.s_axil_wvalid  = 1'b1;
      vif.s_axil_arvalid = 1'b1;
      vif.s_axil_bready  = 1'b1;
      vif.s_axil_rready  = 1'b1;
      {aw_done, w_done, ar_done, b_done, r_done} = '0;
      read_data = 'x;
      for (int cycle = 0; cycle < 200; cycle++) begin
        next_cfg_edge();
        if (vif.s_axil_awvalid && vif.s_axil_awready) begin
          aw_done = 1'b1;
        end
        if (vif.s_axil_wvalid && vif.s_axil_wready) begin
          w_done = 1'b1;
        end
        if (vif.s_axil_arvalid && vif.s_axil_arready) begin
          ar_done = 1'b1;
        end
        if (vif.s_axil_bvalid && vif.s_axil_bready) begin
          b_done = 1'b1;
        end
        if (vif.s_axil_rvalid && vif.s_axil_rready) begin
          r_done    = 1'b1;
          read_data = vif.s_axil_rdata;
        end
        #(DRIVE_SKEW);
        vif.s_axil_awvalid = !aw_done;
        vif.s_axil_wvalid  = !w_done;
        vif.s_axil_arvalid = !ar_done;
        vif.s_axil_bready  = !b_done;
        vif.s_axil_rready  = !r_done;
        if (aw_done && w_done && ar_done && b_done && r_done) begin
          break;
        end
      end
      if (!(aw_done && w_done && ar_done && b_done && r_done)) begin
        bench_fail("simultaneous write and read did not finish");
      end
      note_write(address, data, 4'hF);
    endtask

    // Bench copies of the registers that it relies on
    function void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case ({address[11:2], 2'b00})
        REG_CTRL: begin
          env.link_enable_changed = $realtime;
          if (strobe[0]) begin
            env.link_enable = data[0];
          end
          if (!env.link_enable) begin
            link_node = node;
          end
        end
        REG_NODE: begin
          if (strobe[0]) begin
            node = data[5:0];
          end
          if (!env.link_enable) begin
            link_node = node;
          end
        end
        REG_MEM_BASE_HI: if (strobe[0]) env.base_hi = data[7:0];
        REG_INBOX_ADDR:  inbox_addr = ((inbox_addr & ~mask) | (data & mask)) & ~32'd7;
        REG_INBOX_LIMIT: inbox_limit = (inbox_limit & ~mask) | (data & mask);
        REG_IRQ_ENABLE:  if (strobe[0]) irq_enable = data[4:0];
        REG_IRQ_STATUS:  if (strobe[0]) expected_irq = expected_irq & ~data[4:0];
        default: begin
          if ((address[11:2] >= REG_DESC0[11:2]) && (address[11:2] < REG_DESC0[11:2] + 8)) begin
            int n;
            n = int'(address[11:2] - REG_DESC0[11:2]);
            staged[n] = (staged[n] & ~mask) | (data & mask);
          end
        end
      endcase
    endfunction

    task cfg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
      logic [31:0] value;
      cfg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        bench_fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
      end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    function void forget_cfg_registers();
      node          = '0;
      link_node     = '0;
      inbox_addr    = '0;
      inbox_limit   = '0;
      irq_enable    = '0;
      expected_irq  = '0;
      env.base_hi   = '0;
      foreach (staged[n]) begin
        staged[n] = '0;
      end
      if (env.link_enable) begin
        env.link_enable         = 1'b0;
        env.link_enable_changed = $realtime;
      end
    endfunction

    // Releases on a clk_core falling edge after a clk_core rising edge on
    // which clk_cfg rose (cfg_aligned 1) or fell (cfg_aligned 0)
    task release_at_phase(bit core, bit cfg_aligned);
      forever begin
        @(posedge vif.clk_core);
        if (vif.clk_cfg == cfg_aligned) begin
          break;
        end
      end
      @(negedge vif.clk_core);
      if (core) begin
        vif.rst_core_n = 1'b1;
      end else begin
        vif.rst_cfg_n = 1'b1;
      end
    endtask

    task power_on_reset();
      vif.rst_core_n = 1'b0;
      vif.rst_cfg_n  = 1'b0;
      vif.rst_net_n  = 1'b0;
      wait_core_cycles(20);
      fork
        release_at_phase(1'b1, cfg_phase == 0);
        release_at_phase(1'b0, cfg_phase == 0);
        begin
          @(negedge vif.clk_net);
          vif.rst_net_n = 1'b1;
        end
      join
      wait_core_cycles(12);
    endtask

    // -------------------------------------------------------------------------
    // Memory layout
    // -------------------------------------------------------------------------
    // Arrays are 32-byte aligned plus 0 to 24 bytes, with a gap of at least
    // three beats, and now and then placed to straddle a 4 KiB boundary.
    function logic [31:0] allocate(longint unsigned bytes, bit eight_byte_offset = 1'b1);
      logic [31:0] address;
      if (random_word() % 6 == 0) begin
        logic [31:0] page_end;
        page_end = (next_free | 32'hFFF) + 1;
        if (page_end - next_free > 96) begin
          next_free = page_end - 32 * (1 + random_word() % 3);
        end
      end
      address   = next_free + (eight_byte_offset ? 8 * (random_word() % 4) : 0);
      next_free = ((address + 32'(bytes) + 31) & ~32'd31) + 96;
      return address;
    endfunction

    function logic [31:0] place(element_t elements[$]);
      logic [31:0] address;
      address = allocate(8 * elements.size());
      foreach (elements[n]) begin
        env.preset64(env.full_address(address + 8 * n), elements[n]);
      end
      return address;
    endfunction

    function logic [31:0] place_words(logic [63:0] words[$]);
      logic [31:0] address;
      address = allocate(8 * words.size());
      foreach (words[n]) begin
        env.preset64(env.full_address(address + 8 * n), words[n]);
      end
      return address;
    endfunction

    // -------------------------------------------------------------------------
    // Descriptors
    // -------------------------------------------------------------------------
    function descriptor make_descriptor(logic [1:0] kind, logic [1:0] semiring, logic [1:0] format);
      descriptor d;
      d          = new();
      d.kind     = kind;
      d.semiring = semiring;
      d.format   = format;
      return d;
    endfunction

    // Output space for at most the given number of elements
    function void set_outputs(descriptor d, longint unsigned elements);
      d.out_addr = allocate(8 * elements);
      if (d.format == FORMAT_CSR) begin
        d.aux_addr = allocate(4 * (int'(d.rows) + 1), 1'b0);
        d.aux_addr += (random_word() % 2) ? 32'd4 : 32'd0;
      end else begin
        d.aux_addr = allocate(8 * elements);
      end
    endfunction

    function descriptor multiply(logic [1:0] semiring, logic [1:0] format, element_t a[$], element_t b[$]);
      descriptor d;
      d         = make_descriptor(KIND_MULTIPLY, semiring, format);
      d.a_addr  = place(a);
      d.a_count = a.size();
      d.b_addr  = place(b);
      d.b_count = b.size();
      if (format != FORMAT_REMOTE) begin
        set_outputs(d, a.size() * b.size() + 1);
      end
      return d;
    endfunction

    function descriptor merge_fixed(logic [1:0] semiring, logic [1:0] format, element_t a[$],
                                    int run_length, int rows = 0);
      descriptor d;
      d         = make_descriptor(KIND_MERGE, semiring, format);
      d.fixed   = 1'b1;
      d.rows    = rows;
      d.a_addr  = place(a);
      d.a_count = a.size();
      d.b_count = run_length;
      set_outputs(d, a.size() + 1);
      return d;
    endfunction

    // Runs given as lengths, laid back to back with an unused element between
    // some of them
    function descriptor merge_table(logic [1:0] semiring, logic [1:0] format, element_t runs[$][$],
                                    int rows = 0);
      descriptor   d;
      element_t    flat[$];
      logic [63:0] table_entries[$];
      int          total;
      d     = make_descriptor(KIND_MERGE, semiring, format);
      d.rows = rows;
      total = 0;
      foreach (runs[r]) begin
        if (random_word() % 3 == 0) begin
          flat.push_back(random_element());
        end
        table_entries.push_back({32'(runs[r].size()), 32'(flat.size())});
        for (int e = 0; e < runs[r].size(); e++) begin
          flat.push_back(runs[r][e]);
        end
        total += runs[r].size();
      end
      d.a_addr  = place(flat);
      d.b_addr  = place_words(table_entries);
      d.a_count = runs.size();
      set_outputs(d, total + 1);
      return d;
    endfunction

    function descriptor pairwise(logic [1:0] kind, logic [1:0] semiring, logic [1:0] format,
                                 element_t a[$], element_t b[$], int rows = 0);
      descriptor d;
      d         = make_descriptor(kind, semiring, format);
      d.rows    = rows;
      d.a_addr  = place(a);
      d.a_count = a.size();
      d.b_addr  = place(b);
      d.b_count = b.size();
      set_outputs(d, a.size() + b.size() + 1);
      return d;
    endfunction

    // MERGE over the result of an earlier descriptor, by its run table
    function descriptor merge_result(issued_descriptor earlier, logic [1:0] format, int rows = 0);
      descriptor d;
      d          = make_descriptor(KIND_MERGE, earlier.d.semiring, format);
      d.rows     = rows;
      d.a_addr   = earlier.d.out_addr;
      d.b_addr   = earlier.d.aux_addr;
      d.a_count  = earlier.r.run_table.size();
      set_outputs(d, earlier.r.elements.size() + 1);
      return d;
    endfunction

    task wait_queue_room();
      logic [31:0]     status;
      longint unsigned start;
      start = vif.core_cycle;
      forever begin
        cfg_read(REG_STATUS, status);
        if (status[2:0] < 3'd4) begin
          return;
        end
        if (vif.core_cycle - start > 50000) begin
          bench_fail($sformatf("descriptor queue stays full, STATUS %h, CNT_DESC_DONE expected %0d", status,
                               expected_count[C_DESC_DONE]));
          return;
        end
        wait_core_cycles(20);
      end
    endtask

    // Computes the expected image, prepares the output space and pushes
    task issue(descriptor d, output issued_descriptor record, input bit expect_accept = 1'b1,
               input bit check_room = 1'b1, input logic [31:0] command = CMD_PUSH);
      record              = new();
      record.d            = d;
      record.index        = issued.size();
      record.check_memory = 1'b1;
      record.expect_error = 1'b0;
      record.checked      = 1'b0;

      if (check_room && expect_accept) begin
        wait_queue_room();
      end

      for (int n = 0; n < 8; n++) begin
        if (staged[n] !== d.word(n)) begin
          cfg_write(REG_DESC0 + 12'(4 * n), d.word(n));
        end
      end

      if (!expect_accept) begin
        record.r = new();
        cfg_write(REG_CMD, command);
        expected_irq[IRQ_REJECT] = 1'b1;
        return;
      end

      record.r = reference.execute(d, env.expected, env.base_hi);
      if (!record.r.failed && (d.format != FORMAT_REMOTE)) begin
        env.poison(d.out_addr, 8 * record.r.elements.size());
        if (d.format == FORMAT_CSR) begin
          env.poison(d.aux_addr, 4 * record.r.row_pointers.size());
        end else begin
          env.poison(d.aux_addr, 8 * record.r.run_table.size());
        end
        reference.apply(d, record.r, env.expected, env.base_hi);
        env.allow_writes(4'd0, d.out_addr, 8 * record.r.elements.size(), $sformatf("d%0d output", record.index));
        if (d.format == FORMAT_CSR) begin
          env.allow_writes(4'd1, d.aux_addr, 4 * record.r.row_pointers.size(), $sformatf("d%0d pointers", record.index));
        end else begin
          env.allow_writes(4'd1, d.aux_addr, 8 * record.r.run_table.size(), $sformatf("d%0d runs", record.index));
        end
      end
      foreach (record.r.packets[n]) begin
        expected_tx.push_back(record.r.packets[n]);
      end

      if (command[1]) begin
        clear_expected_counters();
      end
      expected_count[C_DESC_DONE]++;
      expected_count[C_SORTER_IN]  += record.r.sorter_elements;
      expected_count[C_SORTER_OUT] += record.r.sorter_elements;
      expected_count[C_PKT_SENT]   += record.r.packets.size();
      expected_irq[IRQ_DONE] = 1'b1;
      if (!record.r.failed && ((record.r.sorter_elements != 0) || (record.r.packets.size() != 0))) begin
        work_since_clear = 1'b1;
      end
      if (record.r.failed) begin
        expected_irq[IRQ_ERROR] = 1'b1;
      end
      issued.push_back(record);
      cfg_write(REG_CMD, command);
    endtask

    // Drops the output regions of a descriptor that will never run
    function void withdraw(issued_descriptor record);
      string prefix;
      prefix = $sformatf("d%0d ", record.index);
      for (int n = env.regions.size() - 1; n >= 0; n--) begin
        if (env.regions[n].name.substr(0, prefix.len() - 1) == prefix) begin
          env.regions.delete(n);
        end
      end
      if (!record.r.failed && (record.d.format != FORMAT_REMOTE)) begin
        env.poison(record.d.out_addr, 8 * record.r.elements.size(), 1'b1);
        if (record.d.format == FORMAT_CSR) begin
          env.poison(record.d.aux_addr, 4 * record.r.row_pointers.size(), 1'b1);
        end else begin
          env.poison(record.d.aux_addr, 8 * record.r.run_table.size(), 1'b1);
        end
      end
      record.check_memory = 1'b0;
      record.checked      = 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Waiting
    // -------------------------------------------------------------------------
    task wait_idle(string where, int limit_cycles = 100000);
      logic [31:0] done;
      logic [31:0] status;
      longint unsigned start;
      start = vif.core_cycle;
      forever begin
        cfg_read(REG_COUNTERS + 4 * C_DESC_DONE, done);
        if (!count_known[C_DESC_DONE] || (done == expected_count[C_DESC_DONE])) begin
          cfg_read(REG_STATUS, status);
          if (status[3:0] == 4'd0) begin
            break;
          end
        end
        if (vif.core_cycle - start > limit_cycles) begin
          bench_fail($sformatf("%s: descriptors not finished, CNT_DESC_DONE %0d of %0d", where, done,
                               expected_count[C_DESC_DONE]));
          return;
        end
        wait_core_cycles(30);
      end
      if (count_known[C_DESC_DONE] && (done != expected_count[C_DESC_DONE])) begin
        bench_fail($sformatf("%s: CNT_DESC_DONE %0d, expected %0d", where, done, expected_count[C_DESC_DONE]));
      end

      // Register copies settle within two clk_cfg cycles
      wait_cfg_cycles(4);
    endtask

    // Every packet sent and every router packet accounted for
    task wait_link_drained(string where, int limit_cycles = 40000, bit lost_counted = 1'b0,
                           bit wait_tx = 1'b1);
      longint unsigned start;
      logic [31:0]     value;
      longint unsigned accounted;
      start = vif.core_cycle;
      while ((wait_tx && (env.tx_received.size() < expected_tx.size())) || (env.rx_pending.size() > 0)) begin
        if (vif.core_cycle - start > limit_cycles) begin
          bench_fail($sformatf("%s: router got %0d of %0d packets and still holds %0d for the tile", where,
                               env.tx_received.size(), expected_tx.size(), env.rx_pending.size()));
          return;
        end
        wait_core_cycles(20);
      end
      forever begin
        accounted = 0;
        cfg_read(REG_COUNTERS + 4 * C_PKT_RECV, value);
        accounted += value;
        cfg_read(REG_COUNTERS + 4 * C_DROP_ECC, value);
        accounted += value;
        cfg_read(REG_COUNTERS + 4 * C_DROP_DEST, value);
        accounted += value;
        cfg_read(REG_COUNTERS + 4 * C_DROP_OVERFLOW, value);
        accounted += value;
        cfg_read(REG_COUNTERS + 4 * C_DROP_WRITE, value);
        accounted += value;
        if (lost_counted) begin
          cfg_read(REG_COUNTERS + 4 * C_LOST_RX, value);
          accounted += value;
        end
        if (accounted + rx_baseline >= env.rx_transferred.size()) begin
          break;
        end
        if (vif.core_cycle - start > limit_cycles) begin
          bench_fail($sformatf("%s: %0d of %0d received packets accounted for", where, accounted + rx_baseline,
                               env.rx_transferred.size()));
          return;
        end
        wait_core_cycles(30);
      end
      wait_cfg_cycles(4);
      classify_rx();
    endtask

    // -------------------------------------------------------------------------
    // Received packets
    // -------------------------------------------------------------------------
    function void classify_rx();
      while (rx_classified < env.rx_transferred.size()) begin
        packet_t       packet;
        logic [71:0]   data;
        packet_check_t verdict;
        packet  = env.rx_transferred[rx_classified];
        rx_classified++;
        verdict = secded_decode(packet[79:0], data);
        if (verdict == PACKET_DROP_ECC) begin
          expected_count[C_DROP_ECC]++;
          expected_irq[IRQ_DROP] = 1'b1;
          continue;
        end
        if (verdict == PACKET_CORRECTED) begin
          expected_count[C_CORRECTED]++;
        end
        if (data[69:64] != link_node) begin
          expected_count[C_DROP_DEST]++;
          expected_irq[IRQ_DROP] = 1'b1;
          continue;
        end
        if (inbox_index >= inbox_limit) begin
          expected_count[C_DROP_OVERFLOW]++;
          expected_irq[IRQ_DROP] = 1'b1;
          continue;
        end
        env.expected.write64(env.full_address(inbox_addr + 32'(8 * inbox_index)), data[63:0]);
        inbox_index++;
        expected_count[C_PKT_RECV]++;
      end

      // Packets of inbox beats that the memory answered with an error move
      // from CNT_PKT_RECV to CNT_DROP_WRITE. The memory keeps their data.
      if (env.inbox_error_words != inbox_errors_taken) begin
        longint unsigned moved;
        moved                         = env.inbox_error_words - inbox_errors_taken;
        inbox_errors_taken            = env.inbox_error_words;
        expected_count[C_PKT_RECV]   -= 32'(moved);
        expected_count[C_DROP_WRITE] += 32'(moved);
        expected_irq[IRQ_DROP]        = 1'b1;
      end
    endfunction

    // Every packet accepted since the counters started is received, dropped
    // or lost, exactly
    task check_receive_total(string where);
      logic [31:0]     values [COUNTERS];
      longint unsigned accepted;
      longint unsigned counted;
      read_counters(values);
      accepted = env.rx_transferred.size() - rx_baseline;
      counted  = longint'(values[C_PKT_RECV]) + values[C_DROP_ECC] + values[C_DROP_DEST] + values[C_DROP_OVERFLOW] +
                 values[C_DROP_WRITE] + values[C_LOST_RX];
      if (counted != accepted) begin
        bench_fail($sformatf("%s: %0d packets accepted, %0d counted (received %0d, ECC %0d, destination %0d, %s",
                             where, accepted, counted, values[C_PKT_RECV], values[C_DROP_ECC], values[C_DROP_DEST],
                             $sformatf("overflow %0d, write error %0d, lost %0d)", values[C_DROP_OVERFLOW],
                                       values[C_DROP_WRITE], values[C_LOST_RX])));
      end
    endtask

    function packet_t router_packet(element_t element, logic [5:0] dest, logic [1:0] level = 2'd0);
      return packet_encode(element, dest, level);
    endfunction

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    function int compare_memory(logic [31:0] address, longint unsigned bytes, string name);
      longint unsigned first;
      longint unsigned last;
      int              mismatches;
      first      = env.full_address(address) & ~longint'(31);
      last       = (env.full_address(address) + bytes + 63) & ~longint'(31);
      mismatches = 0;
      for (longint unsigned a = first; a < last; a += 8) begin
        logic [63:0] got;
        logic [63:0] want;
        got  = env.memory.read64(a);
        want = env.expected.read64(a);
        if (got !== want) begin
          if (mismatches < 4) begin
            bench_fail($sformatf("%s: word at %h is %h, expected %h", name, a, got, want));
          end
          mismatches++;
        end
      end
      return mismatches;
    endfunction

    function void check_memory(issued_descriptor record);
      descriptor d;
      string     name;
      d    = record.d;
      name = $sformatf("d%0d %s", record.index, d.describe());
      record.checked = 1'b1;
      if (!record.check_memory || record.r.failed || (d.format == FORMAT_REMOTE)) begin
        return;
      end
      void'(compare_memory(d.out_addr, 8 * record.r.elements.size(), $sformatf("%s elements", name)));
      if (d.format == FORMAT_CSR) begin
        void'(compare_memory(d.aux_addr, 4 * record.r.row_pointers.size(), $sformatf("%s row pointers", name)));
      end else begin
        void'(compare_memory(d.aux_addr, 8 * record.r.run_table.size(), $sformatf("%s run table", name)));
      end
    endfunction

    function void check_all_memory();
      foreach (issued[n]) begin
        if (!issued[n].checked) begin
          check_memory(issued[n]);
        end
      end
    endfunction

    task check_last(issued_descriptor record);
      string name;
      name = $sformatf("d%0d %s", record.index, record.d.describe());
      if (record.expect_error) begin
        cfg_expect(REG_LAST_STATUS, 32'd1, 32'h3, $sformatf("%s: LAST_STATUS", name));
        return;
      end
      cfg_expect(REG_LAST_STATUS, {31'd0, record.r.failed}, 32'h3, $sformatf("%s: LAST_STATUS", name));
      cfg_expect(REG_LAST_ELEMENTS, record.r.last_elements, 32'hFFFF_FFFF, $sformatf("%s: LAST_ELEMENTS", name));
      cfg_expect(REG_LAST_RUNS, record.r.last_runs, 32'hFFFF_FFFF, $sformatf("%s: LAST_RUNS", name));
    endtask

    // Packets seen by the router against the generated list
    function void check_tx(string where);
      if (env.tx_received.size() != expected_tx.size()) begin
        bench_fail($sformatf("%s: router received %0d packets, expected %0d", where, env.tx_received.size(),
                             expected_tx.size()));
      end
      for (int n = tx_checked; (n < env.tx_received.size()) && (n < expected_tx.size()); n++) begin
        if (env.tx_received[n] !== expected_tx[n]) begin
          bench_fail($sformatf("%s: packet %0d is %h, expected %h", where, n, env.tx_received[n], expected_tx[n]));
          break;
        end
      end
      tx_checked = env.tx_received.size();
    endfunction

    task read_counters(output logic [31:0] values [COUNTERS]);
      for (int n = 0; n < COUNTERS; n++) begin
        cfg_read(REG_COUNTERS + 12'(4 * n), values[n]);
      end
    endtask

    function void clear_expected_counters();
      foreach (expected_count[n]) begin
        expected_count[n] = '0;
        count_known[n]    = 1'b1;
      end
      work_since_clear           = 1'b0;
      count_known[C_IN_CYCLES]   = 1'b0;
      count_known[C_OUT_CYCLES]  = 1'b0;
      count_known[C_BUSY_CYCLES] = 1'b0;
    endfunction

    task check_counters(string where);
      logic [31:0] values [COUNTERS];
      classify_rx();
      read_counters(values);
      for (int n = 0; n < COUNTERS; n++) begin
        if (count_known[n] && (values[n] !== expected_count[n])) begin
          bench_fail($sformatf("%s: %s is %0d, expected %0d", where, COUNTER_NAMES[n], values[n], expected_count[n]));
        end
      end
      if ((values[C_SORTER_IN] != 0) && (values[C_IN_CYCLES] == 0)) begin
        bench_fail($sformatf("%s: CNT_SORTER_IN_CYCLES is 0 with elements counted", where));
      end
      if ((values[C_SORTER_OUT] != 0) && (values[C_OUT_CYCLES] == 0)) begin
        bench_fail($sformatf("%s: CNT_SORTER_OUT_CYCLES is 0 with elements counted", where));
      end
      if (work_since_clear && (values[C_BUSY_CYCLES] == 0)) begin
        bench_fail($sformatf("%s: CNT_BUSY_CYCLES is 0 after a descriptor that ran", where));
      end
    endtask

    // Takes the tile's values as the new reference after a step whose effect
    // on some counters is not specified
    task adopt_counters(int which[$]);
      logic [31:0] value;
      foreach (which[n]) begin
        cfg_read(REG_COUNTERS + 12'(4 * which[n]), value);
        expected_count[which[n]] = value;
      end
    endtask

    task check_irq(string where, logic [4:0] mask = 5'h1F);
      logic [31:0] value;
      cfg_read(REG_IRQ_STATUS, value);
      if ((value[4:0] & mask) !== (expected_irq & mask)) begin
        bench_fail($sformatf("%s: IRQ_STATUS %b, expected %b (mask %b)", where, value[4:0], expected_irq, mask));
      end
      if (vif.cfg_irq !== (|(value[4:0] & irq_enable))) begin
        bench_fail($sformatf("%s: cfg_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", where, vif.cfg_irq, value[4:0],
                             irq_enable));
      end
      if (value[4:0] != 5'd0) begin
        cfg_write(REG_IRQ_STATUS, {27'd0, value[4:0]});
      end
      expected_irq = '0;
      cfg_read(REG_IRQ_STATUS, value);
      if (value[4:0] != 5'd0) begin
        bench_fail($sformatf("%s: IRQ_STATUS %b after clearing", where, value[4:0]));
      end
    endtask

    // Completion of everything issued, with memory, counters and interrupts
    task finish_step(string where, bit check_interrupts = 1'b1);
      wait_idle(where);
      wait_link_drained(where);
      check_all_memory();
      if (issued.size() > 0) begin
        check_last(issued[$]);
      end
      check_tx(where);
      check_counters(where);
      if (check_interrupts) begin
        check_irq(where);
      end
      $display("abacot_tb: %0t checked %s", $realtime, where);
    endtask

    // -------------------------------------------------------------------------
    // Set-up
    // -------------------------------------------------------------------------
    task setup_tile(logic [7:0] base_hi, logic [5:0] node_number, bit link, int inbox_elements = 256);
      logic [31:0] id;
      cfg_read(REG_ID, id);
      if (id[31:8] != 24'hABAC01) begin
        bench_fail($sformatf("ID reads %h", id));
      end
      if (id[7:0] != 8'(abacot_pkg::SORTER_WAYS)) begin
        bench_fail($sformatf("ID gives %0d ways, the package %0d", id[7:0], abacot_pkg::SORTER_WAYS));
      end
      ways           = (id[7:0] != 0) ? int'(id[7:0]) : 16;
      reference.ways = ways;

      cfg_write(REG_MEM_BASE_HI, {24'd0, base_hi});
      cfg_write(REG_NODE, {26'd0, node_number});
      if (inbox_elements > 0) begin
        logic [31:0] address;
        address = allocate(8 * inbox_elements, 1'b1);
        env.poison(address, 8 * inbox_elements);
        env.allow_writes(4'd2, address, 8 * inbox_elements, "inbox");
        cfg_write(REG_INBOX_ADDR, address);
        cfg_write(REG_INBOX_LIMIT, inbox_elements);
        inbox_index = 0;
      end
      if (link) begin
        cfg_write(REG_CTRL, 32'd1);
      end
    endtask

    // -------------------------------------------------------------------------
    // Random data
    // -------------------------------------------------------------------------
    function logic [31:0] random_value(logic [1:0] semiring);
      int unsigned pick;
      logic        sign;
      logic [7:0]  exponent;
      logic [22:0] fraction;
      pick = random_word() % 10;
      if (semiring == SEMIRING_OR_AND) begin
        return random_word();
      end
      if (pick < 3) begin
        int small_integer;
        small_integer = 1 + random_word() % 8;
        return fp32_round(random_word() % 2, 128'(small_integer), 0);
      end
      sign     = 1'(random_word());
      exponent = 8'(112 + random_word() % 32);
      fraction = 23'(random_word());
      return {sign, exponent, fraction};
    endfunction

    // Any key and value
    function element_t random_element();
      logic [15:0] row;
      logic [15:0] col;
      logic [31:0] value;
      row   = 16'(random_word());
      col   = 16'(random_word());
      value = random_word();
      return make_element(row, col, value);
    endfunction

    function longint unsigned element_order(element_t e, bit column_major);
      return column_major ? {e[47:32], e[63:48]} : {e[63:48], e[47:32]};
    endfunction

    // Distinct positions in rows x cols, CSC order or CSR order
    function void random_matrix(int rows, int cols, int count, bit column_major, logic [1:0] semiring,
                                ref element_t elements[$], input int row_base = 0, input int col_base = 0);
      bit              used [longint unsigned];
      longint unsigned order[$];
      elements.delete();
      if (count > rows * cols) begin
        count = rows * cols;
      end
      while (order.size() < count) begin
        int row;
        int col;
        longint unsigned position;
        row      = row_base + (random_word() % rows);
        col      = col_base + (random_word() % cols);
        position = column_major ? {col[15:0], row[15:0]} : {row[15:0], col[15:0]};
        if (!used.exists(position)) begin
          used[position] = 1'b1;
          order.push_back(position);
        end
      end
      order.sort();
      foreach (order[n]) begin
        logic [15:0] major;
        logic [15:0] minor;
        major = order[n][31:16];
        minor = order[n][15:0];
        elements.push_back(column_major ? make_element(minor, major, random_value(semiring))
                                        : make_element(major, minor, random_value(semiring)));
      end
    endfunction

    // A sorted run in CSR order, with repeated keys when asked
    function void random_run(int count, int rows, int cols, bit repeats, logic [1:0] semiring,
                             ref element_t elements[$]);
      longint unsigned keys[$];
      elements.delete();
      for (int n = 0; n < count; n++) begin
        if (repeats && (keys.size() > 0) && (random_word() % 3 == 0)) begin
          keys.push_back(keys[random_word() % keys.size()]);
        end else begin
          int row;
          int col;
          row = random_word() % rows;
          col = random_word() % cols;
          keys.push_back({row[15:0], col[15:0]});
        end
      end
      keys.sort();
      if (!repeats) begin
        keys = keys.unique();
      end
      foreach (keys[n]) begin
        elements.push_back(make_element(keys[n][31:16], keys[n][15:0], random_value(semiring)));
      end
    endfunction


    `include "abacot_tests.svh"
    `include "abacot_tests_merge.svh"

    // -------------------------------------------------------------------------
    // Test selection
    // -------------------------------------------------------------------------
    task run_test(string test_name);
      case (test_name)
        "workload":        test_workload();
        "idle":            test_idle();
        "kinds":           test_kinds();
        "groups":          test_groups();
        "empty_runs":      test_empty_runs();
        "empty_groups":    test_empty_groups();
        "fp32":            test_fp32();
        "remote":          test_remote();
        "tx_rate":         test_tx_rate();
        "reset_core":      test_reset_core();
        "reset_cfg":       test_reset_cfg();
        "reset_cfg_merge": test_reset_cfg_merge();
        "reset_net":       test_reset_net();
        "errors":          test_errors();
        "random":          test_random();
        "merge_rate":      test_merge_rate();
        "merge_tables":    test_merge_tables();
        "multiply_rate":   test_multiply_rate();
        "one_way":         test_one_way();
        "group_ends":      test_group_ends();
        "stretch_heads":   test_stretch_heads();
        "middle_stretch":  test_middle_stretch();
        default:           bench_fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // +then names further tests, separated by commas, that follow in the
    // same run, on the same tile, so that they cost no run of their own
    task run(string test_name);
      string chain;
      int    first;
      power_on_reset();
      run_test(test_name);
      if ($value$plusargs("then=%s", chain)) begin
        first = 0;
        for (int n = 0; n <= chain.len(); n++) begin
          if ((n == chain.len()) || (chain[n] == ",")) begin
            if (n > first) begin
              run_test(chain.substr(first, n - 1));
            end
            first = n + 1;
          end
        end
      end
    endtask

  endclass

endpackage
