diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=split",
       "+test=inorder",
       "+test=predicates",
-      "+test=merge,disable,circle",
+      "+test=merge,disable,circle,gap",
       "+test=wrap",
       "+test=output,status",
       "+test=ahb",
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,9 +72,11 @@
      - lanes disabled in traffic, 24 times with lane 1 leading lane 0 and 24 times with lane 2 leading lane 1 at equal times, each disable landing one cycle later into the stream than the one before (see Lanes disabled in traffic): every record written in time order, the lower lane first at equal times, ``STATUS.drained`` and an empty buffer after each disable, and the counters at the end
    * - ``+test=circle``
      - lanes 0, 1 and 2 storing one record each at times 0x00000001, 0x55555556 and 0xAAAAAAAB, then at 0x00000001, 0x40000001 and 0x80000001, and at 0x00000001, 0x80000001 and 0x00000001, with lanes 1 and 2 carried there by time-only records with delta 0xFFFF: every record out, in any order, within 2,000 cycles of the disable that follows 400 cycles later, ``STATUS`` drained and empty, the next enable taken with every lane's ``TIME`` at 0; then ordinary traffic in time order
+   * - ``+test=gap``
+     - lanes 0 and 1 at one record a cycle, carried half way round the time circle by time-only records, storing a pair of records 1 to 6 ticks apart at one edge around the point 2^31 ticks after the last record written (see Pairs half a circle on): 0x7FFFFFFF on lane 1 and 0x80000001 on lane 0 after the enable with nothing stored before, then eight pairs around W + 2^31 after a record at W, each in time order, and the counters at the end
 
 ``+test`` may list runs separated by commas, which follow each other in one simulation, each from a new power-up with the bench's state cleared.
-The sign-off bench runs ``tap`` with ``model``, ``output`` with ``status``, and ``merge`` with ``disable`` and ``circle`` in this way, because it allows twelve runs.
+The sign-off bench runs ``tap`` with ``model``, ``output`` with ``status``, and ``merge`` with ``disable``, ``circle`` and ``gap`` in this way, because it allows twelve runs.
 
 ``+seed=N`` changes the stimulus of every run.
 A random start state of the design is the simulator's business; the resets fall just after time 0 so that a netlist sees their edges, and no output is judged before they have acted.
@@ -221,6 +223,61 @@
 Its other records carry time alone, so that its match FIFO is empty while the leading lane's record waits for its watermark.
 The ``CTRL`` write that clears both enables is issued one cycle later in each pass, and lands while several such pairs are in the lane pipelines.
 
+Pairs half a circle on
+----------------------
+
+The merge orders records by the sign of their time difference, however long ago the last record was written.
+The gap run configures lanes 0 and 1 alike (split bus, both edges, bus clock on strobe 0, qualifiers on strobes 1 and 2, ``len_pos`` 0), enables predicate 0 of each with every mask 0, and sends a record on both lanes in every cycle.
+Records without a bus-clock edge carry time alone, up to 0xFFFF ticks each, with lane 0 one tick ahead of lane 1, so rules 2 and 3 hold throughout.
+A record with an edge is a one-beat tenure on tag 0 and is stored.
+Each case stores a record of time W on one lane and, about 32,770 records a lane later, a pair of records at one edge that stand around W + 2^31.
+The pair must leave in time order, and each W follows the pair before it by fewer than 2,048 ticks.
+The first pair comes right after the enable, with nothing stored before it, and the second spans the wrap of the lane times at 0xFFFFFFFF.
+
+.. list-table::
+   :header-rows: 1
+
+   * - W
+     - Lane of W
+     - Lane 0
+     - Lane 1
+   * - none
+     - 
+     - 0x80000001
+     - 0x7FFFFFFF
+   * - 0x80000003
+     - 0
+     - 0xFFFFFFFE
+     - 0x00000003
+   * - 0x00000059
+     - 1
+     - 0x80000059
+     - 0x80000058
+   * - 0x8000048A
+     - 0
+     - 0x00000489
+     - 0x0000048A
+   * - 0x00000BF5
+     - 1
+     - 0x80000BF4
+     - 0x80000BF6
+   * - 0x80001059
+     - 0
+     - 0x0000105A
+     - 0x00001057
+   * - 0x0000148A
+     - 1
+     - 0x80001486
+     - 0x8000148A
+   * - 0x80001BF5
+     - 0
+     - 0x00001BF8
+     - 0x00001BF2
+   * - 0x00002059
+     - 1
+     - 0x80002053
+     - 0x80002059
+
 RAM models
 ----------
 
diff -ru a/tb/bcr_tb.sv b/tb/bcr_tb.sv
--- a/tb/bcr_tb.sv
+++ b/tb/bcr_tb.sv
@@ -391,7 +391,13 @@
       return;
     end
     if (got !== expect_q[pick].head()) begin
+      int lane = int'(got[177:176]);
       fail($sformatf("record %0d: got %s, expected %s", records_out, cycle_text(got), cycle_text(expect_q[pick].head())));
+      // a record written ahead of its turn leaves its lane's queue, so that +max_errors counts each one once
+      if (lane != pick && expect_q[lane].size() > 0 && got === expect_q[lane].head()) begin
+        expect_q[lane].drop();
+        loose_q[lane].drop();
+      end
       return;
     end
     expect_q[pick].drop();
@@ -2091,6 +2097,89 @@
       flush();
     endtask
 
