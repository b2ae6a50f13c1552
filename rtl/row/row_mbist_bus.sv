// MBIST broadcast stage, one copy for each stop pair
module row_mbist_bus (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            clear,
  input  logic            read,
  input  logic            write,
  input  logic [5:0]      address,
  input  logic [2:0]      background,
  input  logic            invert,

  output logic [3:0]      region_clear,
  output logic [3:0]      region_read,
  output logic [3:0]      region_write,
  output logic [3:0][5:0] region_address,
  output logic [3:0][2:0] region_background,
  output logic [3:0]      region_invert
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_clear <= '0;
      region_read  <= '0;
      region_write <= '0;
    end else begin
      region_clear <= {4{clear}};
      region_read  <= {4{read}};
      region_write <= {4{write}};
    end
  end

  always_ff @(posedge clk) begin
    region_address    <= {4{address}};
    region_background <= {4{background}};
    region_invert     <= {4{invert}};
  end

endmodule
