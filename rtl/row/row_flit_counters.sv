// Injected and ejected flit counters of the eight stops, with the snapshot
// that APB reads. A change of the synchronized snapshot toggle copies all
// sixteen counters at one edge, and the toggle's copy returns as the
// acknowledge. The snapshot registers then hold until the next request, so
// pclk reads them once it has seen the acknowledge.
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

  // Counters, injected at 2i and ejected at 2i+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        count_q[2*i]   <= count_q[2*i] + {31'd0, inject_q[i]};
        count_q[2*i+1] <= count_q[2*i+1] + {31'd0, eject_q[i]};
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

  assign take = (snapshot_req_sync != snapshot_seen_q) && !apb_hold;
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
