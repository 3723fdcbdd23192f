diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 437dd81..429eb55 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -27,7 +27,9 @@ module reg_file (
   input  logic [8:0]  bist_fail_flags,
   input  logic        evt_bist_done,
   input  logic        evt_restart,
-  input  logic        evt_lock
+  input  logic        evt_lock,
+  input  logic        evt_overflow,
+  input  logic        evt_marker
 );
 
   localparam logic [6:0] ADDR_ID = 7'h00;
@@ -43,6 +45,7 @@ module reg_file (
   localparam logic [6:0] ADDR_BIST_INVERT = 7'h0A;
   localparam logic [6:0] ADDR_IRQ_STATUS = 7'h0B;
   localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h0C;
+  localparam logic [6:0] ADDR_RESTARTS = 7'h0D;
 
   localparam logic [12:0] STEP_MIN = 13'd615;
   localparam logic [12:0] STEP_MAX = 13'd4096;
@@ -63,6 +66,9 @@ module reg_file (
   logic        step_change;
   logic        host_enable;
   logic        host_clk;
+  logic [7:0]  restarts_overflow;
+  logic [7:0]  restarts_marker;
+  logic        restarts_clear;
 
   // request toggles from the spi domain
   sync_bit #(.RESET_VALUE(1'b0)) u_wr_sync (
@@ -170,6 +176,30 @@ module reg_file (
     end
   end
 
+  // restarts by cause: each field counts the restarts taken with its cause and
+  // stops at 255. A write to RESTARTS clears both fields; a restart taken in
+  // the cycle of that write counts after the clear, so no restart is lost.
+  // Only rst_n resets them.
+  assign restarts_clear = write_strobe && wr_addr == ADDR_RESTARTS;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restarts_overflow <= 8'd0;
+      restarts_marker <= 8'd0;
+    end else begin
+      if (restarts_clear) begin
+        restarts_overflow <= {7'd0, evt_overflow};
+      end else if (evt_overflow && restarts_overflow != 8'hFF) begin
+        restarts_overflow <= restarts_overflow + 8'd1;
+      end
+      if (restarts_clear) begin
+        restarts_marker <= {7'd0, evt_marker};
+      end else if (evt_marker && restarts_marker != 8'hFF) begin
+        restarts_marker <= restarts_marker + 8'd1;
+      end
+    end
+  end
+
   // read holding register
   always_comb begin
     case (rd_addr)
@@ -185,6 +215,7 @@ module reg_file (
       ADDR_BIST_INVERT: read_value = {7'd0, bist_invert};
       ADDR_IRQ_STATUS: read_value = {13'd0, irq_status};
       ADDR_IRQ_ENABLE: read_value = {13'd0, irq_enable};
+      ADDR_RESTARTS: read_value = {restarts_marker, restarts_overflow};
       default: read_value = 16'd0;
     endcase
   end
diff --git a/rtl/tdi_core.sv b/rtl/tdi_core.sv
index 07913b9..f78fdab 100644
--- a/rtl/tdi_core.sv
+++ b/rtl/tdi_core.sv
@@ -71,6 +71,8 @@ module tdi_core #(
   logic        st_bist_busy;
   logic        evt_bist_done;
   logic        evt_restart;
+  logic        evt_overflow;
+  logic        evt_marker;
 
   // input
   logic [19:0] cap_data;
@@ -201,12 +203,19 @@ module tdi_core #(
     .bist_fail_flags (bist_fail_flags),
     .evt_bist_done   (evt_bist_done),
     .evt_restart     (evt_restart),
-    .evt_lock        (evt_lock)
+    .evt_lock        (evt_lock),
+    .evt_overflow    (evt_overflow),
+    .evt_marker      (evt_marker)
   );
 
   // overflow and misplaced markers restart the core
   assign restart_req = marker_error || fifo_overflow;
 
+  // the causes of a restart that the sequencer takes: it takes one only while
+  // the port is open, in the cycle that evt_restart is registered from
+  assign evt_overflow = st_open && fifo_overflow;
+  assign evt_marker = st_open && marker_error;
+
   mbist_ctrl u_mbist (
     .clk              (core_clk),
     .rst_n            (core_rst_n),