+    // run: pairs half the circle after the last record written
+    // Lanes 0 and 1 take a record in every cycle, lane 0 one tick ahead of lane 1, so that rules 2 and 3 hold
+    // throughout. Records with an edge are one-beat tenures on tag 0, which predicate 0 stores.
+    function void gap_step(bit [31:0] time0, bit [31:0] time1, bit [1:0] stored);
+      step_t st = '0;
+      for (int k = 0; k < 2; k++) begin
+        bit [31:0] stamp = k == 0 ? time0 : time1;
+        bit level = stored[k] ? agent[k].edge_level() : agent[k].still_level();
+        st.record[k] = agent[k].build(stamp, level, stored[k], stored[k], 8'h00, 1, rand32(), rand64());
+        st.present[k] = 1;
+      end
+      step_q.push_back(st);
+    endfunction
+
+    // lane 1 carried to target by time-only records of up to 0xFFFF ticks, lane 0 one tick ahead
+    task gap_walk(bit [31:0] target);
+      if (agent[0].last_stamp != agent[1].last_stamp + 1 || int'(target - agent[1].last_stamp) < 0) begin
+        fail($sformatf("stimulus: lanes at %h and %h cannot walk to %h", agent[0].last_stamp, agent[1].last_stamp, target));
+        return;
+      end
+      while (agent[1].last_stamp != target) begin
+        bit [31:0] left = target - agent[1].last_stamp;
+        bit [31:0] stamp = agent[1].last_stamp + (left > 32'hFFFF ? 32'hFFFF : left);
+        gap_step(stamp + 1, stamp, 2'b00);
+        if (step_q.size() >= 512) wait_fed(256);
+      end
+    endtask
+
+    // a stored record at time mark on one lane, then the pair at time0 and time1 and one step behind it
+    task gap_case(bit [31:0] mark, int mark_lane, bit [31:0] time0, bit [31:0] time1);
+      bit ahead = int'(time0 - time1) > 0;
+      bit [31:0] later = ahead ? time0 : time1;
+      if (mark_lane == 0) begin
+        gap_walk(mark - 2);
+        gap_step(mark, mark - 1, 2'b01);
+      end else if (mark_lane == 1) begin
+        gap_walk(mark - 1);
+        gap_step(mark + 1, mark, 2'b10);
+      end
+      gap_walk((ahead ? time1 : time0) - 2);
+      gap_step(time0, time1, 2'b11);
+      gap_step(later + 1, later, 2'b00);
+      check_agents();
+      note($sformatf("%s, lane 0 at %h, lane 1 at %h", mark_lane < 0 ? "nothing stored since the enable"
+                     : $sformatf("lane %0d stored %h", mark_lane, mark), time0, time1));
+    endtask
+
+    // W + 2^31 - below on lane lower and W + 2^31 + above on the other lane
+    task gap_around(bit [31:0] mark, int mark_lane, int lower, int below, int above);
+      bit [31:0] half = mark + 32'h8000_0000;
+      if (lower == 0) gap_case(mark, mark_lane, half - 32'(below), half + 32'(above));
+      else gap_case(mark, mark_lane, half + 32'(above), half - 32'(below));
+    endtask
+
+    task test_gap();
+      for (int k = 0; k < 2; k++) begin
+        configure_lane(k, 1'b1, 0, 1, 2, 0, 1'b1);
+        set_predicate(k, 0, match_all());
+      end
+      ready_mode = 1;
+      start_lanes(4'b0011);
+
+      // the first pair after the enable
+      gap_step(32'h1, 32'h0, 2'b00);
+      gap_case(0, -1, 32'h8000_0001, 32'h7FFF_FFFF);
+
+      // pairs around W + 2^31, the first across 0xFFFFFFFF
+      gap_around(32'h8000_0003, 0, 0, 5, 0);
+      gap_around(32'h0000_0059, 1, 1, 1, 0);
+      gap_around(32'h8000_048A, 0, 0, 1, 0);
+      gap_around(32'h0000_0BF5, 1, 0, 1, 1);
+      gap_around(32'h8000_1059, 0, 1, 2, 1);
+      gap_around(32'h0000_148A, 1, 0, 4, 0);
+      gap_around(32'h8000_1BF5, 0, 1, 3, 3);
+      gap_around(32'h0000_2059, 1, 0, 6, 0);
+
+      // the lanes meet at one time, so that the stream may stop
+      gap_step(agent[0].last_stamp, agent[0].last_stamp, 2'b00);
+      settle();
+      check_counters(1'b1);
+      flush();
+    endtask
+
     // run: lane times past 0xFFFFFFFF
     // Every lane counts on every other record, so that each counter also waits at 0xFFFF. The split lanes
     // alternate an address on an open tag, with its first beat, and a beat on a free tag. In-order lane 1
@@ -3918,7 +4007,7 @@
     foreach (runs[i]) begin
       case (runs[i])
         "wrap": watchdog_ns += 6_000_000;
-        "bist", "trigger_rate": watchdog_ns += 4_000_000;
+        "bist", "trigger_rate", "gap": watchdog_ns += 4_000_000;
         default: watchdog_ns += 3_000_000;
       endcase
     end
@@ -3951,6 +4040,7 @@
         "status": runner.test_status();
         "disable": runner.test_disable();
         "circle": runner.test_circle();
+        "gap": runner.test_gap();
         default: fail($sformatf("no run named %s", test_name));
       endcase
     end
