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

  // Paths are compared without escape characters and without the u_ prefixes
  // at the start of each name: a netlist names the macro with an escaped
  // identifier, and sign-off's flattening prefixes instance names again
  // (u_u_express_hi), so one fault pattern must match RTL and netlists alike.
  function automatic string plain_path(string text);
    string result;
    bit segment_start;
    int i;
    result = "";
    segment_start = 1'b1;
    i = 0;
    while (i < text.len()) begin
      if (text[i] == "\\" || text[i] == " ") begin
        i++;
      end else if (segment_start && i + 1 < text.len() && text.substr(i, i + 1) == "u_") begin
        i += 2;
      end else begin
        segment_start = text[i] == ".";
        result = {result, text.substr(i, i)};
        i++;
      end
    end
    return result;
  endfunction

  initial begin
    instance_path = plain_path($sformatf("%m"));
  end

  // Gated port clocks
  // A port clock may rise only in a cycle whose enable is high. Scan opens every
  // gate and scan_en does not reach the macro, so scan benches pass +macro_clock_free.
  // The bench's failure count is out of reach here, so $error fails the run.
  bit clock_free;
  int clock_faults = 0;

  initial begin
    clock_free = $test$plusargs("macro_clock_free");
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
      if (contains(instance_path, plain_path(sram_fault::instance_pattern))) begin
        result[sram_fault::bit_index] = sram_fault::stuck_value;
      end
    end
    other = (sram_fault::short_other >= 0) ? sram_fault::short_other : sram_fault::short_index + 1;
    if (sram_fault::instance_pattern != "" && sram_fault::short_index >= 0 && sram_fault::short_index < 64 && other < 64) begin
      if (contains(instance_path, plain_path(sram_fault::instance_pattern))) begin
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
    end else if (wen_in === 1'b0 && wclk === 1'b1 && !clock_free && clock_faults < 4) begin
      clock_faults++;
      $error("BENCH FAIL at %0.3f ns: %m: wclk rose with wen_in low", $realtime);
    end
  end

  // Read, held between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_fault(memory[raddr_in]);
    end else if (ren_in === 1'b0 && rclk === 1'b1 && !clock_free && clock_faults < 4) begin
      clock_faults++;
      $error("BENCH FAIL at %0.3f ns: %m: rclk rose with ren_in low", $realtime);
    end
  end

endmodule
