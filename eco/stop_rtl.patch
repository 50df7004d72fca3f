diff -ruN a/rtl/rdr_regs.sv b/rtl/rdr_regs.sv
--- a/rtl/rdr_regs.sv
+++ b/rtl/rdr_regs.sv
@@ -161,7 +161,6 @@
   // register file
   always_ff @(posedge clk) begin
     if (rst) begin
-      hold <= 1'b0;
       zstep_d <= 32'h0080_0000;
       zstep_r <= 32'h0100_0000;
       shift_c <= 5'd20;
@@ -172,7 +171,6 @@
       cfar_scale <= 16'h0400;
     end else if (perform && op_write) begin
       case (field)
-        F_CTRL: hold <= op_wdata[0];
         F_ZSTEP_D: zstep_d <= op_wdata;
         F_ZSTEP_R: zstep_r <= op_wdata;
         F_SHIFT: begin
@@ -211,6 +209,35 @@
     end
   end
 
+  // stop on saturation
+  // the stop takes the SAT_STOP value being written. Taken from the register
+  // it would act a cycle late, when HOLD already reads 0 and a waiting
+  // detection can start.
+  logic ctrl_write;
+  logic stop_next;
+  logic sat_stop;
+
+  assign ctrl_write = perform && op_write && field == F_CTRL;
+  assign stop_next = ctrl_write ? op_wdata[1] : sat_stop;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_stop <= 1'b0;
+    end else begin
+      sat_stop <= stop_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold <= 1'b0;
+    end else if (stop_next && sat != 3'd0) begin
+      hold <= 1'b1;
+    end else if (ctrl_write) begin
+      hold <= op_wdata[0];
+    end
+  end
+
   // status and counters
   logic        det_done_q;
   logic        sent_q;
@@ -243,8 +270,8 @@
   // read data, held by the crossing from the cycle after perform
   always_comb begin
     case (field)
-      F_CTRL: acc_rdata = {31'd0, hold};
-      F_STATUS: acc_rdata = {23'd0, status};
+      F_CTRL: acc_rdata = {30'd0, sat_stop, hold};
+      F_STATUS: acc_rdata = {22'd0, sat != 3'd0, status};
       F_COUNT: acc_rdata = {sent_count, det_count};
       F_ZSTEP_D: acc_rdata = zstep_d;
       F_ZSTEP_R: acc_rdata = zstep_r;
