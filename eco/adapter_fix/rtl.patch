--- a/rtl/adapter.sv
+++ b/rtl/adapter.sv
@@ -27,6 +27,7 @@
   input  logic [47:0] x_q,
   input  logic        x_valid,
   input  logic        x_block_start,
+  input  logic        x_bypass,
   input  logic        underrun_set,
   input  logic [7:0]  tx_latency,
   input  logic        tx_latency_set
@@ -196,6 +197,7 @@
     .align_min      (align_min),
     .x_valid        (x_valid),
     .x_block_start  (x_block_start),
+    .x_bypass       (x_bypass),
     .crossing_stop  (core_stop),
     .crossing_clear (core_clear),
     .done_sync      (done_sync),
@@ -263,7 +265,7 @@
     .obs_i          (obs_i),
     .obs_q          (obs_q),
     .obs_valid      (obs_valid),
-    .done_toggle    (done_toggle),
+    .done_sent      (done_toggle),
     .done_error     (done_error),
     .write_enable   (obs_write),
     .write_address  (obs_write_address),
--- a/rtl/adapter_control.sv
+++ b/rtl/adapter_control.sv
@@ -7,6 +7,7 @@
   input  logic [7:0]  align_min,
   input  logic        x_valid,
   input  logic        x_block_start,
+  input  logic        x_bypass,
   input  logic        crossing_stop,
   input  logic        crossing_clear,
   input  logic        done_sync,
@@ -53,7 +54,9 @@
   logic        waiting;
 
   assign busy = (state != IDLE);
-  assign begin_capture = (state == ARM) && x_block_start && x_valid && !abort && !crossing_stop;
+  // BYPASS is sampled at frame starts, so a START just after it is cleared can meet a frame still sent in bypass.
+  // Arming skips the block starts of such a frame.
+  assign begin_capture = (state == ARM) && x_block_start && x_valid && !x_bypass && !abort && !crossing_stop;
   assign done_edge = (done_sync != done_seen) && !crossing_stop;
   assign outstanding = (trigger_toggle != done_seen);
   assign waiting = (state == ARM) || (state == OBSERVE);
--- a/rtl/holtite_dpd.sv
+++ b/rtl/holtite_dpd.sv
@@ -171,6 +171,7 @@
   logic [47:0] x_q;
   logic        x_valid;
   logic        x_block_start;
+  logic        x_bypass;
   logic        underrun_set;
   logic [7:0]  tx_latency;
   logic        tx_latency_set;
@@ -198,6 +199,7 @@
     .x_q            (x_q),
     .x_valid        (x_valid),
     .x_block_start  (x_block_start),
+    .x_bypass       (x_bypass),
     .underrun_set   (underrun_set),
     .tx_latency     (tx_latency),
     .tx_latency_set (tx_latency_set),
@@ -235,6 +237,7 @@
     .x_q            (x_q),
     .x_valid        (x_valid),
     .x_block_start  (x_block_start),
+    .x_bypass       (x_bypass),
     .underrun_set   (underrun_set),
     .tx_latency     (tx_latency),
     .tx_latency_set (tx_latency_set)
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
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -87,6 +87,7 @@
   logic        hit_obs;
   logic        master_owned;
   logic        capture_owned;
+  logic        obs_owned;
   logic        refused;
   logic        refused_held;
   logic        write_now;
@@ -131,7 +132,9 @@
   assign hit_obs = (request_address[11:8] == 4'h4);
   assign master_owned = run_busy || copy_pending;
   assign capture_owned = run_busy;
-  assign refused = ((hit_master_0 || hit_master_1) && master_owned) || ((hit_capture_a || hit_capture_b || hit_obs) && capture_owned);
+  // after a timeout or abort the obs side may still write its macro until the done toggle returns
+  assign obs_owned = run_busy || outstanding;
+  assign refused = ((hit_master_0 || hit_master_1) && master_owned) || ((hit_capture_a || hit_capture_b) && capture_owned) || (hit_obs && obs_owned);
   assign write_now = request && request_we;
 
   always_ff @(posedge clk) begin
--- a/rtl/tx_path.sv
+++ b/rtl/tx_path.sv
@@ -27,6 +27,7 @@
   output logic [47:0] x_q,
   output logic        x_valid,
   output logic        x_block_start,
+  output logic        x_bypass,
 
   output logic        underrun_set,
   output logic [7:0]  tx_latency,
@@ -49,7 +50,6 @@
   logic              x_first;
   logic [47:0]       x_absolute_i;
   logic [47:0]       x_absolute_q;
-  logic              x_bypass;
   // lanes 1 to 3 carry the same flags as lane 0, so only lane 0's are used
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0]        lane_valid;
