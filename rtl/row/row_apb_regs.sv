// APB3 registers of the row in pclk. Every access takes at least one wait
// state, so prdata, pready and pslverr come from flops. A write to CTRL,
// LIMITS or NODE_i updates the register and opens a load of that register's
// shadow in clk; while a load is open the data hold and a further
// configuration write waits. Whenever clk reports that its shadows are not
// loaded, we open a full load of all ten registers. A write to a read-only
// register completes with pslverr and changes nothing.
module row_apb_regs (
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              response_rst_n,
  input  logic              clk_rst_n,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  // Bits outside the register fields are ignored on writes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  output logic [1:0]        ctrl,
  output logic [3:0][5:0]   limits,
  output logic [7:0][5:0]   node_id,
  output logic [7:0][5:0]   threshold,
  output logic              load_req,
  output logic [9:0]        load_mask,
  input  logic              load_ack,
  input  logic              config_loaded,
  input  logic [7:0]        stop_empty,

  output logic              snapshot_req,
  input  logic              snapshot_ack,
  input  logic [15:0][31:0] snapshot,

  input  logic              result_toggle,
  input  logic              result_busy,
  input  logic              result_done,
  input  logic [47:0]       result_flags
);

  logic [9:0]      word;
  logic [2:0]      node_index;
  logic            aligned;
  logic            is_ctrl;
  logic            is_status;
  logic            is_limits;
  logic            is_node;
  logic            is_mbist_status;
  logic            is_fail_lo;
  logic            is_fail_hi;
  logic            is_count_ctrl;
  logic            is_count;
  logic            mapped;
  logic            read_only;

  logic [1:0]      ctrl_q;
  logic [3:0][5:0] limits_q;
  logic [7:0][5:0] node_id_q;
  logic [7:0][5:0] threshold_q;
  logic            load_req_q;
  logic [9:0]      load_mask_q;
  logic            snapshot_req_q;
  logic            counts_shown_q;
  logic            pready_q;
  logic            pslverr_q;
  logic            clk_rst_q;
  logic [31:0]     prdata_q;

  logic            load_ack_sync;
  logic            snapshot_ack_sync;
  logic [8:0]      status_sync;
  logic            loaded_sync;
  logic [7:0]      empty_sync;
  logic            mbist_busy;
  logic            mbist_done;
  logic [47:0]     mbist_flags;

  logic            load_open;
  logic            reload;
  logic            snapshot_pending;
  logic            access;
  logic            config_write;
  logic            snapshot_write;
  logic            count_read;
  logic            stall;
  logic            complete;
  logic [31:0]     read_data;

  // Limits above 32 are stored as 32.
  function automatic logic [5:0] clamp_limit(logic [5:0] value);
    return (value > 6'd32) ? 6'd32 : value;
  endfunction

  // Crossings into pclk
  sync_2ff u_load_ack_sync (
    .clk (pclk),
    .d   (load_ack),
    .q   (load_ack_sync)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk (pclk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  sync_2ff #(
    .WIDTH (9)
  ) u_status_sync (
    .clk (pclk),
    .d   ({stop_empty, config_loaded}),
    .q   (status_sync)
  );

  assign loaded_sync = status_sync[0];
  assign empty_sync = status_sync[8:1];

  row_mbist_result_copy u_result_copy (
    .clk           (pclk),
    .rst_n         (rst_n),
    .clear         (!clk_rst_n),
    .result_toggle (result_toggle),
    .result_busy   (result_busy),
    .result_done   (result_done),
    .result_flags  (result_flags),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .flags         (mbist_flags)
  );

  // Address decode
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign node_index = 3'(word - 10'd4);
  assign is_ctrl = aligned && word == 10'h000;
  assign is_status = aligned && word == 10'h001;
  assign is_limits = aligned && word == 10'h002;
  assign is_node = aligned && word >= 10'h004 && word <= 10'h00b;
  assign is_mbist_status = aligned && word == 10'h010;
  assign is_fail_lo = aligned && word == 10'h011;
  assign is_fail_hi = aligned && word == 10'h012;
  assign is_count_ctrl = aligned && word == 10'h014;
  assign is_count = aligned && word[9:4] == 6'h02;
  assign mapped = is_ctrl || is_status || is_limits || is_node || is_mbist_status || is_fail_lo || is_fail_hi || is_count_ctrl || is_count;
  assign read_only = is_status || is_mbist_status || is_fail_lo || is_fail_hi || is_count;

  // Handshake state
  // The clk reset's copy asserts asynchronously, so it passes a register
  // before it gates the load request and mask, which it does not clear.
  always_ff @(posedge pclk) begin
    clk_rst_q <= clk_rst_n;
  end

  assign load_open = load_req_q != load_ack_sync;
  assign reload = !loaded_sync && clk_rst_q && !load_open;
  assign snapshot_pending = snapshot_req_q != snapshot_ack_sync;

  // Transfer
  assign access = psel && penable && !pready_q;
  assign config_write = access && pwrite && (is_ctrl || is_limits || is_node);
  assign snapshot_write = access && pwrite && is_count_ctrl && pwdata[0];
  assign count_read = access && !pwrite && is_count;
  assign stall = (config_write && (load_open || reload)) || ((snapshot_write || count_read) && snapshot_pending);
  assign complete = access && !stall;

  // Read data
  always_comb begin
    read_data = 32'd0;
    if (is_ctrl) begin
      read_data[1:0] = ctrl_q;
    end
    if (is_status) begin
      read_data[0] = loaded_sync;
      read_data[15:8] = empty_sync;
      read_data[16] = mbist_busy;
    end
    if (is_limits) begin
      read_data = {2'b00, limits_q[3], 2'b00, limits_q[2], 2'b00, limits_q[1], 2'b00, limits_q[0]};
    end
    if (is_node) begin
      read_data[5:0] = node_id_q[node_index];
      read_data[13:8] = threshold_q[node_index];
    end
    if (is_mbist_status) begin
      read_data[1:0] = {mbist_busy, mbist_done};
    end
    if (is_fail_lo) begin
      read_data = mbist_flags[31:0];
    end
    if (is_fail_hi) begin
      read_data[15:0] = mbist_flags[47:32];
    end
    if (is_count_ctrl) begin
      read_data[0] = snapshot_pending;
    end
    if (is_count && counts_shown_q) begin
      read_data = snapshot[word[3:0]];
    end
  end

  // Response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else if (complete) begin
      pready_q  <= 1'b1;
      pslverr_q <= !mapped || (pwrite && read_only);
      prdata_q  <= pwrite ? 32'd0 : read_data;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  // The response flops reset at the first pclk edge of a reset, so the
  // reset itself masks them until then: no transfer completes in reset.
  assign prdata = prdata_q;
  assign pready = pready_q && response_rst_n;
  assign pslverr = pslverr_q && response_rst_n;

  // Configuration registers and their load requests
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_q      <= 2'b00;
      limits_q    <= {4{6'd32}};
      load_req_q  <= 1'b0;
      load_mask_q <= '0;
      for (int i = 0; i < 8; i++) begin
        node_id_q[i]   <= 6'(i);
        threshold_q[i] <= 6'd8;
      end
    end else if (complete && config_write) begin
      load_req_q <= !load_req_q;
      if (is_ctrl) begin
        ctrl_q      <= pwdata[1:0];
        load_mask_q <= 10'b00_0000_0001;
      end
      if (is_limits) begin
        limits_q[0] <= clamp_limit(pwdata[5:0]);
        limits_q[1] <= clamp_limit(pwdata[13:8]);
        limits_q[2] <= clamp_limit(pwdata[21:16]);
        limits_q[3] <= clamp_limit(pwdata[29:24]);
        load_mask_q <= 10'b00_0000_0010;
      end
      if (is_node) begin
        node_id_q[node_index]   <= pwdata[5:0];
        threshold_q[node_index] <= pwdata[13:8];
        load_mask_q             <= 10'(4) << node_index;
      end
    end else if (reload) begin
      load_req_q  <= !load_req_q;
      load_mask_q <= '1;
    end
  end

  assign ctrl = ctrl_q;
  assign limits = limits_q;
  assign node_id = node_id_q;
  assign threshold = threshold_q;
  assign load_req = load_req_q;
  assign load_mask = load_mask_q;

  // Counter snapshot request
  // Counter reads show zero after a pclk reset until software asks for a snapshot.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      snapshot_req_q <= 1'b0;
      counts_shown_q <= 1'b0;
    end else if (complete && snapshot_write) begin
      snapshot_req_q <= !snapshot_req_q;
      counts_shown_q <= 1'b1;
    end
  end

  assign snapshot_req = snapshot_req_q;

endmodule
