// ============================================================================
// axi_memory.sv
// AXI4 slave memory with random latency and stalls
// ============================================================================

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  import abacot_model::*;
  import abacot_tb_pkg::*;
  import abacot_random_pkg::*;

  random_stream draws = open_stream(STREAM_MEMORY);

  typedef struct {
    logic [3:0]      id;
    longint unsigned address;
    int              beats;
    int              beat;
    longint unsigned ready_cycle;
  } read_burst_t;

  typedef struct {
    logic [3:0]      id;
    longint unsigned address;
    int              beats;
  } write_address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [3:0]      id;
    logic [1:0]      resp;
    longint unsigned ready_cycle;
  } write_response_t;

  longint unsigned  cycle = 0;
  read_burst_t      reads[$];
  int               read_current = -1;
  write_address_t   write_addresses[$];
  write_beat_t      write_data[$];
  int               write_data_bursts = 0;
  write_response_t  responses[$];
  int               response_current = -1;
  bit               read_stalled = 1'b0;

  function automatic bit chance(int percent);
    return (draws.word() % 100) < percent;
  endfunction

  function automatic longint unsigned latency(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + (draws.word() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Read beat selection
  // ---------------------------------------------------------------------------
  // The oldest burst of each ID whose data is due may be chosen. Bursts of
  // one ID stay in order, and different IDs may interleave beat by beat.
  function automatic int pick_read();
    int         candidates[$];
    bit [15:0]  seen;
    seen = '0;
    foreach (reads[n]) begin
      if (!seen[reads[n].id]) begin
        seen[reads[n].id] = 1'b1;
        if (reads[n].ready_cycle <= cycle) begin
          candidates.push_back(n);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if ((read_current >= 0) && !env.mem.interleave) begin
      foreach (candidates[c]) begin
        if (candidates[c] == read_current) begin
          return read_current;
        end
      end
    end
    return candidates[draws.word() % candidates.size()];
  endfunction

  function automatic int pick_response();
    int         candidates[$];
    bit [15:0]  seen;
    seen = '0;
    foreach (responses[n]) begin
      if (!seen[responses[n].id]) begin
        seen[responses[n].id] = 1'b1;
        if (responses[n].ready_cycle <= cycle) begin
          candidates.push_back(n);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[draws.word() % candidates.size()];
  endfunction

  function automatic logic [255:0] read_beat(longint unsigned address);
    logic [255:0] data;
    for (int e = 0; e < 4; e++) begin
      data[64*e +: 64] = env.memory.read64(address + 8 * e);
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Write burst commit
  // ---------------------------------------------------------------------------
  function automatic void commit_write();
    write_address_t  request;
    write_response_t response;
    bit              error;
    int              words;

    request = write_addresses.pop_front();
    error   = 1'b0;
    words   = 0;
    for (int beat = 0; beat < request.beats; beat++) begin
      write_beat_t     w;
      longint unsigned address;
      w       = write_data.pop_front();
      address = request.address + 32 * beat;
      if (w.last != (beat == request.beats - 1)) begin
        bench_fail($sformatf("write burst id %0d at %h: WLAST on beat %0d of %0d", request.id,
                             request.address, beat, request.beats));
      end
      for (int b = 0; b < 32; b++) begin
        if (w.strobe[b]) begin
          if (!env.write_allowed(request.id, address + b) && !error) begin
            bench_fail($sformatf("write id %0d to byte %h outside every region of that id, nearby:%s",
                                 request.id, address + b, env.nearby(address + b)));
            error = 1'b1;
          end
          env.memory.write8(address + b, w.data[8*b +: 8]);
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (w.strobe[8*e +: 8] != 8'h00) begin
          words++;
        end
        if ((request.id == 4'd0) && (w.strobe[8*e +: 8] != 8'h00)) begin
          env.output_elements++;
          if (env.output_first_cycle == 0) begin
            env.output_first_cycle = cycle;
          end
          env.output_last_cycle = cycle;
        end
      end
      if (request.id < 4) begin
        env.write_beats[request.id]++;
      end
    end
    env.write_bursts++;

    response.id          = request.id;
    response.resp        = 2'b00;
    response.ready_cycle = cycle + latency(1, env.mem.write_latency_max);
    if ((request.id == 4'd0) && (env.mem.write_errors_id0 > 0)) begin
      env.mem.write_errors_id0--;
      response.resp = 2'b10;
    end
    if ((request.id == 4'd1) && (env.mem.write_errors_id1 > 0)) begin
      env.mem.write_errors_id1--;
      response.resp = 2'b10;
    end
    if ((request.id == 4'd2) && (env.mem.write_errors_id2 > 0)) begin
      env.mem.write_errors_id2--;
      response.resp = 2'b10;
      env.inbox_error_words += words;
    end
    responses.push_back(response);
  endfunction

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // The memory controller is reset with the core domain
    if (!rst_n) begin
      reads.delete();
      write_addresses.delete();
      write_data.delete();
      responses.delete();
      read_current      = -1;
      response_current  = -1;
      write_data_bursts = 0;
      read_stalled      = 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= '0;
    end else begin
      // Read address
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.id          = arid;
        burst.address     = araddr;
        burst.beats       = int'(arlen) + 1;
        burst.beat        = 0;
        burst.ready_cycle = cycle + latency(env.mem.read_latency_min, env.mem.read_latency_max);
        reads.push_back(burst);
        env.read_bursts++;
      end
      arready <= chance(env.mem.ar_ready_percent);

      // Read data
      read_stalled = rvalid && !rready;
      if (rvalid && rready) begin
        reads[read_current].beat++;
        if (reads[read_current].beat == reads[read_current].beats) begin
          reads.delete(read_current);
          read_current = -1;
        end
      end
      if (!rvalid || rready) begin
        int next;
        next = chance(env.mem.r_valid_percent) ? pick_read() : -1;
        if (next >= 0) begin
          longint unsigned address;
          read_current = next;
          address      = reads[next].address + 32 * reads[next].beat;
          rvalid <= 1'b1;
          rid    <= reads[next].id;
          rdata  <= read_beat(address);
          rlast  <= (reads[next].beat == reads[next].beats - 1);
          rresp  <= (env.mem.read_error_enable && (address + 31 >= env.mem.read_error_low) &&
                     (address < env.mem.read_error_high)) ? 2'b10 : 2'b00;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // Write address and data, matched in order
      if (awvalid && awready) begin
        write_address_t request;
        request.id      = awid;
        request.address = awaddr;
        request.beats   = int'(awlen) + 1;
        write_addresses.push_back(request);
      end
      if (wvalid && wready) begin
        write_beat_t w;
        w.data   = wdata;
        w.strobe = wstrb;
        w.last   = wlast;
        write_data.push_back(w);
        if (wlast) begin
          write_data_bursts++;
        end
      end
      while ((write_addresses.size() > 0) && (write_data_bursts > 0)) begin
        write_data_bursts--;
        commit_write();
      end
      if ((write_addresses.size() > 0) && (write_data.size() > write_addresses[0].beats)) begin
        bench_fail($sformatf("write burst id %0d at %h: more than %0d beats without WLAST",
                             write_addresses[0].id, write_addresses[0].address, write_addresses[0].beats));
        write_data.delete();
      end

      // An ordering controller holds writes behind a read beat that waits
      if (env.mem.refuse_writes_behind_reads && (read_stalled || (rvalid && !rready))) begin
        awready <= 1'b0;
        wready  <= 1'b0;
      end else begin
        awready <= chance(env.mem.aw_ready_percent);
        wready  <= chance(env.mem.w_ready_percent);
      end

      // Write response
      if (bvalid && bready) begin
        responses.delete(response_current);
        response_current = -1;
        env.write_responses++;
      end
      if (!bvalid || bready) begin
        int next;
        next = chance(env.mem.b_valid_percent) ? pick_response() : -1;
        if (next >= 0) begin
          response_current = next;
          bvalid <= 1'b1;
          bid    <= responses[next].id;
          bresp  <= responses[next].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
