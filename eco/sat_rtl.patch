diff -ruN a/rtl/rdr.sv b/rtl/rdr.sv
--- a/rtl/rdr.sv
+++ b/rtl/rdr.sv
@@ -214,6 +214,7 @@
   logic        tgt_valid;
   logic [63:0] tgt_data;
   logic        tgt_ready;
+  logic [2:0]  sat_set;
 
   rdr_core #(
     .LANES(LANES)
@@ -256,7 +257,8 @@
     .tgt_valid(tgt_valid),
     .tgt_data(tgt_data),
     .tgt_ready(tgt_ready),
-    .scan_en(scan_en)
+    .scan_en(scan_en),
+    .sat_set(sat_set)
   );
 
   sram_256x64 u_res0 (
@@ -352,7 +354,8 @@
     .win_sel(win_sel),
     .win_idx(win_idx),
     .win_wdata(win_wdata),
-    .win_rdata(win_rdata)
+    .win_rdata(win_rdata),
+    .sat_set(sat_set)
   );
 
   // fronthaul pass-through
diff -ruN a/rtl/rdr_clean.sv b/rtl/rdr_clean.sv
--- a/rtl/rdr_clean.sv
+++ b/rtl/rdr_clean.sv
@@ -34,7 +34,10 @@
   output logic [2:0]  rec_idx,
   output logic [3:0]  rec_m,
   output logic [3:0]  rec_k,
-  output logic [36:0] rec_pw
+  output logic [36:0] rec_pw,
+  output logic        sat_coef,
+  output logic        sat_win,
+  output logic        sat_cell
 );
 
   typedef enum logic [1:0] {
@@ -167,6 +170,12 @@
     return {rounded[25], {23{~rounded[25]}}};
   endfunction
 
+  function automatic logic clips24(input logic signed [40:0] value);
+    logic signed [25:0] rounded;
+    rounded = value[40:15] + {25'd0, value[14] & (|value[13:0] | value[15])};
+    return !(rounded[25:23] == 3'b000 || rounded[25:23] == 3'b111);
+  endfunction
+
   // peak capture
   logic [55:0] max_key;
   logic [23:0] max_i;
@@ -361,6 +370,23 @@
     end
   end
 
+  // saturation flags
+  // the datapath runs on after the loop stops, on a clock without reset, so
+  // each flag is taken only where the loop forms the value: the coefficient
+  // at the decision of an iteration that subtracts, in closed form, the
+  // window term and the new cell by the reset pipeline flags
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_coef <= 1'b0;
+      sat_win  <= 1'b0;
+      sat_cell <= 1'b0;
+    end else begin
+      sat_coef <= state == DECIDE && !stop && gain == 16'h8000 && (peak_i == 24'h800000 || peak_q == 24'h800000);
+      sat_win  <= cell_pipe[0] && wr == 16'sh8000 && wd == 16'sh8000;
+      sat_cell <= cell_pipe[6] && (clips24(diff_i) || clips24(diff_q));
+    end
+  end
+
   assign res_ce[0] = (issue & ~src_bank) | (write_valid & src_bank);
   assign res_ce[1] = (issue & src_bank) | (write_valid & ~src_bank);
   assign res_we[0] = write_valid & src_bank;
diff -ruN a/rtl/rdr_core.sv b/rtl/rdr_core.sv
--- a/rtl/rdr_core.sv
+++ b/rtl/rdr_core.sv
@@ -42,7 +42,8 @@
   output logic        tgt_valid,
   output logic [63:0] tgt_data,
   input  logic        tgt_ready,
-  input  logic        scan_en
+  input  logic        scan_en,
+  output logic [2:0]  sat_set
 );
 
   localparam logic [1:0] OWNER_ZOOM = 2'd0;
@@ -115,6 +116,9 @@
   logic [23:0] map_i;
   logic [23:0] map_q;
 
+  logic        sat_chirp;
+  logic        sat_range;
+
   rdr_zoom #(
     .LANES (LANES)
   ) u_zoom (
@@ -147,7 +151,9 @@
     .map_valid    (map_valid),
     .map_addr     (map_addr),
     .map_i        (map_i),
-    .map_q        (map_q)
+    .map_q        (map_q),
+    .sat_chirp    (sat_chirp),
+    .sat_range    (sat_range)
   );
 
   // CLEAN engine
@@ -171,6 +177,10 @@
   logic [3:0]  rec_k;
   logic [36:0] rec_pw;
 
