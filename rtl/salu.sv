// ============================================================================
// salu.sv
// Semiring ALU, combines equal keys of the sorted stream
// ============================================================================

module salu
  import abacot_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [DESC_BITS-1:0] desc,
  input  logic                 desc_start,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [ELEM_BITS-1:0] in_elem,
  input  logic [WAY_BITS-1:0]  in_way,
  input  logic                 in_group_end,
  input  logic                 in_desc_end,
  input  logic                 in_empty,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [ELEM_BITS-1:0] out_elem,
  output logic                 out_run_end,
  output logic                 out_desc_end,
  output logic                 out_empty
);

  localparam int SPLIT = 2 * ((SORTER_WAYS + 3) / 4);

  typedef struct packed {
    logic [63:0] elem;
    logic        empty;
    logic        group_end;
    logic        desc_end;
    logic        from_a;
    logic        from_b;
    logic        cont;
    logic        prev_open;
  } token_t;

  function automatic logic [1:0] next_part(input logic [1:0] part);
    return (part == 2'd2) ? 2'd0 : part + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic busy;
  logic clock_enable;

  assign clock_enable = reset | desc_start | in_valid | busy;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Mode
  // ---------------------------------------------------------------------------
  logic mode_emul;
  logic mode_plus_times;
  logic mode_min_plus;
  logic mode_or_and;

  always_ff @(posedge gated_clk) begin
    if (desc_start) begin
      mode_emul       <= (desc[DESC_KIND_LSB +: 2] == KIND_EMUL);
      mode_plus_times <= (desc[DESC_SEMIRING_LSB +: 2] == SEMIRING_PLUS_TIMES);
      mode_min_plus   <= (desc[DESC_SEMIRING_LSB +: 2] == SEMIRING_MIN_PLUS);
      mode_or_and     <= (desc[DESC_SEMIRING_LSB +: 2] == SEMIRING_OR_AND);
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer with key compare
  // ---------------------------------------------------------------------------
  // in_ready is registered, so two entries absorb the token that arrives
  // while it falls and still allow one token per cycle.
  logic        advance;
  logic [1:0]  skid_count;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  token_t      skid [2];
  token_t      incoming;
  token_t      head;
  logic        head_valid;
  logic        push;
  logic        pop;
  logic [1:0]  skid_count_next;
  logic [31:0] last_key;
  logic        last_open;

  assign push       = in_valid && in_ready;
  assign head_valid = (skid_count != 2'd0);
  assign head       = skid[skid_read_ptr];
  assign pop        = advance && head_valid;

  always_comb begin
    incoming.elem      = in_elem;
    incoming.empty     = in_empty;
    incoming.group_end = in_group_end;
    incoming.desc_end  = in_desc_end;
    incoming.from_a    = (in_way == WAY_BITS'(0));
    incoming.from_b    = (in_way == WAY_BITS'(SPLIT));
    incoming.cont      = !in_empty && last_open && (in_elem[63:32] == last_key);
    incoming.prev_open = last_open;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      in_ready       <= 1'b0;
      last_open      <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      in_ready   <= (skid_count_next != 2'd2);
      if (push) begin
        skid_write_ptr <= ~skid_write_ptr;
        last_open      <= !in_empty && !in_group_end && !in_desc_end;
      end
      if (pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      skid[skid_write_ptr] <= incoming;
      if (!in_empty) begin
        last_key <= in_elem[63:32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------
  logic        b_valid;
  token_t      b_token;
  logic [1:0]  b_part;
  logic [1:0]  b_seen;
  logic        b_forward_sum;
  logic        b_forward_raw;

  // Sequence state after the last issued element
  logic [1:0]  seq_part;
  logic [1:0]  seq_seen;
  logic [1:0]  seq_count;
  logic [31:0] seq_key;
  logic [31:0] accumulator;
  logic [31:0] held_value;
  logic        held_a;
  logic        held_b;

  // Pipeline beside the arithmetic units
  logic        s_valid [1:3];
  logic        s_write [1:3];
  logic        s_raw_select [1:3];
  logic        s_mul_select [1:3];
  logic [1:0]  s_part [1:3];
  logic [31:0] s_raw [1:3];
  logic        s_close [1:3];
  logic [1:0]  s_marks [1:3];
  logic [1:0]  s_count [1:3];
  logic [31:0] s_key [1:3];

  logic [31:0] partial_sum [3];
  logic        sum_valid;
  logic [31:0] sum_result;
  logic        product_valid;
  logic [31:0] product_result;
  logic [31:0] stage3_value;

  logic        b_element;
  logic [31:0] b_value;
  logic        late_close;
  logic [1:0]  merge_marks;
  logic        entering_valid;
  logic [1:0]  entering_part;
  logic [1:0]  entering_seen;
  logic        continuing;
  logic        first_of_part;
  logic [31:0] min_value;
  logic [31:0] accumulator_next;
  logic [31:0] add_operand;
  logic        have_a;
  logic        have_b;
  logic        pair_now;
  logic        hold_now;

  logic        slot_valid;
  logic        slot_write;
  logic        slot_add;
  logic        slot_mul;
  logic        slot_raw_select;
  logic [1:0]  slot_part;
  logic [31:0] slot_raw;
  logic        slot_close;
  logic [1:0]  slot_marks;
  logic [1:0]  slot_count;
  logic [31:0] slot_key;
  logic [1:0]  element_count;

  assign b_element   = b_valid && !b_token.empty;
  assign b_value     = b_token.elem[31:0];
  assign continuing  = b_token.cont;
  assign late_close  = pop && !head.cont && head.prev_open;
  assign merge_marks = (pop && head.empty && head.prev_open) ? {head.group_end, head.desc_end} : 2'b00;

  // Partial sum and count of the token that enters the issue stage
  assign entering_valid = pop && !(head.empty && head.prev_open);
  assign entering_part  = !head.cont ? 2'd0 : (b_element ? next_part(b_part) : seq_part);
  assign entering_seen  = !head.cont ? 2'd0 :
                          (b_element ? ((b_seen == 2'd3) ? 2'd3 : b_seen + 2'd1) : seq_seen);

  fp32_min u_min (
    .a      (accumulator),
    .b      (b_value),
    .result (min_value)
  );

  assign first_of_part    = (b_seen != 2'd3);
  assign accumulator_next = !continuing ? b_value :
                            (mode_or_and ? (accumulator | b_value) : min_value);

  // The previous add of this partial sum can end in this very cycle, so its
  // result is taken from the adder output, selected one cycle ahead.
  assign add_operand      = mode_emul     ? held_value :
                            b_forward_sum ? sum_result :
                            b_forward_raw ? s_raw[3] :
                            b_part[1]     ? partial_sum[2] :
                            b_part[0]     ? partial_sum[1] :
                                            partial_sum[0];

  assign have_a   = continuing && held_a;
  assign have_b   = continuing && held_b;
  assign pair_now = (b_token.from_a && !have_a && have_b) || (b_token.from_b && !have_b && have_a);
  assign hold_now = (b_token.from_a && !have_a && !have_b) || (b_token.from_b && !have_b && !have_a);

  always_comb begin
    slot_write      = 1'b0;
    slot_add        = 1'b0;
    slot_mul        = 1'b0;
    slot_raw_select = 1'b0;
    slot_part       = 2'd0;
    slot_raw        = b_value;
    element_count   = 2'd1;
    if (mode_emul) begin
      element_count = (continuing && seq_count != 2'd0) || pair_now ? 2'd1 : 2'd0;
      if (pair_now) begin
        slot_write      = 1'b1;
        slot_add        = mode_min_plus;
        slot_mul        = mode_plus_times;
        slot_raw_select = mode_or_and;
        slot_raw        = held_value & b_value;
      end
    end else if (mode_plus_times) begin
      slot_write      = 1'b1;
      slot_add        = !first_of_part;
      slot_raw_select = first_of_part;
      slot_part       = b_part;
      element_count   = (b_seen == 2'd3) ? 2'd3 : b_seen + 2'd1;
    end else begin
      slot_write      = 1'b1;
      slot_raw_select = 1'b1;
      slot_raw        = accumulator_next;
    end
    if (!b_element) begin
      slot_write      = 1'b0;
      slot_add        = 1'b0;
      slot_mul        = 1'b0;
      slot_raw_select = 1'b0;
    end
  end

  always_comb begin
    slot_marks = merge_marks;
    if (b_valid) begin
      slot_marks = slot_marks | {b_token.group_end, b_token.desc_end};
    end
    slot_close = late_close || (b_valid && (b_token.empty || b_token.group_end || b_token.desc_end));
    slot_valid = slot_write || slot_close;
    if (b_element) begin
      slot_count = element_count;
      slot_key   = b_token.elem[63:32];
    end else if (b_valid) begin
      slot_count = 2'd0;
      slot_key   = seq_key;
    end else begin
      slot_count = seq_count;
      slot_key   = seq_key;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= entering_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && entering_valid) begin
      b_token       <= head;
      b_part        <= entering_part;
      b_seen        <= entering_seen;
      b_forward_sum <= s_write[2] && !s_raw_select[2] && (s_part[2] == entering_part);
      b_forward_raw <= s_write[2] && s_raw_select[2] && (s_part[2] == entering_part);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && b_element) begin
      seq_part  <= next_part(b_part);
      seq_seen  <= (b_seen == 2'd3) ? 2'd3 : b_seen + 2'd1;
      seq_count <= element_count;
      seq_key   <= b_token.elem[63:32];
      if (!mode_emul && !mode_plus_times) begin
        accumulator <= accumulator_next;
      end
      if (mode_emul) begin
        held_a <= have_a || b_token.from_a;
        held_b <= have_b || b_token.from_b;
      end
      if (mode_emul && hold_now) begin
        held_value <= b_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate: three interleaved partial sums
  // ---------------------------------------------------------------------------
  fp32_add u_sum (
    .clk       (gated_clk),
    .reset     (reset),
    .enable    (advance),
    .in_valid  (slot_add),
    .a         (add_operand),
    .b         (b_value),
    .out_valid (sum_valid),
    .result    (sum_result)
  );

  fp32_mul u_product (
    .clk       (gated_clk),
    .reset     (reset),
    .enable    (advance),
    .in_valid  (slot_mul),
    .a         (held_value),
    .b         (b_value),
    .out_valid (product_valid),
    .result    (product_result)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s_valid[1] <= 1'b0;
      s_valid[2] <= 1'b0;
      s_valid[3] <= 1'b0;
      s_write[1] <= 1'b0;
      s_write[2] <= 1'b0;
      s_write[3] <= 1'b0;
    end else if (advance) begin
      s_valid[1] <= slot_valid;
      s_valid[2] <= s_valid[1];
      s_valid[3] <= s_valid[2];
      s_write[1] <= slot_write;
      s_write[2] <= s_write[1];
      s_write[3] <= s_write[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && slot_valid) begin
      s_raw_select[1] <= slot_raw_select;
      s_mul_select[1] <= slot_mul;
      s_part[1]       <= slot_part;
      s_close[1]      <= slot_close;
      s_marks[1]      <= slot_marks;
      s_count[1]      <= slot_count;
      s_key[1]        <= slot_key;
    end
    if (advance && slot_raw_select) begin
      s_raw[1] <= slot_raw;
    end
    for (int n = 2; n <= 3; n++) begin
      if (advance && s_valid[n-1]) begin
        s_raw_select[n] <= s_raw_select[n-1];
        s_mul_select[n] <= s_mul_select[n-1];
        s_part[n]       <= s_part[n-1];
        s_close[n]      <= s_close[n-1];
        s_marks[n]      <= s_marks[n-1];
        s_count[n]      <= s_count[n-1];
        s_key[n]        <= s_key[n-1];
        s_raw[n]        <= s_raw[n-1];
      end
    end
  end

  assign stage3_value = s_raw_select[3] ? s_raw[3] :
                        s_mul_select[3] ? product_result :
                                          sum_result;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (advance && s_write[3] && s_part[3] == 2'(n)) begin
        partial_sum[n] <= stage3_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final sums: (s0 + s1) + s2
  // ---------------------------------------------------------------------------
  logic [31:0] closing [3];
  logic        closing_valid;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      closing[n] = (s_write[3] && s_part[3] == 2'(n)) ? stage3_value : partial_sum[n];
    end
  end

  assign closing_valid = s_valid[3] && s_close[3] && ((s_count[3] != 2'd0) || (s_marks[3] != 2'b00));

  logic        t_valid [1:3];
  logic [1:0]  t_count [1:3];
  logic [1:0]  t_marks [1:3];
  logic [31:0] t_key [1:3];
  logic [31:0] t_pass [1:3];
  logic [31:0] t_last [1:3];
  logic        first_sum_valid;
  logic [31:0] first_sum;
  logic [31:0] first_value;

  fp32_add u_first_sum (
    .clk       (gated_clk),
    .reset     (reset),
    .enable    (advance),
    .in_valid  (closing_valid && s_count[3][1]),
    .a         (closing[0]),
    .b         (closing[1]),
    .out_valid (first_sum_valid),
    .result    (first_sum)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t_valid[1] <= 1'b0;
      t_valid[2] <= 1'b0;
      t_valid[3] <= 1'b0;
    end else if (advance) begin
      t_valid[1] <= closing_valid;
      t_valid[2] <= t_valid[1];
      t_valid[3] <= t_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && closing_valid) begin
      t_count[1] <= s_count[3];
      t_marks[1] <= s_marks[3];
      t_key[1]   <= s_key[3];
      t_pass[1]  <= closing[0];
      t_last[1]  <= closing[2];
    end
    for (int n = 2; n <= 3; n++) begin
      if (advance && t_valid[n-1]) begin
        t_count[n] <= t_count[n-1];
        t_marks[n] <= t_marks[n-1];
        t_key[n]   <= t_key[n-1];
        t_pass[n]  <= t_pass[n-1];
        t_last[n]  <= t_last[n-1];
      end
    end
  end

  assign first_value = t_count[3][1] ? first_sum : t_pass[3];

  logic        u_valid [1:3];
  logic [1:0]  u_count [1:3];
  logic [1:0]  u_marks [1:3];
  logic [31:0] u_key [1:3];
  logic [31:0] u_pass [1:3];
  logic        second_sum_valid;
  logic [31:0] second_sum;
  logic [31:0] final_value;

  fp32_add u_second_sum (
    .clk       (gated_clk),
    .reset     (reset),
    .enable    (advance),
    .in_valid  (t_valid[3] && (t_count[3] == 2'd3)),
    .a         (first_value),
    .b         (t_last[3]),
    .out_valid (second_sum_valid),
    .result    (second_sum)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      u_valid[1] <= 1'b0;
      u_valid[2] <= 1'b0;
      u_valid[3] <= 1'b0;
    end else if (advance) begin
      u_valid[1] <= t_valid[3];
      u_valid[2] <= u_valid[1];
      u_valid[3] <= u_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && t_valid[3]) begin
      u_count[1] <= t_count[3];
      u_marks[1] <= t_marks[3];
      u_key[1]   <= t_key[3];
      u_pass[1]  <= first_value;
    end
    for (int n = 2; n <= 3; n++) begin
      if (advance && u_valid[n-1]) begin
        u_count[n] <= u_count[n-1];
        u_marks[n] <= u_marks[n-1];
        u_key[n]   <= u_key[n-1];
        u_pass[n]  <= u_pass[n-1];
      end
    end
  end

  assign final_value = (u_count[3] == 2'd3) ? second_sum : u_pass[3];

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  assign advance = !out_valid || out_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= u_valid[3];
    end
  end

  // A descriptor end also ends the run
  always_ff @(posedge gated_clk) begin
    if (advance && u_valid[3]) begin
      out_elem     <= {u_key[3], final_value};
      out_run_end  <= u_marks[3][1] | u_marks[3][0];
      out_desc_end <= u_marks[3][0];
      out_empty    <= (u_count[3] == 2'd0);
    end
  end

  assign busy = (skid_count != 2'd0) || !in_ready || b_valid ||
                s_valid[1] || s_valid[2] || s_valid[3] ||
                t_valid[1] || t_valid[2] || t_valid[3] ||
                u_valid[1] || u_valid[2] || u_valid[3] || out_valid;

endmodule
