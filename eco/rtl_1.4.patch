diff -ru a/rtl/bcr_merge.sv b/rtl/bcr_merge.sv
--- a/rtl/bcr_merge.sv
+++ b/rtl/bcr_merge.sv
@@ -2,7 +2,9 @@
   input  logic              clk,
   input  logic              rst_n,
   input  logic              hold,
+  input  logic              clear,
   input  logic [3:0]        lane_enable,
+  input  logic [3:0]        lane_idle,
 
   input  logic [3:0]        head_valid,
   input  logic [3:0][191:0] head_record,
@@ -23,6 +25,10 @@
   logic [3:0]             candidate;
   logic [3:0][31:0]       slot_time;
   logic [3:0][31:0]       watermark_q;
+  logic [3:0][1:0]        enable_q;
+  logic [3:0]             in_force;
+  logic [31:0]            written_time;
+  logic [3:0]             behind;
   logic [3:0][3:0]        first_of_pair;
   logic [3:0][3:0]        watermark_passed;
   logic [3:0][3:0]        lane_clear;
@@ -45,6 +51,26 @@
     end
   end
 
+  // watermarks in force
+  // A lane's watermark stays in force after its enable falls until the lane holds no record. A record can still be
+  // transferred in the cycle in which the enable falls, and idle shows the lane two cycles after a transfer, so idle
+  // is read only from the third cycle on.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_q <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        enable_q[k] <= {enable_q[k][0], lane_enable[k]};
+      end
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      in_force[k] = lane_enable[k] || (|enable_q[k]) || !lane_idle[k];
+    end
+  end
+
   // candidate slots
   // Each lane has two entries used in turn, so a pop depends only on registered state and the compare stays out of
   // the loop back to the match FIFO. A take moves a read pointer and never the records, which keeps take to a few
@@ -88,17 +114,45 @@
     end
   end
 
+  // time of the last record taken
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      written_time <= '0;
+    end else if (clear) begin
+      written_time <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if (take[k]) begin
+          written_time <= slot_time[k];
+        end
+      end
+    end
+  end
+
   // time order
+  // Candidates are ranked by how far their times lie after the point 2^31 ticks before the last record taken, so
+  // that one of them always goes first, however far apart their times are. While every candidate lies within 2^31
+  // ticks at or after the last record taken, the rank is the sign of their 32-bit difference.
   // first_of_pair[j][i] says that lane j's candidate goes ahead of lane i's, ties going to the lower lane.
   // watermark_passed[j][i] says that lane i's watermark has passed lane j's candidate.
   always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      behind[k] = earlier(slot_time[k], written_time);
+    end
+  end
+
+  always_comb begin
     first_of_pair    = '1;
     watermark_passed = '1;
     for (int j = 0; j < 4; j++) begin
       for (int i = 0; i < 4; i++) begin
         if (i > j) begin
-          first_of_pair[j][i]    = !earlier(slot_time[i], slot_time[j]);
-          first_of_pair[i][j]    = earlier(slot_time[i], slot_time[j]);
+          if (behind[i] != behind[j]) begin
+            first_of_pair[j][i] = behind[j];
+          end else begin
+            first_of_pair[j][i] = !earlier(slot_time[i], slot_time[j]);
+          end
+          first_of_pair[i][j]    = !first_of_pair[j][i];
           watermark_passed[j][i] = !earlier(watermark_q[i], slot_time[j]);
         end else if (i < j) begin
           watermark_passed[j][i] = earlier(slot_time[j], watermark_q[i]);
@@ -107,9 +161,9 @@
     end
   end
 
-  // An enabled lane without a candidate can only show a head written at the last edge, which is no earlier than
-  // the watermark seen here, so the watermark alone decides. A disabled lane's watermark is ignored, but a head
-  // that it still shows holds the others until it is a candidate.
+  // A lane without a candidate whose watermark is in force can only show a head written at the last edge, which is
+  // no earlier than the watermark seen here, so the watermark alone decides. A lane whose watermark is no longer in
+  // force holds no record.
   always_comb begin
     for (int j = 0; j < 4; j++) begin
       for (int i = 0; i < 4; i++) begin
@@ -117,10 +171,10 @@
           lane_clear[j][i] = 1'b1;
         end else if (candidate[i]) begin
           lane_clear[j][i] = first_of_pair[j][i];
-        end else if (lane_enable[i]) begin
+        end else if (in_force[i]) begin
           lane_clear[j][i] = watermark_passed[j][i];
         end else begin
-          lane_clear[j][i] = !head_valid[i];
+          lane_clear[j][i] = 1'b1;
         end
       end
     end
diff -ru a/rtl/tabouret_bcr.sv b/rtl/tabouret_bcr.sv
--- a/rtl/tabouret_bcr.sv
+++ b/rtl/tabouret_bcr.sv
@@ -263,7 +263,9 @@
     .clk                (clk_core),
     .rst_n              (core_rst_n),
     .hold               (hold),
+    .clear              (lane_clear),
     .lane_enable        (lane_enable),
+    .lane_idle          (lane_idle),
     .head_valid         (head_valid),
     .head_record        (head_record),
     .watermark          (watermark),
