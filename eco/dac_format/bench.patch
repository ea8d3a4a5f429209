--- a/tb/dac_monitor.sv
+++ b/tb/dac_monitor.sv
@@ -3,7 +3,9 @@
   input logic        enable,
   input logic [39:0] dac_i,
   input logic [39:0] dac_q,
-  input logic        dac_valid
+  input logic        dac_valid,
+  input logic        offset_binary,
+  input logic        format_changing
 );
 
   localparam int SAMPLES = 65536;
@@ -20,6 +22,10 @@
   longint last_activity = 0;
   int idle_errors = 0;
 
+  function automatic bit idle_bus(input bit mid_scale);
+    return {dac_q, dac_i} === {8{mid_scale, 9'd0}};
+  endfunction
+
   always @(posedge clk) begin
     cycle++;
     if (enable) begin
@@ -40,11 +46,13 @@
           in_run = 0;
         end
 
-        // between frames the bus must be zero
-        if (dac_i != '0 || dac_q != '0) begin
+        // between frames every sample is zero in two's complement and mid-scale in offset binary, and while
+        // the format is being written either is accepted
+        if (!(idle_bus(offset_binary) || (format_changing && idle_bus(!offset_binary)))) begin
           idle_errors++;
           if (idle_errors <= 5) begin
-            $display("[%0t] MISMATCH dac bus not zero while dac_valid is low: i %h q %h", $realtime, dac_i, dac_q);
+            $display("[%0t] MISMATCH dac bus not %s while dac_valid is low: i %h q %h", $realtime,
+                     offset_binary ? "mid-scale" : "zero", dac_i, dac_q);
           end
         end
       end
--- a/tb/holtite_dpd_tb.sv
+++ b/tb/holtite_dpd_tb.sv
@@ -75,6 +75,14 @@
   bit obs_running = 1'b1;
   bit bench_ready = 1'b0;
 
+  // CTRL.DAC_FORMAT as the bench last wrote it, which a core reset clears
+  bit dac_format = 1'b0;
+  bit format_changing = 1'b0;
+
+  always @(negedge core_rst_n) begin
+    dac_format = 1'b0;
+  end
+
   // ports
 
   logic [39:0] dac_i;
@@ -149,23 +157,27 @@
   );
 
   pa_model u_pa (
-    .core_clk  (core_clk),
-    .obs_clk   (obs_clk),
-    .dac_i     (dac_i),
-    .dac_q     (dac_q),
-    .obs_i     (obs_i),
-    .obs_q     (obs_q)
+    .core_clk      (core_clk),
+    .obs_clk       (obs_clk),
+    .dac_i         (dac_i),
+    .dac_q         (dac_q),
+    .offset_binary (dac_format),
+    .obs_i         (obs_i),
+    .obs_q         (obs_q)
   );
 
   dac_monitor u_dac (
-    .clk       (dac_agent_clk),
-    .enable    (bench_ready && core_rst_n),
-    .dac_i     (dac_i),
-    .dac_q     (dac_q),
-    .dac_valid (dac_valid)
+    .clk             (dac_agent_clk),
+    .enable          (bench_ready && core_rst_n),
+    .dac_i           (dac_i),
+    .dac_q           (dac_q),
+    .dac_valid       (dac_valid),
+    .offset_binary   (dac_format),
+    .format_changing (format_changing)
   );
 
   string test_name = "workload";
+  string cases_folder = "tests/cases/";
   int seed = 1;
   int unsigned random_state = 1;
   int errors = 0;
@@ -176,6 +188,7 @@
     void'($value$plusargs("period_ns=%f", core_period));
     core_reset_length = int'($ceil(CORE_RESET_NS / core_period));
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
     if (random_state == 0) begin
@@ -482,7 +495,7 @@
   endfunction
 
   function automatic logic [31:0] ctrl_value(input int mod, input bit pilots, input bit bypass, input bit auto_copy = 1'b0);
-    return {27'd0, auto_copy, pilots, 2'(mod), bypass};
+    return {26'd0, dac_format, auto_copy, pilots, 2'(mod), bypass};
   endfunction
 
   task automatic clear_sticky();
@@ -558,7 +571,7 @@
 
   task automatic load_case(input string name, input bit has_master, input bit has_adapt);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
     $readmemh({folder, "words.hex"}, words);
     $readmemh({folder, "frames.hex"}, frames);
     $readmemh({folder, "dac.hex"}, expected);
@@ -1203,6 +1216,246 @@
     check_master_table(reference, label);
   endtask
 
+  // DAC format
+
+  // Counted from the ports, E1 is the first core edge after the cfg edge that samples cfg_req high. The bus value
+  // after E1 to E5 is in the old format, from E7 on in the new one, and after E6 in either.
+  localparam int FORMAT_EDGES = 12;
+  localparam int FORMAT_OLD_LAST = 5;
+  localparam int FORMAT_NEW_FIRST = 7;
+
+  logic [79:0] format_bus [1:FORMAT_EDGES];
+  bit format_valid [1:FORMAT_EDGES];
+  int format_sample [1:FORMAT_EDGES];
+
+  function automatic logic [79:0] idle_value(input bit offset_binary);
+    return {8{offset_binary, 9'd0}};
+  endfunction
+
+  // all eight samples of a cycle must match one format, so a split cycle fails
+  function automatic bit format_allowed(input int edge_number, input logic [79:0] seen, input logic [79:0] old_value,
+                                        input logic [79:0] new_value);
+    if (edge_number <= FORMAT_OLD_LAST) begin
+      return seen === old_value;
+    end
+    if (edge_number >= FORMAT_NEW_FIRST) begin
+      return seen === new_value;
+    end
+    return seen === old_value || seen === new_value;
+  endfunction
+
+  // read-modify-write of CTRL, keeping the bus after each of E1 to E12
+  task automatic write_dac_format(input bit value);
+    logic [31:0] control;
+
+    read_register(CTRL, control);
+    if (control[5] !== dac_format) begin
+      fail($sformatf("CTRL %h before a DAC_FORMAT write, DAC_FORMAT %0d expected", control, dac_format));
+    end
+    control[5] = value;
+    format_changing = 1'b1;
+    fork
+      write_register(CTRL, control);
+      begin
+        @(posedge cfg_req);
+        @(posedge cfg_clk);
+        for (int k = 1; k <= FORMAT_EDGES; k++) begin
+          @(posedge core_clk);
+          @(negedge core_clk);
+          format_bus[k] = {dac_q, dac_i};
+          format_valid[k] = dac_valid;
+          format_sample[k] = u_dac.sample_count;
+        end
+      end
+    join
+    dac_format = value;
+    format_changing = 1'b0;
+    expect_register(CTRL, 32'hFFFFFFFF, control, "CTRL after a DAC_FORMAT write");
+  endtask
+
+  // With every lane's clock gate closed between frames, the new idle value is loaded by the format change alone.
+  task automatic check_idle_switch(input bit old_format, input string label);
+    int switched;
+
+    switched = 0;
+    for (int k = 1; k <= FORMAT_EDGES; k++) begin
+      if (format_valid[k] || !format_allowed(k, format_bus[k], idle_value(old_format), idle_value(!old_format))) begin
+        fail($sformatf("%s: after E%0d dac_valid %0d, bus i %h q %h, idle value of the %s format expected", label, k,
+                       format_valid[k], format_bus[k][39:0], format_bus[k][79:40],
+                       k < FORMAT_NEW_FIRST ? "old" : "new"));
+      end
+      if (switched == 0 && format_bus[k] === idle_value(!old_format)) begin
+        switched = k;
+      end
+    end
+    note($sformatf("%s: new format on the bus after E%0d", label, switched));
+  endtask
+
+  // the run of a frame during which DAC_FORMAT was written, against the model's vectors of the frame in each format
+  task automatic expect_switched_run(input int old_frame, input int new_frame, input string label);
+    int run;
+    int start;
+    int length;
+    int wrong;
+    int switched;
+
+    for (int k = 1; k <= FORMAT_EDGES; k++) begin
+      if (!format_valid[k]) begin
+        fail($sformatf("%s: dac_valid low after E%0d, so the write did not meet the frame", label, k));
+        break;
+      end
+      if (format_sample[k] != format_sample[1] + k - 1 ||
+          format_bus[k] !== u_dac.samples[format_sample[k] % u_dac.SAMPLES]) begin
+        fail($sformatf("%s: the bus after E%0d is not the monitor's sample %0d", label, k, format_sample[k]));
+      end
+    end
+    wait_runs(next_run + 1, 4000, label);
+    if (u_dac.runs <= next_run) begin
+      return;
+    end
+    run = next_run % u_dac.RUNS;
+    next_run++;
+    start = u_dac.run_start[run];
+    length = u_dac.run_length[run];
+    if (length != frame_length(old_frame)) begin
+      fail($sformatf("%s: dac_valid high for %0d cycles, expected %0d", label, length, frame_length(old_frame)));
+    end
+
+    wrong = 0;
+    switched = 0;
+    for (int n = 0; n < length && n < frame_length(old_frame); n++) begin
+      int edge_number;
+      logic [79:0] seen;
+      logic [79:0] old_value;
+      logic [79:0] new_value;
+      edge_number = start + n - format_sample[1] + 1;
+      seen = u_dac.samples[(start + n) % u_dac.SAMPLES];
+      old_value = expected[frame_first_line(old_frame) + n];
+      new_value = expected[frame_first_line(new_frame) + n];
+      if (!format_allowed(edge_number, seen, old_value, new_value)) begin
+        wrong++;
+        if (wrong <= 3) begin
+          fail($sformatf("%s: frame cycle %0d, after E%0d, dac i %h q %h, old format i %h q %h, new format i %h q %h",
+                         label, n, edge_number, seen[39:0], seen[79:40], old_value[39:0], old_value[79:40],
+                         new_value[39:0], new_value[79:40]));
+        end
+      end
+      if (switched == 0 && edge_number > 0 && seen === new_value) begin
+        switched = edge_number;
+      end
+    end
+    if (wrong > 3) begin
+      fail($sformatf("%s: %0d cycles of the frame differ in all", label, wrong));
+    end
+    note($sformatf("%s: new format on the bus after E%0d, frame cycle %0d", label, switched,
+                   format_sample[1] - start + switched - 1));
+  endtask
+
+  // a core reset shows the format's idle value after its first core edge and zero from the second
+  task automatic format_reset(input string label);
+    bit offset_binary;
+
+    offset_binary = dac_format;
+    fork
+      reset_core(core_reset_length);
+      begin
+        wait (core_rst_n == 1'b0);
+        for (int k = 1; k <= core_reset_length; k++) begin
+          logic [79:0] want;
+          @(posedge core_clk);
+          @(negedge core_clk);
+          want = k == 1 ? idle_value(offset_binary) : '0;
+          if ({dac_q, dac_i} !== want || dac_valid !== 1'b0) begin
+            fail($sformatf("%s: after core edge %0d of the reset dac_valid %0d, bus i %h q %h, expected i %h", label, k,
+                           dac_valid, dac_i, dac_q, want[39:0]));
+          end
+        end
+      end
+    join
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h1, {label, ": CTRL"});
+  endtask
+
+  // format changes between frames and inside bypass frames of both formats
+  task automatic format_changes();
+    load_case("dac_format", 1'b0, 1'b0);
+    write_register(CTRL, ctrl_value(1, 1'b0, 1'b1));
+    wait_quiet(40, 4000);
+    next_run = u_dac.runs;
+
+    write_dac_format(1'b1);
+    check_idle_switch(1'b0, "DAC_FORMAT set between frames");
+    send_frame(1);
+    wait_rise(4000, "offset binary frame");
+    core_cycles(60);
+    write_dac_format(1'b0);
+    expect_switched_run(1, 0, "DAC_FORMAT cleared during a frame");
+
+    wait_quiet(40, 4000);
+    send_frame(0);
+    wait_rise(4000, "two's complement frame");
+    core_cycles(60);
+    write_dac_format(1'b1);
+    expect_switched_run(0, 1, "DAC_FORMAT set during a frame");
+
+    wait_quiet(40, 4000);
+    write_dac_format(1'b0);
+    check_idle_switch(1'b1, "DAC_FORMAT cleared between frames");
+    send_frame(0);
+    expect_run(0, 1, 4000, "two's complement frame after the changes");
+  endtask
+
+  // LUT frames in each format, near full scale, and an adaptation with the amplifier reading offset binary
+  task automatic format_frames();
+    load_case("dac_format", 1'b1, 1'b1);
+    wait_quiet(40, 4000);
+    next_run = u_dac.runs;
+    prepare_lanes(0, 2, 1'b1);
+    write_dac_format(1'b1);
+    check_idle_switch(1'b0, "DAC_FORMAT set after a copy");
+    send_frame(3);
+    expect_run(3, 1, 6000, "LUT, 16-QAM with pilots, two blocks in offset binary");
+    write_dac_format(1'b0);
+    check_idle_switch(1'b1, "DAC_FORMAT cleared after a LUT frame");
+    send_frame(2);
+    expect_run(2, 1, 6000, "LUT, 16-QAM with pilots, two blocks in two's complement");
+
+    prepare_lanes(1, 2, 1'b1);
+    write_dac_format(1'b1);
+    check_idle_switch(1'b0, "DAC_FORMAT set after a copy");
+    send_frame(4);
+    expect_run(4, 1, 4000, "LUT near full scale in offset binary");
+
+    prepare_lanes(0, 2, 1'b1);
+    adapt_once(5, 0, "adaptation in offset binary");
+  endtask
+
+  // core resets in offset binary, between frames and inside a frame
+  task automatic format_resets();
+    load_case("dac_format", 1'b0, 1'b0);
+    wait_quiet(40, 4000);
+    next_run = u_dac.runs;
+
+    write_dac_format(1'b1);
+    wait_quiet(40, 4000);
+    format_reset("core reset between frames in offset binary");
+    send_frame(7);
+    expect_run(7, 1, 4000, "first frame after a core reset in offset binary");
+
+    write_dac_format(1'b1);
+    send_frame(6);
+    wait_rise(4000, "offset binary frame before a core reset");
+    core_cycles(100);
+    format_reset("core reset in an offset binary frame");
+    send_frame(7);
+    slots_clear();
+    slot_add(6, -1, -1, 1'b0, 1'b1);
+    slot_add(7, -1, -1, 1'b0, 1'b0);
+    expect_slots(400, 20000, "core reset in an offset binary frame");
+    if (slot_choice[0] == 6 && u_dac.run_length[(next_run - 2) % u_dac.RUNS] >= frame_length(6)) begin
+      fail("the offset binary frame cut by core reset left whole");
+    end
+  endtask
+
   // runs
 
   task automatic test_regmap();
@@ -1238,6 +1491,17 @@
     expect_register(CTRL, 32'h1F, 32'h1E, "CTRL fields");
     write_register(CTRL, 32'h0B);
     expect_register(CTRL, 32'h1F, 32'h0B, "CTRL fields");
+
+    // DAC_FORMAT beside the other fields, with the idle bus following it
+    format_changing = 1'b1;
+    write_register(CTRL, 32'h21);
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h21, "DAC_FORMAT alone");
+    write_register(CTRL, 32'h3F);
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h3F, "CTRL fields with DAC_FORMAT");
+    write_register(CTRL, 32'h1E);
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h1E, "CTRL fields with DAC_FORMAT clear");
+    format_changing = 1'b0;
+
     write_register(CTRL, 32'h01);
     write_register(OBS_DELAY, 32'h3FF);
     expect_register(OBS_DELAY, 32'h3FF, 32'h3FF, "OBS_DELAY field");
@@ -1352,6 +1616,7 @@
 
     w1c_sweep();
     latency_sweep();
+    format_changes();
   endtask
 
   // one frame that runs dry at chip 128, with a STATUS access placed on a chosen core cycle after dac_valid rises
@@ -1759,6 +2024,7 @@
     expect_status(COPY_PENDING | MASTER_DIRTY | COPY_REFUSED, 32'h0, "after a copy with no frame running");
 
     bypass_cleared_in_frame();
+    format_frames();
   endtask
 
   task automatic adapt_once(input int frame, input int subcase, input string label);
@@ -2930,6 +3196,7 @@
 
     gray_core_resets(8, 9);
     test_scan_resets();
+    format_resets();
   endtask
 
   task automatic start_armed_check(input string label);
--- a/tb/pa_model.sv
+++ b/tb/pa_model.sv
@@ -3,6 +3,7 @@
   input  logic        obs_clk,
   input  logic [39:0] dac_i,
   input  logic [39:0] dac_q,
+  input  logic        offset_binary,
   output logic [31:0] obs_i,
   output logic [31:0] obs_q
 );
@@ -46,8 +47,8 @@
     longint zi;
     longint zq;
 
-    di = longint'($signed(sample_i));
-    dq = longint'($signed(sample_q));
+    di = longint'($signed({sample_i[9] ^ offset_binary, sample_i[8:0]}));
+    dq = longint'($signed({sample_q[9] ^ offset_binary, sample_q[8:0]}));
     larger = (di < 0 ? -di : di);
     smaller = (dq < 0 ? -dq : dq);
     if (smaller > larger) begin
