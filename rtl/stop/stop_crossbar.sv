// 3x3 crossbar from the buffers' read data, less the vc bit, to the output registers
module stop_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [126:0] local_data,
  input  logic [126:0] express_data,
  input  logic [126:0] inject_data,
  input  logic [2:0]   select_valid,
  input  logic [8:0]   select_buffer,
  input  logic [2:0]   select_vc,
  output logic         local_valid,
  output logic [127:0] local_flit,
  output logic         express_valid,
  output logic [127:0] express_flit,
  output logic         eject_valid,
  output logic [127:0] eject_flit,
  output logic         idle
);

  logic [127:0] selected [3];

  // The output channel replaces the header's vc bit, and everything else passes unchanged.
  for (genvar o = 0; o < 3; o++) begin : g_output
    logic [2:0]   source;
    logic [126:0] data;

    assign source = select_buffer[3*o +: 3];
    assign data = ({127{source[0]}} & local_data)
                | ({127{source[1]}} & express_data)
                | ({127{source[2]}} & inject_data);
    assign selected[o] = {data[126:121], select_vc[o], data[120:0]};
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid   <= 1'b0;
      express_valid <= 1'b0;
      eject_valid   <= 1'b0;
    end else begin
      local_valid   <= select_valid[0];
      express_valid <= select_valid[1];
      eject_valid   <= select_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid[0]) begin
      local_flit <= selected[0];
    end
    if (select_valid[1]) begin
      express_flit <= selected[1];
    end
    if (select_valid[2]) begin
      eject_flit <= selected[2];
    end
  end

  assign idle = ~local_valid & ~express_valid & ~eject_valid;

endmodule