+  logic        sat_coef;
+  logic        sat_win;
+  logic        sat_cell;
+
   rdr_clean u_clean (
     .clk         (clk),
     .rst         (rst),
@@ -207,9 +217,14 @@
     .rec_idx     (rec_idx),
     .rec_m       (rec_m),
     .rec_k       (rec_k),
-    .rec_pw      (rec_pw)
+    .rec_pw      (rec_pw),
+    .sat_coef    (sat_coef),
+    .sat_win     (sat_win),
+    .sat_cell    (sat_cell)
   );
 
+  assign sat_set = {sat_coef | sat_win | sat_cell, sat_range, sat_chirp};
+
   // CFAR confirm
   logic [1:0]  cfar_ce;
   logic [7:0]  cfar_addr;
diff -ruN a/rtl/rdr_regs.sv b/rtl/rdr_regs.sv
--- a/rtl/rdr_regs.sv
+++ b/rtl/rdr_regs.sv
@@ -26,7 +26,8 @@
   output logic        win_sel,
   output logic [4:0]  win_idx,
   output logic [15:0] win_wdata,
-  input  logic [15:0] win_rdata
+  input  logic [15:0] win_rdata,
+  input  logic [2:0]  sat_set
 );
 
   typedef enum logic [3:0] {
@@ -41,7 +42,8 @@
     F_FLOOR,
     F_ITER,
     F_CFAR_SCALE,
-    F_WIN
+    F_WIN,
+    F_SAT
   } field_t;
 
   logic [8:0]  status;
@@ -76,6 +78,7 @@
       12'h000: addr_field = F_CTRL;
       12'h001: addr_field = F_STATUS;
       12'h002: addr_field = F_COUNT;
+      12'h003: addr_field = F_SAT;
       12'h010: addr_field = F_ZSTEP_D;
       12'h011: addr_field = F_ZSTEP_R;
       12'h012: addr_field = F_SHIFT;
@@ -87,7 +90,8 @@
     endcase
   end
 
-  assign held_write = op_write && addr_field > F_COUNT;
+  // SAT is cleared at once, so that a clear never waits for a detection
+  assign held_write = op_write && addr_field > F_COUNT && addr_field != F_SAT;
 
   always_ff @(posedge clk) begin
     if (busy && !decoded) begin
@@ -192,6 +196,21 @@
     end
   end
 
+  // saturation status
+  // a saturation in the cycle of a clear wins, so none is lost
+  logic [2:0] sat;
+  logic [2:0] sat_clear;
+
+  assign sat_clear = (perform && op_write && field == F_SAT) ? op_wdata[2:0] : 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat <= 3'd0;
+    end else begin
+      sat <= (sat & ~sat_clear) | sat_set;
+    end
+  end
+
   // status and counters
   logic        det_done_q;
   logic        sent_q;
@@ -235,6 +254,7 @@
       F_ITER: acc_rdata = {28'd0, iter};
       F_CFAR_SCALE: acc_rdata = {16'd0, cfar_scale};
       F_WIN: acc_rdata = {16'd0, win_q};
+      F_SAT: acc_rdata = {29'd0, sat};
       default: acc_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/rdr_zoom.sv b/rtl/rdr_zoom.sv
--- a/rtl/rdr_zoom.sv
+++ b/rtl/rdr_zoom.sv
@@ -30,7 +30,9 @@
   output logic        map_valid,
   output logic [7:0]  map_addr,
   output logic [23:0] map_i,
-  output logic [23:0] map_q
+  output logic [23:0] map_q,
+  output logic        sat_chirp,
+  output logic        sat_range
 );
 
   localparam int GROUPS = (16 + LANES - 1) / LANES;
@@ -399,6 +401,22 @@
     end
   end
 
+  // saturation flags
+  // bins past 15 are rounded and then dropped, so they set no flag
+  logic rc_kept;
+
+  assign rc_kept = rc_valid & ~rc_bin[4];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_chirp <= 1'b0;
+      sat_range <= 1'b0;
+    end else begin
+      sat_chirp <= rc_kept & ~range_pass & ~(fits16_i & fits16_q);
+      sat_range <= rc_kept & range_pass & ~(fits24_i & fits24_q);
+    end
+  end
+
   logic [23:0] rd_i;
   logic [23:0] rd_q;
   logic [4:0]  rd_bin;
