diff -ru a/rtl/row/row_apb_regs.sv b/rtl/row/row_apb_regs.sv
--- a/rtl/row/row_apb_regs.sv
+++ b/rtl/row/row_apb_regs.sv
@@ -3,7 +3,8 @@
 // LIMITS or NODE_i updates the register and opens a load of that register's
 // shadow in clk; while a load is open the data hold and a further
 // configuration write waits. Whenever clk reports that its shadows are not
-// loaded, we open a full load of all ten registers.
+// loaded, we open a full load of all ten registers. A write to a read-only
+// register completes with pslverr and changes nothing.
 module row_apb_regs (
   input  logic              pclk,
   input  logic              rst_n,
@@ -54,6 +55,7 @@
   logic            is_count_ctrl;
   logic            is_count;
   logic            mapped;
+  logic            read_only;
 
   logic [1:0]      ctrl_q;
   logic [3:0][5:0] limits_q;
@@ -143,6 +145,7 @@
   assign is_count_ctrl = aligned && word == 10'h014;
   assign is_count = aligned && word[9:4] == 6'h02;
   assign mapped = is_ctrl || is_status || is_limits || is_node || is_mbist_status || is_fail_lo || is_fail_hi || is_count_ctrl || is_count;
+  assign read_only = is_status || is_mbist_status || is_fail_lo || is_fail_hi || is_count;
 
   // Handshake state
   assign load_open = load_req_q != load_ack_sync;
@@ -200,7 +203,7 @@
       prdata_q  <= 32'd0;
     end else if (complete) begin
       pready_q  <= 1'b1;
-      pslverr_q <= !mapped;
+      pslverr_q <= !mapped || (pwrite && read_only);
       prdata_q  <= pwrite ? 32'd0 : read_data;
     end else begin
       pready_q  <= 1'b0;
diff -ru a/rtl/row/row_tap.sv b/rtl/row/row_tap.sv
--- a/rtl/row/row_tap.sv
+++ b/rtl/row/row_tap.sv
@@ -70,12 +70,12 @@
   logic        status_busy;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  // Version 1, one revision cell per bit
-  revision_bit #(.TieHigh(1'b1)) u_revision_0 (
+  // Version 2, one revision cell per bit
+  revision_bit #(.TieHigh(1'b0)) u_revision_0 (
     .value (version[0])
   );
 
-  revision_bit #(.TieHigh(1'b0)) u_revision_1 (
+  revision_bit #(.TieHigh(1'b1)) u_revision_1 (
     .value (version[1])
   );
 
diff --git a/tb/ring_model.sv b/tb/ring_model.sv
index 136a103..d773991 100644
--- a/tb/ring_model.sv
+++ b/tb/ring_model.sv
@@ -75,6 +75,10 @@ package ring_model;
     return 1'b0;
   endfunction
 
+  // Revision of the design: from revision 2 on, a write to a read-only register
+  // completes with pslverr, and the IDCODE version follows it
+  localparam int REVISION = 2;
+
   // Register map
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -112,6 +116,13 @@ package ring_model;
     return REGISTER_UNMAPPED;
   endfunction
 
+  // Expected pslverr of an access
+  function automatic bit access_error(bit write, logic [11:0] address);
+    register_kind_e kind;
+    kind = register_kind(address);
+    return kind == REGISTER_UNMAPPED || (write && kind == REGISTER_RO && REVISION >= 2);
+  endfunction
+
   function automatic int clamp_limit(int value);
     return (value > 32) ? 32 : value;
   endfunction
diff --git a/tb/ring_row_tb.sv b/tb/ring_row_tb.sv
index 925a7b8..1a7ae51 100644
--- a/tb/ring_row_tb.sv
+++ b/tb/ring_row_tb.sv
@@ -13,7 +13,7 @@ module ring_row_tb;
   localparam logic [3:0] IR_MBIST_START = 4'b1000;
   localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h1005_0001;
+  localparam logic [31:0] IDCODE = {4'(REVISION), 28'h005_0001};
 
   // Clocks
   real period_ns = 0.943;
