// ============================================================================
// regblk.sv
// Configuration registers, descriptor queue and interrupt
// ============================================================================

module regblk
  import abacot_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Configuration port
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   cfg_irq,

  // To the core
  output logic                   cfg_toggle,
  output logic                   desc_valid,
  output logic [DESC_BITS-1:0]   desc_word,
  output logic                   cmd_clear,
  output logic                   link_enable,
  output logic [NODE_BITS-1:0]   node_id,
  output logic [7:0]             mem_base_hi,
  output logic [31:0]            inbox_addr,
  output logic [31:0]            inbox_limit,

  // From the core, synchronous to this clock
  input  logic                   core_reset,
  input  logic                   desc_pop,
  input  logic                   done_event,
  input  logic                   done_error,
  input  logic [31:0]            done_elements,
  input  logic [31:0]            done_runs,
  input  logic                   core_busy,
  input  logic                   drop_event,
  input  logic [COUNTERS*32-1:0] counters
);

  // ---------------------------------------------------------------------------
  // Register map, word index
  // ---------------------------------------------------------------------------
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CTRL          = 10'h001;
  localparam logic [9:0] REG_NODE          = 10'h002;
  localparam logic [9:0] REG_MEM_BASE_HI   = 10'h003;
  localparam logic [9:0] REG_INBOX_ADDR    = 10'h004;
  localparam logic [9:0] REG_INBOX_LIMIT   = 10'h005;
  localparam logic [9:0] REG_CMD           = 10'h006;
  localparam logic [9:0] REG_STATUS        = 10'h007;
  localparam logic [9:0] REG_IRQ_STATUS    = 10'h008;
  localparam logic [9:0] REG_IRQ_ENABLE    = 10'h009;
  localparam logic [9:0] REG_LAST_STATUS   = 10'h00A;
  localparam logic [9:0] REG_LAST_ELEMENTS = 10'h00B;
  localparam logic [9:0] REG_LAST_RUNS     = 10'h00C;
  localparam logic [9:0] REG_DESC          = 10'h010;
  localparam logic [9:0] REG_COUNTER       = 10'h020;

  localparam int IRQ_DONE   = 0;
  localparam int IRQ_ERROR  = 1;
  localparam int IRQ_DROP   = 2;
  localparam int IRQ_ABORT  = 3;
  localparam int IRQ_REJECT = 4;

  localparam logic [31:0] ID_VALUE = {16'hABAC, 8'd1, 8'(SORTER_WAYS)};

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  logic        write_now;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_index;
  logic [31:0] read_value;

  regblk_axil u_axil (
    .clk           (clk),
    .reset         (reset),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .write_now     (write_now),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .read_index    (read_index),
    .read_value    (read_value)
  );

  // Byte enables of a write to one register
  function automatic logic [31:0] byte_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  logic [31:0] write_mask;

  assign write_mask = byte_mask(write_strb);

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------
  logic [0:0]  ctrl_reg;
  logic [5:0]  node_reg;
  logic [7:0]  base_reg;
  logic [31:3] inbox_reg;
  logic [31:0] limit_reg;
  logic [4:0]  enable_reg;
  logic [4:0]  enable_next;
  logic [31:0] inbox_merged;
  logic [31:0] desc_stage [8];

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] mask,
                                        input logic [31:0] new_value);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  assign inbox_merged = merge({inbox_reg, 3'd0}, write_mask, write_data);

  // The interrupt output follows the enable written in the same cycle
  assign enable_next = (write_now && write_index == REG_IRQ_ENABLE && write_strb[0]) ? write_data[4:0]
                                                                                    : enable_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_reg   <= '0;
      node_reg   <= '0;
      base_reg   <= '0;
      inbox_reg  <= '0;
      limit_reg  <= '0;
      enable_reg <= '0;
    end else if (write_now) begin
      enable_reg <= enable_next;
      case (write_index)
        REG_CTRL:        if (write_strb[0]) ctrl_reg <= write_data[0];
        REG_NODE:        if (write_strb[0]) node_reg <= write_data[5:0];
        REG_MEM_BASE_HI: if (write_strb[0]) base_reg <= write_data[7:0];
        REG_INBOX_ADDR:  inbox_reg <= inbox_merged[31:3];
        REG_INBOX_LIMIT: limit_reg <= merge(limit_reg, write_mask, write_data);
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_desc
    always_ff @(posedge clk) begin
      if (reset) begin
        desc_stage[i] <= '0;
      end else if (write_now && write_index == REG_DESC + 10'(i)) begin
        desc_stage[i] <= merge(desc_stage[i], write_mask, write_data);
      end
    end
  end

  assign link_enable = ctrl_reg[0];
  assign node_id     = node_reg;
  assign mem_base_hi = base_reg;
  assign inbox_addr  = {inbox_reg, 3'd0};
  assign inbox_limit = limit_reg;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  logic                 command;
  logic                 push_asked;
  logic                 push;
  logic                 reject;
  logic [2:0]           queue_count;
  logic                 queue_pop;
  logic [DESC_BITS-1:0] push_word;

  assign command    = write_now && write_index == REG_CMD && write_strb[0];
  assign push_asked = command && write_data[0];
  assign reject     = push_asked && (core_reset || queue_count == 3'd4);
  assign push       = push_asked && !reject;

  for (genvar i = 0; i < 8; i++) begin : g_push
    assign push_word[32*i +: 32] = desc_stage[i];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_clear <= 1'b0;
    end else begin
      cmd_clear <= command && write_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  assign queue_pop  = desc_pop && queue_count != '0;
  assign desc_valid = queue_count != '0;

  // A core reset discards the queue, and pushes are refused while it lasts
  regblk_queue #(.WIDTH(DESC_BITS)) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .discard  (core_reset),
    .push     (push),
    .push_word(push_word),
    .pop      (queue_pop),
    .count    (queue_count),
    .head_word(desc_word)
  );

  // ---------------------------------------------------------------------------
  // Completion and abort
  // ---------------------------------------------------------------------------
  logic        running;
  logic        finish;
  logic        lost;
  logic        abort;
  logic [1:0]  last_status;
  logic [31:0] last_elements;
  logic [31:0] last_runs;

  // The core's busy flag follows every pop until its done event, so a
  // running descriptor with neither has been cleared by a core reset, even
  // one too short to be sampled here. Completions of descriptors popped
  // before a configuration reset are not reported.
  assign finish = running && done_event;
  assign lost   = running && !core_busy && !done_event;
  assign abort  = lost || (core_reset && (queue_count != '0 || (running && !done_event)));

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (abort || finish) begin
      running <= 1'b0;
    end else if (queue_pop) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_status   <= '0;
      last_elements <= '0;
      last_runs     <= '0;
    end else begin
      if (finish) begin
        last_elements <= done_elements;
        last_runs     <= done_runs;
      end
      if (abort) begin
        last_status <= 2'b10;
      end else if (finish) begin
        last_status <= {1'b0, done_error};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------
  logic [4:0] irq_status;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;
  logic [4:0] irq_next;

  always_comb begin
    irq_set             = '0;
    irq_set[IRQ_DONE]   = finish;
    irq_set[IRQ_ERROR]  = finish && done_error;
    irq_set[IRQ_DROP]   = drop_event;
    irq_set[IRQ_ABORT]  = abort;
    irq_set[IRQ_REJECT] = reject;
  end

  assign irq_clear = (write_now && write_index == REG_IRQ_STATUS && write_strb[0]) ? write_data[4:0] : '0;
  assign irq_next  = (irq_status & ~irq_clear) | irq_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      cfg_irq    <= 1'b0;
    end else begin
      irq_status <= irq_next;
      cfg_irq    <= (irq_next & enable_next) != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status and configuration clock phase
  // ---------------------------------------------------------------------------
  logic reset_seen;
  logic busy_seen;

  always_ff @(posedge clk) begin
    reset_seen <= core_reset;
    busy_seen  <= core_busy;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= !cfg_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID:            read_value = ID_VALUE;
      REG_CTRL:          read_value = {31'd0, ctrl_reg};
      REG_NODE:          read_value = {26'd0, node_reg};
      REG_MEM_BASE_HI:   read_value = {24'd0, base_reg};
      REG_INBOX_ADDR:    read_value = {inbox_reg, 3'd0};
      REG_INBOX_LIMIT:   read_value = limit_reg;
      REG_STATUS:        read_value = {27'd0, reset_seen, busy_seen, queue_count};
      REG_IRQ_STATUS:    read_value = {27'd0, irq_status};
      REG_IRQ_ENABLE:    read_value = {27'd0, enable_reg};
      REG_LAST_STATUS:   read_value = {30'd0, last_status};
      REG_LAST_ELEMENTS: read_value = last_elements;
      REG_LAST_RUNS:     read_value = last_runs;
      default: begin
        if (read_index[9:3] == REG_DESC[9:3]) begin
          read_value = desc_stage[read_index[2:0]];
        end else begin
          // One comparison a counter, so that no read can pass the end
          // of the counter vector
          for (int i = 0; i < COUNTERS; i++) begin
            if (read_index == REG_COUNTER + 10'(i)) read_value = counters[32*i +: 32];
          end
        end
      end
    endcase
  end

endmodule
