// ============================================================================
// netif_fetch.sv
// Queue reader with two-cycle macro latency and prefetch
// ============================================================================

module netif_fetch #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             enable,
  input  logic [6:0]       write_ptr,
  input  logic [6:0]       restart_ptr,

  // Queue macro read port
  output logic             read_en,
  output logic [5:0]       read_addr,
  input  logic [WIDTH-1:0] arrive_data,

  // Output register
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             deliver
);

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  logic [6:0] read_ptr;
  logic       first_valid;
  logic       second_valid;
  logic [1:0] held_count;
  logic [2:0] ahead;
  logic [2:0] words;

  // Words read and not yet in the output register, and all words read and
  // not yet delivered. The limits keep the buffer from overflowing without
  // looking at out_ready, and still leave a read in every cycle that
  // delivers while the queue has entries.
  assign ahead = {2'd0, first_valid} + {2'd0, second_valid} + {1'b0, held_count};
  assign words = ahead + {2'd0, out_valid};

  assign read_en   = !flush && enable && read_ptr != write_ptr && ahead <= 3'd2 && words <= 3'd3;
  assign read_addr = read_ptr[5:0];

  always_ff @(posedge clk) begin
    if (flush) begin
      read_ptr     <= restart_ptr;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= read_en;
      second_valid <= first_valid;
      if (read_en) begin
        read_ptr <= read_ptr + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------
  logic             load;
  logic             take_held;
  logic             push;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [WIDTH-1:0] held [3];
  logic [WIDTH-1:0] head_data;

  assign deliver   = out_valid && out_ready;
  assign load      = enable && (!out_valid || out_ready) && (held_count != 2'd0 || second_valid);
  assign take_held = load && held_count != 2'd0;
  assign push      = second_valid && !(load && held_count == 2'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      head       <= '0;
      tail       <= '0;
      held_count <= '0;
    end else begin
      if (take_held) begin
        head <= head == 2'd2 ? 2'd0 : head + 2'd1;
      end
      if (push) begin
        tail <= tail == 2'd2 ? 2'd0 : tail + 2'd1;
      end
      held_count <= held_count + {1'b0, push} - {1'b0, take_held};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      held[tail] <= arrive_data;
    end
  end

  // head never reaches 3, but an index past the array would read x
  always_comb begin
    case (head)
      2'd0:    head_data = held[0];
      2'd1:    head_data = held[1];
      default: head_data = held[2];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (deliver) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= take_held ? head_data : arrive_data;
    end
  end

endmodule
