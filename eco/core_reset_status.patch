--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -57,11 +57,22 @@
   // PCLK DOMAIN
   // ===========================================================================
 
-  // The pclk side of both handshakes also clears on the core reset, which
-  // cancels a pending commit and blanks the status snapshot.
-  logic link_rst_n;
+  // The core reset reaches this domain asserted at once, so it is taken
+  // through a synchronizer on pclk. While its output is low, the pclk side of
+  // both handshakes clears on the clock edge, which cancels a pending commit
+  // and blanks the status snapshot, and COMMIT writes are refused. No
+  // register of this domain is then cleared at once by the core reset, and
+  // the read data loads only from registers of its own reset. The
+  // synchronizer's clear is held inactive, so that presetn alone leaves its
+  // two flip-flops as they are.
+  logic core_run_q;
 
-  assign link_rst_n = rst_apb_n & core_rst_apb_n;
+  sync_bit u_core_run_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (core_rst_apb_n),
+    .q     (core_run_q)
+  );
 
   logic        pready_q;
   logic        pslverr_q;
@@ -125,7 +136,7 @@
         read_value[0] = ctrl_enable_q;
       end
       ADDR_COMMIT: begin
-        writable = 1'b1;
+        writable = core_run_q;
         read_value[0] = commit_pending;
       end
       ADDR_PIC_SIZE: begin
@@ -219,10 +230,12 @@
   logic commit_fire;
 
   assign commit_pending = commit_request_q | commit_ack_apb;
-  assign commit_fire = write_fire & (word_address == ADDR_COMMIT) & pwdata[0] & ~commit_pending;
+  assign commit_fire = write_fire & (word_address == ADDR_COMMIT) & pwdata[0] & ~commit_pending & core_run_q;
 
