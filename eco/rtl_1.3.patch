diff -ru a/rtl/bcr_core_regs.sv b/rtl/bcr_core_regs.sv
--- a/rtl/bcr_core_regs.sv
+++ b/rtl/bcr_core_regs.sv
@@ -29,7 +29,7 @@
   input  logic            hold_start
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h0BC2, 8'h02, 8'(NPRED)};
+  localparam logic [31:0] ID_VALUE = {16'h0BC2, 8'h03, 8'(NPRED)};
 
   localparam logic [11:0] ID_ADDR      = 12'h000;
   localparam logic [11:0] CTRL_ADDR    = 12'h004;
@@ -46,6 +46,7 @@
   logic        rejected;
   logic        buffer_empty;
   logic        buffer_full;
+  logic        buffer_was_full;
   logic [31:0] records;
   logic [31:0] status_value;
   logic [31:0] local_value;
@@ -129,7 +130,19 @@
   assign buffer_empty = buffer_level == 10'd0;
   assign buffer_full  = buffer_level == 10'd512;
 
-  assign status_value = {6'd0, buffer_level, 11'd0, buffer_full, buffer_empty, hold, rejected, drained};
+  // buffer was full: set in every cycle in which the buffer is full, write 1 to clear; a set wins over a clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      buffer_was_full <= 1'b0;
+    end else if (buffer_full) begin
+      buffer_was_full <= 1'b1;
+    end else if (write_status && reg_wdata[5]) begin
+      buffer_was_full <= 1'b0;
+    end
+  end
+
+  assign status_value = {6'd0, buffer_level, 10'd0, buffer_was_full, buffer_full, buffer_empty, hold, rejected,
+                         drained};
 
   // records written into the record buffer; a write clears and wins over a count
   bcr_event_counter u_records (
diff -ru a/rtl/bcr_tap.sv b/rtl/bcr_tap.sv
--- a/rtl/bcr_tap.sv
+++ b/rtl/bcr_tap.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0]  SCAN_MODE   = 4'b0010;
   localparam logic [3:0]  BIST_CTRL   = 4'b0011;
   localparam logic [3:0]  BIST_STATUS = 4'b0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10BC2001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20BC2001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
