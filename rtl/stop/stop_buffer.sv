// Control of one buffer: pointers, entry routes and tails, credits and the
// MBIST port muxes of its two macros. Each channel owns 32 entries at
// addresses {vc, pointer}. The route and tail of the head entry of each channel
// sit in registers, so the allocator starts from flops and never waits for a
// macro. The injection buffer also counts whole packets and offers a channel
// only while the tail of its head packet is stored.
module stop_buffer #(
  parameter bit COUNT_PACKETS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic         write_vc,
  input  logic [1:0]   write_route,
  input  logic         write_tail,
  input  logic [127:0] write_flit,

  input  logic         read_grant,
  input  logic         read_vc,

  output logic [1:0]   head_valid,
  output logic [3:0]   head_route,
  output logic [1:0]   head_tail,
  output logic [1:0]   credit,
  output logic         idle,

  input  logic         mbist_active,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [5:0]   mbist_address,
  input  logic [63:0]  mbist_data,

  output logic         macro_read_enable,
  output logic [5:0]   macro_read_address,
  output logic         macro_write_enable,
  output logic [5:0]   macro_write_address,
  output logic [63:0]  macro_write_data_lo,
  output logic [63:0]  macro_write_data_hi
);

  logic [5:0] write_pointer [2];
  logic [5:0] read_pointer [2];
  logic [1:0] entry_route [64];
  logic       entry_tail [64];
  logic [5:0] packets [2];
  logic       write_accept;
  logic       read_accept;
  logic [1:0] stored;
  logic [5:0] write_index;
  logic [5:0] read_index;

  // Nothing moves a pointer while MBIST owns the macros.
  assign write_accept = write_valid & ~mbist_active;
  assign read_accept = read_grant & ~mbist_active;

  assign write_index = {write_vc, write_pointer[write_vc][4:0]};
  assign read_index = {read_vc, read_pointer[read_vc][4:0]};

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer[0] <= '0;
      write_pointer[1] <= '0;
      read_pointer[0]  <= '0;
      read_pointer[1]  <= '0;
    end else begin
      if (write_accept) begin
        write_pointer[write_vc] <= write_pointer[write_vc] + 6'd1;
      end
      if (read_accept) begin
        read_pointer[read_vc] <= read_pointer[read_vc] + 6'd1;
      end
    end
  end

  // Route and tail of each entry
  always_ff @(posedge clk) begin
    if (write_accept) begin
      entry_route[write_index] <= write_route;
      entry_tail[write_index]  <= write_tail;
    end
  end

  // Head of each channel, kept in flops. When the head is read, the entry
  // behind it takes its place; a flit written in the same cycle goes straight
  // to the head where the channel would otherwise be empty.
  for (genvar vc = 0; vc < 2; vc++) begin : g_head
    logic [5:0] next_index;
    logic       write_here;
    logic       read_here;
    logic       single;
    logic [1:0] route_q;
    logic       tail_q;

    assign next_index = {1'(vc), read_pointer[vc][4:0] + 5'd1};
    assign write_here = write_accept & (write_vc == 1'(vc));
    assign read_here = read_accept & (read_vc == 1'(vc));
    assign stored[vc] = write_pointer[vc] != read_pointer[vc];
    assign single = write_pointer[vc] == read_pointer[vc] + 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        route_q <= '0;
        tail_q  <= 1'b0;
      end else if (read_here) begin
        if (write_here & single) begin
          route_q <= write_route;
          tail_q  <= write_tail;
        end else begin
          route_q <= entry_route[next_index];
          tail_q  <= entry_tail[next_index];
        end
      end else if (write_here & ~stored[vc]) begin
        route_q <= write_route;
        tail_q  <= write_tail;
      end
    end

    assign head_route[2*vc +: 2] = route_q;
    assign head_tail[vc] = tail_q;
    assign head_valid[vc] = COUNT_PACKETS ? (packets[vc] != 6'd0) : stored[vc];
  end

  // Whole packets stored
  if (COUNT_PACKETS) begin : g_packets
    logic read_tail;

    assign read_tail = read_vc ? head_tail[1] : head_tail[0];

    for (genvar vc = 0; vc < 2; vc++) begin : g_channel
      logic written;
      logic taken;

      assign written = write_accept & write_tail & (write_vc == 1'(vc));
      assign taken = read_accept & read_tail & (read_vc == 1'(vc));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          packets[vc] <= '0;
        end else begin
          packets[vc] <= packets[vc] + {5'd0, written} - {5'd0, taken};
        end
      end
    end
  end else begin : g_no_packets
    assign packets[0] = '0;
    assign packets[1] = '0;
  end

  // Credit return after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit[0] <= read_accept & ~read_vc;
      credit[1] <= read_accept & read_vc;
    end
  end

  assign idle = ~|stored & ~|credit;

  // Macro ports, taken over by MBIST
  assign macro_read_enable = mbist_active ? mbist_read : read_grant;
  assign macro_read_address = mbist_active ? mbist_address : read_index;
  assign macro_write_enable = mbist_active ? mbist_write : write_valid;
  assign macro_write_address = mbist_active ? mbist_address : write_index;
  assign macro_write_data_lo = mbist_active ? mbist_data : write_flit[63:0];
  assign macro_write_data_hi = mbist_active ? mbist_data : write_flit[127:64];

endmodule
