diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=split",
       "+test=inorder",
       "+test=predicates",
-      "+test=merge",
+      "+test=merge,disable,circle",
       "+test=wrap",
       "+test=output,status",
       "+test=ahb",
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,10 +6,13 @@
 Every transferred record is passed to the model, which predicts the cycle records that reach the record output, the ``trig_flag`` pulses 9 edges after the transfer edge and the lane counters.
 A pulse later than 11 edges fails as well, whatever the run.
 The record output is compared beat by beat in the predicted order, and the counters are read back over AHB when the traffic has stopped.
+The predicted order takes the stored records of every lane, disabled lanes included, by time and then by lane.
+A record made while two enabled lanes are 2^30 ticks or more apart (source rule 3 broken) has no place in that order, and may come whenever it heads its lane.
 
 The source sends one record a lane in each step and moves to the next step when every lane has taken its record.
 It keeps the source rules of the interface document, and the bench checks rules 2 and 3 on every transfer.
 A stall of ``tr_ready`` excuses rule 2 for that window.
+The circle run breaks rules 2 and 3 on purpose, and the check is off while it does.
 
 The clocks run at ``+period_ns`` (7.692 ns by default), 20 ns and 50 ns, with phases that never line up.
 Each run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and an error at the first failed check (``+max_errors=N`` carries on to the Nth).
@@ -32,7 +35,7 @@
    * - ``+test=predicates``
      - three rounds of random predicates on every field and mask, twins and disabled twins matching one cycle, ``HITS`` and its clear
    * - ``+test=merge``
-     - order across lanes, equal times in lane order, one lane idle between time-only records while another matches every bus cycle, sparse matches at full rate (``FIGURE accept_permille``), enable rules (rejected enable, ``STATUS`` clear, a lane disabled in mid-traffic that drains, times cleared by the next enable)
+     - order across lanes, equal times in lane order, one lane idle between time-only records while another matches every bus cycle, sparse matches at full rate (``FIGURE accept_permille``), enable rules (rejected enable, ``STATUS`` clear, a lane disabled in mid-traffic that drains in time order with the lanes that run on, times cleared by the next enable)
    * - ``+test=wrap``
      - lanes on both edges: ``ERR_BEAT``, ``ERR_ADDR`` and ``CYCLES`` carried past 0xFFFF with a pause at 0xFFFF, ``HITS`` of lane 3 predicate 5 carried to 65,592 (bit 16 set) by a match on every other cycle record, which stalls the lanes at the record output, then lane times carried past 0xFFFFFFFF, with tenures that span the wrap and matches on all lanes around it
    * - ``+test=output``
@@ -65,9 +68,13 @@
      - the seven trigger runs above, in turn
    * - ``+test=status``
      - ``STATUS`` bit 5 (buffer was full): clear after power-up, in every read below full while lane 0 alone fills the record buffer with ``rec_ready`` low and at level 511 with the lane at rest, set once the buffer is full with 530 records held, still set after a clear written while the buffer stays full, held at level 490 after 40 records out, kept by a ``STATUS`` write with bit 5 clear, by writes with bit 5 set to ``ID``, an unmapped address, a lane counter and a predicate register, and by ``hresetn`` and ``trst_n`` alone, then cleared by a ``STATUS`` write with bit 5 set and not set again by the drain; kept by a self-test started with the buffer full, and cleared by ``rst_core_n`` with the buffer full
+   * - ``+test=disable``
+     - lanes disabled in traffic, 24 times with lane 1 leading lane 0 and 24 times with lane 2 leading lane 1 at equal times, each disable landing one cycle later into the stream than the one before (see Lanes disabled in traffic): every record written in time order, the lower lane first at equal times, ``STATUS.drained`` and an empty buffer after each disable, and the counters at the end
+   * - ``+test=circle``
+     - lanes 0, 1 and 2 storing one record each at times 0x00000001, 0x55555556 and 0xAAAAAAAB, then at 0x00000001, 0x40000001 and 0x80000001, and at 0x00000001, 0x80000001 and 0x00000001, with lanes 1 and 2 carried there by time-only records with delta 0xFFFF: every record out, in any order, within 2,000 cycles of the disable that follows 400 cycles later, ``STATUS`` drained and empty, the next enable taken with every lane's ``TIME`` at 0; then ordinary traffic in time order
 
 ``+test`` may list runs separated by commas, which follow each other in one simulation, each from a new power-up with the bench's state cleared.
