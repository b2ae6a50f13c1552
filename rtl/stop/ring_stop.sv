// One stop of the ring row: local ring, its own express ring, three bypassed
// express rings and the tile's injection and ejection links. Flits are taken
// into an input register, written to their buffer with their route in the
// next cycle, granted a read by the allocator in the cycle after and pass the
// crossbar into an output register, four cycles from port to port.
module ring_stop #(
  parameter int EJECT_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan is stitched after synthesis, so neither input has a reader yet.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,

  input  logic         west_local_valid,
  input  logic [127:0] west_local_flit,
  output logic [1:0]   west_local_credit,
  output logic         west_local_ready,
  input  logic [3:0]   west_express_valid,
  input  logic [511:0] west_express_flit,
  output logic [7:0]   west_express_credit,
  output logic [3:0]   west_express_ready,
  input  logic [15:0]  west_scan_in,
  // verilator lint_on UNUSEDSIGNAL

  output logic         east_local_valid,
  output logic [127:0] east_local_flit,
  input  logic [1:0]   east_local_credit,
  input  logic         east_local_ready,
  output logic [3:0]   east_express_valid,
  output logic [511:0] east_express_flit,
  input  logic [7:0]   east_express_credit,
  input  logic [3:0]   east_express_ready,
  output logic [15:0]  east_scan_out,

  input  logic         tile_inject_valid,
  input  logic [127:0] tile_inject_flit,
  output logic [1:0]   tile_inject_credit,
  output logic         tile_inject_ready,
  output logic [5:0]   tile_inject_limit,
  output logic         tile_eject_valid,
  output logic [127:0] tile_eject_flit,
  input  logic [1:0]   tile_eject_credit,
  input  logic         tile_eject_ready,

  input  logic [5:0]   cfg_node_id,
  input  logic [5:0]   cfg_threshold,
  input  logic         cfg_ring_enable,
  input  logic         cfg_inject_enable,
  input  logic [5:0]   cfg_local_limit,
  input  logic [5:0]   cfg_express_limit,
  input  logic [5:0]   cfg_inject_limit,
  input  logic [5:0]   cfg_eject_limit,

  input  logic         mbist_active,
  input  logic         mbist_clear,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [5:0]   mbist_address,
  input  logic [2:0]   mbist_background,
  input  logic         mbist_invert,
  output logic [5:0]   mbist_fail,

  output logic         event_inject,
  output logic         event_eject,
  output logic         event_empty,
  output logic         event_arrival
);

  localparam int LOCAL = 0;
  localparam int EXPRESS = 1;
  localparam int INJECT = 2;

  // Configuration
  logic [5:0] node_id;
  logic [5:0] threshold;
  logic [5:0] local_limit;
  logic [5:0] express_limit;
  logic [5:0] eject_limit;
  logic       local_crosses;
  logic       express_crosses;

  // MBIST
  logic         mbist_on;
  logic         mbist_read_q;
  logic         mbist_write_q;
  logic [5:0]   mbist_address_q;
  logic [63:0]  mbist_data;
  logic [383:0] macro_read_data;

  // Input stage to buffers
  logic [2:0]   write_valid;
  logic [2:0]   write_vc;
  logic [1:0]   write_route [3];
  logic [2:0]   write_tail;
  logic [127:0] write_flit [3];

  // Buffers to allocator
  logic [5:0]  head_valid;
  logic [11:0] head_route;
  logic [5:0]  head_tail;
  logic [2:0]  read_grant;
  logic [2:0]  read_vc;
  logic [1:0]  buffer_credit [3];
  logic [2:0]  buffer_idle;

  // Macro ports
  logic         macro_read_enable [3];
  logic [5:0]   macro_read_address [3];
  logic         macro_write_enable [3];
  logic [5:0]   macro_write_address [3];
  logic [63:0]  macro_write_data_lo [3];
  logic [63:0]  macro_write_data_hi [3];
  logic [127:0] read_data [3];

  // Allocator to credits, crossbar and ejection
  logic [1:0] local_available;
  logic [1:0] express_available;
  logic       local_ready_q;
  logic       express_ready_q;
  logic       eject_space;
  logic       local_send;
  logic       local_send_vc;
  logic       express_send;
  logic       express_send_vc;
  logic       eject_send;
  logic [2:0] select_valid;
  logic [8:0] select_buffer;
  logic [2:0] select_vc;

  logic         eject_valid;
  logic [127:0] eject_flit;

  // Idle flags
  logic [2:0] input_idle;
  logic       allocator_idle;
  logic       credit_idle;
  logic       crossbar_idle;
  logic       eject_idle;
  logic       bypass_idle;
  logic       stop_idle;

  // Configuration
  stop_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_node_id       (cfg_node_id),
    .cfg_threshold     (cfg_threshold),
    .cfg_local_limit   (cfg_local_limit),
    .cfg_express_limit (cfg_express_limit),
    .cfg_eject_limit   (cfg_eject_limit),
    .node_id           (node_id),
    .threshold         (threshold),
    .local_limit       (local_limit),
    .express_limit     (express_limit),
    .eject_limit       (eject_limit),
    .local_crosses     (local_crosses),
    .express_crosses   (express_crosses)
  );

  // Input stage
  stop_input #(.EXPRESS(1'b0)) u_local_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (~mbist_on),
    .valid       (west_local_valid),
    .flit        (west_local_flit),
    .node_id     (node_id),
    .threshold   (threshold),
    .write_valid (write_valid[LOCAL]),
    .write_vc    (write_vc[LOCAL]),
    .write_route (write_route[LOCAL]),
    .write_tail  (write_tail[LOCAL]),
    .write_flit  (write_flit[LOCAL])
  );

  stop_input #(.EXPRESS(1'b1)) u_express_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (~mbist_on),
    .valid       (west_express_valid[0]),
    .flit        (west_express_flit[127:0]),
    .node_id     (node_id),
    .threshold   (threshold),
    .write_valid (write_valid[EXPRESS]),
    .write_vc    (write_vc[EXPRESS]),
    .write_route (write_route[EXPRESS]),
    .write_tail  (write_tail[EXPRESS]),
    .write_flit  (write_flit[EXPRESS])
  );

  stop_input #(.EXPRESS(1'b0)) u_inject_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (~mbist_on),
    .valid       (tile_inject_valid),
    .flit        (tile_inject_flit),
    .node_id     (node_id),
    .threshold   (threshold),
    .write_valid (write_valid[INJECT]),
    .write_vc    (write_vc[INJECT]),
    .write_route (write_route[INJECT]),
    .write_tail  (write_tail[INJECT]),
    .write_flit  (write_flit[INJECT])
  );

  assign input_idle = ~write_valid;

  // Buffers
  stop_buffer #(.COUNT_PACKETS(1'b0)) u_local_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write_valid         (write_valid[LOCAL]),
    .write_vc            (write_vc[LOCAL]),
    .write_route         (write_route[LOCAL]),
    .write_tail          (write_tail[LOCAL]),
    .write_flit          (write_flit[LOCAL]),
    .read_grant          (read_grant[LOCAL]),
    .read_vc             (read_vc[LOCAL]),
    .head_valid          (head_valid[2*LOCAL +: 2]),
    .head_route          (head_route[4*LOCAL +: 4]),
    .head_tail           (head_tail[2*LOCAL +: 2]),
    .credit              (buffer_credit[LOCAL]),
    .idle                (buffer_idle[LOCAL]),
    .mbist_active        (mbist_on),
    .mbist_read          (mbist_read_q),
    .mbist_write         (mbist_write_q),
    .mbist_address       (mbist_address_q),
    .mbist_data          (mbist_data),
    .macro_read_enable   (macro_read_enable[LOCAL]),
    .macro_read_address  (macro_read_address[LOCAL]),
    .macro_write_enable  (macro_write_enable[LOCAL]),
    .macro_write_address (macro_write_address[LOCAL]),
    .macro_write_data_lo (macro_write_data_lo[LOCAL]),
    .macro_write_data_hi (macro_write_data_hi[LOCAL])
  );

  stop_buffer #(.COUNT_PACKETS(1'b0)) u_express_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write_valid         (write_valid[EXPRESS]),
    .write_vc            (write_vc[EXPRESS]),
    .write_route         (write_route[EXPRESS]),
    .write_tail          (write_tail[EXPRESS]),
    .write_flit          (write_flit[EXPRESS]),
    .read_grant          (read_grant[EXPRESS]),
    .read_vc             (read_vc[EXPRESS]),
    .head_valid          (head_valid[2*EXPRESS +: 2]),
    .head_route          (head_route[4*EXPRESS +: 4]),
    .head_tail           (head_tail[2*EXPRESS +: 2]),
    .credit              (buffer_credit[EXPRESS]),
    .idle                (buffer_idle[EXPRESS]),
    .mbist_active        (mbist_on),
    .mbist_read          (mbist_read_q),
    .mbist_write         (mbist_write_q),
    .mbist_address       (mbist_address_q),
    .mbist_data          (mbist_data),
    .macro_read_enable   (macro_read_enable[EXPRESS]),
    .macro_read_address  (macro_read_address[EXPRESS]),
    .macro_write_enable  (macro_write_enable[EXPRESS]),
    .macro_write_address (macro_write_address[EXPRESS]),
    .macro_write_data_lo (macro_write_data_lo[EXPRESS]),
    .macro_write_data_hi (macro_write_data_hi[EXPRESS])
  );

  stop_buffer #(.COUNT_PACKETS(1'b1)) u_inject_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write_valid         (write_valid[INJECT]),
    .write_vc            (write_vc[INJECT]),
    .write_route         (write_route[INJECT]),
    .write_tail          (write_tail[INJECT]),
    .write_flit          (write_flit[INJECT]),
    .read_grant          (read_grant[INJECT]),
    .read_vc             (read_vc[INJECT]),
    .head_valid          (head_valid[2*INJECT +: 2]),
    .head_route          (head_route[4*INJECT +: 4]),
    .head_tail           (head_tail[2*INJECT +: 2]),
    .credit              (buffer_credit[INJECT]),
    .idle                (buffer_idle[INJECT]),
    .mbist_active        (mbist_on),
    .mbist_read          (mbist_read_q),
    .mbist_write         (mbist_write_q),
    .mbist_address       (mbist_address_q),
    .mbist_data          (mbist_data),
    .macro_read_enable   (macro_read_enable[INJECT]),
    .macro_read_address  (macro_read_address[INJECT]),
    .macro_write_enable  (macro_write_enable[INJECT]),
    .macro_write_address (macro_write_address[INJECT]),
    .macro_write_data_lo (macro_write_data_lo[INJECT]),
    .macro_write_data_hi (macro_write_data_hi[INJECT])
  );

  assign west_local_credit = buffer_credit[LOCAL];
  assign west_express_credit[1:0] = buffer_credit[EXPRESS];
  assign tile_inject_credit = buffer_credit[INJECT];

  // Macros
  sram_64x64 u_local_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (macro_read_enable[LOCAL]),
    .read_address  (macro_read_address[LOCAL]),
    .read_data     (read_data[LOCAL][63:0]),
    .write_enable  (macro_write_enable[LOCAL]),
    .write_address (macro_write_address[LOCAL]),
    .write_data    (macro_write_data_lo[LOCAL])
  );

  sram_64x64 u_local_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (macro_read_enable[LOCAL]),
    .read_address  (macro_read_address[LOCAL]),
    .read_data     (read_data[LOCAL][127:64]),
    .write_enable  (macro_write_enable[LOCAL]),
    .write_address (macro_write_address[LOCAL]),
    .write_data    (macro_write_data_hi[LOCAL])
  );

  sram_64x64 u_express_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (macro_read_enable[EXPRESS]),
    .read_address  (macro_read_address[EXPRESS]),
    .read_data     (read_data[EXPRESS][63:0]),
    .write_enable  (macro_write_enable[EXPRESS]),
    .write_address (macro_write_address[EXPRESS]),
    .write_data    (macro_write_data_lo[EXPRESS])
  );

  sram_64x64 u_express_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (macro_read_enable[EXPRESS]),
    .read_address  (macro_read_address[EXPRESS]),
    .read_data     (read_data[EXPRESS][127:64]),
    .write_enable  (macro_write_enable[EXPRESS]),
    .write_address (macro_write_address[EXPRESS]),
    .write_data    (macro_write_data_hi[EXPRESS])
  );

  sram_64x64 u_inject_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (macro_read_enable[INJECT]),
    .read_address  (macro_read_address[INJECT]),
    .read_data     (read_data[INJECT][63:0]),
    .write_enable  (macro_write_enable[INJECT]),
    .write_address (macro_write_address[INJECT]),
    .write_data    (macro_write_data_lo[INJECT])
  );

  sram_64x64 u_inject_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (macro_read_enable[INJECT]),
    .read_address  (macro_read_address[INJECT]),
    .read_data     (read_data[INJECT][127:64]),
    .write_enable  (macro_write_enable[INJECT]),
    .write_address (macro_write_address[INJECT]),
    .write_data    (macro_write_data_hi[INJECT])
  );

  // Macro m of the fail flags reads at [64*m +: 64]
  assign macro_read_data = {read_data[INJECT], read_data[EXPRESS], read_data[LOCAL]};

  // Switch allocator
  stop_allocator u_allocator (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (~mbist_on),
    .head_valid      (head_valid),
    .head_route      (head_route),
    .head_tail       (head_tail),
    .local_credit    (local_available),
    .express_credit  (express_available),
    .eject_space     (eject_space),
    .local_ready     (local_ready_q),
    .express_ready   (express_ready_q),
    .local_crosses   (local_crosses),
    .express_crosses (express_crosses),
    .read_grant      (read_grant),
    .read_vc         (read_vc),
    .local_send      (local_send),
    .local_send_vc   (local_send_vc),
    .express_send    (express_send),
    .express_send_vc (express_send_vc),
    .eject_send      (eject_send),
    .select_valid    (select_valid),
    .select_buffer   (select_buffer),
    .select_vc       (select_vc),
    .idle            (allocator_idle)
  );

  // Ring output credits
  stop_credit u_credit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .local_limit         (local_limit),
    .express_limit       (express_limit),
    .local_send          (local_send),
    .local_send_vc       (local_send_vc),
    .express_send        (express_send),
    .express_send_vc     (express_send_vc),
    .east_local_credit   (east_local_credit),
    .east_local_ready    (east_local_ready),
    .east_express_credit (east_express_credit[7:6]),
    .east_express_ready  (east_express_ready[3]),
    .local_available     (local_available),
    .express_available   (express_available),
    .local_ready         (local_ready_q),
    .express_ready       (express_ready_q),
    .idle                (credit_idle)
  );

  // Crossbar and output registers
  stop_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .local_data    ({read_data[LOCAL][127:122], read_data[LOCAL][120:0]}),
    .express_data  ({read_data[EXPRESS][127:122], read_data[EXPRESS][120:0]}),
    .inject_data   ({read_data[INJECT][127:122], read_data[INJECT][120:0]}),
    .select_valid  (select_valid),
    .select_buffer (select_buffer),
    .select_vc     (select_vc),
    .local_valid   (east_local_valid),
    .local_flit    (east_local_flit),
    .express_valid (east_express_valid[3]),
    .express_flit  (east_express_flit[511:384]),
    .eject_valid   (eject_valid),
    .eject_flit    (eject_flit),
    .idle          (crossbar_idle)
  );

  // Ejection queue and tile link
  stop_eject #(.DEPTH(EJECT_DEPTH)) u_eject (
    .clk         (clk),
    .rst_n       (rst_n),
    .reserve     (eject_send),
    .in_valid    (eject_valid),
    .in_flit     (eject_flit),
    .limit       (eject_limit),
    .tile_credit (tile_eject_credit),
    .tile_ready  (tile_eject_ready),
    .space       (eject_space),
    .tile_valid  (tile_eject_valid),
    .tile_flit   (tile_eject_flit),
    .delivered   (event_eject),
    .idle        (eject_idle)
  );

  // Bypass lanes
  stop_bypass u_bypass (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_express_valid[3:1]),
    .west_flit   (west_express_flit[511:128]),
    .east_valid  (east_express_valid[2:0]),
    .east_flit   (east_express_flit[383:0]),
    .east_credit (east_express_credit[5:0]),
    .east_ready  (east_express_ready[2:0]),
    .west_credit (west_express_credit[7:2]),
    .west_ready  (west_express_ready[3:1]),
    .idle        (bypass_idle)
  );

  // MBIST
  stop_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_active     (mbist_active),
    .mbist_clear      (mbist_clear),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_invert     (mbist_invert),
    .read_data        (macro_read_data),
    .active           (mbist_on),
    .read             (mbist_read_q),
    .write            (mbist_write_q),
    .address          (mbist_address_q),
    .data             (mbist_data),
    .fail             (mbist_fail)
  );

  // Ready, injection limit and events
  assign stop_idle = &input_idle & &buffer_idle & allocator_idle & credit_idle
                   & crossbar_idle & eject_idle & bypass_idle;

  stop_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .mbist_active       (mbist_on),
    .cfg_ring_enable    (cfg_ring_enable),
    .cfg_inject_enable  (cfg_inject_enable),
    .cfg_inject_limit   (cfg_inject_limit),
    .west_local_valid   (west_local_valid),
    .west_express_valid (west_express_valid),
    .tile_inject_valid  (tile_inject_valid),
    .tile_inject_vc     (tile_inject_flit[121]),
    .tile_inject_tail   (tile_inject_flit[118]),
    .stop_idle          (stop_idle),
    .west_local_ready   (west_local_ready),
    .west_express_ready (west_express_ready[0]),
    .tile_inject_ready  (tile_inject_ready),
    .tile_inject_limit  (tile_inject_limit),
    .event_inject       (event_inject),
    .event_empty        (event_empty),
    .event_arrival      (event_arrival)
  );

  // Scan chains are stitched after synthesis.
  assign east_scan_out = '0;

endmodule
