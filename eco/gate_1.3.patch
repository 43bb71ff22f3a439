diff -ru a/tests/gate/gate_tb.sv b/tests/gate/gate_tb.sv
--- a/tests/gate/gate_tb.sv
+++ b/tests/gate/gate_tb.sv
@@ -10,7 +10,7 @@
   localparam int CHAINS = 16;
   localparam int RAMS = 18;
   localparam int PATTERN_BITS = 256;
-  localparam bit [31:0] ID_REGISTER = {16'h0BC2, 8'h02, 8'(NPRED)};
+  localparam bit [31:0] ID_REGISTER = {16'h0BC2, 8'h03, 8'(NPRED)};
 
   // clocks and resets
   logic clk_core = 1'b0;
@@ -31,11 +31,13 @@
   logic [63:0] rec_data;
   logic rec_valid;
   logic rec_last;
+  logic rec_ready = 1'b1;
   logic hsel = 1'b0;
   logic [15:0] haddr = '0;
   logic [1:0] htrans = 2'b00;
   logic hwrite = 1'b0;
   logic [2:0] hsize = 3'd2;
+  logic [31:0] hwdata = '0;
   logic hreadyout;
   logic [31:0] hrdata;
   logic hresp;
@@ -56,7 +58,7 @@
     .rec_data   (rec_data),
     .rec_valid  (rec_valid),
     .rec_last   (rec_last),
-    .rec_ready  (1'b1),
+    .rec_ready  (rec_ready),
     .hclk       (hclk),
     .hresetn    (hresetn),
     .hsel       (hsel),
@@ -64,7 +66,7 @@
     .htrans     (htrans),
     .hwrite     (hwrite),
     .hsize      (hsize),
-    .hwdata     (32'h0),
+    .hwdata     (hwdata),
     .hready     (hreadyout),
     .hreadyout  (hreadyout),
     .hrdata     (hrdata),
@@ -296,6 +298,126 @@
     data = hrdata;
   endtask
 
+  // ahb access on hclk, driven and sampled at falling edges like the testbench's master
+  task automatic ahb_access(bit write, bit [15:0] address, bit [31:0] value, output bit [31:0] data);
+    int waits;
+    @(negedge hclk);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    haddr = address;
+    hwrite = write;
+    hsize = 3'd2;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    if (write) hwdata = value;
+    waits = 0;
+    while (hreadyout !== 1'b1 && waits < 100) begin
+      waits++;
+      @(negedge hclk);
+    end
+    data = hrdata;
+    if (hreadyout !== 1'b1) fail($sformatf("%s of %h not done after %0d wait cycles", write ? "write" : "read", address, waits));
+    else if (hresp !== 1'b0) fail($sformatf("%s of %h got hresp %b", write ? "write" : "read", address, hresp));
+  endtask
+
+  task automatic ahb_read(bit [15:0] address, output bit [31:0] data);
+    ahb_access(1'b0, address, 32'h0, data);
+  endtask
+
+  task automatic ahb_write(bit [15:0] address, bit [31:0] value);
+    bit [31:0] ignored;
+    ahb_access(1'b1, address, value, ignored);
+  endtask
+
+  // beats that leave the east edge
+  longint beats_out = 0;
+
+  always @(negedge clk_core) begin
+    if (rec_valid === 1'b1 && rec_ready === 1'b1) beats_out++;
+  end
+
+  // Records on lane 0, one a core cycle while tr_ready is high, until count are taken or the lane has refused
+  // for 100 cycles. Every record changes the bus-clock line, and each one's beat closes the tenure that the record
+  // before opened.
+  task automatic feed_lane0(int count, output int taken);
+    int refused;
+    taken = 0;
+    refused = 0;
+    while (taken < count && refused < 100) begin
+      @(negedge clk_core);
+      tr_valid[0] = 1'b1;
+      tr_data[127:0] = {6'd0, 1'b1, ~taken[0], 8'h00, 64'(taken), 32'(taken), 16'd1};
+      if (tr_ready[0] === 1'b1) begin
+        taken++;
+        refused = 0;
+      end else begin
+        refused++;
+      end
+    end
+    @(negedge clk_core);
+    tr_valid[0] = 1'b0;
+  endtask
+
+  // test: buffer was full, and the version in ID
+  task automatic test_status();
+    bit [31:0] data;
+    int taken;
+    int held;
+    int waited;
+
+    reset_all();
+    ahb_read(REG_ID, data);
+    if (data !== ID_REGISTER) fail($sformatf("ID %h, expected %h", data, ID_REGISTER));
+    else $display("gate %s: ID %h", test, data);
+    ahb_read(REG_STATUS, data);
+    if (data !== 32'h9) fail($sformatf("STATUS %h after reset, expected 00000009", data));
+
+    // lane 0 on the in-order bus with both edges, clock on line 0 and both qualifiers on line 1, and predicate 0
+    // matching every cycle record; the record output is held back until the lane stops
+    @(negedge clk_core);
+    rec_ready = 1'b0;
+    ahb_write(lane_reg(0, REG_LANE_CFG), 32'h0000_1102);
+    ahb_write(pred_reg(0, 0, REG_PRED_CTRL), 32'h1);
+    ahb_write(REG_CTRL, 32'h1);
+    feed_lane0(800, taken);
+    held = taken - 1;
+    ahb_read(REG_STATUS, data);
+    if (!data[STATUS_FULL] || data[25:16] != 512 || !data[STATUS_WAS_FULL]) begin
+      fail($sformatf("STATUS %h with %0d cycle records held, expected full, level 512 and buffer was full", data, held));
+    end else begin
+      $display("gate %s: STATUS %h with %0d cycle records held and rec_ready low", test, data, held);
+    end
+    ahb_read(REG_ID, data);
+    if (data !== ID_REGISTER) fail($sformatf("ID %h with the buffer full, expected %h", data, ID_REGISTER));
+
+    // drained, the bit is held until a write with bit 5 set; rec_ready changes at a falling edge, where beats are
+    // counted
+    @(negedge clk_core);
+    rec_ready = 1'b1;
+    waited = 0;
+    while (beats_out < 3 * held && waited < 4 * 3 * held) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    repeat (20) @(posedge clk_core);
+    if (beats_out != 3 * held) fail($sformatf("%0d beats out, expected %0d", beats_out, 3 * held));
+    ahb_read(REG_STATUS, data);
+    if (data[STATUS_FULL] || !data[STATUS_EMPTY] || !data[STATUS_WAS_FULL]) begin
+      fail($sformatf("STATUS %h after the drain, expected empty and buffer was full", data));
+    end else begin
+      $display("gate %s: STATUS %h after %0d beats out", test, data, beats_out);
+    end
+    ahb_write(REG_STATUS, 32'hFFFF_FFDF);
+    ahb_read(REG_STATUS, data);
+    if (!data[STATUS_WAS_FULL]) fail($sformatf("STATUS %h after a write with bit 5 clear", data));
+    ahb_write(REG_STATUS, 32'h20);
+    ahb_read(REG_STATUS, data);
+    if (data[STATUS_WAS_FULL]) fail($sformatf("STATUS %h after a write with bit 5 set", data));
+    else $display("gate %s: STATUS %h after a write with bit 5 set, %0d core cycles in all", test, data, core_cycles);
+    finish();
+  endtask
+
   // test: instructions and their data registers
   task automatic test_tap();
     bit [3:0] unlisted [4] = '{4'b0000, 4'b0110, 4'b1000, 4'b1110};
@@ -550,8 +672,9 @@
       "tap": test_tap();
       "bist": test_bist();
       "scan": test_scan();
+      "status": test_status();
       default: begin
-        fail("no +test=tap, bist or scan");
+        fail("no +test=tap, bist, scan or status");
         finish();
       end
     endcase
