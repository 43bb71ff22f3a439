diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,7 +84,7 @@
       "+test=predicates",
       "+test=merge",
       "+test=wrap",
-      "+test=output",
+      "+test=output,status",
       "+test=ahb",
       "+test=resets",
       "+test=bist",
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -63,9 +63,11 @@
      - a self-test started in mid-traffic with trigger-only bits set, ``PRED_CTRL`` of every predicate read back after it, and checked traffic once the lanes are enabled again
    * - ``+test=trigger``
      - the seven trigger runs above, in turn
+   * - ``+test=status``
+     - ``STATUS`` bit 5 (buffer was full): clear after power-up, in every read below full while lane 0 alone fills the record buffer with ``rec_ready`` low and at level 511 with the lane at rest, set once the buffer is full with 530 records held, still set after a clear written while the buffer stays full, held at level 490 after 40 records out, kept by a ``STATUS`` write with bit 5 clear, by writes with bit 5 set to ``ID``, an unmapped address, a lane counter and a predicate register, and by ``hresetn`` and ``trst_n`` alone, then cleared by a ``STATUS`` write with bit 5 set and not set again by the drain; kept by a self-test started with the buffer full, and cleared by ``rst_core_n`` with the buffer full
 
 ``+test`` may list runs separated by commas, which follow each other in one simulation, each from a new power-up with the bench's state cleared.
-The sign-off bench runs ``tap`` and ``model`` in this way, because it allows twelve runs.
+The sign-off bench runs ``tap`` with ``model`` and ``output`` with ``status`` in this way, because it allows twelve runs.
 
 ``+seed=N`` changes the stimulus of every run.
 A random start state of the design is the simulator's business; the resets fall just after time 0 so that a netlist sees their edges, and no output is judged before they have acted.
@@ -193,6 +195,14 @@
 During the run the flags of predicate 6 and the records of lane 0 at the east edge are logged, and they are judged record by record once the traffic is over.
 ``HITS`` and ``MATCHES`` of the lane are then read against the judged outcome.
 
+Buffer was full
+---------------
+
+Bit 5 of ``STATUS`` is a register set from each cycle in which the buffer is full, so a read in the first full cycle may not show it yet.
+The status run therefore judges it only in reads below full, and in reads after the buffer has been full for 100 cycles.
+A clear can meet a set only in a cycle in which the buffer is full, and while the buffer stays full the next cycle sets the bit again whichever of the two wins.
+The run therefore shows that a clear written while the buffer stays full does not stick, but it cannot tell from the ports which of the two wins inside the register.
+
 RAM models
 ----------
 
diff -ru a/tb/bcr_tb.sv b/tb/bcr_tb.sv
--- a/tb/bcr_tb.sv
+++ b/tb/bcr_tb.sv
@@ -3516,6 +3516,146 @@
       if (trigger_alone < 200) fail("stimulus: too few cycle records matched by trigger-only predicates alone");
     endtask
 
