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
 
