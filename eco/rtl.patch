diff -ru a/rtl/bcr_core_regs.sv b/rtl/bcr_core_regs.sv
--- a/rtl/bcr_core_regs.sv
+++ b/rtl/bcr_core_regs.sv
@@ -29,7 +29,7 @@
   input  logic            hold_start
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h0BC2, 8'h01, 8'(NPRED)};
+  localparam logic [31:0] ID_VALUE = {16'h0BC2, 8'h02, 8'(NPRED)};
 
   localparam logic [11:0] ID_ADDR      = 12'h000;
   localparam logic [11:0] CTRL_ADDR    = 12'h004;
diff -ru a/rtl/bcr_lane.sv b/rtl/bcr_lane.sv
--- a/rtl/bcr_lane.sv
+++ b/rtl/bcr_lane.sv
@@ -50,6 +50,7 @@
   logic [2:0]                  data_select;
   logic [3:0]                  len_pos;
   logic [NPRED-1:0]            pred_enable;
+  logic [NPRED-1:0]            pred_trigger_only;
   logic [NPRED-1:0][6:0]       pred_write;
   logic [31:0]                 write_data;
   logic [NPRED-1:0][6:0][31:0] pred_word;
@@ -316,6 +317,7 @@
     .match_address    (match_address),
     .match_attributes (match_attributes),
     .pred_enable      (pred_enable),
+    .pred_trigger_only (pred_trigger_only),
     .s6_valid         (s6_valid),
     .s6_push          (s6_push),
     .s6_match         (s6_match),
@@ -373,6 +375,7 @@
     .data_select    (data_select),
     .len_pos        (len_pos),
     .pred_enable    (pred_enable),
+    .pred_trigger_only (pred_trigger_only),
     .pred_write     (pred_write),
     .write_data     (write_data),
     .pred_word      (pred_word),
diff -ru a/rtl/bcr_lane_record.sv b/rtl/bcr_lane_record.sv
--- a/rtl/bcr_lane_record.sv
+++ b/rtl/bcr_lane_record.sv
@@ -18,6 +18,7 @@
   input  logic [NPRED-1:0]   match_address,
   input  logic [NPRED-1:0]   match_attributes,
   input  logic [NPRED-1:0]   pred_enable,
+  input  logic [NPRED-1:0]   pred_trigger_only,
 
   output logic               s6_valid,
   output logic               s6_push,
@@ -55,7 +56,7 @@
       s6_match <= '0;
     end else begin
       s6_valid <= s5_valid;
-      s6_push  <= |match;
+      s6_push  <= |(match & ~pred_trigger_only);
       s6_match <= match;
     end
   end
diff -ru a/rtl/bcr_lane_regs.sv b/rtl/bcr_lane_regs.sv
--- a/rtl/bcr_lane_regs.sv
+++ b/rtl/bcr_lane_regs.sv
@@ -18,6 +18,7 @@
   output logic [2:0]                      data_select,
   output logic [3:0]                      len_pos,
   output logic [NPRED-1:0]                pred_enable,
+  output logic [NPRED-1:0]                pred_trigger_only,
   output logic [NPRED-1:0][6:0]           pred_write,
   output logic [31:0]                     write_data,
   input  logic [NPRED-1:0][6:0][31:0]     pred_word,
@@ -135,6 +136,18 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pred_trigger_only <= '0;
+    end else begin
+      for (int p = 0; p < NPRED; p++) begin
+        if (ctrl_write[p]) begin
+          pred_trigger_only[p] <= write_data[1];
+        end
+      end
+    end
+  end
+
   // counters, a write clears
   logic [31:0] err_beats;
   logic [31:0] err_addrs;
@@ -210,7 +223,7 @@
       for (int w = 0; w < 7; w++) begin
         read_data = read_data | ({32{pred_hit[p] & (word == 4'(w))}} & pred_word[p][w]);
       end
-      read_data = read_data | {31'd0, pred_hit[p] & (word == 4'd7) & pred_enable[p]};
+      read_data = read_data | {30'd0, pred_hit[p] & (word == 4'd7) & pred_trigger_only[p], pred_hit[p] & (word == 4'd7) & pred_enable[p]};
       read_data = read_data | ({32{pred_hit[p] & (word == 4'd8)}} & hits[p]);
     end
   end
