--- a/rtl/adapter.sv
+++ b/rtl/adapter.sv
@@ -263,7 +263,7 @@
     .obs_i          (obs_i),
     .obs_q          (obs_q),
     .obs_valid      (obs_valid),
-    .done_toggle    (done_toggle),
+    .done_sent      (done_toggle),
     .done_error     (done_error),
     .write_enable   (obs_write),
     .write_address  (obs_write_address),
--- a/rtl/lms_update.sv
+++ b/rtl/lms_update.sv
@@ -392,7 +392,11 @@
   endfunction
 
   logic [4:0]               step;
+  logic [4:0]               step_6;
+  logic [4:0]               step_7;
   logic [4:0]               step_copy;
+  logic [26:13]             mask_6;
+  logic [26:13]             mask_7;
   logic [26:13]             overflow_mask;
   logic [PRODUCT_WIDTH-1:0] rounding;
   logic [PRODUCT_WIDTH-1:0] constants [0:3];
@@ -412,18 +416,23 @@
     last_negative[3] = {~digits_now[1][19], digits_now[0][19]};
   end
 
-  // STEP is copied every cycle like NORM, and a product overflows 14 bits after the shift
-  // when any bit from 13 + step up differs from its sign
+  // STEP is read every cycle like NORM. The shift and its overflow mask are taken with the rounding and travel with
+  // the pair to the shift stage, so that a STEP write changes whole updates. A product overflows 14 bits after the
+  // shift when any bit from 13 + step up differs from its sign.
   always_ff @(posedge gated_clk) begin
     for (int part = 0; part < 4; part++) begin
       constants[part] <= term_offset() + rounding
                        + (PRODUCT_WIDTH'(last_negative[part][0]) << 9)
                        + (PRODUCT_WIDTH'(last_negative[part][1]) << 9);
     end
-    step_copy <= step;
+    step_6 <= step;
     for (int j = 13; j <= 26; j++) begin
-      overflow_mask[j] <= (5'(j - 13) >= step);
+      mask_6[j] <= (5'(j - 13) >= step);
     end
+    step_7 <= step_6;
+    mask_7 <= mask_6;
+    step_copy <= step_7;
+    overflow_mask <= mask_7;
   end
 
   // the imaginary parts subtract e_i x_q, so they take the x_q digits with the signs inverted
--- a/rtl/obs_capture.sv
+++ b/rtl/obs_capture.sv
@@ -9,7 +9,7 @@
   input  logic [31:0] obs_i,
   input  logic [31:0] obs_q,
   input  logic        obs_valid,
-  output logic        done_toggle,
+  output logic        done_sent,
   output logic        done_error,
   output logic        write_enable,
   output logic [6:0]  write_address,
@@ -26,6 +26,7 @@
   logic        trigger_sync;
   logic        trigger_seen;
   logic        trigger_edge;
+  logic        done_toggle;
   logic [9:0]  delay_count;
   logic [6:0]  word;
   logic        gated_clk;
@@ -96,6 +97,15 @@
     end
   end
 
+  // The toggle leaves at the edge that writes the last word, since obs_clk may stop after any edge.
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      done_sent <= 1'b0;
+    end else begin
+      done_sent <= done_toggle;
+    end
+  end
+
   // input and write registers
   hd_icg clock_gate (
     .clk     (clk),