-The sign-off bench runs ``tap`` with ``model`` and ``output`` with ``status`` in this way, because it allows twelve runs.
+The sign-off bench runs ``tap`` with ``model``, ``output`` with ``status``, and ``merge`` with ``disable`` and ``circle`` in this way, because it allows twelve runs.
 
 ``+seed=N`` changes the stimulus of every run.
 A random start state of the design is the simulator's business; the resets fall just after time 0 so that a netlist sees their edges, and no output is judged before they have acted.
@@ -203,6 +210,17 @@
 A clear can meet a set only in a cycle in which the buffer is full, and while the buffer stays full the next cycle sets the bit again whichever of the two wins.
 The run therefore shows that a clear written while the buffer stays full does not stick, but it cannot tell from the ports which of the two wins inside the register.
 
+Lanes disabled in traffic
+-------------------------
+
+A write to ``CTRL`` may clear enables while records are in the lane pipelines, and the merge must still write them in time order.
+The disable run configures two lanes alike (split bus, both edges, bus clock on strobe 0, qualifiers on strobes 1 and 2, ``len_pos`` 0), with every bus-clock edge a one-beat tenure on tag 0.
+The leading lane takes a record in every cycle with delta 1 and stores one in four (predicate 0 compares the low four data bits with 0).
+The trailing lane takes a record in every other cycle with the time that the leading lane had 3 cycles before (2 at equal times), which keeps rule 2.
+Its records at every fourth cycle are one-beat tenures that predicate 0 stores, and each follows by two cycles a stored record of the leading lane with a time 1 later (or equal).
+Its other records carry time alone, so that its match FIFO is empty while the leading lane's record waits for its watermark.
+The ``CTRL`` write that clears both enables is issued one cycle later in each pass, and lands while several such pairs are in the lane pipelines.
+
 RAM models
 ----------
 
diff -ru a/tb/bcr_tb.sv b/tb/bcr_tb.sv
--- a/tb/bcr_tb.sv
+++ b/tb/bcr_tb.sv
@@ -130,12 +130,12 @@
   lane_model model [LANES];
   lane_agent agent [LANES];
   record_fifo expect_q [LANES];
+  edge_fifo loose_q [LANES];
   record_fifo made_log [LANES];
   edge_fifo flag_q [FLAGS];
   bit [3:0] enabled = 0;
   bit monitor_on = 0;
   bit lossy = 0;
-  bit relaxed = 0;
   bit quiet = 0;
   bit enable_watch = 0;
   longint records_out = 0;
@@ -172,8 +172,9 @@
   bit equal_times = 0;
   int absent_run [LANES];
 
-  // source rule checks
+  // source rule checks, off while the source breaks rules 2 and 3 on purpose
   bit [31:0] src_time [LANES];
+  bit unruly = 0;
   duty_list duty [LANES];
 
   // cycle records with a trigger-only match bit, kept and not kept
@@ -204,7 +205,10 @@
 
   function automatic void take(int k, transition_t r, longint edge_index);
     cycle_t made [$];
+    bit [31:0] times [LANES];
     model[k].take(r, made);
+    times = src_time;
+    times[k] = model[k].now;
     foreach (made[i]) begin
       bit [NPRED-1:0] m = NPRED'(made[i].match);
       made_log[k].put(made[i]);
@@ -214,6 +218,7 @@
       end
       if (model[k].stores(m)) begin
         expect_q[k].put(made[i]);
+        loose_q[k].put(longint'(times_apart(times, enabled | 4'(1 << k))));
         if ((m & model[k].trigger_mask()) != 0) kept_with_trigger++;
       end else if (m != 0) begin
         trigger_alone++;
