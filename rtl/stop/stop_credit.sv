// Credit counts and registered ready of the local and express outputs
module stop_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] local_limit,
  input  logic [5:0] express_limit,
  input  logic       local_send,
  input  logic       local_send_vc,
  input  logic       express_send,
  input  logic       express_send_vc,
  input  logic [1:0] east_local_credit,
  input  logic       east_local_ready,
  input  logic [1:0] east_express_credit,
  input  logic       east_express_ready,
  output logic [1:0] local_available,
  output logic [1:0] express_available,
  output logic       local_ready,
  output logic       express_ready,
  output logic       idle
);

  logic [1:0] local_idle;
  logic [1:0] express_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ready   <= 1'b0;
      express_ready <= 1'b0;
    end else begin
      local_ready   <= east_local_ready;
      express_ready <= east_express_ready;
    end
  end

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    stop_credit_counter u_local (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (local_send & (local_send_vc == 1'(vc))),
      .credit    (east_local_credit[vc]),
      .limit     (local_limit),
      .available (local_available[vc]),
      .idle      (local_idle[vc])
    );

    stop_credit_counter u_express (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (express_send & (express_send_vc == 1'(vc))),
      .credit    (east_express_credit[vc]),
      .limit     (express_limit),
      .available (express_available[vc]),
      .idle      (express_idle[vc])
    );
  end

  assign idle = &local_idle & &express_idle;

endmodule
