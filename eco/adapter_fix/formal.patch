--- a/tests/formal/control_miter.sv
+++ b/tests/formal/control_miter.sv
@@ -7,6 +7,7 @@
   input logic [7:0] align_min,
   input logic       x_valid,
   input logic       x_block_start,
+  input logic       x_bypass,
   input logic       crossing_stop,
   input logic       crossing_clear,
   input logic       done_sync,
@@ -72,6 +73,7 @@
     .align_min      (align_min),
     .x_valid        (x_valid),
     .x_block_start  (x_block_start),
+    .x_bypass       (x_bypass),
     .crossing_stop  (crossing_stop),
     .crossing_clear (crossing_clear),
     .done_sync      (done_sync),
@@ -116,6 +118,7 @@
     .align_min      (align_min),
     .x_valid        (x_valid),
     .x_block_start  (x_block_start),
+    .x_bypass       (x_bypass),
     .crossing_stop  (crossing_stop),
     .crossing_clear (crossing_clear),
     .done_sync      (done_sync),
