// ============================================================================
// msort_window.sv
// Run windows and refill of one run-buffer macro
// ============================================================================

module msort_window #(
  parameter int LEAF_DEPTH = 3,
  parameter int RECORDS    = 6
) (
  input  logic        clk,
  input  logic        init,

  // Loader
  input  logic        write_valid,
  input  logic        write_skip,
  input  logic        write_odd,
  input  logic [63:0] write_elem,
  input  logic [2:0]  write_group,
  input  logic        write_last,
  input  logic        side_skip,
  input  logic        side_odd,
  input  logic [2:0]  side_group,
  input  logic [1:0]  owner_ended,

  // Leaf side
  input  logic [1:0]  leaf_pop,
  output logic [1:0]  fill_valid,
  output logic [1:0]  fill_end,
  output logic [1:0]  fill_skip,
  output logic [63:0] fill_elem,
  output logic [1:0][2:0] fill_group,
  output logic [1:0]  fill_last,

  output logic [1:0][6:0] count,
  output logic [1:0]  release_pulse
);

  // ---------------------------------------------------------------------------
  // Per-way state
  // ---------------------------------------------------------------------------
  logic [1:0][5:0]              write_ptr;
  logic [1:0][5:0]              read_ptr;
  logic [1:0][6:0]              avail;
  logic [1:0][2:0]              slots;
  logic [1:0][RECORDS-1:0][2:0] run_group;
  logic [1:0][RECORDS-1:0][5:0] run_end;
  logic [1:0][RECORDS-1:0]      run_skip;
  logic [1:0][3:0]              run_write;
  logic [1:0][3:0]              run_read;
  logic [1:0][2:0]              tail_run;
  logic [1:0]                   run_open;
  logic [1:0]                   end_pushed;

  // Read pipeline: macro output, then the wrapper's output register
  logic        mid_valid;
  logic        mid_odd;
  logic        mid_last;
  logic [2:0]  mid_group;
  logic        data_valid;
  logic        data_odd;
  logic        data_last;
  logic [2:0]  data_group;

  // Skip pipeline of each way, as deep as the read pipeline
  logic [1:0]      skip_mid;
  logic [1:0][2:0] skip_mid_group;
  logic [1:0]      skip_data;
  logic [1:0][2:0] skip_data_group;

  logic [1:0]  want;
  logic [1:0]  space;
  logic [1:0]  skip_issue;
  logic [1:0]  inflight;
  logic [1:0]  end_push;
  logic [1:0]  issue;
  logic [1:0]  write_way;
  logic [1:0]  skip_way;
  logic [1:0]  side_way;
  logic [1:0]  head_last;
  logic [1:0]  head_skip;
  logic [1:0]  drained;
  logic [1:0]  read_entry;
  logic        pick;

  // Record pointers count modulo RECORDS in their low bits, with a wrap bit
  // above them, so that a full set differs from an empty one
  function automatic logic [3:0] next_record(input logic [3:0] pointer);
    return (pointer[2:0] == 3'(RECORDS - 1)) ? {!pointer[3], 3'd0} : pointer + 4'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Refill arbiter
  // ---------------------------------------------------------------------------
  // A skip record at the read side passes beside the arbiter, in a pipeline
  // of its own, ahead of the entries of later records. It therefore never
  // waits for a way that is popped in every cycle.
  // Record reads by compare, so that no pointer value reads past the records
  function automatic logic record_bit(input logic [RECORDS-1:0] records, input logic [2:0] pointer);
    logic value;
    value = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      value = value | ((pointer == 3'(r)) & records[r]);
    end
    return value;
  endfunction

  function automatic logic [5:0] record_end(input logic [RECORDS-1:0][5:0] records, input logic [2:0] pointer);
    logic [5:0] value;
    value = '0;
    for (int r = 0; r < RECORDS; r++) begin
      value = value | ({6{pointer == 3'(r)}} & records[r]);
    end
    return value;
  endfunction

  function automatic logic [2:0] record_group(input logic [RECORDS-1:0][2:0] records, input logic [2:0] pointer);
    logic [2:0] value;
    value = '0;
    for (int r = 0; r < RECORDS; r++) begin
      value = value | ({3{pointer == 3'(r)}} & records[r]);
    end
    return value;
  endfunction

  for (genvar i = 0; i < 2; i++) begin : g_want
    assign drained[i]    = (run_write[i] == run_read[i]);
    assign head_skip[i]  = !drained[i] && record_bit(run_skip[i], run_read[i][2:0]);
    assign space[i]      = (slots[i] < 3'(LEAF_DEPTH)) || leaf_pop[i];
    assign want[i]       = (avail[i] != 7'd0) && !head_skip[i] && space[i];
    assign skip_issue[i] = head_skip[i] && space[i];
    assign inflight[i]   = (mid_valid && mid_odd == i[0]) ||
                           (data_valid && data_odd == i[0]) || skip_mid[i] || skip_data[i];
    assign end_push[i]   = owner_ended[i] && !end_pushed[i] && (avail[i] == 7'd0) && !head_skip[i] &&
                           !inflight[i] && (slots[i] < 3'(LEAF_DEPTH));
    assign head_last[i]  = !(run_open[i] && run_read[i][2:0] == tail_run[i]) &&
                           (record_end(run_end[i], run_read[i][2:0]) == read_ptr[i]);
    assign write_way[i]  = write_valid && (write_odd == i[0]);
    assign side_way[i]   = side_skip && (side_odd == i[0]);
    assign skip_way[i]   = (write_skip && (write_odd == i[0])) || side_way[i];
    assign read_entry[i] = issue[i];
  end

  // The popped way goes first. Otherwise the odd way does, which cannot
  // starve the even way because a leaf that is not popped fills in three reads.
  assign pick     = want[1] && !(want[0] && leaf_pop[0]);
  assign issue[0] = want[0] && !pick;
  assign issue[1] = want[1] && pick;

  // ---------------------------------------------------------------------------
  // Window bookkeeping
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 2; i++) begin : g_way
    always_ff @(posedge clk) begin
      if (init) begin
        write_ptr[i]  <= 6'd0;
        read_ptr[i]   <= 6'd0;
        avail[i]      <= 7'd0;
        slots[i]      <= 3'd0;
        run_write[i]  <= 4'd0;
        run_read[i]   <= 4'd0;
        run_open[i]   <= 1'b0;
        end_pushed[i] <= 1'b0;
      end else begin
        if (write_way[i]) begin
          write_ptr[i] <= write_ptr[i] + 6'd1;
          run_open[i]  <= !write_last;
          if (!run_open[i]) begin
            run_write[i] <= next_record(run_write[i]);
          end
        end
        if (skip_way[i]) begin
          run_write[i] <= next_record(run_write[i]);
        end
        if (read_entry[i]) begin
          read_ptr[i] <= read_ptr[i] + 6'd1;
        end
        if ((issue[i] && head_last[i]) || skip_issue[i]) begin
          run_read[i] <= next_record(run_read[i]);
        end
        if (write_way[i] != read_entry[i]) begin
          avail[i] <= write_way[i] ? avail[i] + 7'd1 : avail[i] - 7'd1;
        end
        if ((issue[i] || skip_issue[i] || end_push[i]) != leaf_pop[i]) begin
          slots[i] <= leaf_pop[i] ? slots[i] - 3'd1 : slots[i] + 3'd1;
        end
        if (end_push[i]) begin
          end_pushed[i] <= 1'b1;
        end
      end
    end

    // Run marks and group tags beside the macro. Every record but the open
    // one is closed.
    assign tail_run[i] = !run_open[i] ? run_write[i][2:0] :
                         (run_write[i][2:0] == 3'd0) ? 3'(RECORDS - 1) : run_write[i][2:0] - 3'd1;

    always_ff @(posedge clk) begin
      if (write_way[i]) begin
        if (!run_open[i]) begin
          run_group[i][run_write[i][2:0]] <= write_group;
        end
        if (write_last) begin
          run_end[i][tail_run[i]] <= write_ptr[i];
        end
      end
      if (skip_way[i]) begin
        run_group[i][run_write[i][2:0]] <= side_way[i] ? side_group : write_group;
      end
    end

    for (genvar r = 0; r < RECORDS; r++) begin : g_skip
      always_ff @(posedge clk) begin
        if (init) begin
          run_skip[i][r] <= 1'b0;
        end else if (((write_way[i] && !run_open[i]) || skip_way[i]) && run_write[i][2:0] == 3'(r)) begin
          run_skip[i][r] <= skip_way[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // The read is issued in the cycle of the pop, so that a way that wins every
  // cycle needs only three leaf entries.
  always_ff @(posedge clk) begin
    if (init) begin
      mid_valid     <= 1'b0;
      data_valid    <= 1'b0;
      skip_mid      <= 2'b00;
      skip_data     <= 2'b00;
      release_pulse <= 2'b00;
    end else begin
      mid_valid     <= issue[0] || issue[1];
      data_valid    <= mid_valid;
      skip_mid      <= skip_issue;
      skip_data     <= skip_mid;
      release_pulse <= read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (issue[0] || issue[1]) begin
      mid_odd   <= pick;
      mid_last  <= head_last[pick];
      mid_group <= record_group(run_group[pick], run_read[pick][2:0]);
    end
    if (mid_valid) begin
      data_odd   <= mid_odd;
      data_last  <= mid_last;
      data_group <= mid_group;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skip_pipe
    always_ff @(posedge clk) begin
      if (skip_issue[i]) begin
        skip_mid_group[i] <= record_group(run_group[i], run_read[i][2:0]);
      end
      if (skip_mid[i]) begin
        skip_data_group[i] <= skip_mid_group[i];
      end
    end
  end

  assign count   = avail;

  sram_runbuf u_runbuf (
    .clk        (clk),
    .write_en   (write_valid),
    .write_addr ({write_odd, write_ptr[write_odd]}),
    .write_data (write_elem),
    .read_en    (read_entry[0] || read_entry[1]),
    .read_addr  ({pick, read_ptr[pick]}),
    .read_data  (fill_elem)
  );

  // ---------------------------------------------------------------------------
  // Leaf fill
  // ---------------------------------------------------------------------------
  assign fill_valid[0] = (data_valid && !data_odd) || skip_data[0] || end_push[0];
  assign fill_valid[1] = (data_valid && data_odd) || skip_data[1] || end_push[1];
  assign fill_end      = end_push;
  assign fill_skip     = skip_data;

  for (genvar i = 0; i < 2; i++) begin : g_fill
    assign fill_group[i] = skip_data[i] ? skip_data_group[i] : data_group;
    assign fill_last[i]  = skip_data[i] || data_last;
  end

  // Checks
`ifndef SYNTHESIS
  // Checks wait for the first init, because a random power-up state can
  // break them before the core reset arrives. The flag stands in the
  // property, which samples it before the edge, and not in disable iff,
  // which would see it set on the edge of that first init.
  bit init_applied = 1'b0;

  always @(posedge clk) begin
    if (init) begin
      init_applied <= 1'b1;
    end
  end

  function automatic logic [2:0] used_records(input logic [3:0] write, input logic [3:0] read);
    return (write[3] == read[3]) ? write[2:0] - read[2:0] : write[2:0] + 3'(RECORDS) - read[2:0];
  endfunction

  for (genvar i = 0; i < 2; i++) begin : g_check
    window_overflow : assert property (@(posedge clk) disable iff (init)
      init_applied |-> !(write_way[i] && avail[i] == 7'd64));
    run_overflow : assert property (@(posedge clk) disable iff (init)
      init_applied |-> !((write_way[i] && !run_open[i] || skip_way[i]) &&
                         used_records(run_write[i], run_read[i]) == 3'(RECORDS)));
    write_after_end : assert property (@(posedge clk) disable iff (init)
      init_applied |-> !(write_way[i] && owner_ended[i]));
    side_alone : assert property (@(posedge clk) disable iff (init)
      init_applied |-> !(side_way[i] && (write_way[i] || (write_skip && write_odd == i[0]))));
  end
`endif

endmodule
