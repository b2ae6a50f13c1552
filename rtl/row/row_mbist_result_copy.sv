// Copy of the MBIST result in a reading domain (pclk or tck). We copy done
// and the 48 flags when the synchronized result toggle changes, and clear
// done while the synchronized busy is high. The clk side drops busy two
// cycles before it flips the toggle, so the copy never loses the done of the
// run that just ended.
module row_mbist_result_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        result_toggle,
  input  logic        result_busy,
  input  logic        result_done,
  input  logic [47:0] result_flags,

  output logic        busy,
  output logic        done,
  output logic [47:0] flags
);

  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        busy_sync;
  logic        done_q;
  logic [47:0] flags_q;

  sync_2ff u_toggle_sync (
    .clk (clk),
    .d   (result_toggle),
    .q   (toggle_sync)
  );

  sync_2ff u_busy_sync (
    .clk (clk),
    .d   (result_busy),
    .q   (busy_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_sync;
  end

  // Held result, qualified by the toggle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done_q  <= 1'b0;
      flags_q <= '0;
    end else if (toggle_sync != toggle_seen_q) begin
      done_q  <= result_done;
      flags_q <= result_flags;
    end else if (busy_sync) begin
      done_q <= 1'b0;
    end
  end

  // done_q clears one cycle after busy is seen, so busy masks it in that cycle.
  assign busy  = busy_sync;
  assign done  = done_q && !busy_sync;
  assign flags = flags_q;

endmodule
