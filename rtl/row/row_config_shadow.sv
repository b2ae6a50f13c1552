// Configuration shadows in clk. The APB side holds its registers and a load
// mask while a request toggle is open; we load the masked shadows when the
// synchronized toggle changes, and the toggle's copy returns as the
// acknowledge. After a clk reset the ring stays disabled until one full load
// has arrived, which the APB side sends while config_loaded is low.
module row_config_shadow (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_hold,

  input  logic            load_req,
  input  logic [9:0]      load_mask,
  input  logic [1:0]      ctrl,
  input  logic [3:0][5:0] limits,
  input  logic [7:0][5:0] node_id,
  input  logic [7:0][5:0] threshold,
  output logic            load_ack,
  output logic            config_loaded,

  input  logic            mbist_active,
  output logic            ring_enable,

  output logic            cfg_ring_enable,
  output logic            cfg_inject_enable,
  output logic [5:0]      cfg_local_limit,
  output logic [5:0]      cfg_express_limit,
  output logic [5:0]      cfg_inject_limit,
  output logic [5:0]      cfg_eject_limit,
  output logic [7:0][5:0] cfg_node_id,
  output logic [7:0][5:0] cfg_threshold
);

  logic            load_req_sync;
  logic            load_seen_q;
  logic            load;
  logic            apb_hold_q;
  logic [1:0]      ctrl_q;
  logic [3:0][5:0] limits_q;
  logic [7:0][5:0] node_id_q;
  logic [7:0][5:0] threshold_q;
  logic            loaded_q;
  logic            ring_enable_q;
  logic            inject_enable_q;

  // Request from pclk
  sync_2ff u_load_req_sync (
    .clk (clk),
    .d   (load_req),
    .q   (load_req_sync)
  );

  // The copy follows in every cycle, so a toggle change seen during a hold is dropped.
  always_ff @(posedge clk) begin
    load_seen_q <= load_req_sync;
  end

  // The hold window passes a register before it gates the load, so that a
  // reset pin falling at the load's edge reaches every shadow alike. A toggle
  // that the reset moves needs two more edges through the synchronizer.
  always_ff @(posedge clk) begin
    apb_hold_q <= apb_hold;
  end

  assign load = (load_req_sync != load_seen_q) && !apb_hold_q;
  assign load_ack = load_seen_q;

  // Shadows
  // Mask bit 0 is CTRL, bit 1 LIMITS and bit 2+i NODE_i.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q   <= 2'b00;
      limits_q <= {4{6'd32}};
      loaded_q <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        node_id_q[i]   <= 6'(i);
        threshold_q[i] <= 6'd8;
      end
    end else if (load) begin
      if (load_mask[0]) begin
        ctrl_q <= ctrl;
      end
      if (load_mask[1]) begin
        limits_q <= limits;
      end
      for (int i = 0; i < 8; i++) begin
        if (load_mask[2+i]) begin
          node_id_q[i]   <= node_id[i];
          threshold_q[i] <= threshold[i];
        end
      end
      if (&load_mask) begin
        loaded_q <= 1'b1;
      end
    end
  end

  // Enables to the stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_enable_q   <= 1'b0;
      inject_enable_q <= 1'b0;
    end else begin
      ring_enable_q   <= ctrl_q[0] && loaded_q && !mbist_active;
      inject_enable_q <= ctrl_q[1] && loaded_q && !mbist_active;
    end
  end

  assign config_loaded     = loaded_q;
  assign ring_enable       = ctrl_q[0];
  assign cfg_ring_enable   = ring_enable_q;
  assign cfg_inject_enable = inject_enable_q;
  assign cfg_local_limit   = limits_q[0];
  assign cfg_express_limit = limits_q[1];
  assign cfg_inject_limit  = limits_q[2];
  assign cfg_eject_limit   = limits_q[3];
  assign cfg_node_id       = node_id_q;
  assign cfg_threshold     = threshold_q;

endmodule
