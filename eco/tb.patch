diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -88,8 +88,8 @@
       "+test=ahb",
       "+test=resets",
       "+test=bist",
-      "+test=tap",
-      "+test=model"
+      "+test=tap,model",
+      "+test=trigger"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,7 +2,7 @@
 =========
 
 ``bcr_tb`` drives ``tabouret_bcr`` (instance ``dut``, default parameters) from its ports alone and checks it against a reference model kept in ``bcr_tb_pkg``.
-The model follows the interface document: lane time and strobe edges (rising, or both with ``LANE_CFG.both_edges``), both bus protocols, predicates, cycle records, trigger flags and the time-ordered merge.
+The model follows the interface document: lane time and strobe edges (rising, or both with ``LANE_CFG.both_edges``), both bus protocols, predicates and their trigger-only bits, cycle records, trigger flags and the time-ordered merge.
 Every transferred record is passed to the model, which predicts the cycle records that reach the record output, the ``trig_flag`` pulses 9 edges after the transfer edge and the lane counters.
 A pulse later than 11 edges fails as well, whatever the run.
 The record output is compared beat by beat in the predicted order, and the counters are read back over AHB when the traffic has stopped.
@@ -47,6 +47,25 @@
      - IR capture, IDCODE after ``trst_n``, after five TMS ones and when selected, every code without a register as a one-bit bypass, SCAN_MODE selected and left (by IR, TMS and ``trst_n``), an AHB write that lands while SCAN_MODE puts the fabric side on ``clk_core``, a scan through Pause-DR, an instruction through Pause-IR, instruction and data scans without a shift, ``BIST_CTRL`` and ``BIST_STATUS`` read paths, ``tdo`` low outside the shift states
    * - ``+test=model``
      - register writes and records from ``tests/cases/model_mixed.*``, with the output compared with the expected file in order, and with the bench's own model
+   * - ``+test=trigger_alone``
+     - trigger-only predicates alone on every lane (one matching every cycle record, one on the marker with a few more bits, one on a data bit, and one disabled with its trigger-only bit set): ``PRED_CTRL`` read back (with bits 31:2 written as ones and read as 0), every flag at its latency, ``HITS``, no record at the east edge, ``MATCHES`` 0, and ``RECORDS`` 0 with ``STATUS`` empty in mid-traffic and at rest
+   * - ``+test=trigger_both``
+     - trigger-only and ordinary predicates that match the same cycle records, twins among them, with a disabled predicate of each kind: records kept only for an ordinary match, with every enabled match bit in their ``match`` field
+   * - ``+test=trigger_rate``
+     - all four lanes on both edges at full rate, with a trigger-only predicate that matches every cycle record (at least four matches in three cycles over the lanes, which the run checks) and sparse ordinary matches, then 66,000 records a lane that each complete an in-order bus cycle, which carry ``HITS`` and ``CYCLES`` past 0xFFFF on consecutive counts, and ``FIGURE accept_permille`` over both parts (lowest lane, must be 1000)
+   * - ``+test=trigger_rewrite``
+     - ``PRED_CTRL`` of lane 0 predicate 6, which matches every cycle record, written 19 times in mid-traffic, with the trigger-only bit changed while the enable is kept, and with the predicate disabled and enabled again with a new trigger-only bit (see Predicate rewrites)
+   * - ``+test=trigger_handover``
+     - storing handed 16 times in mid-traffic between predicates 2 and 3 of lane 0, which both match every cycle record, in the order that the interface gives (the trigger-only bit of the new one cleared before that of the old one is set): ``MATCHES`` of the lane must have counted every cycle record that ``CYCLES`` counted; ``+handover_reversed`` sets the old one's bit first, against that order, and the run then fails
+   * - ``+test=trigger_resets``
+     - ``hresetn`` and ``trst_n`` alone in mid-traffic keep the trigger-only bits, and ``rst_core_n`` alone clears them with every other register, with ``PRED_CTRL`` of every predicate read back after each reset and checked traffic afterwards
+   * - ``+test=trigger_bist``
+     - a self-test started in mid-traffic with trigger-only bits set, ``PRED_CTRL`` of every predicate read back after it, and checked traffic once the lanes are enabled again
+   * - ``+test=trigger``
+     - the seven trigger runs above, in turn
+
+``+test`` may list runs separated by commas, which follow each other in one simulation, each from a new power-up with the bench's state cleared.
+The sign-off bench runs ``tap`` and ``model`` in this way, because it allows twelve runs.
 
 ``+seed=N`` changes the stimulus of every run.
 A random start state of the design is the simulator's business; the resets fall just after time 0 so that a netlist sees their edges, and no output is judged before they have acted.
@@ -163,6 +182,17 @@
      - 0
      - 0
 
+Predicate rewrites
+------------------
+
+A register write crosses from ``hclk`` into the core, so the bench does not know the core cycle in which it is made.
+A cycle record of lane 0 transferred from 10 cycles before a ``PRED_CTRL`` write is issued to 2 cycles after its response may show the pair of bits from before the write or the pair after it.
+The lane compares its records in order, so once one record in this window shows the new pair, every later one must.
+Records outside the windows must show the pair in force.
+The pair decides the flag of predicate 6, whether the record is kept, and bit 6 of its ``match`` field.
+During the run the flags of predicate 6 and the records of lane 0 at the east edge are logged, and they are judged record by record once the traffic is over.
+``HITS`` and ``MATCHES`` of the lane are then read against the judged outcome.
+
 RAM models
 ----------
 
