diff --git a/rtl/l1d_version_table.sv b/rtl/l1d_version_table.sv
index b3c7ff8..3ea91aa 100644
--- a/rtl/l1d_version_table.sv
+++ b/rtl/l1d_version_table.sv
@@ -13,6 +13,7 @@ module l1d_version_table (
   input  logic        sweep_pass_start,
   input  logic        sweep_pass_done,
   input  logic [63:0] release_block,
+  input  logic        release_enable,
   output logic [63:0] vis,
   output logic [63:0] not_younger,
   output logic        head_valid,
@@ -215,7 +216,8 @@ module l1d_version_table (
     end
   end
 
-  assign release_ok = |(tail_onehot_q & retired & swept_q & ~release_block_q);
+  // SWEEP_EN holds every release, also of ids that a finished pass has swept
+  assign release_ok = release_enable && |(tail_onehot_q & retired & swept_q & ~release_block_q);
   assign release_hit = tail_onehot_q & {64{release_ok}};
 
   // state update; a sweep pass counts for an id only if it started after the id retired, and the pass flags,
diff --git a/rtl/maluku_l1d.sv b/rtl/maluku_l1d.sv
index 018ce00..5e24d0f 100644
--- a/rtl/maluku_l1d.sv
+++ b/rtl/maluku_l1d.sv
@@ -158,6 +158,7 @@ module maluku_l1d
   logic        sweep_pass_start;
   logic        sweep_pass_done;
   logic [63:0] release_block;
+  logic [1:0]  config_q;
   logic [63:0] pipeline_versions;
   logic [63:0] queue_versions;
 
@@ -178,6 +179,7 @@ module maluku_l1d
     .sweep_pass_start    (sweep_pass_start),
     .sweep_pass_done     (sweep_pass_done),
     .release_block       (release_block),
+    .release_enable      (config_q[0]),
     .vis                 (vis),
     .not_younger         (not_younger),
     .head_valid          (head_valid),
@@ -551,8 +553,6 @@ module maluku_l1d
   );
 
   // copy engine
-  logic [1:0] config_q;
-
   l1d_copy_engine u_copy_engine (
     .core_clk            (core_clk),
     .core_rst_sync_n     (core_rst_sync_n),
