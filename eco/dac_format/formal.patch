--- a/tests/formal/regs_miter.sv
+++ b/tests/formal/regs_miter.sv
@@ -108,6 +108,7 @@
   logic [1:0]  design_cfg_mod;
   logic        design_cfg_pilots;
   logic        design_cfg_bypass;
+  logic        design_dac_format;
   logic [9:0]  design_obs_delay;
   logic [15:0] design_norm_i;
   logic [15:0] design_norm_q;
@@ -158,6 +159,7 @@
     .cfg_mod           (design_cfg_mod),
     .cfg_pilots        (design_cfg_pilots),
     .cfg_bypass        (design_cfg_bypass),
+    .dac_format        (design_dac_format),
     .obs_delay         (design_obs_delay),
     .norm_i            (design_norm_i),
     .norm_q            (design_norm_q),
@@ -200,6 +202,7 @@
   logic [1:0]  mutant_cfg_mod;
   logic        mutant_cfg_pilots;
   logic        mutant_cfg_bypass;
+  logic        mutant_dac_format;
   logic [9:0]  mutant_obs_delay;
   logic [15:0] mutant_norm_i;
   logic [15:0] mutant_norm_q;
@@ -230,6 +233,7 @@
     .cfg_mod           (mutant_cfg_mod),
     .cfg_pilots        (mutant_cfg_pilots),
     .cfg_bypass        (mutant_cfg_bypass),
+    .dac_format        (mutant_dac_format),
     .obs_delay         (mutant_obs_delay),
     .norm_i            (mutant_norm_i),
     .norm_q            (mutant_norm_q),
@@ -273,6 +277,7 @@
     assert (design_cfg_mod == mutant_cfg_mod);
     assert (design_cfg_pilots == mutant_cfg_pilots);
     assert (design_cfg_bypass == mutant_cfg_bypass);
+    assert (design_dac_format == mutant_dac_format);
     assert (design_obs_delay == mutant_obs_delay);
     assert (design_norm_i == mutant_norm_i);
     assert (design_norm_q == mutant_norm_q);
