diff -ruN a/rtl/adapter.sv b/rtl/adapter.sv
--- a/rtl/adapter.sv
+++ b/rtl/adapter.sv
@@ -16,6 +16,7 @@
   output logic [1:0]  cfg_mod,
   output logic        cfg_pilots,
   output logic        cfg_bypass,
+  output logic        dac_format,
   output logic        copy_pending,
   input  logic        copy_go,
   output logic        lut_we,
@@ -148,6 +149,7 @@
     .cfg_mod           (cfg_mod),
     .cfg_pilots        (cfg_pilots),
     .cfg_bypass        (cfg_bypass),
+    .dac_format        (dac_format),
     .obs_delay         (obs_delay),
     .norm_i            (norm_i),
     .norm_q            (norm_q),
diff -ruN a/rtl/dpd_lane.sv b/rtl/dpd_lane.sv
--- a/rtl/dpd_lane.sv
+++ b/rtl/dpd_lane.sv
@@ -21,6 +21,7 @@
   input  logic [5:0]         lut_addr,
   input  logic [27:0]        lut_g0,
   input  logic [27:0]        lut_g1,
+  input  logic               dac_format,
 
   output logic [9:0]         dac_i,
   output logic [9:0]         dac_q,
@@ -33,6 +34,7 @@
 
   logic               gated_clk;
   logic               copy_clk;
+  logic               format_pending;
   logic [11:5]        valid;
   logic [11:5]        first;
   logic [6:5]         bypass;
@@ -77,9 +79,13 @@
   logic [13:0]        total_10 [2];
   logic [9:0]         saturated_11 [2];
 
+  // Between frames the gate also opens while the bus differs from DAC_FORMAT, so that a new format reaches the
+  // bus without waiting for the next frame.
+  assign format_pending = dac_i[9] != dac_format;
+
   hd_icg clock_gate (
     .clk     (clk),
-    .enable  (rst || x_valid || valid != '0 || dac_valid || copy_write),
+    .enable  (rst || x_valid || valid != '0 || dac_valid || copy_write || format_pending),
     .test_en (test_en),
     .gclk    (gated_clk)
   );
@@ -291,14 +297,14 @@
     end
   end
 
-  // stage 12, DAC registers, zero between frames
+  // stage 12, DAC registers, zero between frames; offset binary inverts bit 9
   always_ff @(posedge gated_clk) begin
     if (rst || !valid[11]) begin
-      dac_i <= 10'd0;
-      dac_q <= 10'd0;
+      dac_i <= {dac_format, 9'd0};
+      dac_q <= {dac_format, 9'd0};
     end else begin
-      dac_i <= saturated_11[0];
-      dac_q <= saturated_11[1];
+      dac_i <= {saturated_11[0][9] ^ dac_format, saturated_11[0][8:0]};
+      dac_q <= {saturated_11[1][9] ^ dac_format, saturated_11[1][8:0]};
     end
   end
 
diff -ruN a/rtl/holtite_dpd.sv b/rtl/holtite_dpd.sv
--- a/rtl/holtite_dpd.sv
+++ b/rtl/holtite_dpd.sv
@@ -160,6 +160,7 @@
   logic [1:0]  cfg_mod;
   logic        cfg_pilots;
   logic        cfg_bypass;
+  logic        dac_format;
   logic        copy_pending;
   logic        copy_go;
   logic        lut_we;
@@ -186,6 +187,7 @@
     .cfg_mod        (cfg_mod),
     .cfg_pilots     (cfg_pilots),
     .cfg_bypass     (cfg_bypass),
+    .dac_format     (dac_format),
     .copy_pending   (copy_pending),
     .copy_go        (copy_go),
     .lut_we         (lut_we),
@@ -222,6 +224,7 @@
     .cfg_mod        (cfg_mod),
     .cfg_pilots     (cfg_pilots),
     .cfg_bypass     (cfg_bypass),
+    .dac_format     (dac_format),
     .copy_pending   (copy_pending),
     .copy_go        (copy_go),
     .lut_we         (lut_we),
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -10,6 +10,7 @@
   output logic [1:0]  cfg_mod,
   output logic        cfg_pilots,
   output logic        cfg_bypass,
+  output logic        dac_format,
   output logic [9:0]  obs_delay,
   output logic [15:0] norm_i,
   output logic [15:0] norm_q,
@@ -64,7 +65,7 @@
   logic [31:0] request_data;
   logic [2:1]  stage;
 
-  logic [4:0]  control;
+  logic [5:0]  control;
   logic [31:0] norm;
   logic [4:0]  shift;
   logic [7:0]  minimum;
@@ -170,7 +171,7 @@
   // control registers
   always_ff @(posedge clk) begin
     if (rst) begin
-      control <= 5'b00001;
+      control <= 6'b000001;
       obs_delay <= '0;
       norm <= 32'h00001000;
       shift <= 5'd12;
@@ -178,7 +179,7 @@
     end else if (write_now) begin
       case (request_address)
         ADDRESS_CTRL: begin
-          control[4:1] <= request_data[4:1];
+          control[5:1] <= request_data[5:1];
           if (!run_busy) begin
             control[0] <= request_data[0];
           end
@@ -198,6 +199,7 @@
   assign cfg_mod = control[2:1];
   assign cfg_pilots = control[3];
   assign auto_copy = control[4];
+  assign dac_format = control[5];
   assign norm_i = norm[15:0];
   assign norm_q = norm[31:16];
   assign step_shift = shift;
@@ -296,7 +298,7 @@
     end else begin
       case (request_address)
         ADDRESS_ID: read_value = IDENTIFIER;
-        ADDRESS_CTRL: read_value = {27'd0, control};
+        ADDRESS_CTRL: read_value = {26'd0, control};
         ADDRESS_STATUS: read_value = status;
         ADDRESS_OBS_DELAY: read_value = {22'd0, obs_delay};
         ADDRESS_NORM: read_value = norm;
diff -ruN a/rtl/tx_path.sv b/rtl/tx_path.sv
--- a/rtl/tx_path.sv
+++ b/rtl/tx_path.sv
@@ -14,6 +14,7 @@
   input  logic [1:0]  cfg_mod,
   input  logic        cfg_pilots,
   input  logic        cfg_bypass,
+  input  logic        dac_format,
 
   input  logic        copy_pending,
   output logic        copy_go,
@@ -135,6 +136,7 @@
       .lut_addr            (lut_addr),
       .lut_g0              (lut_g0),
       .lut_g1              (lut_g1),
+      .dac_format          (dac_format),
       .dac_i               (dac_i[10*lane +: 10]),
       .dac_q               (dac_q[10*lane +: 10]),
       .dac_valid           (lane_valid[lane]),
