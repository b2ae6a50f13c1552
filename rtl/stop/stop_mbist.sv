// MBIST side of the stop. The mbist_ inputs are registered once and drive the
// macro port muxes in the buffers. Each read is compared one cycle after the
// macro returns it: the read data is captured first, so the comparator stays
// off the crossbar path, and a mismatch sets the macro's sticky fail flag.
module stop_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_active,
  input  logic         mbist_clear,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [5:0]   mbist_address,
  input  logic [2:0]   mbist_background,
  input  logic         mbist_invert,
  input  logic [383:0] read_data,
  output logic         active,
  output logic         read,
  output logic         write,
  output logic [5:0]   address,
  output logic [63:0]  data,
  output logic [5:0]   fail
);

  logic         mbist_active_q;
  logic         clear_q;
  logic         read_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic [2:0]   background_q;
  logic         invert_q;

  logic         check_read;
  logic [2:0]   check_background;
  logic         check_invert;
  logic         compare;
  logic [2:0]   compare_background;
  logic         compare_invert;
  logic [383:0] captured;
  logic [63:0]  expected;

  // Background k holds bit b at (b >> (k-1)) & 1, stripes of 2^(k-1) bits.
  function automatic logic [63:0] pattern(logic [2:0] background, logic invert);
    logic [63:0] word;
    case (background)
      3'd1: word = 64'hAAAA_AAAA_AAAA_AAAA;
      3'd2: word = 64'hCCCC_CCCC_CCCC_CCCC;
      3'd3: word = 64'hF0F0_F0F0_F0F0_F0F0;
      3'd4: word = 64'hFF00_FF00_FF00_FF00;
      3'd5: word = 64'hFFFF_0000_FFFF_0000;
      3'd6: word = 64'hFFFF_FFFF_0000_0000;
      default: word = '0;
    endcase
    return word ^ {64{invert}};
  endfunction

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_active_q <= 1'b0;
      clear_q        <= 1'b0;
      read_q         <= 1'b0;
      write_q        <= 1'b0;
      address_q      <= '0;
      background_q   <= '0;
      invert_q       <= 1'b0;
    end else begin
      mbist_active_q <= mbist_active;
      clear_q        <= mbist_clear;
      read_q         <= mbist_read;
      write_q        <= mbist_write;
      address_q      <= mbist_address;
      background_q   <= mbist_background;
      invert_q       <= mbist_invert;
    end
  end

  assign active = mbist_active_q;
  assign read = read_q;
  assign write = write_q;
  assign address = address_q;
  assign data = pattern(background_q, invert_q);

  // Read at this edge, data captured at the next, compared at the one after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read         <= 1'b0;
      check_background   <= '0;
      check_invert       <= 1'b0;
      compare            <= 1'b0;
      compare_background <= '0;
      compare_invert     <= 1'b0;
    end else begin
      check_read         <= mbist_active_q & read_q;
      check_background   <= background_q;
      check_invert       <= invert_q;
      compare            <= check_read;
      compare_background <= check_background;
      compare_invert     <= check_invert;
    end
  end

  always_ff @(posedge clk) begin
    if (check_read) begin
      captured <= read_data;
    end
  end

  assign expected = pattern(compare_background, compare_invert);

  // Sticky fail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear_q) begin
      fail <= '0;
    end else if (compare) begin
      for (int m = 0; m < 6; m++) begin
        fail[m] <= fail[m] | (captured[64*m +: 64] != expected);
      end
    end
  end

endmodule
