// ============================================================================
// mreader.sv
// Matrix reader, read requests and beat unpacking
// ============================================================================

module mreader
  import abacot_pkg::*;
#(
  parameter int READER = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [DESC_BITS-1:0]   desc,
  input  logic                   desc_start,
  input  logic [7:0]             mem_base_hi,

  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [39:0]            ar_addr,
  output logic [7:0]             ar_len,
  input  logic                   r_valid,
  input  logic [255:0]           r_data,
  input  logic                   r_last,
  input  logic [1:0]             r_resp,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [ELEM_BITS-1:0]   out_elem,
  output logic                   out_last,
  input  logic                   rewind,
  input  logic [31:0]            rewind_index,

  output logic                   ld_valid,
  input  logic                   ld_ready,
  output logic [ELEM_BITS-1:0]   ld_elem,
  output logic [WAY_BITS-1:0]    ld_way,
  output logic [GROUP_BITS-1:0]  ld_group,
  output logic                   ld_last,
  output logic                   ld_end,
  output logic                   ld_skip,
  output logic                   side_valid,
  output logic [WAY_BITS-1:0]    side_way,
  output logic [GROUP_BITS-1:0]  side_group,
  input  logic [SORTER_WAYS-1:0] win_release,
  input  logic [GROUP_BITS-1:0]  sort_group,

  // Run table sweep, made by reader A and used by both
  output logic [SWEEP_RING-1:0]       sweep_ring_out,
  output logic [$clog2(SWEEP_RING):0] sweep_wr_out,
  output logic                        sweep_done_out,
  output logic [SWEEP_DEPTH-1:0]      sweep_room_out,
  input  logic [SWEEP_RING-1:0]       sweep_ring_in,
  output logic [SWEEP_RING-1:0]       sweep_short_out,
  input  logic [SWEEP_RING-1:0]       sweep_short_in,
  output logic [SWEEP_RING-1:0][SORTER_WAYS-1:0] sweep_own_out,
  input  logic [SWEEP_RING-1:0][SORTER_WAYS-1:0] sweep_own_in,
  input  logic [$clog2(SWEEP_RING):0] sweep_wr_in,
  input  logic                        sweep_done_in,
  input  logic [SWEEP_DEPTH-1:0]      sweep_room_in,
  output logic                        fold_valid_out,
  output logic [$clog2(SWEEP_RING):0] fold_pos_out,
  output logic [15:0]                 fold_skip_out,
  output logic                        fold_held_out,
  input  logic                        fold_valid_in,
  input  logic [$clog2(SWEEP_RING):0] fold_pos_in,
  input  logic [15:0]                 fold_skip_in,
  input  logic                        fold_held_in,

  output logic                   rd_error,
  output logic                   rd_busy
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SPLIT      = 2 * ((SORTER_WAYS + 3) / 4);
  localparam int NW         = (READER != 0) ? SORTER_WAYS - SPLIT : SPLIT;
  localparam int W0         = (READER != 0) ? SPLIT : 0;
  localparam int LW         = (NW > 1) ? $clog2(NW) : 1;
  localparam int STEP_BITS  = $clog2(SORTER_WAYS + 1);
  // A beat is held from its request until its last element is unpacked,
  // about the read latency plus 11 cycles. Sixteen beats match the 64
  // entries of a way's window credit, so neither runs short before the other.
  localparam int BEATS      = 16;
  localparam int SEGS       = 16;
  localparam int BEAT_PTR   = $clog2(BEATS);
  localparam int BEAT_CNT   = $clog2(BEATS + 2);
  localparam int SEG_PTR    = $clog2(SEGS);
  localparam int SEG_CNT    = $clog2(SEGS + 1);
  localparam int CREDITS    = WINDOW_DEPTH;
  // Run table sweep: group bits kept ahead of the ways
  localparam int RING        = SWEEP_RING;
  localparam int RING_PTR    = $clog2(RING) + 1;
  localparam int SWEEP_BEATS = 8;
  // Groups that one sweep request can close: its entries end at most
  // ceil(4 SWEEP_BEATS / k) groups, and the end of the table one more
  localparam int SWEEP_CLOSE = (4 * SWEEP_BEATS + SORTER_WAYS - 1) / SORTER_WAYS + 1;
  localparam int FOLD_GAP    = 2;

  localparam logic [2:0] OP_DATA  = 3'd0;
  localparam logic [2:0] OP_LOAD  = 3'd1;
  localparam logic [2:0] OP_TABLE = 3'd2;
  localparam logic [2:0] OP_END   = 3'd3;
  localparam logic [2:0] OP_SKIP  = 3'd4;

  // Segment kinds with bit 1 set carry no beat
  localparam logic [1:0] SEG_DATA  = 2'd0;
  localparam logic [1:0] SEG_END   = 2'd2;
  localparam logic [1:0] SEG_SKIP  = 2'd3;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------
  logic [1:0]  kind;
  logic        fixed;
  logic [31:0] a_addr;
  logic [31:0] a_count;
  logic [31:0] b_addr;
  logic [31:0] b_count;
  logic [31:0] stream_base;
  logic [31:0] stream_count;
  logic [31:0] run_base;
  logic [31:0] run_count;

  assign kind         = desc[DESC_KIND_LSB +: 2];
  assign fixed        = desc[DESC_FIXED_BIT];
  assign a_addr       = desc[DESC_A_ADDR_LSB +: 32];
  assign a_count      = desc[DESC_A_COUNT_LSB +: 32];
  assign b_addr       = desc[DESC_B_ADDR_LSB +: 32];
  assign b_count      = desc[DESC_B_COUNT_LSB +: 32];
  assign stream_base  = (READER != 0) ? b_addr : a_addr;
  assign stream_count = (READER != 0) ? b_count : a_count;

  // Modes, registered at the start. Fixed runs of up to 16 elements are read
  // as whole blocks of a group, so that four groups fit the run windows.
  logic mode_ld;
  logic mode_stream;
  logic mode_block;
  logic mode_fixed;
  logic mode_table;
  logic mode_rewind;
  logic mode_credit;
  logic mode_lead;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_ld     <= 1'b0;
      mode_stream <= 1'b1;
      mode_block  <= 1'b0;
      mode_fixed  <= 1'b0;
      mode_table  <= 1'b0;
      mode_rewind <= 1'b0;
      mode_credit <= 1'b0;
      mode_lead   <= 1'b0;
    end else if (desc_start) begin
      mode_ld     <= kind != KIND_MULTIPLY;
      mode_stream <= kind != KIND_MERGE;
      mode_block  <= (kind == KIND_MERGE) & fixed & (b_count <= 32'd16);
      mode_fixed  <= (kind == KIND_MERGE) & fixed & (b_count > 32'd16);
      mode_table  <= (kind == KIND_MERGE) & ~fixed;
      mode_rewind <= (READER == 0) & (kind == KIND_MULTIPLY);
      mode_credit <= (kind == KIND_ADD) | (kind == KIND_EMUL) |
                     ((kind == KIND_MERGE) & ~(fixed & (b_count <= 32'd16)));
      mode_lead   <= (kind == KIND_MERGE) & ~(fixed & (b_count <= 32'd16));
    end
  end

  assign run_base  = mode_stream ? stream_base : a_addr;
  assign run_count = mode_stream ? stream_count : a_count;

  logic flush;
  logic rewind_take;

  assign rewind_take = rewind & mode_rewind;
  assign flush       = desc_start | rewind_take;

  // ---------------------------------------------------------------------------
  // Way state
  // ---------------------------------------------------------------------------
  logic [28:0] way_addr   [NW];
  logic [31:0] way_rem    [NW];
  logic [31:0] way_cursor [NW];
  logic [2:0]  way_group  [NW];
  logic [2:0]  way_floor  [NW];
  logic [NW-1:0] way_follows;
  logic [6:0]  way_credit [NW];
  logic [NW-1:0] way_has_run;
  logic [NW-1:0] way_pending;
  logic [2:0]    way_owed [NW];
  logic [NW-1:0] way_done;

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      way_pending[j] = way_owed[j] != 3'd0;
    end
  end

  // Run table position: tag of the group at the way's next table entry, and
  // that group's bit in the sweep ring
  logic [3:0]          way_next_group [NW];
  logic [RING_PTR-1:0] way_ring       [NW];
  logic [NW-1:0]       way_table_end;
  logic [NW-1:0]       way_folded;

  // Sweep ring: one bit a group, set when the group holds a run on any way
  logic [RING-1:0]     ring_any;
  logic [RING-1:0]     ring_short;
  logic [RING_PTR-1:0] sweep_wr;
  // One bit a way and group, set when the way's own entry is not empty
  logic [RING-1:0][SORTER_WAYS-1:0] ring_own;

  // Fold record: run-less groups past the first FOLD_GAP in a row take no ring
  // position, and a way stepping at the record's position first moves its
  // cursor past them
  logic                fold_valid;
  logic [RING_PTR-1:0] fold_pos;
  logic [15:0]         fold_skip;

  // Next runs of one way, read while its current run still has data to
  // request. The slot's way may owe or hold up to SLOT_DEPTH of them.
  localparam int SLOT_DEPTH = 4;
  localparam int SLOT_AHEAD = 10;

  logic          slot_wait;
  logic          slot_sent;
  logic          slot_full;
  logic          slot_due;
  logic          slot_busy;
  logic          slot_space;
  logic          slot_step;
  logic [2:0]    slot_owed;
  logic [2:0]    slot_count;
  logic [1:0]    slot_wr;
  logic [1:0]    slot_rd;
  logic [LW-1:0] slot_way;
  logic [28:0]   slot_addr   [SLOT_DEPTH];
  logic [31:0]   slot_length [SLOT_DEPTH];
  logic [2:0]    slot_group  [SLOT_DEPTH];

  // Second entry of a way without a run, parked while the way's first run
  // still has data to request
  logic          park_wait;
  logic          park_sent;
  logic          park_full;
  logic          park_due;
  logic [LW-1:0] park_way;
  logic [28:0]   park_addr;
  logic [31:0]   park_length;
  logic [2:0]    park_group;

  // Group steps: the reader's group pointer, and records of the entries of
  // the reader's ways in one group, read in one request
  localparam int RECS    = 2;
  localparam int REC_PTR = $clog2(RECS);

  logic                group_on;
  logic                group_busy;
  logic                group_hold;
  logic                group_moved;
  logic [RING_PTR-1:0] group_ring;
  logic [2:0]          group_tag;
  logic [31:0]         group_cursor;
  logic                group_folded;
  logic [28:0]         group_word;
  logic [4:0]          span_words;
  logic [2:0]          group_span;
  logic [2:0]          group_lead;
  logic                group_fits;
  logic [7:0]          page_room;
  logic                group_cross;
  logic [2:0]          first_beats;
  logic                fold_due;
  logic                group_any;
  logic                group_long;
  logic                port_free;
  logic                group_move;
  logic                group_fold;
  logic                group_pass;
  logic                group_push;
  logic                group_part;
  logic                group_last;
  logic                group_second;
  logic                group_stop;
  logic                group_free;
  logic                group_apply;
  logic                group_fall;
  logic                group_place;
  logic [1:0]          group_beat;

  logic [RECS-1:0]     rec_used;
  logic [RECS-1:0]     rec_filled;
  logic [RECS-1:0]     rec_drop;
  logic [REC_PTR-1:0]  rec_wr;
  logic [REC_PTR-1:0]  rec_rd;
  logic [REC_PTR-1:0]  rec_fill;
  logic                rec_place;
  logic [NW-1:0]       rec_applied;
  logic [28:0]         rec_start  [RECS];
  logic [4:0]          rec_offset [RECS][NW];
  logic [2:0]          rec_length [RECS][NW];
  logic [RECS-1:0]     rec_near;
  logic [RING_PTR-1:0] rec_ring   [RECS];
  logic [2:0]          rec_tag    [RECS];
  logic [31:0]         rec_cursor [RECS];
  logic [RECS-1:0]     rec_folded;

  logic [NW-1:0]       way_apply;
  logic [28:0]         place_addr [NW];
  logic [RING_PTR-1:0] place_ring;
  logic [2:0]          place_tag;
  logic [31:0]         place_cursor;
  logic                place_folded;
  logic [31:0]         place_way_cursor [NW];

  // Single write port shared by start-up, rewind, table entries, the slot and
  // commit
  logic          wp_addr_en;
  logic          wp_rem_en;
  logic          wp_cursor_en;
  logic          wp_group_en;
  logic [LW-1:0] wp_way;
  logic [28:0]   wp_addr;
  logic [31:0]   wp_rem;
  logic [31:0]   wp_cursor;
  logic [2:0]    wp_group;

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      if (way_apply[j]) begin
        way_addr[j] <= place_addr[j];
        way_rem[j]  <= {29'd0, rec_length[rec_rd][j]};
      end else begin
        if (wp_addr_en && wp_way == LW'(j)) begin
          way_addr[j] <= wp_addr;
        end
        if (wp_rem_en && wp_way == LW'(j)) begin
          way_rem[j] <= wp_rem;
        end
      end
      if (group_place) begin
        way_cursor[j] <= place_way_cursor[j];
      end else if (wp_cursor_en && wp_way == LW'(j)) begin
        way_cursor[j] <= wp_cursor;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start-up sequence
  // ---------------------------------------------------------------------------
  // Step i holds i times the run unit, which gives each way's first cursor,
  // the block size and the group stride without a multiplier. A single stream
  // starts at cursor 0 and is loaded as one run.
  logic                 init_active;
  logic [STEP_BITS-1:0] init_step;
  logic [31:0]          init_acc;
  logic [31:0]          init_unit;
  logic [31:0]          block_size;
  logic [31:0]          stride;
  logic                 init_last;

  assign init_last = init_active & (init_step == STEP_BITS'(SORTER_WAYS));

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b0;
    end else if (desc_start) begin
      init_active <= 1'b1;
    end else if (init_last) begin
      init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_start) begin
      init_step <= '0;
      init_acc  <= '0;
      init_unit <= (kind != KIND_MERGE) ? 32'd0 : (fixed ? b_count : 32'd1);
    end else if (init_active) begin
      init_step <= init_step + 1'b1;
      init_acc  <= init_acc + init_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active && init_step == STEP_BITS'(NW)) begin
      block_size <= init_acc;
    end
    if (init_last) begin
      stride <= init_acc;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer accounting
  // ---------------------------------------------------------------------------
  logic [BEAT_CNT-1:0] reserved;
  logic [BEAT_CNT-1:0] free_beats;
  logic [BEAT_CNT-1:0] beat_count;
  logic [BEAT_PTR-1:0] beat_wr;
  logic [BEAT_PTR-1:0] beat_rd;
  logic [BEAT_CNT-1:0] inflight;
  logic [5:0] drop_count;
  logic       r_drop;
  logic       r_keep;
  logic       r_keep_data;

  assign free_beats = (reserved >= BEAT_CNT'(BEATS)) ? '0 : BEAT_CNT'(BEATS) - reserved;
  assign r_drop     = r_valid & (drop_count != 6'd0);
  assign r_keep     = r_valid & (drop_count == 6'd0) & ~flush;

  // ---------------------------------------------------------------------------
  // Issue pipeline
  // ---------------------------------------------------------------------------
  logic          s1_valid;
  logic [2:0]    s1_op;
  logic [LW-1:0] s1_way;
  logic [28:0]   s1_addr;
  logic [31:0]   s1_rem;
  logic [6:0]    s1_credit;
  logic [31:0]   s1_cursor;
  logic [2:0]    s1_group;
  logic          s1_read;
  logic          s1_fetch;
  logic          s1_two;
  logic          s1_read_next;
  logic                s1_fold;
  logic          s1_contest;

  logic          s2_valid;
  logic [2:0]    s2_op;
  logic [LW-1:0] s2_way;
  logic [28:0]   s2_addr;
  logic [31:0]   s2_value;
  logic          s2_negative;
  logic [31:0]   s2_cursor;
  logic [2:0]    s2_group;
  logic          s2_read;
  logic          s2_fetch;
  logic          s2_two;
  logic          s2_read_next;
  logic                s2_fold;
  logic [6:0]    s2_limit;
  logic          s2_limit_is_rem;
  logic [4:0]    s2_limit_span;
  logic [3:0]    s2_to_page;

  logic          s3_valid;
  logic [2:0]    s3_op;
  logic [LW-1:0] s3_way;
  logic [28:0]   s3_addr;
  logic [31:0]   s3_value;
  logic [31:0]   s3_cursor;
  logic [2:0]    s3_group;
  logic          s3_read;
  logic          s3_fetch;
  logic          s3_two;
  logic          s3_read_next;
  logic                s3_fold;
  logic          s3_ok;
  logic [5:0]    s3_len;
  logic [3:0]    s3_span;
  logic          s3_run_last;
  logic          run_exists_q;

  logic          stall;
  logic          advance;
  logic          fire;
  logic [2:0]    fire_op;
  logic [LW-1:0] fire_way;
  logic          entry_valid;

  // Select
  logic [NW-1:0] in_pipe;
  logic [NW-1:0] lead_ok;
  logic [NW-1:0] lead_far;
  logic [NW-1:0] far_data;
  logic [NW-1:0] near_data;
  logic [NW-1:0] fetch_ok;
  logic [NW-1:0] skip_due;
  logic [2:0]    skip_group [NW];
  logic [NW-1:0] load_ok;
  logic [NW-1:0] step_ok;
  logic [NW-1:0] step_go;
  logic [NW-1:0] slot_alone;
  logic [NW-1:0] data_ok;
  logic [NW-1:0] swept;
  logic [NW-1:0] own_here;
  logic [NW-1:0] side_pend;
  logic [NW-1:0] skip_ripe;
  logic [NW-1:0] skip_now;
  logic [4:0]    seg_held [NW];
  logic          side_take;
  logic [NW-1:0] pass_here;
  logic [NW-1:0] pass_two;
  logic [NW-1:0] others_busy;
  logic [SWEEP_DEPTH-1:0] ring_room;
  logic [NW-1:0] any_next;
  logic [NW-1:0] run_more;
  logic [NW-1:0] slot_room;
  logic [NW-1:0] park_room;
  logic [NW-1:0] spare_room;
  logic          park_free;
  logic          beats_spare;
  logic          any_long;
  logic          sweep_done;

  logic [NW-1:0] credit_ok;
  logic [NW-1:0] credit_block_ok;
  logic [NW-1:0] cand;
  logic [NW-1:0] cand_high;
  logic [NW-1:0] cand_pick;
  logic [NW-1:0] rr_mask;
  logic          block_ok;
  logic          next_block_lead;
  logic          all_done;
  logic          pipe_empty;
  logic          end_sent;
  logic          engine_on;
  logic [SEG_CNT-1:0] seg_used;
  logic          rewind_pending;
  logic [2:0]    group_ahead;
  logic          block_more;

  // sort_group counted modulo 16, for the table steps of a way alone, which
  // read entries more than seven groups ahead
  logic [2:0] sort_seen;
  logic       sort_high;
  logic [3:0] sort_wide;

  assign sort_wide = {sort_high ^ (sort_group < sort_seen), sort_group};

  always_ff @(posedge clk) begin
    if (desc_start) begin
      sort_seen <= 3'd0;
      sort_high <= 1'b0;
    end else begin
      sort_seen <= sort_group;
      sort_high <= sort_wide[3];
    end
  end

  // The load that finds no further block needs no credits
  assign group_ahead     = way_group[0] + 3'd1 - sort_group;
  assign next_block_lead = ~group_ahead[2];
  assign block_ok        = (&credit_block_ok & next_block_lead) | ~block_more;
  assign all_done        = &way_done;
  assign park_free       = ~park_wait & ~park_full;

  assign any_long        = (way_has_run & run_more) != '0;

  // Registered to keep the beat count off the select. A cycle late it only
  // moves when a second entry is read, never what it holds.
  always_ff @(posedge clk) begin
    beats_spare <= free_beats >= BEAT_CNT'(2);
  end

  assign pipe_empty      = ~s1_valid & ~s2_valid & ~s3_valid & ~entry_valid & ~slot_due & ~park_due;

  // A request under credits waits until it can fill the rest of its first
  // beat or take the whole tail of the run. Requests of one or two elements
  // would each hold a beat of the buffer for a full read latency.
  logic [NW-1:0] credit_fill;
  logic [NW-1:0] credit_tail;

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      credit_fill[j] = ({1'b0, way_credit[j]} + {6'd0, way_addr[j][1:0]}) >= 8'd4;
      credit_tail[j] = (way_rem[j][31:7] == 25'd0) && (way_rem[j][6:0] <= way_credit[j]);
    end
  end

  // Run table lead and skip tokens. A way steps through table groups up to
  // four tags ahead of sort_group, so that its tags cannot wrap, and a way
  // alone on its reader up to SLOT_AHEAD through groups with its own run,
  // its position counted modulo 16 against sort_wide. Groups
  // empty on every way take no tag. The way's runs are known empty from its
  // floor up to known_group, and once that reaches sort_group + 3 a skip
  // token with that tag moves the way's bound in the sorter past the empty
  // groups.
  //
  // Data requests go up to three groups ahead of sort_group, and up to five
  // for the run of the group right after that of the way's last element
  // sent. Such a run enters the array only behind the way's earlier run, so
  // its tag stays within three of every cell's, and the run windows hold
  // the six records that the lead of five needs.
  //
  // A way without a run that has caught up with the sweep, and whose bound
  // the sorter has reached, sends its skip token at once, tagged with the
  // last group it knows. The sweep may be held by a way whose run is out of
  // credit, and that credit returns only once the sorter passes this way.
  always_comb begin
    for (int j = 0; j < NW; j++) begin
      logic [2:0] ahead;
      logic [3:0] fetch_ahead;
      logic [2:0] known_group;
      logic [2:0] known_ahead;
      logic [2:0] floor_ahead;
      logic [RING_PTR-1:0] next_ring;
      ahead       = way_group[j] - sort_group;
      fetch_ahead = way_next_group[j] - sort_wide;
      known_group = way_has_run[j] ? way_group[j] - 3'd1 : way_next_group[j][2:0] - 3'd1 - way_owed[j];
      known_ahead = known_group - sort_group;
      floor_ahead = way_floor[j] - sort_group;
      in_pipe[j] = (s1_valid && s1_way == LW'(j)) ||
                   (s2_valid && s2_way == LW'(j)) ||
                   (s3_valid && s3_way == LW'(j));
      swept[j]   = way_ring[j] != sweep_wr;
      own_here[j]  = ring_own[way_ring[j][RING_PTR-2:0]][W0 + j];
      pass_here[j] = ring_any[way_ring[j][RING_PTR-2:0]] & ~own_here[j] &
                     ~(fold_valid & (fold_pos == way_ring[j]) & ~way_folded[j]);
      // A way without a run passes two such groups in one step where it
      // can, so that the reader's empty ways leave the issue slots to a
      // heavy way
      next_ring   = way_ring[j] + 1'b1;
      any_next[j] = ring_any[next_ring[RING_PTR-2:0]];
      pass_two[j] = pass_here[j] & ~way_has_run[j] & ~way_pending[j] & (fetch_ahead <= 4'd3) &
                    (next_ring != sweep_wr) & ~ring_own[next_ring[RING_PTR-2:0]][W0 + j] &
                    ~(fold_valid & (fold_pos == next_ring));
      run_more[j]  = (|way_rem[j][31:3]) | (way_rem[j][2] & (|way_rem[j][1:0]));
      slot_alone[j] = slot_busy & (slot_way == LW'(j)) & ~others_busy[j];
      slot_room[j] = (~slot_busy | (slot_way == LW'(j))) & slot_space &
                     ~((park_wait | park_full) & (park_way == LW'(j)));
      park_room[j] = park_free & (way_owed[j] == 3'd1) & ~(slot_wait & (slot_way == LW'(j)));
      spare_room[j] = ~slot_busy & ~any_long & (way_owed[j] == 3'd1) &
                      ~(park_wait & (park_way == LW'(j)));
      lead_far[j]        = mode_lead & ahead[2];
      lead_ok[j]         = ~mode_lead | ~ahead[2] |
                           (way_follows[j] & ((way_group[j] - way_floor[j]) <= 3'd1) & (ahead <= 3'd5));
      fetch_ok[j]        = fetch_ahead <= ((way_has_run[j] & own_here[j] & ~others_busy[j]) ? 4'(SLOT_AHEAD) : 4'd4);
      skip_ripe[j]       = mode_table & ~way_done[j] & ~group_hold &
                           ((known_ahead >= 3'd3) & (known_ahead != 3'd7) &
                            ((floor_ahead == 3'd7) | (floor_ahead <= 3'd1)) |
                            ~way_has_run[j] & ~way_pending[j] & ~swept[j] & ~sweep_done &
                            (known_ahead <= 3'd2) & (floor_ahead == 3'd7));
      skip_group[j]      = (known_ahead <= 3'd2) ? known_group : sort_group + 3'd3;
      // A token of a way with nothing queued goes straight to the token
      // lane and takes no issue slot
      skip_now[j]        = skip_ripe[j] & ~in_pipe[j] & (seg_held[j] == 5'd0) & ~side_pend[j];
      skip_due[j]        = skip_ripe[j] & (seg_held[j] != 5'd0);
      credit_ok[j]       = ~mode_credit | credit_fill[j] | credit_tail[j];
      credit_block_ok[j] = way_credit[j] >= b_count[6:0];
      load_ok[j]         = ~mode_table & ~way_has_run[j] & ~way_pending[j] & ~way_done[j] &
                           (~mode_block | block_ok);
      // A way whose run holds more than one beat of elements still to request
      // takes its next entry ahead into the reader's slot, so that its data
      // requests go on at the end of the run. A way without a run that owes
      // one entry may owe a second one, which the reader's park holds if it
      // arrives while the first run still has data to request. The slot
      // serves as a second park while no way of the reader has such a run.
      // Second entries wait for two free beats, because at the heavy way's
      // knee of beats and credits their data requests cost it output
      // cycles. A way that finds the end of the table ahead waits for its
      // run and its entries before it ends.
      // A group whose runs are all on other ways is passed without a read,
      // but only by a way that owes no entry, because the tag of an owed
      // entry is counted back from the way's next group.
      step_ok[j]         = mode_table & ~way_done[j] & fetch_ok[j] & ~group_hold &
                           (way_has_run[j] ? swept[j] & ~way_table_end[j] &
                                             (pass_here[j] ? ~way_pending[j] : run_more[j] & slot_room[j])
                                           : way_pending[j] ? (park_room[j] | spare_room[j]) & swept[j] & ~way_table_end[j] &
                                                              beats_spare & ~pass_here[j]
                                                            : swept[j] | sweep_done);
      data_ok[j] = way_has_run[j] & credit_ok[j] & lead_ok[j] & (free_beats != '0);
      // A way alone on its reader with 32 or more elements left to request
      // requests them ahead of its slot steps beyond the first, which would
      // otherwise hold its data requests by four cycles each
      step_go[j] = step_ok[j] & ~(data_ok[j] & slot_alone[j] & (|way_rem[j][31:5]));
      cand[j] = ~in_pipe[j] & ~side_pend[j] & (skip_due[j] | step_ok[j] | load_ok[j] | data_ok[j]);
    end
  end

  // A way whose reader's other ways have no run in the group at its ring
  // pointer reads its entries up to SLOT_AHEAD tags ahead, so that a heavy way
  // alone keeps several runs in hand at long latencies. Where other ways
  // have runs, the extra steps came ahead of the light ways' steps and cost
  // those tables output.
  always_comb begin
    for (int j = 0; j < NW; j++) begin
      others_busy[j] = ~swept[j];
      for (int k = 0; k < NW; k++) begin
        if (k != j && ring_own[way_ring[j][RING_PTR-2:0]][W0 + k]) begin
          others_busy[j] = 1'b1;
        end
      end
    end
  end

  // Refill priority by window space. The ways with the emptiest windows, in
  // steps of eight entries and a cycle late, go first, so a way that the
  // sorter drains is served ahead of ways that are only topping up. Round
  // robin applies within that set. A way whose only step is a pass has the
  // lowest priority while the sweep has room or has ended, because its full
  // credit would otherwise put it ahead of a way with data to request.
  logic [NW-1:0]      need_top;
  logic [NW-1:0][2:0] need_level;
  logic [7:0]         need_seen;
  logic [2:0]         need_max;
  logic [NW-1:0]      cand_need;
  logic [NW-1:0]      cand_set;

  always_comb begin
    need_seen = 8'd0;
    for (int j = 0; j < NW; j++) begin
      need_level[j] = (mode_table & swept[j] & ~way_has_run[j] & ~way_pending[j] & pass_here[j] &
                       ((&ring_room) | sweep_done)) ? 3'd0 :
                      way_credit[j][6] ? 3'd7 : way_credit[j][5:3];
      if (!way_done[j]) begin
        need_seen[need_level[j]] = 1'b1;
      end
    end
  end

  always_comb begin
    need_max = 3'd0;
    for (int level = 1; level < 8; level++) begin
      if (need_seen[level]) begin
        need_max = 3'(level);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      if (desc_start) begin
        need_top[j] <= 1'b0;
      end else if (mode_credit) begin
        need_top[j] <= (need_level[j] == need_max);
      end
    end
  end

  // A way with a run that may step goes ahead of the others, so that the
  // heavy way's next entry is not read behind the light ways' requests.
  // Steps for entries beyond the first in the slot take their turn.
  logic [NW-1:0] cand_step;
  logic [NW-1:0] slot_first;

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      slot_first[j] = ~slot_busy | (slot_way != LW'(j));
    end
  end

  logic [NW-1:0] cand_first;

  // While fewer than half of the reader's beats are free, a data request
  // more than three groups ahead of sort_group, which only the lead of five
  // allows, yields to the data requests of the reader's other ways within
  // three groups. A light way's run there is not needed for four groups,
  // but by the window-space priority below it would take each beat as it
  // frees, ahead of the heavy way's next run, which the sorter needs at the
  // next move of sort_group. With half the beats free the far request
  // keeps its turn, because a near one then finds beats anyway and the
  // lead of five serves tables whose light ways set the rate.
  logic [NW-1:0] cand_base;
  logic          beats_short;

  assign beats_short = free_beats < BEAT_CNT'(BEATS / 2);

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      far_data[j]  = lead_far[j] & way_has_run[j] & ~skip_due[j] & ~step_go[j];
      near_data[j] = ~lead_far[j] & way_has_run[j] & ~skip_due[j] & ~step_go[j];
    end
  end

  assign cand_base  = (beats_short && ((cand & near_data) != '0)) ? (cand & ~far_data) : cand;
  assign cand_step  = cand_base & step_ok & way_has_run & slot_first;
  assign cand_first = (|cand_step) ? cand_step : cand_base;
  assign cand_need  = cand_first & need_top;
  assign cand_set   = (|cand_need) ? cand_need : cand_first;
  assign cand_high = cand_set & rr_mask;
  assign cand_pick = (|cand_high) ? cand_high : cand_set;

  // Only a choice among two or more ways moves the round robin
  logic contest;

  assign contest = (cand_set & (cand_set - NW'(1))) != '0;

  always_comb begin
    fire_way = '0;
    for (int j = NW - 1; j >= 0; j--) begin
      if (cand_pick[j]) begin
        fire_way = LW'(j);
      end
    end
  end

  // NW need not be a power of two. An index past the last way never occurs,
  // and reads way 0, so that the read is defined for every index value.
  logic        fire_has_run;
  logic        fire_pending;
  logic        fire_skip;
  logic [2:0]  fire_skip_group;
  logic        fire_step;
  logic        fire_swept;
  logic        fire_group_any;
  logic        fire_folded;
  logic        fire_own;
  logic        fire_two;
  logic        fire_any_next;
  logic [RING_PTR-1:0] fire_ring;
  logic [3:0]  fire_next_group;
  logic [28:0] fire_addr;
  logic [31:0] fire_rem;
  logic [6:0]  fire_credit;
  logic [31:0] fire_cursor;
  logic [2:0]  fire_group;

  always_comb begin
    fire_has_run = way_has_run[0];
    fire_pending = way_pending[0];
    fire_skip    = skip_due[0];
    fire_skip_group = skip_group[0];
    fire_step    = step_go[0];
    fire_swept   = swept[0];
    fire_ring    = way_ring[0];
    fire_folded  = way_folded[0];
    fire_own     = own_here[0];
    fire_two     = pass_two[0];
    fire_any_next = any_next[0];
    fire_next_group = way_next_group[0];
    fire_addr    = way_addr[0];
    fire_rem     = way_rem[0];
    fire_credit  = way_credit[0];
    fire_cursor  = way_cursor[0];
    fire_group   = way_group[0];
    for (int j = 1; j < NW; j++) begin
      if (fire_way == LW'(j)) begin
        fire_has_run = way_has_run[j];
        fire_pending = way_pending[j];
        fire_skip    = skip_due[j];
        fire_skip_group = skip_group[j];
        fire_step    = step_go[j];
        fire_swept   = swept[j];
        fire_ring    = way_ring[j];
        fire_folded  = way_folded[j];
        fire_own     = own_here[j];
        fire_two     = pass_two[j];
        fire_any_next = any_next[j];
        fire_next_group = way_next_group[j];
        fire_addr    = way_addr[j];
        fire_rem     = way_rem[j];
        fire_credit  = way_credit[j];
        fire_cursor  = way_cursor[j];
        fire_group   = way_group[j];
      end
    end
  end

  assign fire_group_any = ring_any[fire_ring[RING_PTR-2:0]];

  // A way at the fold record's position first passes the folded groups,
  // reading nothing and leaving its ring pointer where it is
  logic fire_fold;
  logic fire_any;

  assign fire_fold = fold_valid & (fold_pos == fire_ring) & ~fire_folded;
  assign fire_any  = fire_group_any & fire_swept & ~fire_fold;

  assign engine_on = ~init_active & ~rewind_pending & ~flush & (drop_count[5] == 1'b0) &
                     (seg_used != SEG_CNT'(SEGS));

  always_comb begin
    fire    = 1'b0;
    fire_op = OP_DATA;
    if (engine_on && advance) begin
      if (|cand) begin
        fire    = 1'b1;
        fire_op = fire_skip ? OP_SKIP : fire_step ? OP_TABLE : (fire_has_run ? OP_DATA : OP_LOAD);
      end else if (mode_ld && all_done && !end_sent && pipe_empty && side_pend == '0) begin
        fire    = 1'b1;
        fire_op = OP_END;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fire) begin
      s1_op     <= fire_op;
      s1_way    <= fire_way;
      s1_addr   <= fire_addr;
      s1_rem    <= fire_rem;
      s1_credit <= fire_credit;
      s1_cursor <= fire_cursor;
      s1_group  <= fire_skip ? fire_skip_group : fire_step ? fire_next_group[2:0] : fire_group;
      // A step past the last swept group finds no entry and ends the way
      s1_read   <= fire_any;
      s1_fetch  <= fire_any & fire_own;
      s1_two    <= fire_two & fire_step & ~fire_skip;
      s1_read_next <= fire_two & fire_step & ~fire_skip & fire_any_next;
      s1_fold   <= fire_fold;
      s1_contest <= contest;
    end
  end

  // Round robin moves past the way taken one cycle earlier. A way taken
  // alone leaves it where it is, because the heavy way's data requests
  // would otherwise restart it at way 1 every few cycles and keep the
  // highest light way of the reader from the park.
  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      rr_mask <= '1;
    end else if (advance && s1_valid && s1_op != OP_END && s1_contest) begin
      for (int j = 0; j < NW; j++) begin
        rr_mask[j] <= LW'(j) > s1_way;
      end
    end
  end

  // Size by run, credits and page
  logic        rem_big;
  logic [6:0]  rem_sat;
  logic        credit_short;
  logic [7:0]  credit_reach;
  logic [7:0]  credit_beats;
  logic [6:0]  limit;
  logic [7:0]  limit_end;
  logic [6:0]  page_beat;
  logic [32:0] cursor_diff;
  logic [28:0] table_or_run_base;

  assign rem_big      = (|s1_rem[31:7]) | (s1_rem[6] & (|s1_rem[5:0]));
  assign rem_sat      = rem_big ? 7'd64 : s1_rem[6:0];
  // Short of credits, the request ends on a beat boundary, so the next one
  // for this way starts a fresh beat
  assign credit_reach = {1'b0, s1_credit} + {6'd0, s1_addr[1:0]};
  assign credit_beats = {credit_reach[7:2], 2'b00} - {6'd0, s1_addr[1:0]};
  assign credit_short = mode_credit & (s1_credit < rem_sat);
  assign limit        = credit_short ? credit_beats[6:0] : rem_sat;
  assign limit_end    = credit_short ? {credit_reach[7:2], 2'b11} :
                                       {6'd0, s1_addr[1:0]} + {1'b0, rem_sat} + 8'd3;
  assign page_beat    = s1_addr[8:2];
  assign cursor_diff  = {1'b0, run_count} - {1'b0, s1_cursor};
  assign table_or_run_base = (s1_op == OP_TABLE ? b_addr[31:3] : run_base[31:3]) + s1_cursor[28:0];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_op           <= s1_op;
      s2_way          <= s1_way;
      s2_group        <= s1_group;
      s2_read         <= s1_read;
      s2_fetch        <= s1_fetch;
      s2_two          <= s1_two;
      s2_read_next    <= s1_read_next;
      s2_cursor       <= s1_cursor;
      s2_fold         <= s1_fold;
      s2_limit        <= limit;
      s2_limit_is_rem <= ~rem_big & ~credit_short;
      s2_limit_span   <= limit_end[6:2];
      s2_to_page      <= (page_beat[6:3] != 4'hF) ? 4'd8 : 4'd8 - {1'b0, page_beat[2:0]};
      if (s1_op == OP_DATA) begin
        s2_addr     <= s1_addr;
        s2_value    <= s1_rem;
        s2_negative <= 1'b0;
      end else begin
        s2_addr     <= table_or_run_base;
        s2_value    <= cursor_diff[31:0];
        s2_negative <= cursor_diff[32];
      end
    end
  end

  // Fit into the free beats
  logic [3:0]  cap_beats;
  logic [5:0]  cap_elems;
  logic        limit_ge_cap;
  logic        limit_le_cap;
  logic [5:0]  fit_len;
  logic [3:0]  fit_span;
  logic        run_exists;
  logic [31:0] run_size;
  logic [31:0] run_len;
  logic        fit_ok;
  logic [3:0]  fit_reserve;
  logic [BEAT_CNT-1:0] own_beats;

  // A request holds one beat from its select, so its own beat counts as
  // free. A request that shares its first beat with the one before can then
  // hold one beat too many until its commit returns it.
  assign own_beats    = free_beats + BEAT_CNT'(1);
  assign cap_beats    = (own_beats < BEAT_CNT'(s2_to_page)) ? 4'(own_beats) : s2_to_page;
  assign cap_elems    = {cap_beats, 2'b00} - {4'd0, s2_addr[1:0]};
  assign limit_ge_cap = s2_limit >= {1'b0, cap_elems};
  assign limit_le_cap = s2_limit <= {1'b0, cap_elems};
  assign fit_len      = limit_ge_cap ? cap_elems : s2_limit[5:0];
  assign fit_span     = limit_ge_cap ? cap_beats : s2_limit_span[3:0];
  assign run_exists   = ~s2_negative & (s2_value != 32'd0);
  assign run_size     = mode_stream ? 32'hFFFF_FFFF : (mode_block ? block_size : b_count);
  assign run_len      = (s2_value < run_size) ? s2_value : run_size;

  always_comb begin
    fit_ok      = 1'b0;
    fit_reserve = 4'd0;
    case (s2_op)
      OP_DATA: begin
        fit_ok      = 1'b1;
        fit_reserve = fit_span - 4'd1;
      end
      OP_TABLE: begin
        fit_ok = run_exists;
      end
      OP_LOAD: begin
        fit_ok = run_exists;
      end
      default: begin
        fit_ok = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_op       <= s2_op;
      s3_way      <= s2_way;
      s3_group    <= s2_group;
      s3_read     <= s2_read;
      s3_fetch    <= s2_fetch;
      s3_two      <= s2_two;
      s3_read_next <= s2_read_next;
      s3_fold     <= s2_fold;
      s3_addr     <= s2_addr;
      s3_ok       <= fit_ok;
      s3_cursor   <= s2_cursor + (s2_fold ? {16'd0, fold_skip} : s2_two ? {stride[30:0], 1'b0} : stride);
      s3_run_last <= s2_limit_is_rem & limit_le_cap;
      s3_value    <= (s2_op == OP_LOAD) ? run_len : s2_value;
      s3_len      <= (s2_op == OP_DATA) ? fit_len : 6'd1;
      s3_span     <= (s2_op == OP_DATA) ? fit_span : 4'd1;
    end
  end

  // Commit with beat sharing
  logic        prev_open;
  logic        prev_full;
  logic [26:0] prev_next_beat;
  logic [26:0] first_beat;
  logic [26:0] next_beat;
  logic        shared;
  logic [3:0]  new_beats;
  logic        s3_segment;
  logic        s3_entry;
  logic        needs_ar;
  logic        commit;
  logic [7:0]  end_offset;
  logic        block_fresh;

  assign first_beat = s3_addr[28:2];
  assign next_beat  = first_beat + {23'd0, s3_span};
  assign end_offset = {6'd0, s3_addr[1:0]} + {2'd0, s3_len};
  assign s3_segment = s3_valid & s3_ok & (s3_op == OP_DATA);
  assign s3_entry   = s3_valid & s3_ok & (s3_op == OP_TABLE) & s3_fetch;
  assign shared     = prev_open & ~prev_full & (first_beat + 27'd1 == prev_next_beat);
  assign new_beats  = s3_span - {3'd0, shared};
  assign needs_ar   = (s3_segment & (new_beats != 4'd0)) | s3_entry;
  assign stall      = (needs_ar & ar_valid & ~ar_ready) | entry_valid | slot_due | park_due;
  assign advance    = ~stall;
  assign commit     = s3_valid & advance & ~flush;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      prev_open <= 1'b0;
    end else if (commit && s3_segment) begin
      prev_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && s3_segment) begin
      prev_full      <= end_offset[1:0] == 2'd0;
      prev_next_beat <= next_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------
  logic ar_take;
  logic ar_stale;
  logic ar_push;
  logic sweep_push;

  assign ar_take = ar_valid & ar_ready;
  assign ar_push = commit & needs_ar;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
      ar_stale <= 1'b0;
    end else if (ar_push || sweep_push || group_push) begin
      ar_valid <= 1'b1;
      ar_stale <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_valid <= 1'b0;
      end
      if (flush && ar_valid && !ar_take) begin
        ar_stale <= 1'b1;
      end
    end
  end

  // Requests are whole beats, at most 16 of them
  logic [34:0] ar_beat;
  logic [3:0]  ar_beats_less;

  always_ff @(posedge clk) begin
    if (ar_push) begin
      ar_beat       <= {mem_base_hi, (s3_entry || !shared) ? first_beat : prev_next_beat};
      ar_beats_less <= s3_entry ? 4'd0 : new_beats - 4'd1;
    end else if (sweep_push) begin
      ar_beat       <= {mem_base_hi, sweep_beat};
      ar_beats_less <= sweep_len - 4'd1;
    end else if (group_push && group_second) begin
      ar_beat       <= {mem_base_hi, group_word[28:9] + 20'd1, 7'd0};
      ar_beats_less <= {1'b0, group_span - first_beats - 3'd1};
    end else if (group_push) begin
      ar_beat       <= {mem_base_hi, group_word[28:2]};
      ar_beats_less <= {1'b0, (group_cross ? first_beats : group_span) - 3'd1};
    end
  end

  assign ar_addr = {ar_beat, 5'd0};
  assign ar_len  = {4'd0, ar_beats_less};

  // Beats owed by the memory. Those requested before a flush are dropped on
  // arrival, because responses of one ID return in order.
  logic [3:0] ar_beats;
  logic [BEAT_CNT-1:0] inflight_next;
  logic [5:0] drop_next;

  assign ar_beats = ar_beats_less + 4'd1;

  always_comb begin
    inflight_next = inflight - BEAT_CNT'(r_valid & (drop_count == 6'd0));
    drop_next     = drop_count - {5'd0, r_drop};
    if (ar_take) begin
      if (ar_stale) begin
        drop_next = drop_next + {2'd0, ar_beats};
      end else begin
        inflight_next = inflight_next + BEAT_CNT'(ar_beats);
      end
    end
    if (flush) begin
      drop_next     = drop_next + 6'(inflight_next);
      inflight_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight   <= '0;
      drop_count <= 6'd0;
    end else begin
      inflight   <= inflight_next;
      drop_count <= drop_next;
    end
  end

  // Held high while a request or its beats are owed, so that the unit clock
  // gate stays open until the last beat has been counted or dropped
  assign rd_busy = ar_valid | (inflight != '0) | (drop_count != 6'd0);

  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      rd_error <= 1'b0;
    end else if (r_keep && r_resp != 2'b00) begin
      rd_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read order
  // ---------------------------------------------------------------------------
  // Beats return in request order. Table entry and sweep requests are
  // queued with the number of data beats owed ahead of them, at most one
  // more than the buffer's beats, so that each beat's use is known on
  // arrival. Data beats go to the beat
  // buffer, table entries and sweep beats are taken as they arrive and hold
  // no beat. A way owes at most one entry, the way that holds the park two,
  // the slot's way SLOT_DEPTH, and the sweep SWEEP_DEPTH requests, which
  // the queue holds exactly.
  localparam int OTHERS    = NW + SLOT_DEPTH + SWEEP_DEPTH;
  localparam int OTHER_PTR = $clog2(OTHERS);
  localparam int OWED_BITS = $clog2(BEATS + 2);

  logic [OWED_BITS-1:0] other_before [OTHERS];
  logic                 other_sweep  [OTHERS];
  logic                 other_group  [OTHERS];
  logic                 other_part   [OTHERS];
  logic [LW-1:0]        other_way    [OTHERS];
  logic [1:0]           other_offset [OTHERS];

  // Queue reads
  // The queue is not a power of two deep, so its reads go through copies
  // padded with zeros, which keep a read at any pointer value defined.
  localparam int OTHER_SLOTS = 2 ** OTHER_PTR;

  logic [OWED_BITS-1:0] before_read [OTHER_SLOTS];
  logic                 sweep_read  [OTHER_SLOTS];
  logic                 group_read  [OTHER_SLOTS];
  logic                 part_read   [OTHER_SLOTS];
  logic [LW-1:0]        way_read    [OTHER_SLOTS];
  logic [1:0]           offset_read [OTHER_SLOTS];

  for (genvar slot = 0; slot < OTHER_SLOTS; slot++) begin : g_other_read
    if (slot < OTHERS) begin : g_entry
      assign before_read[slot] = other_before[slot];
      assign sweep_read[slot]  = other_sweep[slot];
      assign group_read[slot]  = other_group[slot];
      assign part_read[slot]   = other_part[slot];
      assign way_read[slot]    = other_way[slot];
      assign offset_read[slot] = other_offset[slot];
    end else begin : g_pad
      assign before_read[slot] = '0;
      assign sweep_read[slot]  = 1'b0;
      assign group_read[slot]  = 1'b0;
      assign part_read[slot]   = 1'b0;
      assign way_read[slot]    = '0;
      assign offset_read[slot] = '0;
    end
  end

  logic [OTHER_PTR-1:0] other_wr;
  logic [OTHER_PTR-1:0] other_rd;
  logic [OTHER_PTR:0]   other_count;
  logic [OWED_BITS-1:0] tail_beats;
  logic [OWED_BITS-1:0] tail_now;
  logic                 other_push;
  logic                 other_pop;
  logic                 head_other;
  logic                 data_push;
  logic                 r_entry;
  logic                 r_sweep;
  logic                 r_group;

  assign other_push  = (ar_push & s3_entry) | sweep_push | group_push;
  assign data_push   = ar_push & ~s3_entry;
  assign r_keep_data = r_keep & ~head_other;
  assign r_entry     = r_keep & head_other & ~sweep_read[other_rd] & ~group_read[other_rd];
  assign r_group     = r_keep & head_other & group_read[other_rd];
  assign r_sweep     = r_keep & head_other & sweep_read[other_rd];
  assign other_pop   = r_keep & head_other & r_last;
  assign tail_now    = tail_beats - OWED_BITS'(r_keep_data & (other_count == '0));

  // Whether the next beat is the head request's, registered, because it
  // gates the beat buffer's clock
  logic                 head_other_next;

  always_comb begin
    logic [OTHER_PTR:0]   next_count;
    logic [OTHER_PTR-1:0] next_rd;
    logic [OWED_BITS-1:0] next_before;
    next_count = other_count + (OTHER_PTR+1)'(other_push) - (OTHER_PTR+1)'(other_pop);
    next_rd    = other_rd;
    if (other_pop) begin
      next_rd = (other_rd == OTHER_PTR'(OTHERS - 1)) ? '0 : other_rd + 1'b1;
    end
    if (other_push && other_wr == next_rd && other_count == (OTHER_PTR+1)'(other_pop)) begin
      next_before = tail_now;
    end else if (!other_pop && r_keep_data && other_count != '0) begin
      next_before = before_read[other_rd] - 1'b1;
    end else begin
      next_before = before_read[next_rd];
    end
    head_other_next = (next_count != '0) && (next_before == '0);
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_other <= 1'b0;
    end else begin
      head_other <= head_other_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OTHERS; i++) begin
      if (other_push && other_wr == OTHER_PTR'(i)) begin
        other_before[i] <= tail_now;
        other_sweep[i]  <= sweep_push;
        other_group[i]  <= group_push;
        other_part[i]   <= group_part;
        other_way[i]    <= group_push ? LW'(rec_wr) : s3_way;
        other_offset[i] <= group_push ? group_word[1:0] : s3_addr[1:0];
      end else if (r_keep_data && other_count != '0 && other_rd == OTHER_PTR'(i)) begin
        other_before[i] <= other_before[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      other_wr    <= '0;
      other_rd    <= '0;
      other_count <= '0;
      tail_beats  <= '0;
    end else begin
      if (other_push) begin
        other_wr <= (other_wr == OTHER_PTR'(OTHERS - 1)) ? '0 : other_wr + 1'b1;
      end
      if (other_pop) begin
        other_rd <= (other_rd == OTHER_PTR'(OTHERS - 1)) ? '0 : other_rd + 1'b1;
      end
      other_count <= other_count + (OTHER_PTR+1)'(other_push) - (OTHER_PTR+1)'(other_pop);
      tail_beats <= other_push ? '0 : tail_now + (data_push ? OWED_BITS'(new_beats) : '0);
    end
  end

  // Word of a table entry in its beat
  logic [63:0] entry_word;

  assign entry_word = r_data[{offset_read[other_rd], 6'd0} +: 64];

  // ---------------------------------------------------------------------------
  // Run table sweep
  // ---------------------------------------------------------------------------
  // In a run table MERGE reader A reads the whole table ahead, in requests
  // of up to eight beats, and every group gets a ring bit that is set when
  // any way has a run in it. Both readers take the ring, so both give the
  // same tags and both leave out the groups that are empty on every way. Up
  // to SWEEP_DEPTH requests may be in flight, and a request is sent only
  // while every way of both readers is close enough behind the sweep that
  // the groups all of them can close still fit the ring.
  // Room for request n + 1 while n are in flight: every way at most
  // RING - (n + 1) SWEEP_CLOSE groups behind the sweep

  // While group steps are made, the oldest group record, or the group
  // pointer, stands for every way of the reader, whose own ring pointers
  // wait to be placed
  logic [RING_PTR-1:0] group_at;

  assign group_at = (rec_used != '0) ? rec_ring[rec_rd] : group_ring;

  always_comb begin
    logic [RING_PTR-1:0] group_behind;
    ring_room    = '1;
    group_behind = sweep_wr - group_at;
    for (int n = 0; n < SWEEP_DEPTH; n++) begin
      if (group_on && group_behind > RING_PTR'(RING - (n + 1) * SWEEP_CLOSE)) begin
        ring_room[n] = 1'b0;
      end
    end
    for (int j = 0; j < NW; j++) begin
      logic [RING_PTR-1:0] behind;
      behind = sweep_wr - way_ring[j];
      for (int n = 0; n < SWEEP_DEPTH; n++) begin
        if (!group_on && !way_done[j] && behind > RING_PTR'(RING - (n + 1) * SWEEP_CLOSE)) begin
          ring_room[n] = 1'b0;
        end
      end
    end
  end

  assign sweep_room_out = ring_room;

  // A way at or before the fold record's position still needs its skip
  logic fold_held;

  always_comb begin
    logic [RING_PTR-1:0] to_sweep;
    to_sweep  = sweep_wr - fold_pos;
    fold_held = group_on & (RING_PTR'(sweep_wr - group_at) >= to_sweep);
    for (int j = 0; j < NW; j++) begin
      if (!group_on && !way_done[j] && RING_PTR'(sweep_wr - way_ring[j]) >= to_sweep) begin
        fold_held = 1'b1;
      end
    end
  end

  assign fold_held_out = fold_held;

  logic [26:0] sweep_beat;
  logic [3:0]  sweep_len;

  if (READER == 0) begin : g_sweep
    logic [30:0] beats_left;
    logic [1:0]  skip;
    logic        first;
    logic [4:0]  position;
    logic        any;
    logic        short;
    logic [SORTER_WAYS-1:0] own;
    logic [4:0]  owed;
    logic [1:0]  requests;
    logic        tail;
    logic [3:0]  need;
    logic [3:0]  to_page;
    logic [4:0]  position_next;
    logic        any_next;
    logic        short_next;
    logic        close;
    logic        close_any;
    logic        close_short;
    logic [SORTER_WAYS-1:0] own_next;
    logic [SORTER_WAYS-1:0] close_own;
    logic        last_beat;

    assign last_beat = (owed == 5'd1) & (beats_left == '0);

    // Words of the last beat past the end of the table
    logic [1:0] end_word;

    assign end_word = a_count[1:0] + b_addr[4:3];
    logic        fold;
    // Run-less groups written into the ring since the last group with a
    // run, held at FOLD_GAP
    logic [$clog2(FOLD_GAP + 1)-1:0] sweep_gap;

    assign to_page    = (sweep_beat[6:3] != 4'hF) ? 4'd8 : 4'd8 - {1'b0, sweep_beat[2:0]};
    assign need       = (|beats_left[30:3]) ? 4'd8 : beats_left[3:0];
    assign sweep_len  = (need < to_page) ? need : to_page;
    assign sweep_done = (beats_left == '0) & (owed == 5'd0) & ~tail;
    // Padded to four, so that the select is defined at every count
    logic [3:0] room_now;

    assign room_now   = 4'(ring_room & sweep_room_in);
    assign sweep_push = mode_table & ~init_active & ~flush & (beats_left != '0) & room_now[requests] &
                        ~ar_push & (~ar_valid | ar_take);

    // Entries of one beat in table order. Entries past the end of the table
    // in its last beat count too, which can only mark a last group as
    // holding a run.
    always_comb begin
      position_next = position;
      any_next      = any;
      short_next    = short;
      own_next      = own;
      close         = 1'b0;
      close_any     = 1'b0;
      close_short   = 1'b0;
      close_own     = '0;
      for (int i = 0; i < 4; i++) begin
        if (!first || 2'(i) >= skip) begin
          if (r_data[64 * i + 32 +: 32] != 32'd0) begin
            any_next = 1'b1;
          end
          // Every entry past the end of the table in its last beat, and every
          // way of the group that the end of the table closes, counts as the
          // way's own, because entries past the end are not known there.
          // Their steps read nothing and end the way as before.
          if (r_data[64 * i + 32 +: 32] != 32'd0 || last_beat && (end_word != 2'd0) && (2'(i) >= end_word)) begin
            for (int w = 0; w < SORTER_WAYS; w++) begin
              if (position_next == 5'(w)) begin
                own_next[w] = 1'b1;
              end
            end
          end
          if (r_data[64 * i + 32 +: 32] == 32'd0 || r_data[64 * i + 32 +: 32] > 32'd4) begin
            short_next = 1'b0;
          end
          if (position_next == 5'(SORTER_WAYS - 1)) begin
            close         = 1'b1;
            close_any     = any_next;
            close_short   = short_next;
            close_own     = own_next;
            any_next      = 1'b0;
            short_next    = 1'b1;
            own_next      = '0;
            position_next = 5'd0;
          end else begin
            position_next = position_next + 5'd1;
          end
        end
      end
    end

    // A full run-less group past the first FOLD_GAP in a row is folded into the
    // record while the record is free or still open at the sweep pointer
    assign fold = r_sweep & close & ~close_any & (sweep_gap == FOLD_GAP) &
                  (~fold_valid | ((fold_pos == sweep_wr) & ~fold_skip[15]));

    // Written as expressions, because an if-else chain reached the
    // equivalence reference as a select with an undefined default
    logic fold_free;

    assign fold_free = fold_valid & (fold_pos != sweep_wr) & ~fold_held & ~fold_held_in;

    always_ff @(posedge clk) begin
      fold_valid <= ~reset & ~desc_start & (fold | (fold_valid & ~fold_free));
      fold_pos   <= (reset || desc_start) ? '0 : fold ? sweep_wr : fold_pos;
      fold_skip  <= (reset || desc_start) ? '0 :
                    fold ? (fold_valid ? fold_skip : 16'd0) + 16'(SORTER_WAYS) : fold_skip;
    end

    always_ff @(posedge clk) begin
      if (reset || desc_start) begin
        beats_left <= '0;
        owed       <= '0;
        requests   <= '0;
        tail       <= 1'b0;
        sweep_wr   <= '0;
      end else begin
        if (init_active && init_step == '0) begin
          beats_left <= (a_count == 32'd0) ? 31'd0 : 31'(({1'b0, a_count} + {31'd0, b_addr[4:3]} + 33'd3) >> 2);
        end else if (sweep_push) begin
          beats_left <= beats_left - {27'd0, sweep_len};
        end
        owed     <= owed + (sweep_push ? {1'b0, sweep_len} : 5'd0) - 5'(r_sweep);
        requests <= requests + 2'(sweep_push) - 2'(r_sweep & r_last);
        tail     <= r_sweep & (owed == 5'd1) & (beats_left == '0) & (position_next != 5'd0);
        if ((r_sweep && close && !fold) || tail) begin
          sweep_wr <= sweep_wr + 1'b1;
        end
      end
    end

    logic gap_close;
    logic gap_clear;

    assign gap_close = ((r_sweep & close) | tail) & ~fold;
    assign gap_clear = (r_sweep & close) ? close_any : any;

    always_ff @(posedge clk) begin
      sweep_gap <= (reset || desc_start) ? '0 :
                   !gap_close ? sweep_gap :
                   gap_clear ? '0 : sweep_gap + (sweep_gap != FOLD_GAP);
    end

    always_ff @(posedge clk) begin
      if (desc_start) begin
        sweep_beat <= b_addr[31:5];
        skip       <= b_addr[4:3];
        first      <= 1'b1;
        position   <= '0;
        any        <= 1'b0;
        short      <= 1'b1;
        own        <= '0;
      end else begin
        if (sweep_push) begin
          sweep_beat <= sweep_beat + {23'd0, sweep_len};
        end
        if (r_sweep) begin
          first    <= 1'b0;
          position <= position_next;
          any      <= any_next;
          short    <= short_next;
          own      <= own_next;
        end
      end
    end

    // Ring bits, written when a group closes or the table ends inside one
    always_ff @(posedge clk) begin
      for (int i = 0; i < RING; i++) begin
        if (sweep_wr[RING_PTR-2:0] == (RING_PTR-1)'(i)) begin
          if (r_sweep && close && !fold) begin
            ring_any[i]   <= close_any;
            ring_short[i] <= close_short;
            ring_own[i]   <= close_own;
          end else if (tail) begin
            ring_any[i]   <= any;
            ring_short[i] <= 1'b0;
            ring_own[i]   <= '1;
          end
        end
      end
    end

    assign sweep_ring_out = ring_any;
    assign sweep_short_out = ring_short;
    assign sweep_own_out   = ring_own;
    assign sweep_wr_out   = sweep_wr;
    assign sweep_done_out = sweep_done;
    assign fold_valid_out = fold_valid;
    assign fold_pos_out   = fold_pos;
    assign fold_skip_out  = fold_skip;
  end else begin : g_ring
    assign sweep_beat     = '0;
    assign sweep_len      = 4'd1;
    assign sweep_push     = 1'b0;
    assign ring_any       = sweep_ring_in;
    assign ring_short     = sweep_short_in;
    assign sweep_short_out = '0;
    assign ring_own       = sweep_own_in;
    assign sweep_own_out  = '0;
    assign sweep_wr       = sweep_wr_in;
    assign sweep_done     = sweep_done_in;
    assign sweep_ring_out = '0;
    assign sweep_wr_out   = '0;
    assign sweep_done_out = 1'b0;
    assign fold_valid     = fold_valid_in;
    assign fold_pos       = fold_pos_in;
    assign fold_skip      = fold_skip_in;
    assign fold_valid_out = 1'b0;
    assign fold_pos_out   = '0;
    assign fold_skip_out  = '0;
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------
  // The buffer holds each beat inverted. Its flops and the read arbiter's
  // data register give only their inverted outputs, so true data needed an
  // inverter on each of the 256 data bits ahead of the buffer.
  logic         buffer_clk;
  logic [255:0] beat_buf_n [BEATS];

  clock_gate u_buffer_gate (
    .clk_in     (clk),
    .enable     (r_keep_data),
    .test_enable(scan_en),
    .clk_out    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < BEATS; i++) begin
      if (r_keep_data && beat_wr == BEAT_PTR'(i)) begin
        beat_buf_n[i] <= ~r_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]    kind;
    logic [LW-1:0] way;
    logic [2:0]    group;
    logic [1:0]    offset;
    logic [5:0]    len;
    logic          last;
    logic          shared;
    logic          fresh;
  } segment_t;

  segment_t seg_mem [SEGS];
  segment_t seg_head;
  segment_t seg_new;
  logic [SEG_PTR-1:0] seg_wr;
  logic [SEG_PTR-1:0] seg_rd;
  logic [SEG_CNT-1:0] seg_count;
  logic       seg_push;
  logic       seg_pop;

  // A way with no further run is ended on its own, because the sorter cannot
  // otherwise tell that its last runs are missing or empty.
  logic way_end;
  logic s3_has_run;

  always_comb begin
    s3_has_run = way_has_run[0] | way_pending[0];
    for (int j = 1; j < NW; j++) begin
      if (s3_way == LW'(j)) begin
        s3_has_run = way_has_run[j] | way_pending[j];
      end
    end
  end

  // A way that meets the end of the table while it still has a run or owes
  // an entry ends only at a later step, after the run and the entry
  assign way_end  = s3_valid & ~s3_ok & ~run_exists_q & (mode_fixed | mode_table) &
                    ((s3_op == OP_LOAD) | ((s3_op == OP_TABLE) & ~s3_has_run));
  assign seg_push = commit & (s3_segment | (s3_op == OP_END) | ((s3_op == OP_SKIP) & ~side_take) | way_end);
  assign seg_head = seg_mem[seg_rd];

  always_comb begin
    seg_new.kind   = (s3_op == OP_END || way_end) ? SEG_END :
                     (s3_op == OP_SKIP) ? SEG_SKIP : SEG_DATA;
    seg_new.way    = s3_way;
    seg_new.group  = s3_group;
    seg_new.offset = s3_addr[1:0];
    seg_new.len    = s3_len;
    seg_new.last   = (s3_op == OP_SKIP) | ((s3_op != OP_END) & (way_end | s3_run_last));
    seg_new.shared = shared;
    seg_new.fresh  = block_fresh;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SEGS; i++) begin
      if (seg_push && seg_wr == SEG_PTR'(i)) begin
        seg_mem[i] <= seg_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      seg_wr    <= '0;
      seg_rd    <= '0;
      seg_count <= '0;
    end else begin
      if (seg_push) begin
        seg_wr <= seg_wr + SEG_PTR'(1);
      end
      if (seg_pop) begin
        seg_rd <= seg_rd + SEG_PTR'(1);
      end
      seg_count <= seg_count + SEG_CNT'(seg_push) - SEG_CNT'(seg_pop);
    end
  end

  // Queue slots held by operations in flight and by queued segments
  logic seg_claim;
  logic seg_unclaim;

  assign seg_claim   = fire;
  assign seg_unclaim = commit & ~seg_push;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      seg_used <= '0;
    end else begin
      seg_used <= seg_used + SEG_CNT'(seg_claim) - SEG_CNT'(seg_unclaim) - SEG_CNT'(seg_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      end_sent <= reset;
    end else if (commit && s3_op == OP_END) begin
      end_sent <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unpacker
  // ---------------------------------------------------------------------------
  logic          cur_valid;
  logic [1:0]    cur_kind;
  logic [LW-1:0] cur_way;
  logic [2:0]    cur_group;
  logic [1:0]    cur_offset;
  logic [5:0]    cur_left;
  logic          cur_last;
  logic          cur_drop;
  logic          head_used;
  logic [LW-1:0] tag_way;
  logic [6:0]    tag_left;

  logic [63:0]   elem_sel;
  logic          out_busy;
  logic          out_free;
  logic          act_end;
  logic          act_skip;
  logic          cur_beats;
  logic          act_drop;
  logic          act_elem;
  logic          act_data;
  logic          beat_done;
  logic          cur_finish;
  logic          beat_pop;
  logic          head_used_next;
  logic          elem_last;
  logic [LW-1:0] elem_way;

  // The element is selected from the words of all beats at once, one
  // 64-way select in place of a 16-way select of beats behind a 4-way
  // select of words, which takes fewer cells. Word 0 of entry 0 is the
  // default, so that the read stays defined for every pointer value at any
  // number of beats.
  logic [63:0] elem_sel_n;

  always_comb begin
    elem_sel_n = beat_buf_n[0][63:0];
    for (int i = 0; i < BEATS; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (beat_rd == BEAT_PTR'(i) && cur_offset == 2'(w)) elem_sel_n = beat_buf_n[i][64 * w +: 64];
      end
    end
  end

  assign elem_sel = ~elem_sel_n;
  assign out_busy  = out_valid | ld_valid;
  assign out_free  = ~out_busy | (mode_ld ? ld_ready : out_ready);

  assign cur_beats = cur_kind == SEG_DATA;
  assign act_end   = cur_valid & (cur_kind == SEG_END) & out_free;
  assign act_skip  = cur_valid & (cur_kind == SEG_SKIP) & out_free;
  assign act_drop  = cur_valid & cur_beats & cur_drop;
  assign act_elem  = cur_valid & cur_beats & ~cur_drop & (beat_count != '0) & out_free;
  assign act_data  = act_elem;

  // A segment that ends inside a beat gives the beat up with its last
  // element when the next segment is queued and starts a beat of its own,
  // so that the drop takes no cycle of its own
  assign beat_done  = (cur_offset == 2'd3) |
                      ((cur_left == 6'd1) & (seg_count != '0) & ~seg_head.shared & (seg_head.kind == SEG_DATA));
  assign cur_finish = act_end | act_skip | (act_elem & (cur_left == 6'd1));
  assign beat_pop   = act_drop | (act_elem & beat_done);
  assign seg_pop    = (~cur_valid | cur_finish) & (seg_count != '0) & ~flush;

  always_comb begin
    head_used_next = head_used;
    if (act_drop) begin
      head_used_next = 1'b0;
    end else if (act_elem) begin
      head_used_next = ~beat_done;
    end
  end

  assign elem_last = mode_block ? ((tag_left == 7'd1) | ((cur_left == 6'd1) & cur_last))
                                : ((cur_left == 6'd1) & cur_last);
  assign elem_way  = mode_block ? tag_way : cur_way;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      cur_valid <= 1'b0;
      head_used <= 1'b0;
    end else begin
      head_used <= head_used_next;
      if (seg_pop) begin
        cur_valid <= 1'b1;
      end else if (cur_finish) begin
        cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_pop) begin
      cur_kind   <= seg_head.kind;
      cur_way    <= seg_head.way;
      cur_group  <= seg_head.group;
      cur_offset <= seg_head.offset;
      cur_left   <= seg_head.len;
      cur_last   <= seg_head.last;
      cur_drop   <= head_used_next & ~seg_head.shared & (seg_head.kind == SEG_DATA);
    end else begin
      if (act_drop) begin
        cur_drop <= 1'b0;
      end
      if (act_elem) begin
        cur_offset <= cur_offset + 2'd1;
        cur_left   <= cur_left - 6'd1;
      end
    end
  end

  // Run boundaries inside a block of fixed runs
  always_ff @(posedge clk) begin
    if (seg_pop && seg_head.fresh) begin
      tag_way  <= '0;
      tag_left <= b_count[6:0];
    end else if (act_data && mode_block) begin
      if (elem_last) begin
        tag_way  <= tag_way + 1'b1;
        tag_left <= b_count[6:0];
      end else begin
        tag_left <= tag_left - 7'd1;
      end
    end
  end

  // Beat pointers
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      beat_wr    <= '0;
      beat_rd    <= '0;
      beat_count <= '0;
    end else begin
      if (r_keep_data) begin
        beat_wr <= (beat_wr == BEAT_PTR'(BEATS - 1)) ? '0 : beat_wr + BEAT_PTR'(1);
      end
      if (beat_pop) begin
        beat_rd <= (beat_rd == BEAT_PTR'(BEATS - 1)) ? '0 : beat_rd + BEAT_PTR'(1);
      end
      beat_count <= beat_count + BEAT_CNT'(r_keep_data) - BEAT_CNT'(beat_pop);
    end
  end

  // Data requests take one beat at the select, so that every request that
  // leaves the select finds room, and the rest of their beats at the fit
  logic [3:0] reserve_add;
  logic       reserve_fit;
  logic       beat_claim;
  logic       beat_shared;

  assign reserve_fit = advance & s2_valid & ~flush;
  assign reserve_add = reserve_fit ? fit_reserve : 4'd0;
  assign beat_claim  = fire & (fire_op == OP_DATA);
  assign beat_shared = commit & s3_segment & shared;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + BEAT_CNT'(reserve_add) + BEAT_CNT'(beat_claim) -
                  BEAT_CNT'(beat_shared) - BEAT_CNT'(beat_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic [63:0]   elem_q;
  logic [LW-1:0] ld_local;

  assign ld_way = WAY_BITS'(W0) + WAY_BITS'(ld_local);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      out_valid <= 1'b0;
      ld_valid  <= 1'b0;
    end else if (out_free) begin
      out_valid <= act_data & ~mode_ld;
      ld_valid  <= (act_data | act_end | act_skip) & mode_ld;
    end
  end

  always_ff @(posedge clk) begin
    if (act_data) begin
      elem_q   <= elem_sel;
      out_last <= elem_last;
    end
    if (act_data || act_skip) begin
      ld_group <= cur_group;
    end
    if (act_data || act_end || act_skip) begin
      ld_last <= act_data ? elem_last : cur_last;
      ld_end  <= ~act_data;
      ld_skip <= act_skip;
      ld_local <= act_data ? elem_way : cur_way;
    end
  end

  assign out_elem = elem_q;
  assign ld_elem  = elem_q;

  // Skip tokens on a lane of their own. A token whose way has no segment
  // queued or unpacking leaves beside the elements, so that the reader's
  // empty ways take no cycle of the lane that a heavy way needs. A way
  // with a token waiting here is not selected, which keeps its later
  // elements behind the token.
  logic [NW-1:0]       side_pick;
  logic [GROUP_BITS-1:0] side_tag [NW];
  logic                side_free;
  logic [LW-1:0]       side_local;
  logic                side_held_way;

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      if (reset || flush) begin
        seg_held[j] <= 5'd0;
      end else begin
        seg_held[j] <= seg_held[j] + 5'(seg_push & (s3_way == LW'(j))) - 5'(cur_finish & (cur_way == LW'(j)));
      end
    end
  end

  always_comb begin
    side_held_way = seg_held[0] != 5'd0;
    for (int j = 1; j < NW; j++) begin
      if (s3_way == LW'(j)) begin
        side_held_way = seg_held[j] != 5'd0;
      end
    end
  end

  assign side_take = commit & (s3_op == OP_SKIP) & ~side_held_way;
  assign side_free = ~side_valid | ld_ready;
  assign side_pick = side_pend & ~(side_pend - NW'(1));

  always_comb begin
    side_local = '0;
    for (int j = NW - 1; j >= 0; j--) begin
      if (side_pick[j]) begin
        side_local = LW'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      if (reset || flush) begin
        side_pend[j] <= 1'b0;
      end else begin
        side_pend[j] <= (side_take & (s3_way == LW'(j))) | skip_now[j] | (side_pend[j] & ~(side_free & side_pick[j]));
      end
      if (side_take && s3_way == LW'(j)) begin
        side_tag[j] <= s3_group;
      end else if (skip_now[j]) begin
        side_tag[j] <= skip_group[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      side_valid <= 1'b0;
    end else if (side_free) begin
      side_valid <= side_pend != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_free && side_pend != '0) begin
      side_way <= WAY_BITS'(W0) + WAY_BITS'(side_local);
    end
    for (int j = 0; j < NW; j++) begin
      if (side_free && side_pick[j]) begin
        side_group <= side_tag[j];
      end
    end
  end

  // Table entry, taken from its beat on arrival and applied one cycle later,
  // through the write port or into the slot when the way still has a run
  logic          commit_data;
  logic          commit_load;
  logic          commit_table;
  logic [LW-1:0] entry_way;
  logic [31:0]   entry_length;
  logic [28:0]   entry_addr;
  logic          entry_ahead;
  logic [2:0]    entry_group;

  assign commit_data  = commit & (s3_op == OP_DATA) & s3_ok;
  assign commit_load  = commit & (s3_op == OP_LOAD);
  assign commit_table = commit & (s3_op == OP_TABLE);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= r_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (r_entry) begin
      entry_way    <= way_read[other_rd];
      entry_addr   <= a_addr[31:3] + entry_word[28:0];
      entry_length <= entry_word[63:32];
    end
  end

  // The entry's tag counts back from the way's next group by the entries
  // still owed, the oldest first
  logic       entry_last;
  logic [2:0] entry_owed;

  assign entry_last = entry_owed == 3'd1;

  always_comb begin
    entry_ahead = way_has_run[0];
    entry_group = way_next_group[0][2:0] - way_owed[0];
    entry_owed  = way_owed[0];
    for (int j = 1; j < NW; j++) begin
      if (entry_way == LW'(j)) begin
        entry_ahead = way_has_run[j];
        entry_group = way_next_group[j][2:0] - way_owed[j];
        entry_owed  = way_owed[j];
      end
    end
  end

  // Slot of the next runs, a queue of entries for one way. The commit of
  // the run's last data request keeps the way's run flag, and the head of
  // the queue is written through the write port in the next cycle, with the
  // pipeline held, which keeps the slot's select off the address adder of
  // the commit. The slot's entries are the way's latest ones, so an entry
  // of the slot's way is the slot's while the way owes no more entries than
  // the slot does. An entry that arrives for a way with a run is always the
  // slot's or the park's.
  logic slot_load;
  logic slot_apply;
  logic slot_fire;
  logic slot_arrive;
  logic slot_commit;
  logic slot_push;
  logic park_fire;
  logic park_arrive;
  logic park_load;
  logic park_apply;

  assign slot_fire   = fire & fire_step & fire_group_any & ~fire_fold & fire_own &
                       (fire_has_run | (fire_pending & ~park_free));
  assign slot_commit = commit_table & slot_step & (s3_way == slot_way);
  assign slot_arrive = entry_valid & (slot_owed != 3'd0) & (entry_way == slot_way) & (entry_owed <= slot_owed);
  assign slot_push   = slot_arrive & entry_ahead & (entry_length != 32'd0);
  assign slot_load   = commit_data & s3_run_last & slot_full & ~slot_due & (slot_way == s3_way);
  assign slot_apply  = slot_due & ~entry_valid;

  assign slot_wait  = slot_step | (slot_owed != 3'd0);
  assign slot_sent  = ~slot_step;
  assign slot_full  = slot_count != 3'd0;
  assign slot_busy  = slot_wait | slot_full;
  // The slot holds more than one entry only for a way whose reader's other
  // ways have no run, because deeper steps cost the light ways of heavy
  // tables their turn
  logic slot_deep;

  always_comb begin
    slot_deep = ~others_busy[0];
    for (int j = 1; j < NW; j++) begin
      if (slot_way == LW'(j)) begin
        slot_deep = ~others_busy[j];
      end
    end
  end

  assign slot_space = ({2'd0, slot_step} + slot_owed + slot_count) < (slot_deep ? 3'(SLOT_DEPTH) : 3'd1);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      slot_due   <= 1'b0;
      slot_step  <= 1'b0;
      slot_owed  <= 3'd0;
      slot_count <= 3'd0;
      slot_wr    <= 2'd0;
      slot_rd    <= 2'd0;
    end else begin
      slot_due   <= slot_load | (slot_due & ~slot_apply);
      slot_step  <= slot_fire | (slot_step & ~slot_commit);
      slot_owed  <= slot_owed + {2'd0, slot_commit & s3_ok & s3_fetch} - {2'd0, slot_arrive};
      slot_count <= slot_count + {2'd0, slot_push} - {2'd0, slot_apply};
      slot_wr    <= slot_wr + 2'(slot_push);
      slot_rd    <= slot_rd + 2'(slot_apply);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_fire) begin
      slot_way <= fire_way;
    end
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      if (slot_push && slot_wr == 2'(i)) begin
        slot_addr[i]   <= entry_addr;
        slot_length[i] <= entry_length;
        slot_group[i]  <= entry_group;
      end
    end
  end

  // Park. The parked entry is the later of the way's two, so it is the one
  // that arrives while the way owes one entry after the park step's commit.
  assign park_fire   = fire & fire_step & ~fire_has_run & fire_pending & fire_group_any & ~fire_fold & park_free;
  assign park_arrive = entry_valid & park_wait & park_sent & (entry_way == park_way) & entry_last;
  assign park_load   = commit_data & s3_run_last & park_full & ~park_due & (park_way == s3_way);
  assign park_apply  = park_due & ~entry_valid;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      park_due  <= 1'b0;
      park_wait <= 1'b0;
      park_sent <= 1'b0;
      park_full <= 1'b0;
    end else begin
      park_due  <= park_load | (park_due & ~park_apply);
      park_wait <= park_fire | (park_wait & ~park_arrive &
                                ~(commit_table & ~s3_ok & (s3_way == park_way)));
      park_sent <= park_wait & ~park_fire & (park_sent | (commit_table & (s3_way == park_way)));
      park_full <= (park_arrive & entry_ahead & (entry_length != 32'd0)) | (park_full & ~park_apply);
    end
  end

  always_ff @(posedge clk) begin
    if (park_fire) begin
      park_way <= fire_way;
    end
    if (park_arrive && entry_ahead) begin
      park_addr   <= entry_addr;
      park_length <= entry_length;
      park_group  <= entry_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Rewind
  // ---------------------------------------------------------------------------
  // Only reader A rewinds, in MULTIPLY
  logic [31:0] rewind_at;

  if (READER == 0) begin : g_rewind
    always_ff @(posedge clk) begin
      if (reset || desc_start) begin
        rewind_pending <= 1'b0;
      end else begin
        rewind_pending <= rewind_take;
      end
    end

    always_ff @(posedge clk) begin
      if (rewind_take) begin
        rewind_at <= rewind_index;
      end
    end
  end else begin : g_no_rewind
    assign rewind_pending = 1'b0;
    assign rewind_at      = '0;
  end

  // ---------------------------------------------------------------------------
  // Group steps
  // ---------------------------------------------------------------------------
  assign group_busy = group_on | (rec_used != '0);
  assign group_word = b_addr[31:3] + group_cursor[28:0];
  assign span_words = {3'd0, group_word[1:0]} + 5'(NW) + 5'd3;
  assign group_span = span_words[4:2];
  assign group_lead = group_tag - sort_group;

  // A group step reads a whole group of the reader's entries, in two
  // requests where their beats cross a 4 KB page
  assign group_fits  = {1'b0, group_cursor} + 33'(NW) <= {1'b0, run_count};
  assign page_room   = 8'd128 - {1'b0, group_word[8:2]};
  assign group_cross = page_room < {5'd0, group_span};
  assign first_beats = page_room[2:0];
  assign fold_due    = fold_valid & (fold_pos == group_ring) & ~group_folded;
  assign port_free   = ~ar_push & ~sweep_push & (~ar_valid | ar_take);

  // Group steps go up to six tags ahead of sort_group, two more than a way's
  // step, so the pointer's tag is at most sort_group + 7 after a step and
  // never wraps onto sort_group. Data requests keep their lead of three.
  // No group is stepped in the cycle that hands the ways their own steps,
  // because the record it took would not be marked as dropped.
  assign group_move  = group_on & ~init_active & ~flush & (group_ring != sweep_wr) & (group_lead <= 3'd6) &
                       ~group_fall;
  assign group_fold  = group_move & fold_due;
  assign group_any   = ring_any[group_ring[RING_PTR-2:0]];
  assign group_long  = group_any & ~ring_short[group_ring[RING_PTR-2:0]];
  assign group_pass  = group_move & ~fold_due & group_fits & ~group_any;
  assign group_push  = port_free & (group_second |
                                    (group_move & ~fold_due & group_fits & group_any & ~group_long &
                                     ~rec_used[rec_wr]));
  assign group_part  = group_push & group_cross & ~group_second;
  assign group_last  = group_push & ~group_part;
  assign group_stop  = group_on & ~init_active & ~flush & (rec_used == '0) & ~group_second &
                       ((group_ring == sweep_wr) ? sweep_done : ~fold_due & (~group_fits | group_long));

  // Each way takes its run from the oldest record once its earlier run has
  // been requested. A record with a run beyond the reach of its offsets
  // hands the ways their own steps once they have requested every run
  // before it.
  assign group_free  = rec_used[rec_rd] & rec_filled[rec_rd];
  assign rec_place   = group_free & ~rec_drop[rec_rd] & rec_near[rec_rd];
  assign way_apply   = {NW{rec_place}} & ~rec_applied & ~way_has_run;
  assign group_apply = rec_place & ((rec_applied | way_apply) == '1);
  assign group_fall  = group_free & ~rec_drop[rec_rd] & ~rec_near[rec_rd] & (way_has_run == '0) &
                       ~entry_valid & ~slot_due & ~park_due & ~group_second;
  assign group_place = group_fall | group_stop;

  // A table whose first group is not short hands the ways their own steps
  // where they already stand, so they may step in that same cycle. Held one
  // cycle longer, the heavy tables' first steps came a cycle later than
  // without group steps, and their rates moved.
  assign group_hold = group_busy & ~(group_on & ~group_moved & (group_ring != sweep_wr) & group_long & ~fold_due);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      group_on <= 1'b0;
    end else if (init_last) begin
      group_on <= mode_table;
    end else if (group_place) begin
      group_on <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_start) begin
      group_ring   <= '0;
      group_tag    <= 3'd0;
      group_cursor <= 32'(W0);
      group_folded <= 1'b0;
      group_moved  <= 1'b0;
    end else if (group_fold || group_last || group_pass) begin
      group_moved  <= 1'b1;
      group_ring   <= group_fold ? group_ring : group_ring + 1'b1;
      group_tag    <= group_tag + {2'd0, group_last};
      group_cursor <= group_cursor + (group_fold ? {16'd0, fold_skip} : stride);
      group_folded <= group_fold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      group_second <= 1'b0;
    end else if (group_push) begin
      group_second <= group_part;
    end
  end

  // Records
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      rec_used    <= '0;
      rec_filled  <= '0;
      rec_drop    <= '0;
      rec_wr      <= '0;
      rec_rd      <= '0;
      group_beat  <= '0;
      rec_applied <= '0;
    end else begin
      rec_applied <= group_apply ? '0 : rec_applied | way_apply;
      if (group_push && !group_second) begin
        rec_used[rec_wr]   <= 1'b1;
        rec_filled[rec_wr] <= 1'b0;
        rec_drop[rec_wr]   <= 1'b0;
      end
      if (group_last) begin
        rec_wr <= rec_wr + 1'b1;
      end
      if (r_group) begin
        group_beat <= (other_pop && !part_read[other_rd]) ? 2'd0 : group_beat + 2'd1;
        if (other_pop && !part_read[other_rd]) begin
          rec_filled[rec_fill] <= 1'b1;
        end
      end
      if (group_fall) begin
        rec_drop <= rec_used;
      end
      if (group_apply || group_fall || (group_free && rec_drop[rec_rd])) begin
        rec_used[rec_rd] <= 1'b0;
        rec_rd           <= rec_rd + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_push && !group_second) begin
      rec_ring[rec_wr]   <= group_ring;
      rec_tag[rec_wr]    <= group_tag;
      rec_cursor[rec_wr] <= group_cursor;
      rec_folded[rec_wr] <= group_folded;
    end
  end

  // Entries of a group step, four to a beat. The sweep has found every run
  // short, so each word of the beat is only checked once against the first
  // way's run, whose start is taken from the first beat and held for the
  // beats after it, and each way takes the word of its place in the group.
  logic [28:0]   word_start [4];
  logic [4:0]    word_offset [4];
  logic [2:0]    word_length [4];
  logic [3:0]    word_near;
  logic          fill_first;
  logic [28:0]   fill_start;
  logic [28:0]   first_start;
  logic [23:0]   first_next;
  logic [NW-1:0] way_here;
  logic [1:0]    way_word [NW];
  logic          fill_near;

  assign rec_fill    = way_read[other_rd][REC_PTR-1:0];
  assign fill_first  = group_beat == 2'd0;
  assign first_start = fill_first ? word_start[offset_read[other_rd]] : fill_start;
  assign first_next  = first_start[28:5] + 24'd1;

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign word_start[w]  = r_data[64 * w +: 29];
    assign word_length[w] = r_data[64 * w + 32 +: 3];
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [5:0] low;
      logic       in_reach;
      low            = {1'b0, word_start[w][4:0]} - {1'b0, first_start[4:0]};
      in_reach       = low[5] ? (word_start[w][28:5] == first_next) : (word_start[w][28:5] == first_start[28:5]);
      word_offset[w] = low[4:0];
      word_near[w]  = in_reach;
    end
    fill_near = fill_first | rec_near[rec_fill];
    for (int j = 0; j < NW; j++) begin
      logic [3:0] place;
      place       = 4'(j) + {2'd0, offset_read[other_rd]};
      way_here[j] = place[3:2] == group_beat;
      way_word[j] = place[1:0];
      if (way_here[j] && !word_near[way_word[j]]) begin
        fill_near = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_group && fill_first) begin
      fill_start         <= first_start;
      rec_start[rec_fill] <= a_addr[31:3] + first_start;
    end
    if (r_group) begin
      rec_near[rec_fill] <= fill_near;
    end
    for (int j = 0; j < NW; j++) begin
      if (r_group && way_here[j]) begin
        rec_offset[rec_fill][j] <= word_offset[way_word[j]];
        rec_length[rec_fill][j] <= word_length[way_word[j]];
      end
    end
  end

  // Placement. A way's address adds its offset to the low five bits of the
  // start and takes the upper bits or the upper bits plus one. The reader's
  // first way has fixed low cursor bits where k is a multiple of four, so
  // the ways' cursors take the upper bits or the upper bits plus one too.
  logic [23:0] place_next;

  assign place_next = rec_start[rec_rd][28:5] + 24'd1;

  always_comb begin
    place_ring   = group_ring;
    place_tag    = group_tag;
    place_cursor = group_cursor;
    place_folded = group_folded;
    if (group_fall) begin
      place_ring   = rec_ring[rec_rd];
      place_tag    = rec_tag[rec_rd];
      place_cursor = rec_cursor[rec_rd];
      place_folded = rec_folded[rec_rd];
    end
  end

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      logic [5:0] low;
      low = {1'b0, rec_start[rec_rd][4:0]} + {1'b0, rec_offset[rec_rd][j]};
      place_addr[j] = {low[5] ? place_next : rec_start[rec_rd][28:5], low[4:0]};
    end
  end

  if (SORTER_WAYS % 4 == 0) begin : g_place_quad
    localparam int LOW = W0 % 4;
    localparam int UPS = (LOW + NW + 3) / 4;

    logic [29:0] cursor_up [UPS];

    always_comb begin
      for (int m = 0; m < UPS; m++) begin
        cursor_up[m] = place_cursor[31:2] + 30'(m);
      end
      for (int j = 0; j < NW; j++) begin
        place_way_cursor[j] = {cursor_up[(LOW + j) / 4], 2'((LOW + j) % 4)};
      end
    end
  end else begin : g_place_add
    always_comb begin
      for (int j = 0; j < NW; j++) begin
        place_way_cursor[j] = place_cursor + 32'(j);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Way state updates
  // ---------------------------------------------------------------------------
  logic        init_cursor;

  assign init_cursor  = init_active & (init_step >= STEP_BITS'(W0)) & (init_step < STEP_BITS'(W0 + NW));

  always_comb begin
    wp_way       = s3_way;
    wp_addr_en   = 1'b0;
    wp_rem_en    = 1'b0;
    wp_cursor_en = 1'b0;
    wp_group_en  = 1'b0;
    wp_addr      = s3_addr + {23'd0, s3_len};
    wp_rem       = s3_value - {26'd0, s3_len};
    wp_cursor    = s3_cursor;
    wp_group     = s3_group + 3'd1;
    if (init_active) begin
      wp_way       = LW'(init_step - STEP_BITS'(W0));
      wp_cursor    = init_acc;
      wp_cursor_en = init_cursor;
    end else if (rewind_pending) begin
      wp_way       = '0;
      wp_cursor    = rewind_at;
      wp_cursor_en = 1'b1;
    end else if (entry_valid) begin
      wp_way     = entry_way;
      wp_addr    = entry_addr;
      wp_rem     = entry_length;
      wp_addr_en = ~entry_ahead;
      wp_rem_en  = ~entry_ahead;
    end else if (slot_due) begin
      wp_way     = slot_way;
      wp_addr    = slot_addr[slot_rd];
      wp_rem     = slot_length[slot_rd];
      wp_addr_en = 1'b1;
      wp_rem_en  = 1'b1;
    end else if (park_due) begin
      wp_way     = park_way;
      wp_addr    = park_addr;
      wp_rem     = park_length;
      wp_addr_en = 1'b1;
      wp_rem_en  = 1'b1;
    end else if (commit_data) begin
      wp_addr_en = 1'b1;
      wp_rem_en  = 1'b1;
    end else if (commit_load && s3_ok) begin
      wp_addr      = s3_addr;
      wp_rem       = s3_value;
      wp_addr_en   = 1'b1;
      wp_rem_en    = 1'b1;
      wp_cursor_en = 1'b1;
      wp_group_en  = 1'b1;
    end else if (commit_table && s3_ok) begin
      wp_cursor_en = 1'b1;
    end
  end

  // Flags, groups and credits
  logic [6:0] credit_take [NW];

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      credit_take[j] = 7'd0;
      if (mode_credit && commit_data && s3_way == LW'(j)) begin
        credit_take[j] = {1'b0, s3_len};
      end
      if (mode_block && commit_load && s3_ok) begin
        credit_take[j] = b_count[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      if (reset) begin
        way_has_run[j] <= 1'b0;
        way_owed[j]    <= 3'd0;
        way_done[j]    <= 1'b1;
      end else if (desc_start) begin
        way_has_run[j] <= 1'b0;
        way_owed[j]    <= 3'd0;
        way_done[j]    <= 1'b1;
      end else if (init_last) begin
        way_done[j] <= (j != 0) & ~mode_fixed & ~mode_table;
      end else if (rewind_pending) begin
        if (j == 0) begin
          way_has_run[j] <= 1'b0;
          way_done[j]    <= 1'b0;
        end
      end else if (way_apply[j]) begin
        way_has_run[j] <= 1'b1;
      end else begin
        // A table entry stalls the pipeline, so no commit comes with it
        if (entry_valid && entry_way == LW'(j)) begin
          way_owed[j] <= way_owed[j] - 3'd1;
          if (!entry_ahead) begin
            way_has_run[j] <= entry_length != 32'd0;
          end
        end
        if (commit && s3_way == LW'(j)) begin
          if (commit_data && s3_run_last) begin
            way_has_run[j] <= slot_load | park_load;
            way_done[j]    <= mode_stream;
          end
          if (commit_load) begin
            way_has_run[j] <= s3_ok;
            way_done[j]    <= ~s3_ok;
          end
          if (commit_table) begin
            way_owed[j] <= way_owed[j] + {2'd0, s3_ok & s3_fetch};
            way_done[j] <= ~s3_ok & ~run_exists_q & ~way_has_run[j] & ~way_pending[j];
          end
        end
      end
    end
  end

  // Table position. A step that finds its entry moves the way to the next
  // group, and the tag only past a group with a run on some way.
  logic [NW-1:0] step_hit;

  always_comb begin
    for (int j = 0; j < NW; j++) begin
      step_hit[j] = commit_table & s3_ok & (s3_way == LW'(j));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      way_next_group[j] <= desc_start ? 4'd0 : group_place ? sort_wide + {1'b0, place_tag - sort_group} :
                           way_next_group[j] + {3'd0, s3_read & step_hit[j]} + {3'd0, s3_read_next & step_hit[j]};
      way_ring[j]       <= desc_start ? '0 : group_place ? place_ring :
                           way_ring[j] + RING_PTR'(step_hit[j] & ~s3_fold) + RING_PTR'(step_hit[j] & s3_two);
      way_folded[j]     <= ~desc_start & (group_place ? place_folded : step_hit[j] ? s3_fold : way_folded[j]);
      way_table_end[j]  <= ~desc_start & (way_table_end[j] | (commit_table & ~s3_ok & (s3_way == LW'(j))));
    end
  end

  // Floor: group of the last element or skip token sent for the way, and
  // whether it was an element
  // Written as a select, because the equivalence reference gives an
  // if-else chain over a loop index an undefined default.
  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      way_floor[j] <= desc_start ? 3'd7
                    : (commit && s3_way == LW'(j) && (commit_data || s3_op == OP_SKIP)) ? s3_group
                    : skip_now[j] ? skip_group[j]
                    : way_floor[j];
      way_follows[j] <= desc_start ? 1'b0
                      : (commit && s3_way == LW'(j) && (commit_data || s3_op == OP_SKIP)) ? commit_data
                      : skip_now[j] ? 1'b0
                      : way_follows[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NW; j++) begin
      if (desc_start) begin
        way_group[j]  <= 3'd7;
        way_credit[j] <= 7'(CREDITS);
      end else begin
        if (wp_group_en && wp_way == LW'(j)) begin
          way_group[j] <= wp_group;
        end
        if (way_apply[j]) begin
          way_group[j] <= rec_tag[rec_rd];
        end
        if (entry_valid && !entry_ahead && entry_way == LW'(j)) begin
          way_group[j] <= entry_group;
        end
        if (slot_apply && slot_way == LW'(j)) begin
          way_group[j] <= slot_group[slot_rd];
        end
        if (park_apply && park_way == LW'(j)) begin
          way_group[j] <= park_group;
        end
        if (mode_credit || mode_block) begin
          way_credit[j] <= way_credit[j] + {6'd0, win_release[W0 + j]} - credit_take[j];
        end
      end
    end
  end

  // Table run existence travels beside s3_ok
  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      run_exists_q <= run_exists;
    end
  end

  // Block tags start again at each loaded block
  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      block_fresh <= 1'b0;
    end else if (commit_data || (commit_load && s3_ok)) begin
      block_fresh <= mode_block & commit_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || desc_start) begin
      block_more <= 1'b1;
    end else if (commit_load && s3_ok) begin
      block_more <= s3_cursor < a_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks wait for the first reset, because a random power-up state can
  // break them while the reset synchronizer still shows no reset.
  bit reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_applied) begin
      assert (!(r_keep_data && beat_count == BEAT_CNT'(BEATS)));
      assert (!(other_push && other_count == (OTHER_PTR+1)'(OTHERS) && !other_pop));
      assert (head_other == ((other_count != '0) && (before_read[other_rd] == '0)));
      assert (reserved <= BEAT_CNT'(BEATS + 1));
      assert (!(entry_valid && entry_ahead && !slot_arrive && !park_arrive));
    end
  end
`endif

endmodule
