// Bypass registers of the three express rings that this stop does not serve
module stop_bypass (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   west_valid,
  input  logic [383:0] west_flit,
  output logic [2:0]   east_valid,
  output logic [383:0] east_flit,
  input  logic [5:0]   east_credit,
  input  logic [2:0]   east_ready,
  output logic [5:0]   west_credit,
  output logic [2:0]   west_ready,
  output logic         idle
);

  // Flit lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
    end else begin
      east_valid <= west_valid;
    end
  end

  // Payloads load every cycle, and only the valid bits are reset.
  always_ff @(posedge clk) begin
    east_flit <= west_flit;
  end

  // Credit lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_credit <= '0;
      west_ready  <= '0;
    end else begin
      west_credit <= east_credit;
      west_ready  <= east_ready;
    end
  end

  assign idle = ~|east_valid & ~|west_credit;

endmodule
