// Ejection queue and the link to the tile. The allocator reserves a queue
// entry with every grant to the ejection output, so the queue never
// overflows; a flit enters the queue one cycle after the crossbar. The head
// flit goes to the tile register only while the tile is ready and has a credit
// for the head's channel.
module stop_eject #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reserve,
  input  logic         in_valid,
  input  logic [127:0] in_flit,
  input  logic [5:0]   limit,
  input  logic [1:0]   tile_credit,
  input  logic         tile_ready,
  output logic         space,
  output logic         tile_valid,
  output logic [127:0] tile_flit,
  output logic         delivered,
  output logic         idle
);

  localparam int INDEX = $clog2(DEPTH);

  logic [127:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [INDEX:0]   reserved;
  logic             ready_q;
  logic             head_valid;
  logic             head_vc;
  logic [1:0]       available;
  logic [1:0]       link_idle;
  logic             deliver;

  function automatic logic [INDEX-1:0] next_index(logic [INDEX-1:0] index);
    return (index == INDEX'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      if (in_valid) begin
        entry_valid[tail] <= 1'b1;
        tail              <= next_index(tail);
      end
      if (deliver) begin
        entry_valid[head] <= 1'b0;
        head              <= next_index(head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[tail] <= in_flit;
    end
  end

  // Pointer range
  // With DEPTH short of a power of two, head and tail have codes that no run
  // may reach. The equivalence proof leaves the reads at those codes free, so
  // every simulation checks that they stay unused, from the first reset on.
  // Synthesis defines SYNTHESIS and leaves the check out.
`ifndef SYNTHESIS
  initial begin : pointer_check
    bit reset_seen;
    reset_seen = 1'b0;
    forever begin
      @(posedge clk);
      reset_seen = reset_seen | (rst_n === 1'b0);
      pointer_range: assert (!reset_seen || rst_n !== 1'b1 || (32'(head) < DEPTH && 32'(tail) < DEPTH))
        else $error("ejection queue pointer out of range: head %0d, tail %0d", head, tail);
    end
  end
`endif

  // Entries taken or promised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{INDEX{1'b0}}, reserve} - {{INDEX{1'b0}}, deliver};
    end
  end

  assign space = reserved < (INDEX+1)'(DEPTH);

  // Tile link
  assign head_valid = entry_valid[head];
  assign head_vc = entry[head][121];
  assign deliver = head_valid & ready_q & (head_vc ? available[1] : available[0]);

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    stop_credit_counter u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (deliver & (head_vc == 1'(vc))),
      .credit    (tile_credit[vc]),
      .limit     (limit),
      .available (available[vc]),
      .idle      (link_idle[vc])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      tile_valid <= 1'b0;
      delivered  <= 1'b0;
    end else begin
      ready_q    <= tile_ready;
      tile_valid <= deliver;
      delivered  <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      tile_flit <= entry[head];
    end
  end

  assign idle = (reserved == '0) & ~tile_valid & &link_idle;

endmodule