-  always_ff @(posedge pclk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
+  always_ff @(posedge pclk or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      commit_request_q <= 1'b0;
+    end else if (!core_run_q) begin
       commit_request_q <= 1'b0;
     end else if (commit_fire) begin
       commit_request_q <= 1'b1;
@@ -245,8 +258,11 @@
   // Status snapshot capture
   assign status_capture = status_toggle_apb ^ status_ack_q;
 
-  always_ff @(posedge pclk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
+  always_ff @(posedge pclk or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      status_ack_q <= 1'b0;
+      snapshot_q <= '0;
+    end else if (!core_run_q) begin
       status_ack_q <= 1'b0;
       snapshot_q <= '0;
     end else if (status_capture) begin
@@ -356,14 +372,14 @@
 
   sync_bit u_commit_ack_sync (
     .clk   (pclk),
-    .rst_n (link_rst_n),
+    .rst_n (rst_apb_n),
     .d     (commit_ack_q),
     .q     (commit_ack_apb)
   );
 
   sync_bit u_status_toggle_sync (
     .clk   (pclk),
-    .rst_n (link_rst_n),
+    .rst_n (rst_apb_n),
     .d     (status_toggle_q),
     .q     (status_toggle_apb)
   );
--- a/rtl/kosciuszko.sv
+++ b/rtl/kosciuszko.sv
@@ -67,10 +67,12 @@
     .rst_n     (rst_apb_n)
   );
 
+  // Its output is data for two flip-flops of the register side, not a reset,
+  // so scan does not bypass it.
   reset_sync u_rst_core_apb (
     .clk       (pclk),
     .arst_n    (rst_n),
-    .test_mode (test_mode),
+    .test_mode (1'b0),
     .rst_n     (core_rst_apb_n)
   );
 
@@ -102,6 +104,8 @@
   logic        err_last;
   logic [4:0]  ctu_column;
   logic [4:0]  ctu_row;
+  logic [4:0]  status_column;
+  logic [4:0]  status_row;
   logic        ctu_last;
   logic        ctu_start;
   logic [20:0] crossing_flags;
@@ -298,8 +302,8 @@
     .status_idle    (status_idle),
     .err_depth      (err_depth),
     .err_last       (err_last),
-    .ctu_column     (ctu_column),
-    .ctu_row        (ctu_row)
+    .ctu_column     (status_column),
+    .ctu_row        (status_row)
   );
 
   qt_walk u_walk (
@@ -316,6 +320,8 @@
     .err_last            (err_last),
     .ctu_column          (ctu_column),
     .ctu_row             (ctu_row),
+    .status_column       (status_column),
+    .status_row          (status_row),
     .ctu_last            (ctu_last),
     .ctu_start           (ctu_start),
     .crossing_flags      (crossing_flags),
--- a/rtl/qt_walk.sv
+++ b/rtl/qt_walk.sv
@@ -15,6 +15,8 @@
   output logic        err_last,
   output logic [4:0]  ctu_column,
   output logic [4:0]  ctu_row,
+  output logic [4:0]  status_column,     // the next CTU's position for STATUS
+  output logic [4:0]  status_row,
   output logic        ctu_last,
   output logic        ctu_start,
   output logic [20:0] crossing_flags,
@@ -133,7 +135,7 @@
       idle_q <= 1'b0;
     end else begin
       running_q <= enable;
-      idle_q <= boundary && !enable && !dec_held;
+      idle_q <= !in_ctu_q && !enable && !dec_held;
     end
   end
 
@@ -141,6 +143,12 @@
   assign status_idle = idle_q;
   assign ctu_column = column_q;
   assign ctu_row = row_q;
+
+  // In the cycle after a take the position is checked against the new size, and
+  // STATUS, which already shows the new set, shows the CTU (0, 0) that then
+  // replaces a position outside the new picture.
+  assign status_column = taking_q && outside_picture ? 5'd0 : column_q;
+  assign status_row = taking_q && outside_picture ? 5'd0 : row_q;
   assign ctu_last = column_q == last_column && row_q == last_row;
   assign ctu_start = start;
 
--- a/rtl_lc/kosciuszko.sv
+++ b/rtl_lc/kosciuszko.sv
@@ -67,10 +67,12 @@
     .rst_n     (rst_apb_n)
   );
 
+  // Its output is data for two flip-flops of the register side, not a reset,
+  // so scan does not bypass it.
   reset_sync u_rst_core_apb (
     .clk       (pclk),
     .arst_n    (rst_n),
-    .test_mode (test_mode),
+    .test_mode (1'b0),
     .rst_n     (core_rst_apb_n)
   );
 
@@ -102,6 +104,8 @@
   logic        err_last;
   logic [4:0]  ctu_column;
   logic [4:0]  ctu_row;
+  logic [4:0]  status_column;
+  logic [4:0]  status_row;
   logic        ctu_last;
   logic        ctu_start;
   logic [20:0] crossing_flags;
@@ -303,8 +307,8 @@
     .status_idle    (status_idle),
     .err_depth      (err_depth),
     .err_last       (err_last),
-    .ctu_column     (ctu_column),
-    .ctu_row        (ctu_row)
+    .ctu_column     (status_column),
+    .ctu_row        (status_row)
   );
 
   qt_walk u_walk (
@@ -321,6 +325,8 @@
     .err_last            (err_last),
     .ctu_column          (ctu_column),
     .ctu_row             (ctu_row),
+    .status_column       (status_column),
+    .status_row          (status_row),
     .ctu_last            (ctu_last),
     .ctu_start           (ctu_start),
     .crossing_flags      (crossing_flags),
--- a/rtl_lc/qt_walk.sv
+++ b/rtl_lc/qt_walk.sv
@@ -15,6 +15,8 @@
   output logic        err_last,
   output logic [4:0]  ctu_column,
   output logic [4:0]  ctu_row,
+  output logic [4:0]  status_column,     // the next CTU's position for STATUS
+  output logic [4:0]  status_row,
   output logic        ctu_last,
   output logic        ctu_start,
   output logic [20:0] crossing_flags,
@@ -133,7 +135,7 @@
       idle_q <= 1'b0;
     end else begin
       running_q <= enable;
-      idle_q <= boundary && !enable && !dec_held;
+      idle_q <= !in_ctu_q && !enable && !dec_held;
     end
   end
 
@@ -141,6 +143,12 @@
   assign status_idle = idle_q;
   assign ctu_column = column_q;
   assign ctu_row = row_q;
+
+  // In the cycle after a take the position is checked against the new size, and
+  // STATUS, which already shows the new set, shows the CTU (0, 0) that then
+  // replaces a position outside the new picture.
+  assign status_column = taking_q && outside_picture ? 5'd0 : column_q;
+  assign status_row = taking_q && outside_picture ? 5'd0 : row_q;
   assign ctu_last = column_q == last_column && row_q == last_row;
   assign ctu_start = start;
 
