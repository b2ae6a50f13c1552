// MBIST sequencer. A start from the TAP makes us busy and clears done, then
// we wait until the ring enable is clear and every stop has been empty with
// no arrival for 64 cycles. We then take the macros, clear the fail flags and
// run March C- on all 48 macros at once for each of the seven backgrounds,
// one operation per cycle. When the last read has passed the stops' compare
// pipeline, the flags are held as the result and done is set.
module row_mbist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_hold,

  input  logic        start_toggle,
  output logic        start_ack,

  input  logic        ring_enable,
  input  logic [7:0]  stop_empty,
  input  logic [7:0]  stop_arrival,
  input  logic [47:0] stop_fail,

  output logic        busy,
  output logic        active,
  output logic        bus_clear,
  output logic        bus_read,
  output logic        bus_write,
  output logic [5:0]  bus_address,
  output logic [2:0]  bus_background,
  output logic        bus_invert,

  output logic        result_done,
  output logic [47:0] result_flags,
  output logic        result_toggle
);

  // The last read reaches our flag register six edges after it leaves us
  // (region stage, stop input register, macro, data capture, compare, flag
  // register). Sixteen leaves room for a deeper stop.
  localparam logic [5:0] FlushCycles = 6'd16;

  typedef enum logic [2:0] {
    Idle,
    Drain,
    Run,
    Flush,
    Finish
  } state_t;

  state_t      state_q;
  logic        start_sync;
  logic        start_seen_q;
  logic        tap_hold_q;
  logic        start;
  logic [7:0]  empty_q;
  logic [7:0]  arrival_q;
  logic [47:0] fail_q;
  logic        quiet;
  logic [5:0]  count_q;
  logic        busy_q;
  logic        mbist_active_q;
  logic        done_q;
  logic [47:0] flags_q;
  logic        toggle_q;
  logic [1:0]  ack_delay_q;

  logic [2:0]  background_q;
  logic [2:0]  element_q;
  logic [5:0]  step_q;
  logic        phase_q;
  logic        two_ops;
  logic        down;
  logic        op_read;
  logic        op_write;
  logic        op_invert;
  logic        address_done;
  logic        element_done;
  logic        last_op;

  // Start from tck
  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_sync)
  );

  // The TAP reset's window passes a register first, so that tap_trst_n falling
  // at the edge of a start reaches the state, busy and count alike.
  always_ff @(posedge clk) begin
    tap_hold_q <= tap_hold;
  end

  // A start that arrives while we run or while clk is in reset stays pending
  // and is taken once we are idle. Only a TAP reset moves our copy without a run.
  always_ff @(posedge clk) begin
    if (tap_hold_q || start) begin
      start_seen_q <= start_sync;
    end
  end

  assign start = (start_sync != start_seen_q) && !tap_hold_q && rst_n && state_q == Idle;

  // The acknowledge trails busy by two cycles, so the TAP sees busy high by the
  // time its start stops being pending and never takes the last run's result.
  always_ff @(posedge clk) begin
    ack_delay_q <= {ack_delay_q[0], start_seen_q};
  end

  assign start_ack = ack_delay_q[1];

  // Stop reports
  always_ff @(posedge clk) begin
    empty_q   <= stop_empty;
    arrival_q <= stop_arrival;
    fail_q    <= stop_fail;
  end

  assign quiet = !ring_enable && (&empty_q) && !(|arrival_q);

  // March C- operation
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign two_ops = element_q >= 3'd1 && element_q <= 3'd4;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign op_read = element_q == 3'd5 || (two_ops && !phase_q);
  assign op_write = element_q == 3'd0 || (two_ops && phase_q);
  assign op_invert = (element_q == 3'd1 || element_q == 3'd3) ? phase_q : (element_q == 3'd2 || element_q == 3'd4) ? !phase_q : 1'b0;
  assign address_done = !two_ops || phase_q;
  assign element_done = address_done && step_q == 6'd63;
  assign last_op = element_done && element_q == 3'd5 && background_q == 3'd6;

  always_ff @(posedge clk) begin
    if (state_q != Run) begin
      background_q <= 3'd0;
      element_q    <= 3'd0;
      step_q       <= 6'd0;
      phase_q      <= 1'b0;
    end else if (address_done) begin
      phase_q <= 1'b0;
      step_q  <= step_q + 6'd1;
      if (element_done && element_q == 3'd5) begin
        element_q    <= 3'd0;
        background_q <= background_q + 3'd1;
      end else if (element_done) begin
        element_q <= element_q + 3'd1;
      end
    end else begin
      phase_q <= 1'b1;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= Idle;
      count_q        <= 6'd0;
      busy_q         <= 1'b0;
      mbist_active_q <= 1'b0;
      done_q         <= 1'b0;
      flags_q        <= '0;
      toggle_q       <= 1'b0;
    end else begin
      case (state_q)
        Idle: begin
          if (start) begin
            state_q <= Drain;
            count_q <= 6'd0;
            busy_q  <= 1'b1;
            done_q  <= 1'b0;
          end
        end

        Drain: begin
          if (!quiet) begin
            count_q <= 6'd0;
          end else if (count_q == 6'd63) begin
            state_q        <= Run;
            mbist_active_q <= 1'b1;
          end else begin
            count_q <= count_q + 6'd1;
          end
        end

        Run: begin
          if (last_op) begin
            state_q <= Flush;
            count_q <= 6'd0;
          end
        end

        Flush: begin
          if (count_q == FlushCycles - 6'd1) begin
            state_q        <= Finish;
            count_q        <= 6'd0;
            busy_q         <= 1'b0;
            mbist_active_q <= 1'b0;
            done_q         <= 1'b1;
            flags_q        <= fail_q;
          end else begin
            count_q <= count_q + 6'd1;
          end
        end

        // Busy falls two cycles ahead of the result toggle. A reader then never
        // sees the toggle change while its copy of busy is still high, since the
        // crossings are bounded to one clk period.
        Finish: begin
          if (count_q == 6'd1) begin
            state_q  <= Idle;
            toggle_q <= !toggle_q;
          end else begin
            count_q <= count_q + 6'd1;
          end
        end

        default: begin
          state_q <= Idle;
        end
      endcase
    end
  end

  // Broadcast to the stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_clear <= 1'b0;
      bus_read  <= 1'b0;
      bus_write <= 1'b0;
    end else begin
      bus_clear <= state_q == Drain && quiet && count_q == 6'd63;
      bus_read  <= state_q == Run && op_read;
      bus_write <= state_q == Run && op_write;
    end
  end

  always_ff @(posedge clk) begin
    bus_address    <= down ? ~step_q : step_q;
    bus_background <= background_q;
    bus_invert     <= op_invert;
  end

  assign busy          = busy_q;
  assign active        = mbist_active_q;
  assign result_done   = done_q;
  assign result_flags  = flags_q;
  assign result_toggle = toggle_q;

endmodule
