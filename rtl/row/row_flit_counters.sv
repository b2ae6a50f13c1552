// Injected and ejected flit counters of the eight stops, with the snapshot
// that APB reads. A change of the synchronized snapshot toggle copies all
// sixteen counters at one edge, and the toggle's copy returns as the
// acknowledge. The snapshot registers then hold until the next request, so
// pclk reads them once it has seen the acknowledge.
//
// Both sets of registers load under an enable that synthesis turns into clock
// gates: a counter only on its event, the snapshot only on a take. In release
// 1.2 the counters drew 1.39 mW of the row's 9.42 mW of own-cell power in the
// uniform-traffic window (14.8%), nearly all of it the clocks of these 1,024
// flops, which loaded every cycle (the table of the power baseline by unit).
module row_flit_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_hold,

  input  logic [7:0]       event_inject,
  input  logic [7:0]       event_eject,

  input  logic             snapshot_req,
  output logic             snapshot_ack,
  output logic [15:0][31:0] snapshot
);

  logic [7:0]        inject_q;
  logic [7:0]        eject_q;
  logic [15:0][31:0] count_q;
  logic [15:0][31:0] snapshot_q;
  logic              snapshot_req_sync;
  logic              snapshot_seen_q;
  logic              apb_hold_q;
  logic              take;

  // Events from the stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q <= '0;
      eject_q  <= '0;
    end else begin
      inject_q <= event_inject;
      eject_q  <= event_eject;
    end
  end

  // Counters, injected at 2i and ejected at 2i+1, each loading only on its event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (inject_q[i]) count_q[2*i]   <= count_q[2*i] + 32'd1;
        if (eject_q[i])  count_q[2*i+1] <= count_q[2*i+1] + 32'd1;
      end
    end
  end

  // Snapshot request from pclk
  sync_2ff u_snapshot_req_sync (
    .clk (clk),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  always_ff @(posedge clk) begin
    snapshot_seen_q <= snapshot_req_sync;
  end

  // The hold window takes one clk cycle to reach the take. Its reset terms
  // come from the reset synchronizers, whose paths from the reset ports are
  // timing exceptions, and synthesis gates no enable on such a path; from a
  // register the snapshot's enable is an ordinary timed path. The window
  // opens on a reset at once in row_reset, and a toggle that the reset makes
  // needs two more cycles through the request synchronizer, so the later start
  // loses no cycle of it; the window also closes one cycle later.
  always_ff @(posedge clk) begin
    apb_hold_q <= apb_hold;
  end

  assign take = (snapshot_req_sync != snapshot_seen_q) && !apb_hold_q;
  assign snapshot_ack = snapshot_seen_q;

  // Snapshot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_q <= '0;
    end else if (take) begin
      snapshot_q <= count_q;
    end
  end

  assign snapshot = snapshot_q;

endmodule
