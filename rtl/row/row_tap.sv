// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST instructions.
// Update-DR of MBIST_START flips the start toggle, which clk acknowledges
// by returning its copy; a start is issued only while none is pending.
// The controller, instruction register, start toggle, open start and TDO
// flop clear asynchronously on rst_n, so the TAP resets with TCK stopped.
module row_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        clk_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        start_toggle,
  input  logic        start_ack,

  input  logic        result_toggle,
  input  logic        result_busy,
  input  logic        result_done,
  input  logic [47:0] result_flags
);

  // IDCODE bits 27:0 hold part number 0x0050, manufacturer 0 and the fixed 1.
  // The version in bits 31:28 comes from the revision cells.
  localparam logic [27:0] IdCodeFixed = 28'h005_0001;

  localparam logic [3:0] InstrIdcode = 4'b0001;
  localparam logic [3:0] InstrMbistStart = 4'b1000;
  localparam logic [3:0] InstrMbistStat = 4'b1001;

  typedef enum logic [3:0] {
    TestLogicReset,
    RunTestIdle,
    SelectDr,
    CaptureDr,
    ShiftDr,
    Exit1Dr,
    PauseDr,
    Exit2Dr,
    UpdateDr,
    SelectIr,
    CaptureIr,
    ShiftIr,
    Exit1Ir,
    PauseIr,
    Exit2Ir,
    UpdateIr
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [48:0] dr_q;
  logic        bypass_q;
  logic        start_toggle_q;
  logic        start_open_q;
  logic        tdo_q;
  logic        ack_sync;
  logic        sel_idcode;
  logic        sel_start;
  logic        sel_stat;
  logic        start_pending;
  logic        start_issue;
  logic        status_done;
  logic [47:0] status_flags;
  logic        dr_out;
  logic [3:0]  version;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        status_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Version 2, one revision cell per bit
  revision_bit #(.TieHigh(1'b0)) u_revision_0 (
    .value (version[0])
  );

  revision_bit #(.TieHigh(1'b1)) u_revision_1 (
    .value (version[1])
  );

  revision_bit #(.TieHigh(1'b0)) u_revision_2 (
    .value (version[2])
  );

  revision_bit #(.TieHigh(1'b0)) u_revision_3 (
    .value (version[3])
  );

  // Controller
  always_comb begin
    case (state_q)
      TestLogicReset: state_next = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    state_next = tms ? SelectDr : RunTestIdle;
      SelectDr:       state_next = tms ? SelectIr : CaptureDr;
      CaptureDr:      state_next = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        state_next = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        state_next = tms ? UpdateDr : PauseDr;
      PauseDr:        state_next = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        state_next = tms ? UpdateDr : ShiftDr;
      UpdateDr:       state_next = tms ? SelectDr : RunTestIdle;
      SelectIr:       state_next = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      state_next = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        state_next = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        state_next = tms ? UpdateIr : PauseIr;
      PauseIr:        state_next = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        state_next = tms ? UpdateIr : ShiftIr;
      UpdateIr:       state_next = tms ? SelectDr : RunTestIdle;
      default:        state_next = TestLogicReset;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TestLogicReset;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state_q == CaptureIr) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == ShiftIr) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_q <= InstrIdcode;
    end else if (state_q == TestLogicReset) begin
      ir_q <= InstrIdcode;
    end else if (state_q == UpdateIr) begin
      ir_q <= ir_shift_q;
    end
  end

  // Every code other than these three selects the bypass register.
  assign sel_idcode = ir_q == InstrIdcode;
  assign sel_start = ir_q == InstrMbistStart;
  assign sel_stat = ir_q == InstrMbistStat;

  // Data registers
  always_ff @(posedge tck) begin
    if (state_q == CaptureDr && sel_idcode) begin
      dr_q <= {17'd0, version, IdCodeFixed};
    end else if (state_q == CaptureDr && sel_stat) begin
      dr_q <= {status_flags, status_done};
    end else if (state_q == ShiftDr && sel_idcode) begin
      dr_q[31:0] <= {tdi, dr_q[31:1]};
    end else if (state_q == ShiftDr && sel_stat) begin
      dr_q <= {tdi, dr_q[48:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CaptureDr) begin
      bypass_q <= 1'b0;
    end else if (state_q == ShiftDr) begin
      bypass_q <= tdi;
    end
  end

  assign dr_out = (sel_idcode || sel_stat) ? dr_q[0] : bypass_q;

  // TDO on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == ShiftDr) begin
      tdo_q <= dr_out;
    end else if (state_q == ShiftIr) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // MBIST start toggle
  sync_2ff u_start_ack_sync (
    .clk (tck),
    .d   (start_ack),
    .q   (ack_sync)
  );

  assign start_pending = start_toggle_q != ack_sync;
  assign start_issue = state_q == UpdateDr && sel_start && !start_pending;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_toggle_q <= 1'b0;
    end else if (start_issue) begin
      start_toggle_q <= !start_toggle_q;
    end
  end

  assign start_toggle = start_toggle_q;

  // Our own start, open until clk acknowledges it. A TAP reset clears the
  // toggle while the acknowledge still holds the old value, and that mismatch
  // is no start of ours, so it must not clear the status copy.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_open_q <= 1'b0;
    end else if (start_issue) begin
      start_open_q <= 1'b1;
    end else if (!start_pending) begin
      start_open_q <= 1'b0;
    end
  end

  // Status copy, held clear from our own start until it is acknowledged
  row_mbist_result_copy u_result_copy (
    .clk           (tck),
    .rst_n         (1'b1),
    .clear         (!clk_rst_n || start_issue || (start_open_q && start_pending)),
    .result_toggle (result_toggle),
    .result_busy   (result_busy),
    .result_done   (result_done),
    .result_flags  (result_flags),
    .busy          (status_busy),
    .done          (status_done),
    .flags         (status_flags)
  );

endmodule
