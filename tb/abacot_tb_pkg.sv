// ============================================================================
// abacot_tb_pkg.sv
// Shared state of the testbench models
// ============================================================================

package abacot_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import abacot_model::*;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  int errors = 0;

  // A run ends after a few failures, so that a broken tile does not spend
  // the time of every later check.
  localparam int ERROR_LIMIT = 10;

  function automatic void bench_fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory model settings
  // ---------------------------------------------------------------------------
  class memory_settings;
    int              read_latency_min;
    int              read_latency_max;
    int              write_latency_max;
    int              ar_ready_percent;
    int              r_valid_percent;
    int              aw_ready_percent;
    int              w_ready_percent;
    int              b_valid_percent;
    bit              interleave;
    bit              refuse_writes_behind_reads;
    bit              read_error_enable;
    longint unsigned read_error_low;
    longint unsigned read_error_high;
    int              write_errors_id0;
    int              write_errors_id1;
    int              write_errors_id2;

    function new();
      steady(24);
    endfunction

    function void steady(int latency);
      read_latency_min           = latency;
      read_latency_max           = latency;
      write_latency_max          = 4;
      ar_ready_percent           = 100;
      r_valid_percent            = 100;
      aw_ready_percent           = 100;
      w_ready_percent            = 100;
      b_valid_percent            = 100;
      interleave                 = 1'b0;
      refuse_writes_behind_reads = 1'b0;
      read_error_enable          = 1'b0;
      read_error_low             = 0;
      read_error_high            = 0;
      write_errors_id0           = 0;
      write_errors_id1           = 0;
      write_errors_id2           = 0;
    endfunction

    function void stressed();
      read_latency_min  = 1;
      read_latency_max  = 40;
      write_latency_max = 30;
      ar_ready_percent  = 60;
      r_valid_percent   = 75;
      aw_ready_percent  = 60;
      w_ready_percent   = 75;
      b_valid_percent   = 70;
      interleave        = 1'b1;
    endfunction
  endclass

  // Bytes that a write ID may touch
  class write_region;
    longint unsigned low;
    longint unsigned high;
    logic [3:0]      id;
    string           name;
  endclass

  // ---------------------------------------------------------------------------
  // Router link settings and records
  // ---------------------------------------------------------------------------
  typedef enum int {
    INJECT_NONE,
    INJECT_SINGLE,
    INJECT_DOUBLE,
    INJECT_DEST,
    INJECT_RESERVED
  } injection_t;

  class injection;
    injection_t kind;
    int         first_bit;
    int         second_bit;
    logic [5:0] dest;
  endclass

  class link_settings;
    int       tx_ready_percent;
    int       tx_ready_period;
    bit       tx_stall;
    int       rx_valid_percent;
    int       reset_delay;
    bit       loopback;
    injection loop_plan [int];
    int       loop_count;

    // Transmit meter, one entry a ready edge, set when a packet moved on it
    bit       tx_meter;
    bit       tx_meter_log[$];

    function new();
      tx_ready_percent = 100;
      tx_ready_period  = 0;
      tx_stall         = 1'b0;
      rx_valid_percent = 100;
      reset_delay      = 0;
      loopback         = 1'b0;
      loop_count       = 0;
      tx_meter         = 1'b0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------
  class bench_environment;
    model_memory     memory;
    model_memory     expected;
    memory_settings  mem;
    link_settings    link;
    write_region     regions[$];
    logic [7:0]      base_hi;
    bit              base_hi_known;

    // Link records
    packet_t         rx_pending[$];
    packet_t         rx_transferred[$];
    realtime         rx_times[$];
    packet_t         tx_received[$];
    realtime         tx_times[$];
    bit              link_enable;
    realtime         link_enable_changed;

    // Write port records
    longint unsigned write_beats [4];
    longint unsigned output_elements;
    longint unsigned output_first_cycle;
    longint unsigned output_last_cycle;
    longint unsigned read_bursts;
    longint unsigned write_bursts;
    longint unsigned write_responses;
    longint unsigned inbox_error_words;

    function new();
      memory              = new();
      expected            = new();
      mem                 = new();
      link                = new();
      base_hi             = 8'd0;
      base_hi_known       = 1'b1;
      link_enable         = 1'b0;
      link_enable_changed = 0;
      output_elements     = 0;
      output_first_cycle  = 0;
      output_last_cycle   = 0;
      read_bursts         = 0;
      write_bursts        = 0;
      write_responses     = 0;
      inbox_error_words   = 0;
      foreach (write_beats[n]) begin
        write_beats[n] = 0;
      end
    endfunction

    function longint unsigned full_address(logic [31:0] address);
      return {24'd0, base_hi, address};
    endfunction

    function void allow_writes(logic [3:0] id, logic [31:0] address, longint unsigned bytes, string name);
      write_region region;
      if (bytes == 0) begin
        return;
      end
      region      = new();
      region.low  = full_address(address);
      region.high = region.low + bytes;
      region.id   = id;
      region.name = name;
      regions.push_back(region);
    endfunction

    // Names the regions close to a stray write, for the failure message
    function string nearby(longint unsigned address);
      string text;
      text = "";
      foreach (regions[n]) begin
        if ((address + 256 >= regions[n].low) && (address < regions[n].high + 256)) begin
          text = {text, $sformatf(" %s (id %0d, %h to %h)", regions[n].name, regions[n].id, regions[n].low,
                                  regions[n].high)};
        end
      end
      return (text == "") ? " none" : text;
    endfunction

    function bit write_allowed(logic [3:0] id, longint unsigned address);
      foreach (regions[n]) begin
        if ((regions[n].id == id) && (address >= regions[n].low) && (address < regions[n].high)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Writes to the actual and the expected memory alike
    function void preset64(longint unsigned address, logic [63:0] data);
      memory.write64(address, data);
      expected.write64(address, data);
    endfunction

    // Marks an output region and the beats around it in both memories, or in
    // the expected one alone for a descriptor that will never write it
    function void poison(logic [31:0] address, longint unsigned bytes, bit expected_only = 1'b0);
      longint unsigned first;
      longint unsigned last;
      first = full_address(address) & ~longint'(31);
      last  = (full_address(address) + bytes + 63) & ~longint'(31);
      for (longint unsigned a = first; a < last; a += 8) begin
        if (!expected_only) begin
          memory.write64(a, 64'hF00D_0000_0000_0000 ^ a);
        end
        expected.write64(a, 64'hF00D_0000_0000_0000 ^ a);
      end
    endfunction
  endclass

  bench_environment env;

endpackage
