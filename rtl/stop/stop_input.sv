// Input register, route compute and route table of one input.
// A flit is captured at the port, and in the next cycle its route is computed
// and it is handed to the buffer. The route table keeps the route of each
// channel's open packet, so later flits follow the first one whatever their
// own header says. The express input demotes below four hops instead of using
// the promotion threshold.
module stop_input #(
  parameter bit EXPRESS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept,
  input  logic         valid,
  input  logic [127:0] flit,
  input  logic [5:0]   node_id,
  input  logic [5:0]   threshold,
  output logic         write_valid,
  output logic         write_vc,
  output logic [1:0]   write_route,
  output logic         write_tail,
  output logic [127:0] write_flit
);

  localparam logic [1:0] ROUTE_LOCAL = 2'd0;
  localparam logic [1:0] ROUTE_EXPRESS = 2'd1;
  localparam logic [1:0] ROUTE_EJECT = 2'd2;

  logic         valid_q;
  logic [127:0] flit_q;
  logic [1:0]   packet_open;
  logic [1:0]   table_route [2];
  logic [5:0]   distance;
  logic [5:0]   limit;
  logic [1:0]   computed_route;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid & accept;
    end
  end

  // The flit register loads every cycle, so the port's valid has no fan-out.
  always_ff @(posedge clk) begin
    flit_q <= flit;
  end

  // Route compute
  assign distance = flit_q[127:122] - node_id;
  assign limit = EXPRESS ? 6'd4 : threshold;

  always_comb begin
    if (distance == 6'd0) begin
      computed_route = ROUTE_EJECT;
    end else if (distance < limit) begin
      computed_route = ROUTE_LOCAL;
    end else begin
      computed_route = ROUTE_EXPRESS;
    end
  end

  assign write_valid = valid_q;
  assign write_vc = flit_q[121];
  assign write_tail = flit_q[118];
  assign write_flit = flit_q;
  assign write_route = packet_open[write_vc] ? table_route[write_vc] : computed_route;

  // Route table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open    <= '0;
      table_route[0] <= ROUTE_LOCAL;
      table_route[1] <= ROUTE_LOCAL;
    end else if (valid_q) begin
      packet_open[write_vc] <= ~write_tail;
      table_route[write_vc] <= write_route;
    end
  end

endmodule