diff -ru a/tb/bcr_tb.sv b/tb/bcr_tb.sv
--- a/tb/bcr_tb.sv
+++ b/tb/bcr_tb.sv
@@ -106,6 +106,7 @@
   always @(posedge clk_core) cyc <= cyc + 1;
 
   string test_name;
+  string runs [$];
   int errors = 0;
   int max_errors = 1;
   longint watchdog_ns = 3_000_000;
@@ -175,16 +176,50 @@
   bit [31:0] src_time [LANES];
   duty_list duty [LANES];
 
+  // cycle records with a trigger-only match bit, kept and not kept
+  longint kept_with_trigger = 0;
+  longint trigger_alone = 0;
+
+  // a predicate whose PRED_CTRL is rewritten in mid-traffic, with the cycle records, flags and kept records
+  // of its lane logged to be judged once the traffic is over
+  int rewrite_lane = -1;
+  int rewrite_pred = 0;
+  record_fifo rewrite_made = new;
+  edge_fifo rewrite_edge = new;
+  edge_fifo rewrite_raw = new;
+  edge_fifo rewrite_flags = new;
+  record_fifo rewrite_kept = new;
+
+  function automatic void rewrite_take(int k, cycle_t c, longint edge_index);
+    bit [NPRED-1:0] others = NPRED'(c.match);
+    others[rewrite_pred] = 1'b0;
+    rewrite_raw.put(longint'(model[k].fields_match(rewrite_pred, c.address, c.data, c.attributes)));
+    c.match = 12'(others);
+    rewrite_made.put(c);
+    rewrite_edge.put(edge_index);
+    for (int p = 0; p < NPRED; p++) begin
+      if (others[p]) flag_q[k * NPRED + p].put(edge_index);
+    end
+  endfunction
+
   function automatic void take(int k, transition_t r, longint edge_index);
     cycle_t made [$];
     model[k].take(r, made);
     foreach (made[i]) begin
+      bit [NPRED-1:0] m = NPRED'(made[i].match);
       made_log[k].put(made[i]);
-      if (made[i].match != 0) begin
+      if (k == rewrite_lane) begin
+        rewrite_take(k, made[i], edge_index);
+        continue;
+      end
+      if (model[k].stores(m)) begin
         expect_q[k].put(made[i]);
-        for (int p = 0; p < NPRED; p++) begin
-          if (made[i].match[p]) flag_q[k * NPRED + p].put(edge_index);
-        end
+        if ((m & model[k].trigger_mask()) != 0) kept_with_trigger++;
+      end else if (m != 0) begin
+        trigger_alone++;
+      end
+      for (int p = 0; p < NPRED; p++) begin
+        if (m[p]) flag_q[k * NPRED + p].put(edge_index);
       end
     end
     src_time[k] = model[k].now;
@@ -291,7 +326,9 @@
       for (int b = 0; b < FLAGS; b++) begin
         if (trig_flag[b] === 1'b1) begin
           flags_seen++;
-          if (flag_q[b].size() == 0) begin
+          if (rewrite_lane >= 0 && b == rewrite_lane * NPRED + rewrite_pred) begin
+            rewrite_flags.put(cyc - 9);
+          end else if (flag_q[b].size() == 0) begin
             fail($sformatf("trig_flag[%0d] (lane %0d predicate %0d) high with no matching record", b, b / NPRED, b % NPRED));
           end else begin
             longint delay;
@@ -335,6 +372,10 @@
       end
       file_index++;
     end
+    if (rewrite_lane >= 0 && int'(got[177:176]) == rewrite_lane) begin
+      rewrite_kept.put(got);
+      return;
+    end
     if (relaxed) begin
       pick = int'(got[177:176]);
     end else begin
@@ -542,7 +583,7 @@
     if ((offset - 'h100) / 'h40 >= NPRED) return 0;
     field = (offset - 'h100) % 'h40;
     if (field <= 'h18) return 32'hFFFF_FFFF;
-    if (field == 'h1C) return 32'h1;
+    if (field == 'h1C) return 32'h3;
     return 0;
   endfunction
 
@@ -580,7 +621,10 @@
         model[k].pred[p].attr_value = value[15:0];
         model[k].pred[p].attr_mask = value[31:16];
       end
-      'h1C: model[k].pred[p].enable = value[0];
+      'h1C: begin
+        model[k].pred[p].enable = value[0];
+        model[k].pred[p].trigger_only = value[1];
+      end
       'h20: model[k].hits[p] = 0;
       default: ;
     endcase
@@ -829,7 +873,11 @@
     // the predicate is disabled while its fields change
     task set_predicate(int k, int p, predicate_t v);
       predicate_t old = model[k].pred[p];
-      if (old.enable) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h0);
+      bit [1:0] control = {old.trigger_only, old.enable};
+      if (old.enable) begin
+        reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h0);
+        control = 0;
+      end
       if (old.addr_value != v.addr_value) reg_write(pred_reg(k, p, REG_ADDR_VALUE), v.addr_value);
       if (old.addr_mask != v.addr_mask) reg_write(pred_reg(k, p, REG_ADDR_MASK), v.addr_mask);
       if (old.data_value[31:0] != v.data_value[31:0]) reg_write(pred_reg(k, p, REG_DATA_VALUE_LO), v.data_value[31:0]);
@@ -837,7 +885,7 @@
       if (old.data_mask[31:0] != v.data_mask[31:0]) reg_write(pred_reg(k, p, REG_DATA_MASK_LO), v.data_mask[31:0]);
       if (old.data_mask[63:32] != v.data_mask[63:32]) reg_write(pred_reg(k, p, REG_DATA_MASK_HI), v.data_mask[63:32]);
       if (old.attr_value != v.attr_value || old.attr_mask != v.attr_mask) reg_write(pred_reg(k, p, REG_ATTR), {v.attr_mask, v.attr_value});
-      if (v.enable) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h1);
+      if (v.enable || control != {v.trigger_only, v.enable}) reg_write(pred_reg(k, p, REG_PRED_CTRL), {30'h0, v.trigger_only, v.enable});
     endtask
 
     function predicate_t marker_predicate();
@@ -875,7 +923,7 @@
     task clear_predicates();
       for (int k = 0; k < LANES; k++) begin
         for (int p = 0; p < NPRED; p++) begin
-          if (model[k].pred[p].enable) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h0);
+          if (model[k].pred[p].enable || model[k].pred[p].trigger_only) reg_write(pred_reg(k, p, REG_PRED_CTRL), 32'h0);
         end
       end
     endtask
@@ -2994,6 +3042,522 @@
       file_mode = 0;
     endtask
 
+    // runs: trigger-only predicates
+    function predicate_t trigger_only_of(predicate_t v);
+      v.trigger_only = 1;
+      return v;
+    endfunction
+
+    function predicate_t data_bits(bit [63:0] bits);
+      predicate_t v = no_predicate();
+      v.enable = 1;
+      v.data_value = bits;
+      v.data_mask = bits;
+      return v;
+    endfunction
+
+    task check_pred_ctrl(string when);
+      for (int k = 0; k < LANES; k++) begin
+        for (int p = 0; p < NPRED; p++) begin
+          reg_expect(pred_reg(k, p, REG_PRED_CTRL), {30'h0, model[k].pred[p].trigger_only, model[k].pred[p].enable},
+                     $sformatf("lane %0d predicate %0d PRED_CTRL %s", k, p, when));
+        end
+      end
+    endtask
+
+    function longint hits_of(int p);
+      longint n = 0;
+      for (int k = 0; k < LANES; k++) n += model[k].hits[p];
+      return n;
+    endfunction
+
+    // trigger-only matches alone raise flags and count in HITS, and nothing is kept
+    task test_trigger_alone();
+      knobs_t k = default_knobs();
+      bit [31:0] value;
+      longint beats_before = beats_moved;
+      mixed_lanes();
+      for (int i = 0; i < LANES; i++) begin
+        predicate_t v = trigger_only_of(marker_predicate());
+        set_predicate(i, 0, trigger_only_of(match_all()));
+        set_predicate(i, 1, trigger_only_of(marker_mix()));
+        set_predicate(i, 2, trigger_only_of(data_bits(64'h20)));
+        v.enable = 0;
+        set_predicate(i, 3, v);
+      end
+      // bits that PRED_CTRL does not define read as 0
+      reg_write(pred_reg(3, 9, REG_PRED_CTRL), 32'hFFFF_FFFE);
+      check_pred_ctrl("with trigger-only bits set");
+      k.match_permille = 300;
+      k.error_permille = 10;
+      set_knobs(k);
+      gap_min = 1;
+      gap_max = 20;
+      ready_mode = 1;
+      start_lanes(4'hF);
+      gen_steps(900, 4'hF, 1'b0);
+      while (step_q.size() > 150) begin
+        reg_read(REG_STATUS, value);
+        if (!value[STATUS_EMPTY] || value[25:16] != 0) fail($sformatf("STATUS %h in traffic with trigger-only matches alone", value));
+        reg_expect(REG_RECORDS, 0, "RECORDS in traffic with trigger-only matches alone");
+      end
+      settle();
+      check_counters(1'b1);
+      expect_drained_enabled();
+      reg_expect(REG_RECORDS, 0, "RECORDS after trigger-only matches alone");
+      note($sformatf("%0d flags, %0d cycle records matched, %0d records out", flags_seen, trigger_alone, records_out));
+      if (records_out != 0 || beats_moved != beats_before) fail("a record left the east edge with trigger-only matches alone");
+      for (int i = 0; i < LANES; i++) begin
+        if (model[i].match_count != 0) fail($sformatf("model: lane %0d counts %0d MATCHES from trigger-only predicates", i, model[i].match_count));
+      end
+      if (trigger_alone < 500 || hits_of(1) == 0 || hits_of(2) == 0) fail($sformatf("stimulus: %0d cycle records matched", trigger_alone));
+      flush();
+    endtask
+
+    // records that match both kinds are kept with every match bit, and those of trigger-only predicates alone are not
+    task test_trigger_both();
+      knobs_t k = default_knobs();
+      mixed_lanes();
+      for (int i = 0; i < LANES; i++) begin
+        predicate_t v = trigger_only_of(match_all());
+        set_predicate(i, 0, trigger_only_of(marker_predicate()));
+        set_predicate(i, 1, marker_mix());
+        set_predicate(i, 2, trigger_only_of(data_bits(64'h20)));
+        set_predicate(i, 3, data_bits(64'hF00));
+        v.enable = 0;
+        set_predicate(i, 4, v);
+        v = match_all();
+        v.enable = 0;
+        set_predicate(i, 5, v);
+        if (i % 2 == 1) set_predicate(i, 6, trigger_only_of(data_bits(64'h20)));
+      end
+      check_pred_ctrl("with trigger-only bits set");
+      k.match_permille = 250;
+      k.error_permille = 10;
+      set_knobs(k);
+      gap_min = 1;
+      gap_max = 20;
+      ready_mode = 3;
+      start_lanes(4'hF);
+      run_steps(900, 4'hF, 1'b1);
+      finish_traffic(1'b1);
+      note($sformatf("%0d records kept with a trigger-only match bit, %0d cycle records matched by trigger-only predicates alone, %0d records out",
+                     kept_with_trigger, trigger_alone, records_out));
+      if (kept_with_trigger < 50 || trigger_alone < 200) fail("stimulus: too few records of each kind");
+    endtask
+
+    // trigger-only matches far above one in three cycles on every lane leave the lanes at full rate
+    task test_trigger_rate();
+      knobs_t k = default_knobs();
+      longint cycles;
+      int accept;
+      mixed_lanes(1'b1);
+      for (int i = 0; i < LANES; i++) begin
+        set_predicate(i, 0, trigger_only_of(match_all()));
+        set_predicate(i, 1, marker_predicate());
+        set_predicate(i, 2, trigger_only_of(data_bits(64'h20)));
+      end
+      k.address_permille = 250;
+      k.beat_permille = 550;
+      k.both_permille = 200;
+      k.match_permille = 60;
+      set_knobs(k);
+      gap_min = 1;
+      gap_max = 24;
+      ready_mode = 1;
+      start_lanes(4'hF);
+      reset_figures();
+      run_steps(2400, 4'hF, 1'b1);
+      wait_fed();
+      cycles = last_transfer - first_offer + 1;
+      accept = accept_permille();
+      note($sformatf("%0d trigger-only matches of predicate 0 and %0d kept records in %0d cycles, %0d per thousand cycles",
+                     hits_of(0), pending_records() + records_out, cycles, hits_of(0) * 1000 / cycles));
+      if (hits_of(0) * 3 < cycles * 4) fail($sformatf("stimulus: %0d trigger-only matches in %0d cycles", hits_of(0), cycles));
+      if (accept < 1000) fail($sformatf("lanes accepted %0d records per thousand offered with random traffic", accept));
+      finish_traffic(1'b1);
+
+      // a cycle record in every record on every lane, so that HITS and CYCLES pass 0xFFFF on consecutive counts
+      edge_lanes(1'b0);
+      start_lanes(4'hF);
+      reset_figures();
+      every_cycle_steps(66000);
+      if (accept_permille() < 1000) fail($sformatf("lanes accepted %0d records per thousand offered with a cycle record in each", accept_permille()));
+      if (accept_permille() < accept) accept = accept_permille();
+      $display("FIGURE accept_permille %0d", accept);
+      settle();
+      note($sformatf("lane 0 counts %0d CYCLES and %0d HITS of predicate 0", model[0].cycles, model[0].hits[0]));
+      if (model[0].hits[0] < 32'h1_0000) fail("stimulus: HITS did not pass 0xFFFF");
+      check_counters(1'b1);
+      flush();
+    endtask
+
+    // in-order lanes on both edges: an address, then both qualifiers in every record, each of which completes
+    // the tenure of the record before
+    task every_cycle_steps(int n);
+      int sent = 0;
+      while (sent < n) begin
+        for (int s = 0; s < 256 && sent < n; s++) begin
+          step_t st = '0;
+          for (int k = 0; k < LANES; k++) begin
+            bit [63:0] data = {~MATCH_MARK, 56'(rand64())};
+            st.record[k] = agent[k].build(base_time, agent[k].edge_level(), 1'b1, sent > 0, 8'h0, 1, rand32(), data);
+            st.present[k] = 1;
+          end
+          base_time += 32'(1 + below(20));
+          step_q.push_back(st);
+          sent++;
+        end
+        check_agents();
+        wait_fed(64);
+      end
+      quiet_step(4'hF, 1);
+      wait_fed();
+    endtask
+
+    // PRED_CTRL of lane 0 predicate 6 rewritten in mid-traffic: the trigger-only bit changed with the enable kept,
+    // and the predicate disabled, and enabled with a new trigger-only bit
+    edge_fifo rewrite_issue = new;
+    edge_fifo rewrite_done = new;
+    edge_fifo rewrite_pair = new;
+    bit [1:0] rewrite_first;
+    int flag_index;
+    int kept_index;
+    int telling;
+
+    function bit pair_fits(bit [1:0] pair, cycle_t c, bit raw, bit flag, bit kept, bit [191:0] got);
+      bit hit = pair[0] && raw;
+      bit [NPRED-1:0] m = NPRED'(c.match);
+      cycle_t want = c;
+      m[rewrite_pred] = hit;
+      want.match = 12'(m);
+      if (flag != hit) return 0;
+      if (kept != (model[rewrite_lane].stores(NPRED'(c.match)) || (hit && !pair[1]))) return 0;
+      return !kept || got === want;
+    endfunction
+
+    // A record shows the pair of bits from before a write or the pair after it. Records of a lane are compared
+    // in order, so once one in a write's window shows the new pair, every later one does.
+    function void judge_rewrite();
+      int w = 0;
+      bit [1:0] pair = rewrite_first;
+      bit [1:0] next_pair;
+      bit switched = 0;
+      flag_index = 0;
+      kept_index = 0;
+      telling = 0;
+      for (int i = 0; i < rewrite_made.size(); i++) begin
+        cycle_t c = rewrite_made.at(i);
+        longint e = rewrite_edge.at(i);
+        bit raw = rewrite_raw.at(i) != 0;
+        bit flag = 0;
+        bit kept = 0;
+        bit [191:0] got = 0;
+        bit in_window;
+        bit old_fits;
+        bit new_fits;
+        while (w < rewrite_pair.size() && e > rewrite_done.at(w) + 2) begin
+          pair = 2'(rewrite_pair.at(w));
+          w++;
+          switched = 0;
+        end
+        while (flag_index < rewrite_flags.size() && rewrite_flags.at(flag_index) < e) begin
+          fail($sformatf("trig_flag[%0d] for a record at cycle %0d, which made no cycle record", rewrite_lane * NPRED + rewrite_pred, rewrite_flags.at(flag_index)));
+          flag_index++;
+        end
+        if (flag_index < rewrite_flags.size() && rewrite_flags.at(flag_index) == e) begin
+          flag = 1;
+          flag_index++;
+        end
+        if (kept_index < rewrite_kept.size() && rewrite_kept.at(kept_index)[177:0] == c[177:0]) begin
+          kept = 1;
+          got = rewrite_kept.at(kept_index);
+          kept_index++;
+        end
+        in_window = w < rewrite_pair.size() && e >= rewrite_issue.at(w) - 10;
+        next_pair = in_window ? 2'(rewrite_pair.at(w)) : pair;
+        old_fits = !switched && pair_fits(pair, c, raw, flag, kept, got);
+        new_fits = in_window && pair_fits(next_pair, c, raw, flag, kept, got);
+        if (in_window && old_fits != new_fits) telling++;
+        if (!old_fits && !new_fits) begin
+          fail($sformatf("lane %0d record transferred at cycle %0d: flag %b, kept %b, match %h; PRED_CTRL %b before, %b %s",
+                         rewrite_lane, e, flag, kept, got[189:178], pair, next_pair,
+                         in_window ? "after the write under way" : "with no write under way"));
+        end else if (!old_fits) begin
+          switched = 1;
+        end
+      end
+    endfunction
+
+    // The simulator took the indices as still 0 in the first test after the loop above, so these are read in a
+    // function of their own.
+    function void judge_rest(int unsigned hits_before, int unsigned matches_before);
+      if (flag_index < rewrite_flags.size()) fail($sformatf("%0d flags of lane %0d predicate %0d after its last cycle record",
+                                                            rewrite_flags.size() - flag_index, rewrite_lane, rewrite_pred));
+      if (kept_index < rewrite_kept.size()) fail($sformatf("lane %0d record %s out of order or not made", rewrite_lane, cycle_text(rewrite_kept.at(kept_index))));
+      note($sformatf("%0d writes, %0d cycle records of which %0d in their windows told the pairs apart, %0d flags, %0d kept",
+                     rewrite_pair.size(), rewrite_made.size(), telling, flag_index, kept_index));
+      if (telling < 4 * rewrite_pair.size()) fail("stimulus: too few cycle records in the windows of the writes");
+      model[rewrite_lane].hits[rewrite_pred] = hits_before + 32'(flag_index);
+      model[rewrite_lane].match_count = matches_before + 32'(kept_index);
+    endfunction
+
+    task test_trigger_rewrite();
+      knobs_t k = default_knobs();
+      bit [1:0] order [6] = '{2'b11, 2'b01, 2'b00, 2'b11, 2'b10, 2'b01};
+      bit [31:0] status;
+      int unsigned hits_before;
+      int unsigned matches_before;
+      mixed_lanes(1'b1);
+      for (int i = 0; i < LANES; i++) begin
+        set_predicate(i, 0, trigger_only_of(data_bits(64'h20)));
+        set_predicate(i, 1, marker_predicate());
+      end
+      set_predicate(0, 6, match_all());
+      k.address_permille = 250;
+      k.beat_permille = 550;
+      k.both_permille = 200;
+      k.match_permille = 100;
+      set_knobs(k);
+      gap_min = 1;
+      gap_max = 20;
+      ready_mode = 1;
+      start_lanes(4'hF);
+
+      rewrite_lane = 0;
+      rewrite_pred = 6;
+      rewrite_first = {model[0].pred[6].trigger_only, model[0].pred[6].enable};
+      hits_before = model[0].hits[6];
+      matches_before = model[0].match_count;
+      rewrite_issue.clear();
+      rewrite_done.clear();
+      rewrite_pair.clear();
+      rewrite_made.clear();
+      rewrite_edge.clear();
+      rewrite_raw.clear();
+      rewrite_flags.clear();
+      rewrite_kept.clear();
+      gen_steps(1400, 4'hF, 1'b1);
+      core_cycles(40);
+      for (int n = 0; n < 19; n++) begin
+        bit [1:0] pair = order[n % 6];
+        core_cycles(20 + below(20));
+        rewrite_issue.put(cyc);
+        reg_write(pred_reg(0, 6, REG_PRED_CTRL), {30'h0, pair});
+        rewrite_done.put(cyc);
+        rewrite_pair.put(longint'(pair));
+      end
+      if (step_q.size() == 0) fail("stimulus: the traffic ended before the last write");
+      settle();
+      wait_records(40000);
+      status = 0;
+      for (int n = 0; n < 100 && !status[STATUS_EMPTY]; n++) reg_read(REG_STATUS, status);
+      flush();
+      judge_rewrite();
+      judge_rest(hits_before, matches_before);
+      rewrite_lane = -1;
+      check_counters(1'b1);
+    endtask
+
+    // Storing handed between predicates 2 and 3 of lane 0, which both match every cycle record, in the order that
+    // the interface gives: the trigger-only bit of the new one cleared before that of the old one is set. Every
+    // cycle record of the lane is then kept, those compared between the two writes included. With
+    // +handover_reversed the old one's bit is set first, against that order, and the run must fail.
+    task test_trigger_handover();
+      knobs_t k = default_knobs();
+      bit reversed = $test$plusargs("handover_reversed");
+      string order = reversed ? "reversed" : "stated";
+      int from = 2;
+      int to = 3;
+      longint between = 0;
+      bit [31:0] cycles_before;
+      bit [31:0] matches_before;
+      bit [31:0] cycles_after;
+      bit [31:0] matches_after;
+      mixed_lanes(1'b1);
+      for (int i = 1; i < LANES; i++) set_predicate(i, 1, marker_predicate());
+      set_predicate(0, 2, match_all());
+      set_predicate(0, 3, trigger_only_of(match_all()));
+      check_pred_ctrl("before the hand-overs");
+      k.address_permille = 250;
+      k.beat_permille = 550;
+      k.both_permille = 200;
+      k.match_permille = 100;
+      set_knobs(k);
+      gap_min = 1;
+      gap_max = 20;
+      ready_mode = 1;
+      reg_read(lane_reg(0, REG_CYCLES), cycles_before);
+      reg_read(lane_reg(0, REG_MATCHES), matches_before);
+      start_lanes(4'hF);
+      gen_steps(2400, 4'hF, 1'b1);
+      core_cycles(40);
+      for (int n = 0; n < 16; n++) begin
+        longint made_before;
+        core_cycles(20 + below(20));
+        made_before = longint'(model[0].cycles);
+        if (reversed) begin
+          reg_write(pred_reg(0, from, REG_PRED_CTRL), 32'h3);
+          reg_write(pred_reg(0, to, REG_PRED_CTRL), 32'h1);
+        end else begin
+          reg_write(pred_reg(0, to, REG_PRED_CTRL), 32'h1);
+          reg_write(pred_reg(0, from, REG_PRED_CTRL), 32'h3);
+        end
+        between += longint'(model[0].cycles) - made_before;
+        from = 5 - from;
+        to = 5 - to;
+      end
+      if (step_q.size() == 0) fail("stimulus: the traffic ended before the last hand-over");
+      settle();
+      check_pred_ctrl("after the hand-overs");
+      reg_read(lane_reg(0, REG_CYCLES), cycles_after);
+      reg_read(lane_reg(0, REG_MATCHES), matches_after);
+      note($sformatf("16 hand-overs in the %s order, %0d cycle records of lane 0 during their writes, %0d cycle records and %0d kept in all",
+                     order, between, cycles_after - cycles_before,
+                     matches_after - matches_before));
+      if (matches_after - matches_before != cycles_after - cycles_before) begin
+        fail($sformatf("lane 0 kept %0d of %0d cycle records across the hand-overs", matches_after - matches_before,
+                       cycles_after - cycles_before));
+      end
+      if (between < 32) fail($sformatf("stimulus: %0d cycle records of lane 0 during the writes of the hand-overs", between));
+      check_counters(1'b1);
+      flush();
+    endtask
+
+    // hresetn and trst_n keep the trigger-only bits, and rst_core_n clears them with every other register
+    task trigger_setup();
+      knobs_t k = default_knobs();
+      mixed_lanes();
+      for (int i = 0; i < LANES; i++) begin
+        predicate_t v = trigger_only_of(match_all());
+        set_predicate(i, 0, trigger_only_of(marker_predicate()));
+        set_predicate(i, 1, marker_mix());
+        set_predicate(i, 2, trigger_only_of(data_bits(64'h20)));
+        v.enable = 0;
+        set_predicate(i, 3 + i, v);
+      end
+      k.match_permille = 200;
+      k.error_permille = 10;
+      set_knobs(k);
+      gap_min = 1;
+      gap_max = 20;
+      ready_mode = 3;
+    endtask
+
+    task test_trigger_resets();
+      bit [63:0] captured;
+      trigger_setup();
+      check_pred_ctrl("with trigger-only bits set");
+
+      start_lanes(4'hF);
+      gen_steps(1500, 4'hF, 1'b1);
+      core_cycles(300);
+      #(below(20000) / 1000.0);
+      fabric_reset_pin(1'b0);
+      #200.0;
+      fabric_reset_pin(1'b1);
+      after_release();
+      check_pred_ctrl("after hresetn");
+      finish_traffic(1'b1);
+
+      start_lanes(4'hF);
+      gen_steps(1200, 4'hF, 1'b1);
+      core_cycles(200);
+      tap_instruction(IR_BYPASS);
+      tap_pulse_trst();
+      tap_dr(64'h0, 32, captured);
+      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h in the first scan after trst_n", captured[31:0]));
+      check_pred_ctrl("after trst_n");
+      finish_traffic(1'b1);
+
+      start_lanes(4'hF);
+      gen_steps(3000, 4'hF, 1'b1);
+      core_cycles(500 + below(20));
+      #(below(7000) / 1000.0);
+      core_reset(200.0);
+      fork
+        after_core_reset();
+        after_release();
+      join
+      registers_at_reset();
+      check_pred_ctrl("after rst_core_n");
+
+      // the same set-up again, and checked traffic
+      trigger_setup();
+      start_lanes(4'hF);
+      run_steps(600, 4'hF, 1'b1);
+      finish_traffic(1'b1);
+      note($sformatf("%0d records kept with a trigger-only match bit, %0d cycle records matched by trigger-only predicates alone",
+                     kept_with_trigger, trigger_alone));
+    endtask
+
+    // a self-test in mid-traffic keeps the trigger-only bits with the rest of the configuration
+    task test_trigger_bist();
+      longint started;
+      bit [18:0] status;
+      bit previous;
+      trigger_setup();
+      ready_mode = 1;
+      start_lanes(4'hF);
+      gen_steps(1000, 4'hF, 1'b1);
+      core_cycles(400);
+      bist_begin(started);
+      bist_wait_done(started, status);
+      if (status !== 19'h1) fail($sformatf("BIST_STATUS %b on clean memories", status));
+      bist_start_bit(1'b0, previous);
+      bist_end();
+      check_pred_ctrl("after a self-test");
+      clear_lane_counters(1'b1);
+      start_lanes(4'hF);
+      run_steps(600, 4'hF, 1'b1);
+      finish_traffic(1'b1);
+      note($sformatf("%0d records kept with a trigger-only match bit, %0d cycle records matched by trigger-only predicates alone",
+                     kept_with_trigger, trigger_alone));
+      if (trigger_alone < 200) fail("stimulus: too few cycle records matched by trigger-only predicates alone");
+    endtask
+
+    // state of the bench and of the design as after power-up, between runs of one simulation
+    task fresh_start();
+      monitor_on = 0;
+      ahb_check = 0;
+      enable_watch = 0;
+      feed_abort();
+      forget_expectations();
+      shadow_reset();
+      clear_faults();
+      for (int k = 0; k < LANES; k++) begin
+        agent[k].restart();
+        knobs[k] = default_knobs();
+        absent_run[k] = 0;
+        made_log[k].clear();
+        src_time[k] = 0;
+      end
+      for (int slot = 0; slot < 2; slot++) plan_scope[slot] = "";
+      reset_figures();
+      lossy = 0;
+      relaxed = 0;
+      quiet = 0;
+      file_mode = 0;
+      garbage_idle = 0;
+      leaving = 0;
+      gone = 0;
+      base_time = 0;
+      gap_min = 1;
+      gap_max = 16;
+      equal_times = 0;
+      ready_mode = 1;
+      beat_allowance = 0;
+      credit_lane = -1;
+      rewrite_lane = -1;
+      flags_seen = 0;
+      kept_with_trigger = 0;
+      trigger_alone = 0;
+      ahb_wait_min = 1000;
+      ahb_wait_max = 0;
+      power_up();
+      tap_state = TLR;
+    endtask
+
   endclass
 
   bench runner;
@@ -3039,29 +3603,67 @@
     void'($value$plusargs("max_errors=%d", max_errors));
     rng_seed(seed);
     clear_faults();
-    case (test_name)
-      "wrap": watchdog_ns = 6_000_000;
-      "bist": watchdog_ns = 4_000_000;
-      default: watchdog_ns = 3_000_000;
-    endcase
+
+    // +test may list runs, separated by commas, which follow each other from a fresh start
+    begin
+      int start;
+      string name;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          name = test_name.substr(start, i - 1);
+          if (name == "trigger") begin
+            runs.push_back("trigger_alone");
+            runs.push_back("trigger_both");
+            runs.push_back("trigger_rate");
+            runs.push_back("trigger_rewrite");
+            runs.push_back("trigger_handover");
+            runs.push_back("trigger_resets");
+            runs.push_back("trigger_bist");
+          end else begin
+            runs.push_back(name);
+          end
+          start = i + 1;
+        end
+      end
+    end
+    watchdog_ns = 0;
+    foreach (runs[i]) begin
+      case (runs[i])
+        "wrap": watchdog_ns += 6_000_000;
+        "bist", "trigger_rate": watchdog_ns += 4_000_000;
+        default: watchdog_ns += 3_000_000;
+      endcase
+    end
 
     runner = new;
     runner.power_up();
-    case (test_name)
-      "workload": runner.test_workload();
-      "split": runner.test_split();
-      "inorder": runner.test_inorder();
-      "predicates": runner.test_predicates();
-      "merge": runner.test_merge();
-      "wrap": runner.test_wrap();
-      "output": runner.test_output();
-      "ahb": runner.test_ahb();
-      "resets": runner.test_resets();
-      "bist": runner.test_bist();
-      "tap": runner.test_tap();
-      "model": runner.test_model();
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    foreach (runs[i]) begin
+      if (i > 0) runner.fresh_start();
+      test_name = runs[i];
+      case (test_name)
+        "workload": runner.test_workload();
+        "split": runner.test_split();
+        "inorder": runner.test_inorder();
+        "predicates": runner.test_predicates();
+        "merge": runner.test_merge();
+        "wrap": runner.test_wrap();
+        "output": runner.test_output();
+        "ahb": runner.test_ahb();
+        "resets": runner.test_resets();
+        "bist": runner.test_bist();
+        "tap": runner.test_tap();
+        "model": runner.test_model();
+        "trigger_alone": runner.test_trigger_alone();
+        "trigger_both": runner.test_trigger_both();
+        "trigger_rate": runner.test_trigger_rate();
+        "trigger_rewrite": runner.test_trigger_rewrite();
+        "trigger_handover": runner.test_trigger_handover();
+        "trigger_resets": runner.test_trigger_resets();
+        "trigger_bist": runner.test_trigger_bist();
+        default: fail($sformatf("no run named %s", test_name));
+      endcase
+    end
     runner.core_cycles(20);
     if (pending_records() != 0) fail($sformatf("%0d expected records never came", pending_records()));
     if (errors > 0) begin
diff -ru a/tb/bcr_tb_pkg.sv b/tb/bcr_tb_pkg.sv
--- a/tb/bcr_tb_pkg.sv
+++ b/tb/bcr_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam bit [15:0] REG_CTRL = 16'h0004;
   localparam bit [15:0] REG_STATUS = 16'h0008;
   localparam bit [15:0] REG_RECORDS = 16'h000C;
-  localparam bit [31:0] ID_VALUE = {16'h0BC2, 8'h01, 8'(NPRED)};
+  localparam bit [31:0] ID_VALUE = {16'h0BC2, 8'h02, 8'(NPRED)};
 
   // lane registers, offsets within the lane block
   localparam bit [15:0] REG_LANE_CFG = 16'h000;
@@ -172,6 +172,7 @@
 
   typedef struct {
     bit enable;
+    bit trigger_only;
     bit [31:0] addr_value;
     bit [31:0] addr_mask;
     bit [63:0] data_value;
@@ -237,6 +238,9 @@
     function longint head();
       return items[0];
     endfunction
+    function longint at(int index);
+      return items[index];
+    endfunction
     function void drop();
       void'(items.pop_front());
     endfunction
@@ -370,17 +374,29 @@
       return order[index].seq;
     endfunction
 
+    function bit fields_match(int p, bit [31:0] address, bit [63:0] data, bit [15:0] attributes);
+      return ((address ^ pred[p].addr_value) & pred[p].addr_mask) == 0
+             && ((data ^ pred[p].data_value) & pred[p].data_mask) == 0
+             && ((attributes ^ pred[p].attr_value) & pred[p].attr_mask) == 0;
+    endfunction
+
     function bit [NPRED-1:0] match_of(bit [31:0] address, bit [63:0] data, bit [15:0] attributes);
       bit [NPRED-1:0] m = 0;
-      for (int p = 0; p < NPRED; p++) begin
-        m[p] = pred[p].enable
-               && ((address ^ pred[p].addr_value) & pred[p].addr_mask) == 0
-               && ((data ^ pred[p].data_value) & pred[p].data_mask) == 0
-               && ((attributes ^ pred[p].attr_value) & pred[p].attr_mask) == 0;
-      end
+      for (int p = 0; p < NPRED; p++) m[p] = pred[p].enable && fields_match(p, address, data, attributes);
       return m;
     endfunction
 
+    function bit [NPRED-1:0] trigger_mask();
+      bit [NPRED-1:0] m = 0;
+      for (int p = 0; p < NPRED; p++) m[p] = pred[p].trigger_only;
+      return m;
+    endfunction
+
+    // a record is kept when an enabled predicate that is not trigger-only matches it
+    function bit stores(bit [NPRED-1:0] m);
+      return (m & ~trigger_mask()) != 0;
+    endfunction
+
     function void emit(tenure_t t, bit [63:0] data, bit [7:0] tag, ref cycle_t made [$]);
       cycle_t c;
       bit [31:0] span = now - t.start;
@@ -396,7 +412,7 @@
       c.lane = 2'(lane);
       c.match = 12'(m);
       cycles++;
-      if (m != 0) match_count++;
+      if (stores(m)) match_count++;
       for (int p = 0; p < NPRED; p++) begin
         if (m[p] && hits[p] != 32'hFFFF_FFFF) hits[p]++;
       end
