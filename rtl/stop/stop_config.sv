// Registered configuration of the stop
module stop_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] cfg_node_id,
  input  logic [5:0] cfg_threshold,
  input  logic [5:0] cfg_local_limit,
  input  logic [5:0] cfg_express_limit,
  input  logic [5:0] cfg_eject_limit,
  output logic [5:0] node_id,
  output logic [5:0] threshold,
  output logic [5:0] local_limit,
  output logic [5:0] express_limit,
  output logic [5:0] eject_limit,
  output logic       local_crosses,
  output logic       express_crosses
);

  function automatic logic [5:0] clamp_limit(logic [5:0] limit);
    return (limit > 6'd32) ? 6'd32 : limit;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id         <= '0;
      threshold       <= 6'd4;
      local_limit     <= '0;
      express_limit   <= '0;
      eject_limit     <= '0;
      local_crosses   <= 1'b0;
      express_crosses <= 1'b0;
    end else begin
      node_id         <= cfg_node_id;
      threshold       <= (cfg_threshold < 6'd4) ? 6'd4 : cfg_threshold;
      local_limit     <= clamp_limit(cfg_local_limit);
      express_limit   <= clamp_limit(cfg_express_limit);
      eject_limit     <= clamp_limit(cfg_eject_limit);
      local_crosses   <= (cfg_node_id == 6'd63);
      express_crosses <= (cfg_node_id >= 6'd60);
    end
  end

endmodule