@@ -416,7 +416,7 @@ module ring_row_tb;
     logic [31:0] ignored;
     bit error;
     u_apb.access(1'b1, address, data, ignored, error, at_once);
-    if (error !== (register_kind(address) == REGISTER_UNMAPPED)) begin
+    if (error !== access_error(1'b1, address)) begin
       report_failure($sformatf("APB write of 0x%03h: pslverr %b", address, error));
     end
     registers.write(address, data);
@@ -425,7 +425,7 @@ module ring_row_tb;
   task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
     bit error;
     u_apb.access(1'b0, address, '0, data, error, at_once);
-    if (error !== (register_kind(address) == REGISTER_UNMAPPED)) begin
+    if (error !== access_error(1'b0, address)) begin
       report_failure($sformatf("APB read of 0x%03h: pslverr %b", address, error));
     end
     if (register_kind(address) == REGISTER_UNMAPPED && data !== '0) begin
@@ -433,6 +433,16 @@ module ring_row_tb;
     end
   endtask
 
+  // A write to a read-only register takes exactly one wait state, also with a load or a snapshot pending
+  task automatic read_only_write(logic [11:0] address, logic [31:0] data, string what);
+    int waits;
+    waits = u_apb.total_waits;
+    apb_write(address, data);
+    if (u_apb.total_waits - waits != 1) begin
+      report_failure($sformatf("%s: write to read-only 0x%03h took %0d wait states", what, address, u_apb.total_waits - waits));
+    end
+  endtask
+
   task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
     logic [31:0] data;
     apb_read(address, data);
@@ -1872,19 +1882,26 @@ module ring_row_tb;
     end
     apb_write(ADDR_CTRL, 32'h0);
 
-    // Read-only registers ignore writes without an error
+    // Read-only registers: a write changes nothing, and the read or the write right after it
+    // behaves as usual
     ro_addresses = '{ADDR_STATUS, ADDR_MBIST_STATUS, ADDR_MBIST_FAIL_LO, ADDR_MBIST_FAIL_HI};
     for (int i = 0; i < 16; i++) begin
       ro_addresses.push_back(ADDR_INJECT_COUNT + 12'(4 * i));
     end
     foreach (ro_addresses[a]) begin
+      address = ADDR_NODE + 12'(4 * (a % STOPS));
       apb_read(ro_addresses[a], previous_value);
-      apb_write(ro_addresses[a], 32'hffff_ffff);
+      read_only_write(ro_addresses[a], 32'hffff_ffff, "read-only register");
       apb_expect(ro_addresses[a], previous_value, "read-only register after a write");
+      read_only_write(ro_addresses[a], 32'h0000_0003, "read-only register");
+      apb_write(address, node_word(63 - a, a));
+      apb_expect(address, registers.read_value(address), $sformatf("NODE write right after a write to read-only 0x%03h", ro_addresses[a]));
     end
+    expect_rw_registers("after writes to read-only registers");
 
-    // Unmapped addresses: pslverr, read 0, nothing changes
-    unmapped = '{12'h00c, 12'h030, 12'h03c, 12'h04c, 12'h054, 12'h07c, 12'h0c0, 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};
+    // Unmapped and misaligned addresses: pslverr, read 0, nothing changes
+    unmapped = '{12'h00c, 12'h030, 12'h03c, 12'h04c, 12'h054, 12'h07c, 12'h0c0, 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc,
+                 12'h001, 12'h002, 12'h003, 12'h006, 12'h00b, 12'h011, 12'h042, 12'h053, 12'h087};
     for (int n = 0; n < 12; n++) begin
       address = 12'($urandom()) & 12'hffc;
       if (register_kind(address) == REGISTER_UNMAPPED) begin
@@ -1895,7 +1912,7 @@ module ring_row_tb;
       apb_write(unmapped[a], 32'hffff_ffff);
       apb_read(unmapped[a], data);
     end
-    expect_rw_registers("after writes to unmapped addresses");
+    expect_rw_registers("after writes to unmapped and misaligned addresses");
 
     // tile_inject_limit follows LIMITS, clamped
     configure(8, 8, 32, 32, 32, 32, 2'b11);
@@ -1937,6 +1954,8 @@ module ring_row_tb;
       end
     end
 
+    read_only_write_during_load();
+
     // Configuration written during rst_n reaches the stops after it
     assert_rst_n(1'b0);
     fork
@@ -1980,6 +1999,55 @@ module ring_row_tb;
     check_counters("counters after the counted traffic");
   endtask
 
+  // With clk stopped a LIMITS load stays pending. Read-only writes still complete after one
+  // wait state, the next LIMITS write waits, and both loads reach the stops in order once clk runs.
+  task automatic read_only_write_during_load();
+    int seen[$];
+    bit write_done;
+    int early_ready;
+
+    @(negedge clk);
+    clk_hold = 1'b1;
+    wait_pclk(2);
+    apb_write(ADDR_LIMITS, registers.limits_word(32, 32, 21, 32));
+    read_only_write(ADDR_STATUS, 32'hffff_ffff, "STATUS with a load pending");
+    read_only_write(ADDR_MBIST_FAIL_HI, 32'hffff_ffff, "MBIST_FAIL_HI with a load pending");
+    read_only_write(ADDR_EJECT_COUNT + 12'(8 * 2), 32'hffff_ffff, "EJECT_COUNT_2 with a load pending");
+    apb_expect(ADDR_LIMITS, registers.read_value(ADDR_LIMITS), "LIMITS after read-only writes with its load pending");
+
+    write_done = 1'b0;
+    early_ready = 0;
+    fork
+      begin
+        apb_write(ADDR_LIMITS, registers.limits_word(32, 32, 17, 32));
+        write_done = 1'b1;
+      end
+      begin
+        for (int n = 0; n < 40; n++) begin
+          @(posedge pclk);
+          if (apb_psel && apb_penable && apb_pready) begin
+            early_ready++;
+          end
+        end
+        if (write_done || early_ready > 0) begin
+          report_failure($sformatf("LIMITS write after read-only writes completed with clk stopped and a load pending (pready high in %0d cycles)", early_ready));
+        end
+        clk_hold = 1'b0;
+        for (int i = 0; i < 400; i++) begin
+          @(negedge clk);
+          if (seen.size() == 0 || seen[$] != int'(tile_inject_limit[5:0])) begin
+            seen.push_back(int'(tile_inject_limit[5:0]));
+          end
+        end
+      end
+    join
+    if (seen.size() < 2 || seen[$ - 1] != 21 || seen[$] != 17) begin
+      report_failure($sformatf("loads after read-only writes with a load pending: stop 0 saw inject limits %p, expected 21 and then 17", seen));
+    end
+    wait_inject_limit(17, "loads after read-only writes with a load pending");
+    expect_rw_registers("after read-only writes with a load pending");
+  endtask
+
   // A snapshot holds its values while the counters move on, after requests of either toggle phase
   task automatic snapshot_held();
     logic [31:0] injected[STOPS];
@@ -2004,6 +2072,7 @@ module ring_row_tb;
   task automatic snapshot_with_clk_stopped();
     logic [31:0] data;
     logic [31:0] counts[STOPS];
+    logic [31:0] ejected[STOPS];
     bit read_done;
     int stopped_pclk_cycles;
     int early_ready;
@@ -2015,6 +2084,7 @@ module ring_row_tb;
     drain("traffic before the snapshot with clk stopped");
     for (int i = 0; i < STOPS; i++) begin
       counts[i] = source[i].flits_sent;
+      ejected[i] = sink[i].received;
     end
 
     @(negedge clk);
@@ -2024,6 +2094,12 @@ module ring_row_tb;
     apb_expect(ADDR_COUNT_CTRL, 32'h1, "COUNT_CTRL with a snapshot pending and clk stopped");
     apb_expect(ADDR_COUNT_CTRL, 32'h1, "COUNT_CTRL read again with clk stopped");
 
+    // Read-only writes neither wait for the snapshot nor disturb it
+    read_only_write(ADDR_INJECT_COUNT + 12'(8 * 6), 32'hffff_ffff, "INJECT_COUNT_6 with a snapshot pending");
+    read_only_write(ADDR_EJECT_COUNT + 12'(8 * 6), 32'h0000_0001, "EJECT_COUNT_6 with a snapshot pending");
+    read_only_write(ADDR_STATUS, 32'hffff_ffff, "STATUS with a snapshot pending");
+    apb_expect(ADDR_COUNT_CTRL, 32'h1, "COUNT_CTRL after read-only writes with a snapshot pending");
+
     read_done = 1'b0;
     early_ready = 0;
     stopped_pclk_cycles = 40;
@@ -2050,6 +2126,7 @@ module ring_row_tb;
     end
     for (int i = 0; i < STOPS; i++) begin
       apb_expect(ADDR_INJECT_COUNT + 12'(8 * i), counts[i], $sformatf("INJECT_COUNT_%0d after the snapshot with clk stopped", i));
+      apb_expect(ADDR_EJECT_COUNT + 12'(8 * i), ejected[i], $sformatf("EJECT_COUNT_%0d after the snapshot with clk stopped", i));
     end
     apb_expect(ADDR_COUNT_CTRL, 32'h0, "COUNT_CTRL after the snapshot with clk stopped");
   endtask
