diff -ru a/tests/gate/gate_tb.sv b/tests/gate/gate_tb.sv
--- a/tests/gate/gate_tb.sv
+++ b/tests/gate/gate_tb.sv
@@ -10,7 +10,7 @@
   localparam int CHAINS = 16;
   localparam int RAMS = 18;
   localparam int PATTERN_BITS = 256;
-  localparam bit [31:0] ID_REGISTER = {16'h0BC2, 8'h01, 8'(NPRED)};
+  localparam bit [31:0] ID_REGISTER = {16'h0BC2, 8'h02, 8'(NPRED)};
 
   // clocks and resets
   logic clk_core = 1'b0;
