// Switch allocator from six input channels (three buffers with two channels
// each) to the local, express and ejection outputs. A channel is eligible when
// the output channel of its head flit is free or locked by it, has a credit
// and, on the ring, a ready link. Each buffer picks one eligible channel and
// each output then picks one buffer, both round-robin, so a buffer gives and an
// output takes at most one flit a cycle. The grant drives the macro read in the
// same cycle, and the crossbar selects are registered beside the read.
module stop_allocator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  input  logic [5:0]  head_valid,
  input  logic [11:0] head_route,
  input  logic [5:0]  head_tail,

  input  logic [1:0] local_credit,
  input  logic [1:0] express_credit,
  input  logic       eject_space,
  input  logic       local_ready,
  input  logic       express_ready,
  input  logic       local_crosses,
  input  logic       express_crosses,

  output logic [2:0] read_grant,
  output logic [2:0] read_vc,

  output logic       local_send,
  output logic       local_send_vc,
  output logic       express_send,
  output logic       express_send_vc,
  output logic       eject_send,

  output logic [2:0] select_valid,
  output logic [8:0] select_buffer,
  output logic [2:0] select_vc,
  output logic       idle
);

  localparam int LOCAL = 0;
  localparam int EXPRESS = 1;
  localparam int EJECT = 2;

  logic [5:0] local_vc;
  logic [5:0] express_vc;
  logic [5:0] local_free;
  logic [5:0] express_free;
  logic [5:0] eject_free;
  logic [5:0] eligible;

  logic [1:0] lock_held [3];
  logic [5:0] lock_owner [3][2];
  logic [2:0] vc_priority;
  logic [1:0] above_winner [3];

  logic [2:0] pick_vc;
  logic [2:0] buffer_request;
  logic [1:0] buffer_route [3];
  logic [2:0] buffer_tail;
  logic [2:0] buffer_out_vc [3];
  logic [2:0] output_request [3];
  logic [2:0] winner [3];
  logic [2:0] send;
  logic [2:0] send_vc;
  logic [5:0] send_channel [3];

  // Requests above the last winner come first, then the lowest request.
  function automatic logic [2:0] round_robin(logic [2:0] request, logic [1:0] above);
    logic [2:0] masked;
    logic [2:0] pick;
    masked = request & {above, 1'b0};
    pick = (masked != 3'b000) ? masked : request;
    return pick & ~(pick - 3'd1);
  endfunction

  // Eligibility of each channel
  for (genvar c = 0; c < 6; c++) begin : g_channel
    localparam bit FROM_TILE = (c / 2) == 2;
    localparam logic VC = 1'(c % 2);

    logic [1:0] route;
    logic       local_lock_ok;
    logic       express_lock_ok;
    logic       eject_lock_ok;

    // The tile's channel is not a ring channel, so an injected flit starts on channel 0.
    assign local_vc[c] = FROM_TILE ? local_crosses : (VC | local_crosses);
    assign express_vc[c] = FROM_TILE ? express_crosses : (VC | express_crosses);

    assign local_lock_ok = local_vc[c] ? (~lock_held[LOCAL][1] | lock_owner[LOCAL][1][c])
                                       : (~lock_held[LOCAL][0] | lock_owner[LOCAL][0][c]);
    assign express_lock_ok = express_vc[c] ? (~lock_held[EXPRESS][1] | lock_owner[EXPRESS][1][c])
                                           : (~lock_held[EXPRESS][0] | lock_owner[EXPRESS][0][c]);
    assign eject_lock_ok = ~lock_held[EJECT][VC] | lock_owner[EJECT][VC][c];

    assign local_free[c] = local_ready & local_lock_ok & (local_vc[c] ? local_credit[1] : local_credit[0]);
    assign express_free[c] = express_ready & express_lock_ok & (express_vc[c] ? express_credit[1] : express_credit[0]);
    assign eject_free[c] = eject_space & eject_lock_ok;

    assign route = head_route[2*c +: 2];
    assign eligible[c] = enable & head_valid[c] & ((route == 2'd0) & local_free[c]
                                                 | (route == 2'd1) & express_free[c]
                                                 | (route == 2'd2) & eject_free[c]);
  end

  // Channel choice within each buffer
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    assign pick_vc[b] = eligible[2*b+1] & (~eligible[2*b] | vc_priority[b]);
    assign buffer_request[b] = eligible[2*b] | eligible[2*b+1];
    assign buffer_route[b] = pick_vc[b] ? head_route[4*b+2 +: 2] : head_route[4*b +: 2];
    assign buffer_tail[b] = pick_vc[b] ? head_tail[2*b+1] : head_tail[2*b];
    assign buffer_out_vc[LOCAL][b] = pick_vc[b] ? local_vc[2*b+1] : local_vc[2*b];
    assign buffer_out_vc[EXPRESS][b] = pick_vc[b] ? express_vc[2*b+1] : express_vc[2*b];
    assign buffer_out_vc[EJECT][b] = pick_vc[b];
  end

  // Buffer choice at each output
  for (genvar o = 0; o < 3; o++) begin : g_output
    for (genvar b = 0; b < 3; b++) begin : g_request
      assign output_request[o][b] = buffer_request[b] & (buffer_route[b] == 2'(o));
    end

    assign winner[o] = round_robin(output_request[o], above_winner[o]);
    assign send[o] = |winner[o];
    assign send_vc[o] = |(winner[o] & buffer_out_vc[o]);

    for (genvar c = 0; c < 6; c++) begin : g_owner
      assign send_channel[o][c] = winner[o][c/2] & (pick_vc[c/2] == 1'(c % 2));
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_grant
    assign read_grant[b] = winner[LOCAL][b] | winner[EXPRESS][b] | winner[EJECT][b];
  end

  assign read_vc = pick_vc;

  assign local_send = send[LOCAL];
  assign local_send_vc = send_vc[LOCAL];
  assign express_send = send[EXPRESS];
  assign express_send_vc = send_vc[EXPRESS];
  assign eject_send = send[EJECT];

  // Output channel locks, held from a packet's first flit to its tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < 3; o++) begin
        lock_held[o]     <= '0;
        lock_owner[o][0] <= '0;
        lock_owner[o][1] <= '0;
      end
    end else begin
      for (int o = 0; o < 3; o++) begin
        if (send[o]) begin
          lock_held[o][send_vc[o]] <= ~|(winner[o] & buffer_tail);
          lock_owner[o][send_vc[o]] <= send_channel[o];
        end
      end
    end
  end

  // Round-robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc_priority    <= '0;
      above_winner[0] <= '0;
      above_winner[1] <= '0;
      above_winner[2] <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (read_grant[b]) begin
          vc_priority[b] <= ~pick_vc[b];
        end
      end
      for (int o = 0; o < 3; o++) begin
        if (send[o]) begin
          above_winner[o] <= {winner[o][1] | winner[o][0], winner[o][0]};
        end
      end
    end
  end

  // Crossbar selects for the read data of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid  <= '0;
      select_buffer <= '0;
      select_vc     <= '0;
    end else begin
      for (int o = 0; o < 3; o++) begin
        select_valid[o]         <= send[o];
        select_buffer[3*o +: 3] <= winner[o];
        select_vc[o]            <= send_vc[o];
      end
    end
  end

  assign idle = ~|select_valid;

endmodule