+    // run: buffer was full
+    task was_full_expect(bit want, string when);
+      bit [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_WAS_FULL] !== want) begin
+        fail($sformatf("STATUS %h %s, expected buffer was full %b", status, when, want));
+      end
+    endtask
+
+    // The level only rises while rec_ready is low, so a read below full must show the bit clear. A read in the
+    // first full cycle may still miss it, because the bit is a register set from that cycle.
+    task poll_below_full(inout int reads);
+      bit [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_FULL]) return;
+      reads++;
+      if (status[STATUS_WAS_FULL]) fail($sformatf("STATUS %h: buffer was full set at level %0d", status, status[25:16]));
+    endtask
+
+    function void bursts(int n, int beats);
+      repeat (n) begin
+        directed(4'b0001, 4'b0001, 1, 8'h20, beats);
+        repeat (beats) directed(4'b0001, 4'b0001, 2, 8'h20, 0);
+      end
+    endfunction
+
+    // lane 0 alone, every beat kept and rec_ready low, to one record short of full and on until it stops
+    task fill_buffer();
+      bit [31:0] status;
+      longint start;
+      int reads = 0;
+      ready_mode = 0;
+      start_lanes(4'b0001);
+      bursts(31, 16);
+      bursts(1, 15);
+      while (step_q.size() > 0 || step_live) poll_below_full(reads);
+      core_cycles(40);
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_FULL] || status[25:16] != 511 || status[STATUS_WAS_FULL]) begin
+        fail($sformatf("STATUS %h with 511 records held, expected level 511 and buffer was full clear", status));
+      end
+
+      bursts(9, 16);
+      start = cyc;
+      last_transfer = cyc;
+      while (cyc - last_transfer < 100) begin
+        poll_below_full(reads);
+        if (cyc - start > 20000) begin
+          fail("lane 0 alone never stalled with rec_ready low");
+          break;
+        end
+      end
+      feed_abort();
+      if (pending_records() != 512 + 2 + 16) fail($sformatf("lane 0 alone stopped with %0d records held, expected 530", pending_records()));
+      if (reads < 10) fail($sformatf("stimulus: %0d STATUS reads below full", reads));
+      reg_read(REG_STATUS, status);
+      if (!status[STATUS_FULL] || status[25:16] != 512 || !status[STATUS_WAS_FULL]) begin
+        fail($sformatf("STATUS %h with the buffer full, expected full, level 512 and buffer was full", status));
+      end
+    endtask
+
+    task test_status();
+      bit [31:0] status;
+      bit [63:0] captured;
+      longint started;
+      bit [18:0] bist;
+      bit previous;
+
+      was_full_expect(1'b0, "after power-up");
+      mixed_lanes();
+      set_predicate(0, 0, match_all());
+
+      // set while full, and a clear in a full cycle leaves it set
+      fill_buffer();
+      reg_write(REG_STATUS, 32'h20);
+      was_full_expect(1'b1, "after a clear written while the buffer stays full");
+
+      // held below full
+      beat_allowance = 3 * 40;
+      ready_mode = 4;
+      core_cycles(400);
+      if (beat_allowance != 0) fail($sformatf("%0d of 120 allowed beats did not move", beat_allowance));
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_FULL] || status[25:16] != 490) fail($sformatf("STATUS %h after 40 of 530 records out, expected level 490", status));
+      if (!status[STATUS_WAS_FULL]) fail($sformatf("STATUS %h at level %0d, buffer was full not held", status, status[25:16]));
+
+      // only a STATUS write with bit 5 set clears it
+      reg_write(REG_STATUS, 32'hFFFF_FFDF);
+      was_full_expect(1'b1, "after a STATUS write with bit 5 clear");
+      reg_write(REG_ID, 32'hFFFF_FFFF);
+      reg_write(16'h0010, 32'hFFFF_FFFF);
+      reg_write(lane_reg(2, REG_CYCLES), 32'h20);
+      reg_write(pred_reg(3, 0, REG_ADDR_VALUE), 32'hFFFF_FFFF);
+      was_full_expect(1'b1, "after writes of other registers with bit 5 set");
+
+      // hresetn and trst_n alone keep it
+      fabric_reset_pin(1'b0);
+      #200.0;
+      fabric_reset_pin(1'b1);
+      after_release();
+      was_full_expect(1'b1, "after hresetn");
+      tap_pulse_trst();
+      tap_dr(64'h0, 32, captured);
+      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h in the first scan after trst_n", captured[31:0]));
+      was_full_expect(1'b1, "after trst_n");
+
+      // write 1 to clear, then the rest drained without setting it again
+      reg_write(REG_STATUS, 32'h20);
+      was_full_expect(1'b0, "after its clear below full");
+      ready_mode = 1;
+      wait_records(20000);
+      core_cycles(20);
+      reg_read(REG_STATUS, status);
+      if (!status[STATUS_EMPTY] || status[STATUS_WAS_FULL]) fail($sformatf("STATUS %h after the drain, expected empty and buffer was full clear", status));
+      flush();
+
+      // a self-test started with the buffer full empties it and keeps the bit
+      fill_buffer();
+      bist_begin(started);
+      bist_wait_done(started, bist);
+      if (bist !== 19'h1) fail($sformatf("BIST_STATUS %b on clean memories", bist));
+      bist_start_bit(1'b0, previous);
+      bist_end();
+      was_full_expect(1'b1, "after a self-test");
+      reg_write(REG_STATUS, 32'h20);
+      was_full_expect(1'b0, "after its clear following a self-test");
+      ready_mode = 1;
+
+      // rst_core_n clears it, with the buffer full
+      fill_buffer();
+      core_reset(200.0);
+      fork
+        after_core_reset();
+        after_release();
+      join
+      ready_mode = 1;
+      registers_at_reset();
+      was_full_expect(1'b0, "after rst_core_n");
+    endtask
+
     // state of the bench and of the design as after power-up, between runs of one simulation
     task fresh_start();
       monitor_on = 0;
@@ -3661,6 +3801,7 @@
         "trigger_handover": runner.test_trigger_handover();
         "trigger_resets": runner.test_trigger_resets();
         "trigger_bist": runner.test_trigger_bist();
+        "status": runner.test_status();
         default: fail($sformatf("no run named %s", test_name));
       endcase
     end
diff -ru a/tb/bcr_tb_pkg.sv b/tb/bcr_tb_pkg.sv
--- a/tb/bcr_tb_pkg.sv
+++ b/tb/bcr_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam bit [15:0] REG_CTRL = 16'h0004;
   localparam bit [15:0] REG_STATUS = 16'h0008;
   localparam bit [15:0] REG_RECORDS = 16'h000C;
-  localparam bit [31:0] ID_VALUE = {16'h0BC2, 8'h02, 8'(NPRED)};
+  localparam bit [31:0] ID_VALUE = {16'h0BC2, 8'h03, 8'(NPRED)};
 
   // lane registers, offsets within the lane block
   localparam bit [15:0] REG_LANE_CFG = 16'h000;
@@ -39,6 +39,7 @@
   localparam int STATUS_BIST = 2;
   localparam int STATUS_EMPTY = 3;
   localparam int STATUS_FULL = 4;
+  localparam int STATUS_WAS_FULL = 5;
 
   // test access port
   localparam bit [3:0] IR_IDCODE = 4'b0001;
@@ -47,7 +48,7 @@
   localparam bit [3:0] IR_BIST_STATUS = 4'b0100;
   localparam bit [3:0] IR_BYPASS = 4'b1111;
   localparam bit [3:0] IR_CAPTURE = 4'b0101;
-  localparam bit [31:0] IDCODE_VALUE = 32'h10BC2001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h20BC2001;
   localparam int BIST_STATUS_BITS = 19;
   localparam int BIST_HOLD_CYCLES = 5127;
 
