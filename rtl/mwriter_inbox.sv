// ============================================================================
// mwriter_inbox.sv
// Inbox beat gathering for received packets
// ============================================================================

module mwriter_inbox
  import abacot_pkg::*;
(
  input  logic         clk,
  input  logic         data_clk,
  input  logic         reset,
  input  logic         clear,
  input  logic [7:0]   mem_base_hi,
  input  logic [31:0]  inbox_addr,
  input  logic [31:0]  inbox_limit,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_elem,

  output logic         beat_valid,
  output logic [34:0]  beat_addr,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_strb,
  input  logic         beat_take,

  input  logic         resp_valid,
  input  logic         resp_ok,

  output logic         busy,
  output logic         drop,
  output logic [31:0]  pkt_recv,
  output logic [31:0]  drop_overflow,
  output logic [31:0]  drop_write
);

  localparam int OUTSTANDING = 4;

  // ---------------------------------------------------------------------------
  // Receive queue, two entries behind a registered ready
  // ---------------------------------------------------------------------------
  logic [63:0] queue [2];
  logic        queue_wr;
  logic        queue_rd;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign push       = rx_valid & rx_ready;
  assign count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_wr    <= 1'b0;
      queue_rd    <= 1'b0;
      queue_count <= 2'd0;
      rx_ready    <= 1'b0;
    end else begin
      queue_count <= count_next;
      rx_ready    <= count_next != 2'd2;
      if (push) begin
        queue_wr <= ~queue_wr;
      end
      if (pop) begin
        queue_rd <= ~queue_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= rx_elem;
    end
  end

  // ---------------------------------------------------------------------------
  // Placement: index check, lane and beat address
  // ---------------------------------------------------------------------------
  logic [31:0] index;
  logic        over_limit;
  logic [1:0]  lane;
  logic        lane_carry;
  logic [26:0] elem_beat;
  logic [3:0]  lanes;
  logic        pending;
  logic        place;
  logic        drop_now;
  logic        beat_full;
  logic        run_empty;

  assign over_limit = index >= inbox_limit;
  assign {lane_carry, lane} = {1'b0, inbox_addr[4:3]} + {1'b0, index[1:0]};
  assign elem_beat  = inbox_addr[31:5] + index[28:2] + {26'd0, lane_carry};
  assign pop        = (queue_count != 2'd0) & (~pending | over_limit);
  assign drop_now   = pop & over_limit;
  assign place      = pop & ~over_limit;
  assign beat_full  = place & (lane == 2'd3);
  assign run_empty  = (count_next == 2'd0) & ~rx_valid;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      index <= 32'd0;
    end else if (place) begin
      index <= index + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lanes   <= 4'd0;
      pending <= 1'b0;
    end else begin
      if (beat_take) begin
        lanes   <= 4'd0;
        pending <= 1'b0;
      end else begin
        if (place) begin
          lanes[lane] <= 1'b1;
        end
        if (beat_full || (run_empty && (lanes != 4'd0 || place))) begin
          pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place && lanes == 4'd0) begin
      beat_addr <= {mem_base_hi, elem_beat};
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (place && lane == 2'(i)) begin
        beat_data[64 * i +: 64] <= queue[queue_rd];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_strb[8 * i +: 8] = {8{lanes[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Beats waiting for their write response
  // ---------------------------------------------------------------------------
  logic [2:0] resp_queue [OUTSTANDING];
  logic [1:0] resp_wr;
  logic [1:0] resp_rd;
  logic [2:0] resp_count;
  logic [2:0] beat_elems;

  assign beat_elems = {2'd0, lanes[0]} + {2'd0, lanes[1]} + {2'd0, lanes[2]} + {2'd0, lanes[3]};
  assign beat_valid = pending & (resp_count != 3'(OUTSTANDING));

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_wr    <= 2'd0;
      resp_rd    <= 2'd0;
      resp_count <= 3'd0;
    end else begin
      if (beat_take) begin
        resp_wr <= resp_wr + 2'd1;
      end
      if (resp_valid) begin
        resp_rd <= resp_rd + 2'd1;
      end
      resp_count <= resp_count + {2'd0, beat_take} - {2'd0, resp_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      resp_queue[resp_wr] <= beat_elems;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pkt_recv <= 32'd0;
    end else if (resp_valid && resp_ok) begin
      pkt_recv <= pkt_recv + {29'd0, resp_queue[resp_rd]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      drop_overflow <= 32'd0;
    end else if (drop_now) begin
      drop_overflow <= drop_overflow + 32'd1;
    end
  end

  // Packets of a beat whose write failed are counted here, so that every
  // accepted packet still has a count
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      drop_write <= 32'd0;
    end else if (resp_valid && !resp_ok) begin
      drop_write <= drop_write + {29'd0, resp_queue[resp_rd]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
    end else begin
      drop <= drop_now || (resp_valid && !resp_ok);
    end
  end

  assign busy = rx_valid | (queue_count != 2'd0) | (lanes != 4'd0);

endmodule
