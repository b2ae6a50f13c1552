// Top of one ring row: eight stops from west to east, retiming registers at
// both row ends and the shared logic of the south strip.
module ring_row (
  input  logic          clk,
  input  logic          pclk,
  input  logic          tck,
  input  logic          rst_n,

  input  logic          ring_west_local_valid,
  input  logic [127:0]  ring_west_local_flit,
  output logic [1:0]    ring_west_local_credit,
  output logic          ring_west_local_ready,
  input  logic [3:0]    ring_west_express_valid,
  input  logic [511:0]  ring_west_express_flit,
  output logic [7:0]    ring_west_express_credit,
  output logic [3:0]    ring_west_express_ready,

  output logic          ring_east_local_valid,
  output logic [127:0]  ring_east_local_flit,
  input  logic [1:0]    ring_east_local_credit,
  input  logic          ring_east_local_ready,
  output logic [3:0]    ring_east_express_valid,
  output logic [511:0]  ring_east_express_flit,
  input  logic [7:0]    ring_east_express_credit,
  input  logic [3:0]    ring_east_express_ready,

  input  logic [7:0]    tile_inject_valid,
  input  logic [1023:0] tile_inject_flit,
  output logic [15:0]   tile_inject_credit,
  output logic [7:0]    tile_inject_ready,
  output logic [47:0]   tile_inject_limit,
  output logic [7:0]    tile_eject_valid,
  output logic [1023:0] tile_eject_flit,
  input  logic [15:0]   tile_eject_credit,
  input  logic [7:0]    tile_eject_ready,

  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          tap_trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          scan_en,
  input  logic          scan_mode
);

  // Lanes between stops
  // Index k is the west side of stop k, and index 8 the east side of stop 7.
  logic [8:0]             local_valid;
  logic [8:0][127:0]      local_flit;
  logic [8:0][1:0]        local_credit;
  logic [8:0]             local_ready;
  logic [8:0][3:0]        express_valid;
  logic [8:0][511:0]      express_flit;
  logic [8:0][7:0]        express_credit;
  logic [8:0][3:0]        express_ready;
  logic [8:0][15:0]       scan_chain;

  logic [7:0]             stop_rst_n;
  logic                   west_rst_n;
  logic                   east_rst_n;
  logic                   core_rst_n;
  logic                   apb_hold;
  logic                   tap_hold;
  logic                   apb_rst_n;
  logic                   apb_response_rst_n;
  logic                   apb_clk_rst_n;
  logic                   tap_rst_n;
  logic                   tap_clk_rst_n;

  logic [1:0]             apb_ctrl;
  logic [3:0][5:0]        apb_limits;
  logic [7:0][5:0]        apb_node_id;
  logic [7:0][5:0]        apb_threshold;
  logic                   load_req;
  logic [9:0]             load_mask;
  logic                   load_ack;
  logic                   config_loaded;
  logic                   ring_enable;
  logic                   cfg_ring_enable;
  logic                   cfg_inject_enable;
  logic [5:0]             cfg_local_limit;
  logic [5:0]             cfg_express_limit;
  logic [5:0]             cfg_inject_limit;
  logic [5:0]             cfg_eject_limit;
  logic [7:0][5:0]        cfg_node_id;
  logic [7:0][5:0]        cfg_threshold;

  logic                   snapshot_req;
  logic                   snapshot_ack;
  logic [15:0][31:0]      snapshot;

  logic [7:0]             event_inject;
  logic [7:0]             event_eject;
  logic [7:0]             event_empty;
  logic [7:0]             event_arrival;
  logic [47:0]            mbist_fail;

  logic                   start_toggle;
  logic                   start_ack;
  logic                   mbist_busy;
  logic                   mbist_active;
  logic                   bus_clear;
  logic                   bus_read;
  logic                   bus_write;
  logic [5:0]             bus_address;
  logic [2:0]             bus_background;
  logic                   bus_invert;
  logic [3:0]             region_clear;
  logic [3:0]             region_read;
  logic [3:0]             region_write;
  logic [3:0][5:0]        region_address;
  logic [3:0][2:0]        region_background;
  logic [3:0]             region_invert;
  logic                   result_done;
  logic [47:0]            result_flags;
  logic                   result_toggle;

  // Resets
  row_reset u_reset (
    .clk                (clk),
    .pclk               (pclk),
    .tck                (tck),
    .rst_n              (rst_n),
    .apb_presetn        (apb_presetn),
    .tap_trst_n         (tap_trst_n),
    .scan_mode          (scan_mode),
    .stop_rst_n         (stop_rst_n),
    .west_rst_n         (west_rst_n),
    .east_rst_n         (east_rst_n),
    .core_rst_n         (core_rst_n),
    .apb_hold           (apb_hold),
    .tap_hold           (tap_hold),
    .apb_rst_n          (apb_rst_n),
    .apb_response_rst_n (apb_response_rst_n),
    .apb_clk_rst_n      (apb_clk_rst_n),
    .tap_rst_n          (tap_rst_n),
    .tap_clk_rst_n      (tap_clk_rst_n)
  );

  // Row ends
  row_ring_retime u_west_retime (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .west_local_valid    (ring_west_local_valid),
    .west_local_flit     (ring_west_local_flit),
    .west_local_credit   (ring_west_local_credit),
    .west_local_ready    (ring_west_local_ready),
    .west_express_valid  (ring_west_express_valid),
    .west_express_flit   (ring_west_express_flit),
    .west_express_credit (ring_west_express_credit),
    .west_express_ready  (ring_west_express_ready),
    .east_local_valid    (local_valid[0]),
    .east_local_flit     (local_flit[0]),
    .east_local_credit   (local_credit[0]),
    .east_local_ready    (local_ready[0]),
    .east_express_valid  (express_valid[0]),
    .east_express_flit   (express_flit[0]),
    .east_express_credit (express_credit[0]),
    .east_express_ready  (express_ready[0])
  );

  row_ring_retime u_east_retime (
    .clk                 (clk),
    .rst_n               (east_rst_n),
    .west_local_valid    (local_valid[8]),
    .west_local_flit     (local_flit[8]),
    .west_local_credit   (local_credit[8]),
    .west_local_ready    (local_ready[8]),
    .west_express_valid  (express_valid[8]),
    .west_express_flit   (express_flit[8]),
    .west_express_credit (express_credit[8]),
    .west_express_ready  (express_ready[8]),
    .east_local_valid    (ring_east_local_valid),
    .east_local_flit     (ring_east_local_flit),
    .east_local_credit   (ring_east_local_credit),
    .east_local_ready    (ring_east_local_ready),
    .east_express_valid  (ring_east_express_valid),
    .east_express_flit   (ring_east_express_flit),
    .east_express_credit (ring_east_express_credit),
    .east_express_ready  (ring_east_express_ready)
  );

  // Stops
  // Scan enters stop 0 on scan_in and passes from each stop to the next; the
  // chains are closed to scan_out when scan is inserted.
  assign scan_chain[0] = scan_in;

  ring_stop u_stop_0 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[0]),
    .west_local_flit     (local_flit[0]),
    .west_local_credit   (local_credit[0]),
    .west_local_ready    (local_ready[0]),
    .west_express_valid  (express_valid[0]),
    .west_express_flit   (express_flit[0]),
    .west_express_credit (express_credit[0]),
    .west_express_ready  (express_ready[0]),
    .west_scan_in        (scan_chain[0]),
    .east_local_valid    (local_valid[1]),
    .east_local_flit     (local_flit[1]),
    .east_local_credit   (local_credit[1]),
    .east_local_ready    (local_ready[1]),
    .east_express_valid  (express_valid[1]),
    .east_express_flit   (express_flit[1]),
    .east_express_credit (express_credit[1]),
    .east_express_ready  (express_ready[1]),
    .east_scan_out       (scan_chain[1]),
    .tile_inject_valid   (tile_inject_valid[0]),
    .tile_inject_flit    (tile_inject_flit[127:0]),
    .tile_inject_credit  (tile_inject_credit[1:0]),
    .tile_inject_ready   (tile_inject_ready[0]),
    .tile_inject_limit   (tile_inject_limit[5:0]),
    .tile_eject_valid    (tile_eject_valid[0]),
    .tile_eject_flit     (tile_eject_flit[127:0]),
    .tile_eject_credit   (tile_eject_credit[1:0]),
    .tile_eject_ready    (tile_eject_ready[0]),
    .cfg_node_id         (cfg_node_id[0]),
    .cfg_threshold       (cfg_threshold[0]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[0]),
    .mbist_read          (region_read[0]),
    .mbist_write         (region_write[0]),
    .mbist_address       (region_address[0]),
    .mbist_background    (region_background[0]),
    .mbist_invert        (region_invert[0]),
    .mbist_fail          (mbist_fail[5:0]),
    .event_inject        (event_inject[0]),
    .event_eject         (event_eject[0]),
    .event_empty         (event_empty[0]),
    .event_arrival       (event_arrival[0])
  );

  ring_stop u_stop_1 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[1]),
    .west_local_flit     (local_flit[1]),
    .west_local_credit   (local_credit[1]),
    .west_local_ready    (local_ready[1]),
    .west_express_valid  (express_valid[1]),
    .west_express_flit   (express_flit[1]),
    .west_express_credit (express_credit[1]),
    .west_express_ready  (express_ready[1]),
    .west_scan_in        (scan_chain[1]),
    .east_local_valid    (local_valid[2]),
    .east_local_flit     (local_flit[2]),
    .east_local_credit   (local_credit[2]),
    .east_local_ready    (local_ready[2]),
    .east_express_valid  (express_valid[2]),
    .east_express_flit   (express_flit[2]),
    .east_express_credit (express_credit[2]),
    .east_express_ready  (express_ready[2]),
    .east_scan_out       (scan_chain[2]),
    .tile_inject_valid   (tile_inject_valid[1]),
    .tile_inject_flit    (tile_inject_flit[255:128]),
    .tile_inject_credit  (tile_inject_credit[3:2]),
    .tile_inject_ready   (tile_inject_ready[1]),
    .tile_inject_limit   (tile_inject_limit[11:6]),
    .tile_eject_valid    (tile_eject_valid[1]),
    .tile_eject_flit     (tile_eject_flit[255:128]),
    .tile_eject_credit   (tile_eject_credit[3:2]),
    .tile_eject_ready    (tile_eject_ready[1]),
    .cfg_node_id         (cfg_node_id[1]),
    .cfg_threshold       (cfg_threshold[1]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[0]),
    .mbist_read          (region_read[0]),
    .mbist_write         (region_write[0]),
    .mbist_address       (region_address[0]),
    .mbist_background    (region_background[0]),
    .mbist_invert        (region_invert[0]),
    .mbist_fail          (mbist_fail[11:6]),
    .event_inject        (event_inject[1]),
    .event_eject         (event_eject[1]),
    .event_empty         (event_empty[1]),
    .event_arrival       (event_arrival[1])
  );

  ring_stop u_stop_2 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[2]),
    .west_local_flit     (local_flit[2]),
    .west_local_credit   (local_credit[2]),
    .west_local_ready    (local_ready[2]),
    .west_express_valid  (express_valid[2]),
    .west_express_flit   (express_flit[2]),
    .west_express_credit (express_credit[2]),
    .west_express_ready  (express_ready[2]),
    .west_scan_in        (scan_chain[2]),
    .east_local_valid    (local_valid[3]),
    .east_local_flit     (local_flit[3]),
    .east_local_credit   (local_credit[3]),
    .east_local_ready    (local_ready[3]),
    .east_express_valid  (express_valid[3]),
    .east_express_flit   (express_flit[3]),
    .east_express_credit (express_credit[3]),
    .east_express_ready  (express_ready[3]),
    .east_scan_out       (scan_chain[3]),
    .tile_inject_valid   (tile_inject_valid[2]),
    .tile_inject_flit    (tile_inject_flit[383:256]),
    .tile_inject_credit  (tile_inject_credit[5:4]),
    .tile_inject_ready   (tile_inject_ready[2]),
    .tile_inject_limit   (tile_inject_limit[17:12]),
    .tile_eject_valid    (tile_eject_valid[2]),
    .tile_eject_flit     (tile_eject_flit[383:256]),
    .tile_eject_credit   (tile_eject_credit[5:4]),
    .tile_eject_ready    (tile_eject_ready[2]),
    .cfg_node_id         (cfg_node_id[2]),
    .cfg_threshold       (cfg_threshold[2]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[1]),
    .mbist_read          (region_read[1]),
    .mbist_write         (region_write[1]),
    .mbist_address       (region_address[1]),
    .mbist_background    (region_background[1]),
    .mbist_invert        (region_invert[1]),
    .mbist_fail          (mbist_fail[17:12]),
    .event_inject        (event_inject[2]),
    .event_eject         (event_eject[2]),
    .event_empty         (event_empty[2]),
    .event_arrival       (event_arrival[2])
  );

  ring_stop u_stop_3 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[3]),
    .west_local_flit     (local_flit[3]),
    .west_local_credit   (local_credit[3]),
    .west_local_ready    (local_ready[3]),
    .west_express_valid  (express_valid[3]),
    .west_express_flit   (express_flit[3]),
    .west_express_credit (express_credit[3]),
    .west_express_ready  (express_ready[3]),
    .west_scan_in        (scan_chain[3]),
    .east_local_valid    (local_valid[4]),
    .east_local_flit     (local_flit[4]),
    .east_local_credit   (local_credit[4]),
    .east_local_ready    (local_ready[4]),
    .east_express_valid  (express_valid[4]),
    .east_express_flit   (express_flit[4]),
    .east_express_credit (express_credit[4]),
    .east_express_ready  (express_ready[4]),
    .east_scan_out       (scan_chain[4]),
    .tile_inject_valid   (tile_inject_valid[3]),
    .tile_inject_flit    (tile_inject_flit[511:384]),
    .tile_inject_credit  (tile_inject_credit[7:6]),
    .tile_inject_ready   (tile_inject_ready[3]),
    .tile_inject_limit   (tile_inject_limit[23:18]),
    .tile_eject_valid    (tile_eject_valid[3]),
    .tile_eject_flit     (tile_eject_flit[511:384]),
    .tile_eject_credit   (tile_eject_credit[7:6]),
    .tile_eject_ready    (tile_eject_ready[3]),
    .cfg_node_id         (cfg_node_id[3]),
    .cfg_threshold       (cfg_threshold[3]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[1]),
    .mbist_read          (region_read[1]),
    .mbist_write         (region_write[1]),
    .mbist_address       (region_address[1]),
    .mbist_background    (region_background[1]),
    .mbist_invert        (region_invert[1]),
    .mbist_fail          (mbist_fail[23:18]),
    .event_inject        (event_inject[3]),
    .event_eject         (event_eject[3]),
    .event_empty         (event_empty[3]),
    .event_arrival       (event_arrival[3])
  );

  ring_stop u_stop_4 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[4]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[4]),
    .west_local_flit     (local_flit[4]),
    .west_local_credit   (local_credit[4]),
    .west_local_ready    (local_ready[4]),
    .west_express_valid  (express_valid[4]),
    .west_express_flit   (express_flit[4]),
    .west_express_credit (express_credit[4]),
    .west_express_ready  (express_ready[4]),
    .west_scan_in        (scan_chain[4]),
    .east_local_valid    (local_valid[5]),
    .east_local_flit     (local_flit[5]),
    .east_local_credit   (local_credit[5]),
    .east_local_ready    (local_ready[5]),
    .east_express_valid  (express_valid[5]),
    .east_express_flit   (express_flit[5]),
    .east_express_credit (express_credit[5]),
    .east_express_ready  (express_ready[5]),
    .east_scan_out       (scan_chain[5]),
    .tile_inject_valid   (tile_inject_valid[4]),
    .tile_inject_flit    (tile_inject_flit[639:512]),
    .tile_inject_credit  (tile_inject_credit[9:8]),
    .tile_inject_ready   (tile_inject_ready[4]),
    .tile_inject_limit   (tile_inject_limit[29:24]),
    .tile_eject_valid    (tile_eject_valid[4]),
    .tile_eject_flit     (tile_eject_flit[639:512]),
    .tile_eject_credit   (tile_eject_credit[9:8]),
    .tile_eject_ready    (tile_eject_ready[4]),
    .cfg_node_id         (cfg_node_id[4]),
    .cfg_threshold       (cfg_threshold[4]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[2]),
    .mbist_read          (region_read[2]),
    .mbist_write         (region_write[2]),
    .mbist_address       (region_address[2]),
    .mbist_background    (region_background[2]),
    .mbist_invert        (region_invert[2]),
    .mbist_fail          (mbist_fail[29:24]),
    .event_inject        (event_inject[4]),
    .event_eject         (event_eject[4]),
    .event_empty         (event_empty[4]),
    .event_arrival       (event_arrival[4])
  );

  ring_stop u_stop_5 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[5]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[5]),
    .west_local_flit     (local_flit[5]),
    .west_local_credit   (local_credit[5]),
    .west_local_ready    (local_ready[5]),
    .west_express_valid  (express_valid[5]),
    .west_express_flit   (express_flit[5]),
    .west_express_credit (express_credit[5]),
    .west_express_ready  (express_ready[5]),
    .west_scan_in        (scan_chain[5]),
    .east_local_valid    (local_valid[6]),
    .east_local_flit     (local_flit[6]),
    .east_local_credit   (local_credit[6]),
    .east_local_ready    (local_ready[6]),
    .east_express_valid  (express_valid[6]),
    .east_express_flit   (express_flit[6]),
    .east_express_credit (express_credit[6]),
    .east_express_ready  (express_ready[6]),
    .east_scan_out       (scan_chain[6]),
    .tile_inject_valid   (tile_inject_valid[5]),
    .tile_inject_flit    (tile_inject_flit[767:640]),
    .tile_inject_credit  (tile_inject_credit[11:10]),
    .tile_inject_ready   (tile_inject_ready[5]),
    .tile_inject_limit   (tile_inject_limit[35:30]),
    .tile_eject_valid    (tile_eject_valid[5]),
    .tile_eject_flit     (tile_eject_flit[767:640]),
    .tile_eject_credit   (tile_eject_credit[11:10]),
    .tile_eject_ready    (tile_eject_ready[5]),
    .cfg_node_id         (cfg_node_id[5]),
    .cfg_threshold       (cfg_threshold[5]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[2]),
    .mbist_read          (region_read[2]),
    .mbist_write         (region_write[2]),
    .mbist_address       (region_address[2]),
    .mbist_background    (region_background[2]),
    .mbist_invert        (region_invert[2]),
    .mbist_fail          (mbist_fail[35:30]),
    .event_inject        (event_inject[5]),
    .event_eject         (event_eject[5]),
    .event_empty         (event_empty[5]),
    .event_arrival       (event_arrival[5])
  );

  ring_stop u_stop_6 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[6]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[6]),
    .west_local_flit     (local_flit[6]),
    .west_local_credit   (local_credit[6]),
    .west_local_ready    (local_ready[6]),
    .west_express_valid  (express_valid[6]),
    .west_express_flit   (express_flit[6]),
    .west_express_credit (express_credit[6]),
    .west_express_ready  (express_ready[6]),
    .west_scan_in        (scan_chain[6]),
    .east_local_valid    (local_valid[7]),
    .east_local_flit     (local_flit[7]),
    .east_local_credit   (local_credit[7]),
    .east_local_ready    (local_ready[7]),
    .east_express_valid  (express_valid[7]),
    .east_express_flit   (express_flit[7]),
    .east_express_credit (express_credit[7]),
    .east_express_ready  (express_ready[7]),
    .east_scan_out       (scan_chain[7]),
    .tile_inject_valid   (tile_inject_valid[6]),
    .tile_inject_flit    (tile_inject_flit[895:768]),
    .tile_inject_credit  (tile_inject_credit[13:12]),
    .tile_inject_ready   (tile_inject_ready[6]),
    .tile_inject_limit   (tile_inject_limit[41:36]),
    .tile_eject_valid    (tile_eject_valid[6]),
    .tile_eject_flit     (tile_eject_flit[895:768]),
    .tile_eject_credit   (tile_eject_credit[13:12]),
    .tile_eject_ready    (tile_eject_ready[6]),
    .cfg_node_id         (cfg_node_id[6]),
    .cfg_threshold       (cfg_threshold[6]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[3]),
    .mbist_read          (region_read[3]),
    .mbist_write         (region_write[3]),
    .mbist_address       (region_address[3]),
    .mbist_background    (region_background[3]),
    .mbist_invert        (region_invert[3]),
    .mbist_fail          (mbist_fail[41:36]),
    .event_inject        (event_inject[6]),
    .event_eject         (event_eject[6]),
    .event_empty         (event_empty[6]),
    .event_arrival       (event_arrival[6])
  );

  ring_stop u_stop_7 (
    .clk                 (clk),
    .rst_n               (stop_rst_n[7]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .west_local_valid    (local_valid[7]),
    .west_local_flit     (local_flit[7]),
    .west_local_credit   (local_credit[7]),
    .west_local_ready    (local_ready[7]),
    .west_express_valid  (express_valid[7]),
    .west_express_flit   (express_flit[7]),
    .west_express_credit (express_credit[7]),
    .west_express_ready  (express_ready[7]),
    .west_scan_in        (scan_chain[7]),
    .east_local_valid    (local_valid[8]),
    .east_local_flit     (local_flit[8]),
    .east_local_credit   (local_credit[8]),
    .east_local_ready    (local_ready[8]),
    .east_express_valid  (express_valid[8]),
    .east_express_flit   (express_flit[8]),
    .east_express_credit (express_credit[8]),
    .east_express_ready  (express_ready[8]),
    .east_scan_out       (scan_chain[8]),
    .tile_inject_valid   (tile_inject_valid[7]),
    .tile_inject_flit    (tile_inject_flit[1023:896]),
    .tile_inject_credit  (tile_inject_credit[15:14]),
    .tile_inject_ready   (tile_inject_ready[7]),
    .tile_inject_limit   (tile_inject_limit[47:42]),
    .tile_eject_valid    (tile_eject_valid[7]),
    .tile_eject_flit     (tile_eject_flit[1023:896]),
    .tile_eject_credit   (tile_eject_credit[15:14]),
    .tile_eject_ready    (tile_eject_ready[7]),
    .cfg_node_id         (cfg_node_id[7]),
    .cfg_threshold       (cfg_threshold[7]),
    .cfg_ring_enable     (cfg_ring_enable),
    .cfg_inject_enable   (cfg_inject_enable),
    .cfg_local_limit     (cfg_local_limit),
    .cfg_express_limit   (cfg_express_limit),
    .cfg_inject_limit    (cfg_inject_limit),
    .cfg_eject_limit     (cfg_eject_limit),
    .mbist_active        (mbist_active),
    .mbist_clear         (region_clear[3]),
    .mbist_read          (region_read[3]),
    .mbist_write         (region_write[3]),
    .mbist_address       (region_address[3]),
    .mbist_background    (region_background[3]),
    .mbist_invert        (region_invert[3]),
    .mbist_fail          (mbist_fail[47:42]),
    .event_inject        (event_inject[7]),
    .event_eject         (event_eject[7]),
    .event_empty         (event_empty[7]),
    .event_arrival       (event_arrival[7])
  );

  // Chains end at stop 7 until scan insertion joins them to scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_tail;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_tail = scan_chain[8];
  assign scan_out = 16'd0;

  // Configuration
  row_apb_regs u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .response_rst_n (apb_response_rst_n),
    .clk_rst_n      (apb_clk_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .ctrl           (apb_ctrl),
    .limits         (apb_limits),
    .node_id        (apb_node_id),
    .threshold      (apb_threshold),
    .load_req       (load_req),
    .load_mask      (load_mask),
    .load_ack       (load_ack),
    .config_loaded  (config_loaded),
    .stop_empty     (event_empty),
    .snapshot_req   (snapshot_req),
    .snapshot_ack   (snapshot_ack),
    .snapshot       (snapshot),
    .result_toggle  (result_toggle),
    .result_busy    (mbist_busy),
    .result_done    (result_done),
    .result_flags   (result_flags)
  );

  row_config_shadow u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_hold          (apb_hold),
    .load_req          (load_req),
    .load_mask         (load_mask),
    .ctrl              (apb_ctrl),
    .limits            (apb_limits),
    .node_id           (apb_node_id),
    .threshold         (apb_threshold),
    .load_ack          (load_ack),
    .config_loaded     (config_loaded),
    .mbist_active      (mbist_active),
    .ring_enable       (ring_enable),
    .cfg_ring_enable   (cfg_ring_enable),
    .cfg_inject_enable (cfg_inject_enable),
    .cfg_local_limit   (cfg_local_limit),
    .cfg_express_limit (cfg_express_limit),
    .cfg_inject_limit  (cfg_inject_limit),
    .cfg_eject_limit   (cfg_eject_limit),
    .cfg_node_id       (cfg_node_id),
    .cfg_threshold     (cfg_threshold)
  );

  // Flit counters
  row_flit_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .apb_hold     (apb_hold),
    .event_inject (event_inject),
    .event_eject  (event_eject),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .snapshot     (snapshot)
  );

  // MBIST
  row_mbist_sequencer u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_hold       (tap_hold),
    .start_toggle   (start_toggle),
    .start_ack      (start_ack),
    .ring_enable    (ring_enable),
    .stop_empty     (event_empty),
    .stop_arrival   (event_arrival),
    .stop_fail      (mbist_fail),
    .busy           (mbist_busy),
    .active         (mbist_active),
    .bus_clear      (bus_clear),
    .bus_read       (bus_read),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_background (bus_background),
    .bus_invert     (bus_invert),
    .result_done    (result_done),
    .result_flags   (result_flags),
    .result_toggle  (result_toggle)
  );

  row_mbist_bus u_mbist_bus (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (bus_clear),
    .read              (bus_read),
    .write             (bus_write),
    .address           (bus_address),
    .background        (bus_background),
    .invert            (bus_invert),
    .region_clear      (region_clear),
    .region_read       (region_read),
    .region_write      (region_write),
    .region_address    (region_address),
    .region_background (region_background),
    .region_invert     (region_invert)
  );

  // TAP
  row_tap u_tap (
    .tck           (tck),
    .rst_n         (tap_rst_n),
    .clk_rst_n     (tap_clk_rst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .start_toggle  (start_toggle),
    .start_ack     (start_ack),
    .result_toggle (result_toggle),
    .result_busy   (mbist_busy),
    .result_done   (result_done),
    .result_flags  (result_flags)
  );

endmodule
