// Ready levels, injection limit and event outputs of the stop
module stop_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_active,
  input  logic       cfg_ring_enable,
  input  logic       cfg_inject_enable,
  input  logic [5:0] cfg_inject_limit,
  input  logic       west_local_valid,
  input  logic [3:0] west_express_valid,
  input  logic       tile_inject_valid,
  input  logic       tile_inject_vc,
  input  logic       tile_inject_tail,
  input  logic       stop_idle,
  output logic       west_local_ready,
  output logic       west_express_ready,
  output logic       tile_inject_ready,
  output logic [5:0] tile_inject_limit,
  output logic       event_inject,
  output logic       event_empty,
  output logic       event_arrival
);

  logic       ring_ready;
  logic       inject_accept;
  logic [1:0] packet_open;
  logic [1:0] packet_open_next;
  logic [5:0] limit_clamped;

  assign ring_ready = cfg_ring_enable & ~mbist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_local_ready   <= 1'b0;
      west_express_ready <= 1'b0;
      tile_inject_ready  <= 1'b0;
    end else begin
      west_local_ready   <= ring_ready;
      west_express_ready <= ring_ready;
      tile_inject_ready  <= ring_ready & cfg_inject_enable;
    end
  end

  // Injection limit, changed only between packets
  assign inject_accept = tile_inject_valid & ~mbist_active;
  assign limit_clamped = (cfg_inject_limit > 6'd32) ? 6'd32 : cfg_inject_limit;

  always_comb begin
    packet_open_next = packet_open;
    if (inject_accept) begin
      packet_open_next[tile_inject_vc] = ~tile_inject_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open       <= '0;
      tile_inject_limit <= '0;
    end else begin
      packet_open <= packet_open_next;
      if (packet_open_next == 2'b00) begin
        tile_inject_limit <= limit_clamped;
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_inject  <= 1'b0;
      event_empty   <= 1'b0;
      event_arrival <= 1'b0;
    end else begin
      event_inject  <= inject_accept;
      event_empty   <= stop_idle;
      event_arrival <= west_local_valid | |west_express_valid | tile_inject_valid;
    end
  end

endmodule
