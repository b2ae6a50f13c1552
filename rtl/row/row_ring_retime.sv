// One register on every lane and credit wire at a row end
module row_ring_retime (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         west_local_valid,
  input  logic [127:0] west_local_flit,
  output logic [1:0]   west_local_credit,
  output logic         west_local_ready,
  input  logic [3:0]   west_express_valid,
  input  logic [511:0] west_express_flit,
  output logic [7:0]   west_express_credit,
  output logic [3:0]   west_express_ready,

  output logic         east_local_valid,
  output logic [127:0] east_local_flit,
  input  logic [1:0]   east_local_credit,
  input  logic         east_local_ready,
  output logic [3:0]   east_express_valid,
  output logic [511:0] east_express_flit,
  input  logic [7:0]   east_express_credit,
  input  logic [3:0]   east_express_ready
);

  // Valid, credit and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_local_valid    <= 1'b0;
      east_express_valid  <= '0;
      west_local_credit   <= '0;
      west_local_ready    <= 1'b0;
      west_express_credit <= '0;
      west_express_ready  <= '0;
    end else begin
      east_local_valid    <= west_local_valid;
      east_express_valid  <= west_express_valid;
      west_local_credit   <= east_local_credit;
      west_local_ready    <= east_local_ready;
      west_express_credit <= east_express_credit;
      west_express_ready  <= east_express_ready;
    end
  end

  // Flit payloads
  always_ff @(posedge clk) begin
    east_local_flit   <= west_local_flit;
    east_express_flit <= west_express_flit;
  end

endmodule
