// ============================================================================
// router_link.sv
// Router side of both link directions
// ============================================================================

module router_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [95:0] tx_data,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [95:0] rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import abacot_model::*;
  import abacot_tb_pkg::*;
  import abacot_random_pkg::*;

  random_stream draws = open_stream(STREAM_ROUTER);

  function automatic bit chance(int percent);
    return (draws.word() % 100) < percent;
  endfunction

  // Damages a looped packet as its plan entry says
  function automatic packet_t inject(packet_t packet, injection plan);
    logic [71:0] data;
    case (plan.kind)
      INJECT_SINGLE: begin
        packet[plan.first_bit] = ~packet[plan.first_bit];
      end
      INJECT_DOUBLE: begin
        packet[plan.first_bit]  = ~packet[plan.first_bit];
        packet[plan.second_bit] = ~packet[plan.second_bit];
      end
      INJECT_DEST: begin
        data        = packet[71:0];
        data[69:64] = plan.dest;
        packet      = {packet[95:80], secded_check(data), data};
      end
      INJECT_RESERVED: begin
        packet[80 + (plan.first_bit % 16)] = ~packet[80 + (plan.first_bit % 16)];
      end
      default: begin
      end
    endcase
    return packet;
  endfunction

  // The router port counts handshakes only from the edge after its first
  // clock out of reset. Before that its ready and valid are whatever it
  // powered up with, and the tile's own outputs are not yet reset either. A
  // handshake on the edge that brings the port into reset again still
  // counts, because the tile saw it.
  bit port_up = 1'b0;

  // With tx_ready_period set, ready is high on the first edge of every
  // period, counted from the edge that ends a stall
  int ready_phase = 0;

  // A router that synchronizes its own reset enters it reset_delay edges
  // after rst_n falls, and keeps offering packets until then
  logic [7:0] reset_history = '0;
  logic       port_reset_n;

  always @(posedge clk) begin
    port_reset_n  = (env.link.reset_delay == 0) ? rst_n : reset_history[env.link.reset_delay - 1];
    reset_history <= {reset_history[6:0], rst_n};

    // Transmit meter
    if (port_up && env.link.tx_meter && tx_ready) begin
      env.link.tx_meter_log.push_back(tx_valid);
    end

    // Tile to router
    if (port_up && tx_valid && tx_ready) begin
      env.tx_received.push_back(tx_data);
      env.tx_times.push_back($realtime);
      if (env.link.loopback) begin
        packet_t looped;
        looped = tx_data;
        if (env.link.loop_plan.exists(env.link.loop_count)) begin
          looped = inject(looped, env.link.loop_plan[env.link.loop_count]);
        end
        env.link.loop_count++;
        env.rx_pending.push_back(looped);
      end
    end

    // Router to tile
    if (port_up && rx_valid && rx_ready) begin
      env.rx_transferred.push_back(rx_data);
      env.rx_times.push_back($realtime);
      void'(env.rx_pending.pop_front());
    end

    port_up <= port_reset_n;

    // The router port is reset with the link domain
    if (!port_reset_n) begin
      tx_ready <= 1'b0;
      rx_valid <= 1'b0;
      rx_data  <= '0;
    end else begin
      if (env.link.tx_ready_period > 0) begin
        tx_ready    <= !env.link.tx_stall && (ready_phase == 0);
        ready_phase  = env.link.tx_stall ? 0 : (ready_phase + 1) % env.link.tx_ready_period;
      end else begin
        tx_ready <= !env.link.tx_stall && chance(env.link.tx_ready_percent);
      end
      if (!rx_valid || rx_ready) begin
        if ((env.rx_pending.size() > 0) && chance(env.link.rx_valid_percent)) begin
          rx_valid <= 1'b1;
          rx_data  <= env.rx_pending[0];
        end else begin
          rx_valid <= 1'b0;
        end
      end
    end
  end

endmodule
