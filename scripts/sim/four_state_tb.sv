`timescale 1ns/1ps
// Control outputs and IDCODE of the row after reset, from an unknown start
module tb;

  // Minimum reset lengths
  localparam real RST_N_NS = 200.0;
  localparam real APB_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 200.0;

  // Settling after the last release: the clk reset pipeline and the
  // synchronized copies into pclk and tck
  localparam real SETTLE_NS = 600.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit tck_enable = 1'b1;

  always #0.4715 clk = ~clk;

  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // TCK stops low while tck_enable is clear
  initial begin
    #7.719;
    forever begin
      #20.0;
      if (tck_enable || tck) begin
        tck = ~tck;
      end
    end
  end

  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic tap_trst_n = 1'b0;

  logic ring_west_local_valid = 1'b0;
  logic [127:0] ring_west_local_flit = '0;
  logic [1:0] ring_west_local_credit;
  logic ring_west_local_ready;
  logic [3:0] ring_west_express_valid = '0;
  logic [511:0] ring_west_express_flit = '0;
  logic [7:0] ring_west_express_credit;
  logic [3:0] ring_west_express_ready;
  logic ring_east_local_valid;
  logic [127:0] ring_east_local_flit;
  logic [1:0] ring_east_local_credit = '0;
  logic ring_east_local_ready = 1'b0;
  logic [3:0] ring_east_express_valid;
  logic [511:0] ring_east_express_flit;
  logic [7:0] ring_east_express_credit = '0;
  logic [3:0] ring_east_express_ready = '0;
  logic [7:0] tile_inject_valid = '0;
  logic [1023:0] tile_inject_flit = '0;
  logic [15:0] tile_inject_credit;
  logic [7:0] tile_inject_ready;
  logic [47:0] tile_inject_limit;
  logic [7:0] tile_eject_valid;
  logic [1023:0] tile_eject_flit;
  logic [15:0] tile_eject_credit = '0;
  logic [7:0] tile_eject_ready = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  ring_row dut (.*);

  int failures = 0;

  task automatic check_control(string name, logic [1023:0] value, int width);
    automatic string unknown = "";
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown = {unknown, $sformatf(" %0d=%b", bit_index, value[bit_index])};
      end
    end
    if (unknown != "") begin
      failures++;
      $display("%0.1f ns: %s unknown at bits%s", $realtime, name, unknown);
    end
  endtask

  task automatic check_outputs(string when);
    automatic int earlier = failures;
    check_control("ring_west_local_credit", ring_west_local_credit, 2);
    check_control("ring_west_local_ready", ring_west_local_ready, 1);
    check_control("ring_west_express_credit", ring_west_express_credit, 8);
    check_control("ring_west_express_ready", ring_west_express_ready, 4);
    check_control("ring_east_local_valid", ring_east_local_valid, 1);
    check_control("ring_east_express_valid", ring_east_express_valid, 4);
    check_control("tile_inject_credit", tile_inject_credit, 16);
    check_control("tile_inject_ready", tile_inject_ready, 8);
    check_control("tile_inject_limit", tile_inject_limit, 48);
    check_control("tile_eject_valid", tile_eject_valid, 8);
    check_control("apb_pready", apb_pready, 1);
    check_control("apb_pslverr", apb_pslverr, 1);
    check_control("tap_tdo", tap_tdo, 1);
    check_control("scan_out", scan_out, 16);
    $display("%0.1f ns, %s: %0d control ports with unknown bits", $realtime, when, failures - earlier);

    // Data buses count only as information, since their valids qualify them
    $display("%0.1f ns, %s: unknown data bits: ring_east_local_flit %0d, ring_east_express_flit %0d, tile_eject_flit %0d, apb_prdata %0d",
             $realtime, when, $countbits(ring_east_local_flit, 'x, 'z), $countbits(ring_east_express_flit, 'x, 'z),
             $countbits(tile_eject_flit, 'x, 'z), $countbits(apb_prdata, 'x, 'z));
  endtask

  // IDCODE through the TAP, from Test-Logic-Reset. TMS changes on the falling
  // edge of TCK and TDO is taken on the rising one. The expected code comes
  // from +idcode, which the make rules set once per revision.
  logic [31:0] idcode;

  task automatic tap_step(logic tms_value, output logic tdo_value);
    @(negedge tck);
    tap_tms = tms_value;
    @(posedge tck);
    tdo_value = tap_tdo;
  endtask

  task automatic check_idcode();
    logic [31:0] value;
    logic ignored;

    // Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR
    tap_step(1'b0, ignored);
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);
    tap_step(1'b0, ignored);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, value[index]);
    end

    // Exit1-DR on the last bit, then Update-DR and Run-Test/Idle
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);

    if (value !== idcode) begin
      failures++;
    end
    $display("%0.1f ns: IDCODE reads %h, expected %h", $realtime, value, idcode);
  endtask

  string tck_mode = "running";
  string omitted_reset = "";

  // Resets from time 0, each for exactly its minimum length
  initial begin
    void'($value$plusargs("tck=%s", tck_mode));
    if (!$value$plusargs("idcode=%h", idcode)) begin
      $fatal(1, "give the expected IDCODE as +idcode=HEX");
    end

    // A reset left out, to see the check fail
    void'($value$plusargs("omit_reset=%s", omitted_reset));
    case (omitted_reset)
      "": ;
      "rst_n": rst_n = 1'b1;
      "apb_presetn": apb_presetn = 1'b1;
      "tap_trst_n": tap_trst_n = 1'b1;
      default: $fatal(1, "+omit_reset=%s: no such reset", omitted_reset);
    endcase
    if (tck_mode == "stopped") begin
      tck_enable = 1'b0;
    end else if (tck_mode != "running") begin
      $fatal(1, "+tck=%s: give running or stopped", tck_mode);
    end
    fork
      #(APB_RESET_NS) apb_presetn = 1'b1;
      #(RST_N_NS) rst_n = 1'b1;
      begin
        #(TAP_RESET_NS);
        tap_trst_n = 1'b1;
        #1.0;
        tck_enable = 1'b1;
      end
    join
    $display("%0.1f ns: resets released, TCK %s during tap_trst_n", $realtime, tck_mode);

    #(SETTLE_NS);
    check_outputs("after reset");
    #(SETTLE_NS);
    check_outputs("later");
    check_idcode();

    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL %0d unknown control ports or a wrong IDCODE", failures);
    end
    $finish;
  end

endmodule
