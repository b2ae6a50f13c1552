// Behavioural model of the kit's 64x64 register file, with its real pins
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  string instance_path;
  string raw;

  // A netlist names the macro with an escaped identifier, which some
  // simulators print with its backslash and trailing space. Drop both, so
  // that a fault pattern matches RTL and netlist alike.
  initial begin
    raw = $sformatf("%m");
    instance_path = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] != "\\" && raw[i] != " ") begin
        instance_path = {instance_path, raw.substr(i, i)};
      end
    end
  end

  function automatic bit contains(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] with_fault(logic [63:0] word);
    logic [63:0] result;
    int other;
    result = word;
    if (sram_fault::instance_pattern != "" && sram_fault::bit_index >= 0 && sram_fault::bit_index < 64) begin
      if (contains(instance_path, sram_fault::instance_pattern)) begin
        result[sram_fault::bit_index] = sram_fault::stuck_value;
      end
    end
    other = (sram_fault::short_other >= 0) ? sram_fault::short_other : sram_fault::short_index + 1;
    if (sram_fault::instance_pattern != "" && sram_fault::short_index >= 0 && sram_fault::short_index < 64 && other < 64) begin
      if (contains(instance_path, sram_fault::instance_pattern)) begin
        result[sram_fault::short_index] = word[sram_fault::short_index] & word[other];
        result[other] = word[sram_fault::short_index] & word[other];
      end
    end
    return result;
  endfunction

  // Write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, held between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_fault(memory[raddr_in]);
    end
  end

endmodule
