// Reset synchronizers and the clk reset pipeline of the row. The clk reset
// leaves its synchronizer, passes two stages in the strip and then one stage
// per stop pair, so every stop, both row ends and the strip logic leave reset
// at the same edge. Each domain also keeps synchronized copies of the other
// domains' resets, and the clk side turns them into hold windows for its
// handshake receivers.
module row_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       apb_presetn,
  input  logic       tap_trst_n,
  input  logic       scan_mode,

  output logic [7:0] stop_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       core_rst_n,
  output logic       apb_hold,
  output logic       tap_hold,

  output logic       apb_rst_n,
  output logic       apb_response_rst_n,
  output logic       apb_clk_rst_n,

  output logic       tap_rst_n,
  output logic       tap_clk_rst_n
);

  logic       clk_sync_n;
  logic       clk_apb_rst_n;
  logic       clk_tap_rst_n;
  logic [1:0] strip_rst_q;
  logic [3:0] region_rst_q;
  logic       core_rst_q;
  logic [1:0] apb_guard_q;
  logic [1:0] tap_guard_q;

  // Synchronizers in clk
  reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_sync_n)
  );

  reset_sync u_clk_apb_reset_sync (
    .clk        (clk),
    .rst_n      (apb_presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_apb_rst_n)
  );

  reset_sync u_clk_tap_reset_sync (
    .clk        (clk),
    .rst_n      (tap_trst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_tap_rst_n)
  );

  // Pipeline to the stops
  always_ff @(posedge clk) begin
    strip_rst_q[0] <= clk_sync_n;
    strip_rst_q[1] <= strip_rst_q[0];
    region_rst_q   <= {4{strip_rst_q[1]}};
    core_rst_q     <= strip_rst_q[1];
  end

  assign stop_rst_n = {{2{region_rst_q[3]}}, {2{region_rst_q[2]}}, {2{region_rst_q[1]}}, {2{region_rst_q[0]}}};
  assign west_rst_n = region_rst_q[0];
  assign east_rst_n = region_rst_q[3];
  assign core_rst_n = core_rst_q;

  // Hold windows of the clk receivers
  // A receiver copies the other side's toggle without acting on it while
  // that side is in reset and for two cycles after, because its reset
  // changes the toggle without a request behind it. The pclk receivers also
  // hold through a clk reset, since the full reload that follows it covers
  // any load they drop. The MBIST start receiver holds for a TAP reset only,
  // so a start issued during a clk reset stays pending. Each receiver
  // registers its window before use, because the synchronized reset copies
  // assert asynchronously.
  always_ff @(posedge clk) begin
    if (!core_rst_q || !clk_apb_rst_n) begin
      apb_guard_q <= 2'b11;
    end else begin
      apb_guard_q <= {apb_guard_q[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_tap_rst_n) begin
      tap_guard_q <= 2'b11;
    end else begin
      tap_guard_q <= {tap_guard_q[0], 1'b0};
    end
  end

  assign apb_hold = !core_rst_q || !clk_apb_rst_n || apb_guard_q[1];
  assign tap_hold = !clk_tap_rst_n || tap_guard_q[1];

  // Synchronizers in pclk
  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (apb_presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

  // The APB response's copy keeps its synchronizer in scan mode, so no path
  // runs from the reset pin to the APB outputs there.
  reset_sync u_apb_response_reset_sync (
    .clk        (pclk),
    .rst_n      (apb_presetn),
    .scan_mode  (1'b0),
    .rst_sync_n (apb_response_rst_n)
  );

  reset_sync u_apb_clk_reset_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_clk_rst_n)
  );

  // TAP reset and the clk reset copy in tck
  // The TAP clears on the pin with TCK stopped, and scan mode holds it in reset.
  assign tap_rst_n = tap_trst_n & ~scan_mode;

  reset_sync u_tap_clk_reset_sync (
    .clk        (tck),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tap_clk_rst_n)
  );

endmodule
