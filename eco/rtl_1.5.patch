diff -ru a/rtl/bcr_merge.sv b/rtl/bcr_merge.sv
--- a/rtl/bcr_merge.sv
+++ b/rtl/bcr_merge.sv
@@ -2,7 +2,6 @@
   input  logic              clk,
   input  logic              rst_n,
   input  logic              hold,
-  input  logic              clear,
   input  logic [3:0]        lane_enable,
   input  logic [3:0]        lane_idle,
 
@@ -27,7 +26,8 @@
   logic [3:0][31:0]       watermark_q;
   logic [3:0][1:0]        enable_q;
   logic [3:0]             in_force;
-  logic [31:0]            written_time;
+  logic [3:0]             reference;
+  logic [3:0][3:0]        sooner;
   logic [3:0]             behind;
   logic [3:0][3:0]        first_of_pair;
   logic [3:0][3:0]        watermark_passed;
@@ -114,30 +114,37 @@
     end
   end
 
-  // time of the last record taken
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      written_time <= '0;
-    end else if (clear) begin
-      written_time <= '0;
-    end else begin
-      for (int k = 0; k < 4; k++) begin
-        if (take[k]) begin
-          written_time <= slot_time[k];
-        end
+  // time order
+  // Candidates are ranked by how far their times lie after the point 2^31 ticks before the time of the reference, the
+  // candidate of the lowest lane that holds one. The rank is total for any times, and equals the sign of their 32-bit
+  // difference whenever all candidates lie within 2^31 ticks after one of them, since the reference is one of them.
+  // sooner[i][j] says that lane i's candidate is earlier than lane j's by the sign of their difference, for i > j.
+  // first_of_pair[j][i] says that lane j's candidate goes ahead of lane i's, ties going to the lower lane.
+  // watermark_passed[j][i] says that lane i's watermark has passed lane j's candidate.
+  always_comb begin
+    sooner = '0;
+    for (int j = 0; j < 4; j++) begin
+      for (int i = j + 1; i < 4; i++) begin
+        sooner[i][j] = earlier(slot_time[i], slot_time[j]);
       end
     end
   end
 
-  // time order
-  // Candidates are ranked by how far their times lie after the point 2^31 ticks before the last record taken, so
-  // that one of them always goes first, however far apart their times are. While every candidate lies within 2^31
-  // ticks at or after the last record taken, the rank is the sign of their 32-bit difference.
-  // first_of_pair[j][i] says that lane j's candidate goes ahead of lane i's, ties going to the lower lane.
-  // watermark_passed[j][i] says that lane i's watermark has passed lane j's candidate.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      behind[k] = earlier(slot_time[k], written_time);
+      reference[k] = candidate[k];
+      for (int m = 0; m < k; m++) begin
+        reference[k] = reference[k] && !candidate[m];
+      end
+    end
+  end
+
+  always_comb begin
+    behind = '0;
+    for (int k = 0; k < 4; k++) begin
+      for (int m = 0; m < k; m++) begin
+        behind[k] = behind[k] || (reference[m] && sooner[k][m]);
+      end
     end
   end
 
@@ -150,7 +157,7 @@
           if (behind[i] != behind[j]) begin
             first_of_pair[j][i] = behind[j];
           end else begin
-            first_of_pair[j][i] = !earlier(slot_time[i], slot_time[j]);
+            first_of_pair[j][i] = !sooner[i][j];
           end
           first_of_pair[i][j]    = !first_of_pair[j][i];
           watermark_passed[j][i] = !earlier(watermark_q[i], slot_time[j]);
diff -ru a/rtl/tabouret_bcr.sv b/rtl/tabouret_bcr.sv
--- a/rtl/tabouret_bcr.sv
+++ b/rtl/tabouret_bcr.sv
@@ -263,7 +263,6 @@
     .clk                (clk_core),
     .rst_n              (core_rst_n),
     .hold               (hold),
-    .clear              (lane_clear),
     .lane_enable        (lane_enable),
     .lane_idle          (lane_idle),
     .head_valid         (head_valid),
