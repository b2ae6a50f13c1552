// Outstanding flits of one link channel against its credit limit
module stop_credit_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       send,
  input  logic       credit,
  input  logic [5:0] limit,
  output logic       available,
  output logic       idle
);

  logic       credit_q;
  logic [5:0] count;
  logic [5:0] count_after_send;
  logic [5:0] count_without_send;

  // Both sums are ready before the late send arrives.
  assign count_after_send = count + 6'd1 - {5'd0, credit_q};
  assign count_without_send = count - {5'd0, credit_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count    <= '0;
    end else begin
      credit_q <= credit;
      count    <= send ? count_after_send : count_without_send;
    end
  end

  assign available = count < limit;
  assign idle = (count == 6'd0) & ~credit_q;

endmodule