@@ -227,6 +232,10 @@
 
   function automatic void source_rules(bit [3:0] moved, longint edge_index);
     bit stalled = 0;
+    if (unruly) begin
+      for (int k = 0; k < LANES; k++) duty[k].clear();
+      return;
+    end
     for (int k = 0; k < LANES; k++) begin
       if (enabled[k] && tr_ready[k] !== 1'b1) stalled = 1;
     end
@@ -362,7 +371,7 @@
   longint beats_moved = 0;
 
   function automatic void check_record(bit [191:0] got);
-    int pick = -1;
+    int pick;
     records_out++;
     if (file_mode) begin
       if (file_expect[file_index][192]) begin
@@ -376,14 +385,8 @@
       rewrite_kept.put(got);
       return;
     end
-    if (relaxed) begin
-      pick = int'(got[177:176]);
-    end else begin
-      for (int k = 0; k < LANES; k++) begin
-        if (expect_q[k].size() > 0 && (pick < 0 || earlier(expect_q[k].head(), expect_q[pick].head()))) pick = k;
-      end
-    end
-    if (pick < 0 || expect_q[pick].size() == 0) begin
+    pick = merge_next(expect_q, loose_q, got);
+    if (expect_q[pick].size() == 0) begin
       fail($sformatf("record %0d not expected: %s", records_out, cycle_text(got)));
       return;
     end
@@ -392,6 +395,7 @@
       return;
     end
     expect_q[pick].drop();
+    loose_q[pick].drop();
   endfunction
 
   always @(negedge clk_core) begin : output_monitor
@@ -458,7 +462,10 @@
   endfunction
 
   function automatic void forget_expectations();
-    for (int k = 0; k < LANES; k++) expect_q[k].clear();
+    for (int k = 0; k < LANES; k++) begin
+      expect_q[k].clear();
+      loose_q[k].clear();
+    end
     for (int b = 0; b < FLAGS; b++) flag_q[b].clear();
     beat_index = 0;
   endfunction
@@ -1207,7 +1214,6 @@
       end
       reg_read(REG_RECORDS, records);
       if (records !== 32'(records_out)) fail($sformatf("RECORDS %0d, %0d records came out", records, records_out));
-      relaxed = 0;
       ready_mode = saved_mode;
     endtask
 
@@ -1919,7 +1925,6 @@
       // drain of a disabled lane while the others run on
       gen_steps(700, 4'b0111, 1'b1);
       core_cycles(150);
-      relaxed = 1;
       leaving = 4'b0100;
       ctrl_write(4'b0011, 1'b1);
       wait_fed();
@@ -1945,6 +1950,147 @@
       flush();
     endtask
 
+    // run: lanes disabled in traffic
+    // The leading lane takes a record every cycle with delta 1, each a one-beat tenure, and stores one in four. The
+    // trailing lane takes a record in every other cycle with the time that the leading lane had behind cycles
+    // before, and so reaches every time of the leading lane within 4 cycles. Each stored record of the leading lane
+    // is followed two cycles later by a stored one of the trailing lane whose time is lower by 1 (behind 3) or equal
+    // (behind 2). The trailing lane's other records carry time alone, so that its match FIFO is empty while the
+    // leading lane's record waits.
+    function void trailing_steps(int lead, int trail, int behind, int n);
+      for (int s = 0; s < n; s++) begin
+        step_t st = '0;
+        bit [31:0] stamp = base_time + 32'(8 + s);
+        bit [63:0] data = rand64();
+        data[3:0] = s % 4 == 1 ? 4'h0 : 4'(1 + below(15));
+        st.record[lead] = agent[lead].build(stamp, agent[lead].edge_level(), 1'b1, 1'b1, 8'h00, 1, rand32(), data);
+        st.present[lead] = 1;
+        if (s % 2 == 1) begin
+          bit stored = s % 4 == 3;
+          bit level = stored ? agent[trail].edge_level() : agent[trail].still_level();
+          st.record[trail] = agent[trail].build(stamp - 32'(behind), level, stored, stored, 8'h00, 1, rand32(), rand64());
+          st.present[trail] = 1;
+        end
+        step_q.push_back(st);
+      end
+      base_time += 32'(8 + n);
+      check_agents();
+    endfunction
+
+    // Each pass disables both lanes one cycle later into the stream than the pass before, while the lane pipelines
+    // still hold pairs of a stored record of the leading lane and the earlier (or equal) one of the trailing lane.
+    // The counts are kept in a queue and judged after the loop, because a counter kept across the loop's waits read 0
+    // after it in the simulator.
+    task disable_passes(int lead, int trail, int behind, int passes);
+      bit [3:0] lanes = 4'((1 << lead) | (1 << trail));
+      longint taken [$];
+      longint first;
+      longint last;
+      for (int pass = 0; pass < passes; pass++) begin
+        start_lanes(lanes);
+        reset_figures();
+        trailing_steps(lead, trail, behind, 160);
+        quiet_step(lanes, 1);
+        core_cycles(12 + pass);
+        leaving = lanes;
+        ctrl_write(4'b0000, 1'b1);
+        wait_fed();
+        if (gone != lanes) fail($sformatf("lanes %b still accepting after the disable", lanes & ~gone));
+        leaving = 0;
+        gone = 0;
+        taken.push_back(accepted[trail]);
+        flush();
+      end
+      first = taken.min()[0];
+      last = taken.max()[0];
+      note($sformatf("lanes %0d and %0d, %0d ticks behind: %0d disables after %0d to %0d records of lane %0d",
+                     lead, trail, behind, passes, first, last, trail));
+      if (first < 4) fail($sformatf("stimulus: a disable after %0d records of lane %0d", first, trail));
+    endtask
+
+    task test_disable();
+      predicate_t quarter = match_all();
+      quarter.data_mask[3:0] = 4'hF;
+      for (int k = 0; k < 3; k++) configure_lane(k, 1'b1, 0, 1, 2, 0, 1'b1);
+      ready_mode = 1;
+
+      // lane 1 three ticks ahead of lane 0
+      set_predicate(0, 0, match_all());
+      set_predicate(1, 0, quarter);
+      disable_passes(1, 0, 3, 24);
+
+      // equal times, lane 2 ahead of lane 1
+      set_predicate(1, 0, match_all());
+      set_predicate(2, 0, quarter);
+      disable_passes(2, 1, 2, 24);
+      check_counters(1'b1);
+    endtask
+
+    // run: lane times around the circle
+    // Lanes 1 and 2 are carried to their times by records without a bus-clock edge, in parallel at one a cycle,
+    // while lane 0 stays at 0. Each lane then stores one record, and with the lanes a third or a half of the circle
+    // apart no order of the three is right.
+    task circle_case(bit [31:0] target1, bit [31:0] target2);
+      bit [31:0] status;
+      unruly = 1;
+      while (agent[1].last_stamp != target1 || agent[2].last_stamp != target2) begin
+        for (int s = 0; s < 256; s++) begin
+          step_t st = '0;
+          for (int k = 1; k <= 2; k++) begin
+            bit [31:0] left = (k == 1 ? target1 : target2) - agent[k].last_stamp;
+            if (left == 0) continue;
+            st.record[k] = agent[k].quiet(agent[k].last_stamp + (left > 32'hFFFF ? 32'hFFFF : left));
+            st.present[k] = 1;
+          end
+          if (st.present == 0) break;
+          step_q.push_back(st);
+        end
+        wait_fed(64);
+      end
+      begin
+        step_t st = '0;
+        for (int k = 0; k < 3; k++) begin
+          st.record[k] = agent[k].build(agent[k].last_stamp + 1, agent[k].edge_level(), 1'b1, 1'b1, 8'h40, 1, rand32(), rand64());
+          st.present[k] = 1;
+        end
+        step_q.push_back(st);
+      end
+      wait_fed();
+      core_cycles(400);
+      note($sformatf("lane times %h %h %h, %0d of 3 records out before the disable", model[0].now, model[1].now, model[2].now,
+                     3 - pending_records()));
+
+      // every record out once the lanes are disabled, and the next enable taken
+      ctrl_write(4'b0000, 1'b1);
+      unruly = 0;
+      wait_records(2000);
+      core_cycles(40);
+      reg_read(REG_STATUS, status);
+      if (!status[STATUS_DRAINED] || !status[STATUS_EMPTY] || status[25:16] != 0) begin
+        fail($sformatf("STATUS %h after the disable, expected drained, empty, level 0", status));
+      end
+      start_lanes(4'b0111);
+      for (int i = 0; i < 3; i++) reg_expect(lane_reg(i, REG_TIME), 0, $sformatf("lane %0d TIME after the enable", i));
+    endtask
+
+    task test_circle();
+      for (int k = 0; k < 3; k++) begin
+        configure_lane(k, 1'b1, 0, 1, 2, 0, 1'b1);
+        set_predicate(k, 0, match_all());
+      end
+      ready_mode = 1;
+      start_lanes(4'b0111);
+      circle_case(32'h5555_5555, 32'hAAAA_AAAA);
+      circle_case(32'h4000_0000, 32'h8000_0000);
+      circle_case(32'h8000_0000, 32'h0000_0000);
+
+      // ordinary traffic in time order after the last enable
+      run_steps(300, 4'b0111, 1'b1);
+      settle();
+      check_counters(1'b1);
+      flush();
+    endtask
+
     // run: lane times past 0xFFFFFFFF
     // Every lane counts on every other record, so that each counter also waits at 0xFFFF. The split lanes
     // alternate an address on an open tag, with its first beat, and a beat on a free tag. In-order lane 1
@@ -3675,7 +3821,7 @@
       for (int slot = 0; slot < 2; slot++) plan_scope[slot] = "";
       reset_figures();
       lossy = 0;
-      relaxed = 0;
+      unruly = 0;
       quiet = 0;
       file_mode = 0;
       garbage_idle = 0;
@@ -3731,6 +3877,7 @@
       model[k] = new(k);
       agent[k] = new(k);
       expect_q[k] = new;
+      loose_q[k] = new;
       made_log[k] = new;
       duty[k] = new;
       offered[k] = 0;
@@ -3802,6 +3949,8 @@
         "trigger_resets": runner.test_trigger_resets();
         "trigger_bist": runner.test_trigger_bist();
         "status": runner.test_status();
+        "disable": runner.test_disable();
+        "circle": runner.test_circle();
         default: fail($sformatf("no run named %s", test_name));
       endcase
     end
diff -ru a/tb/bcr_tb_pkg.sv b/tb/bcr_tb_pkg.sv
--- a/tb/bcr_tb_pkg.sv
+++ b/tb/bcr_tb_pkg.sv
@@ -275,6 +275,31 @@
     endfunction
   endclass
 
+  // two of the lanes 2^30 ticks or more apart, which source rule 3 forbids
+  function automatic bit times_apart(bit [31:0] times [LANES], bit [3:0] lanes);
+    for (int i = 0; i < LANES; i++) begin
+      for (int j = i + 1; j < LANES; j++) begin
+        int gap = int'(times[i] - times[j]);
+        if (lanes[i] && lanes[j] && (gap >= 2 ** 30 || gap <= -(2 ** 30))) return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Lane whose head the merge writes next. Stored records of every lane, enabled or disabled, go by time and then
+  // by lane, and the records of one lane in the order they were made. A record made while the lane times broke
+  // source rule 3 (loose) has no place in that order, so it may come whenever it heads its lane.
+  function automatic int merge_next(record_fifo queue [LANES], edge_fifo loose [LANES], bit [191:0] got);
+    int lane = int'(got[177:176]);
+    int pick = -1;
+    if (queue[lane].size() > 0 && loose[lane].head() != 0) return lane;
+    for (int k = 0; k < LANES; k++) begin
+      if (queue[k].size() == 0 || loose[k].head() != 0) continue;
+      if (pick < 0 || earlier(queue[k].head(), queue[pick].head())) pick = k;
+    end
+    return pick < 0 ? lane : pick;
+  endfunction
+
   // times another lane must reach within 4 cycles
   typedef struct {
     bit [31:0] stamp;
