diff -ru a/model/bcr_model.py b/model/bcr_model.py
--- a/model/bcr_model.py
+++ b/model/bcr_model.py
@@ -16,7 +16,7 @@
 IN_ORDER = 0
 SPLIT = 1
 
-ID_VALUE = 0x0BC2_0200
+ID_VALUE = 0x0BC2_0300
 CTRL = 0x0004
 STATUS = 0x0008
 RECORDS = 0x000C
@@ -48,6 +48,7 @@
 STATUS_REJECTED = 1 << 1
 STATUS_EMPTY = 1 << 3
 STATUS_FULL = 1 << 4
+STATUS_WAS_FULL = 1 << 5
 
 
 def lane_base(lane):
@@ -359,11 +360,16 @@
         if not NPRED_MIN <= npred <= NPRED_MAX:
             raise ValueError(f"NPRED {npred} outside {NPRED_MIN} to {NPRED_MAX}")
         self.npred = npred
-        self.lanes = [Lane(index, npred) for index in range(LANES)]
+        self.reset()
+
+    def reset(self):
+        """rst_core_n: every register, lane and buffer back to its reset value."""
+        self.lanes = [Lane(index, self.npred) for index in range(LANES)]
         self.merge = Merge()
         self.buffer = deque()
         self.enables = 0
         self.rejected = False
+        self.was_full = False
         self.records = 0
 
     # transfers
@@ -393,14 +399,14 @@
                 break
             self.buffer.append(record.pack())
             self.records = (self.records + 1) & MASK32
+        if len(self.buffer) == BUFFER_DEPTH:
+            self.was_full = True
 
-    def drain(self):
-        words = list(self.buffer)
-        self.buffer.clear()
-        self._write_buffer()
-        while self.buffer:
-            words.extend(self.buffer)
-            self.buffer.clear()
+    def drain(self, count=None):
+        """Records out of the record output in order, every one or the first count."""
+        words = []
+        while self.buffer and (count is None or len(words) < count):
+            words.append(self.buffer.popleft())
             self._write_buffer()
         return words
 
@@ -431,6 +437,9 @@
         elif address == STATUS:
             if data & STATUS_REJECTED:
                 self.rejected = False
+            # a clear in a cycle in which the buffer is full loses to the set
+            if data & STATUS_WAS_FULL and len(self.buffer) < BUFFER_DEPTH:
+                self.was_full = False
         elif address == RECORDS:
             self.records = 0
         else:
@@ -455,7 +464,8 @@
 
     def self_test(self):
         """A memory self-test run: the lane enables are cleared, and open tenures, match FIFOs
-        and the record buffer are emptied; configuration, counters and lane times are kept."""
+        and the record buffer are emptied; configuration, counters, lane times and the
+        buffer-was-full bit are kept."""
         self.enables = 0
         for lane in self.lanes:
             lane.sequence = 0
@@ -512,6 +522,7 @@
                     | (STATUS_REJECTED if self.rejected else 0)
                     | (STATUS_EMPTY if level == 0 else 0)
                     | (STATUS_FULL if level == BUFFER_DEPTH else 0)
+                    | (STATUS_WAS_FULL if self.was_full else 0)
                     | level << 16)
         if address == RECORDS:
             return self.records
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -445,7 +445,7 @@
     assert model.CycleRecord.unpack(cycle.pack()).match == (1 << npred) - 1
     assert unit.read(model.predicate_base(0, npred - 1) + model.PRED_CTRL) == 1
     assert unit.read(model.predicate_base(0, 11) + model.PRED_CTRL) == (1 if npred == 12 else 0)
-    assert unit.read(0) == 0x0BC2_0200 | npred
+    assert unit.read(0) == 0x0BC2_0300 | npred
 
 
 def test_counters_hits_and_clearing():
@@ -505,7 +505,7 @@
     for value in (0b10, 0b11, 0b01, 0b00, 0xFFFF_FFFF, 0xFFFF_FFFC):
         unit.write(model.predicate_base(0, 1) + model.PRED_CTRL, value)
         assert pred_ctrl(unit, 1) == value & 0b11
-    assert unit.read(0x0000) >> 8 & 0xFF == 0x02
+    assert unit.read(0x0000) >> 8 & 0xFF == 0x03
 
 
 def test_trigger_only_match_counts_hits_and_is_not_stored():
@@ -758,6 +758,105 @@
     assert len(unit.beats()) == 3 * (model.BUFFER_DEPTH + 3)
 
 
+# buffer was full
+
+def fill_buffer(unit, extra=3):
+    set_predicate(unit, 0, 0)
+    for _ in range(model.BUFFER_DEPTH + extra):
+        bus(unit, address=True, beat=True)
+
+
+def was_full(unit):
+    return bool(unit.read(model.STATUS) & model.STATUS_WAS_FULL)
+
+
+def test_id_reads_version_3():
+    assert model.Block().read(0x0000) == 0x0BC2_030A
+    assert model.Block(4).read(0x0000) == 0x0BC2_0304
+
+
+def test_was_full_set_when_buffer_reaches_full():
+    unit = make_block()
+    set_predicate(unit, 0, 0)
+    assert not was_full(unit)
+    for _ in range(model.BUFFER_DEPTH - 1):
+        bus(unit, address=True, beat=True)
+    status = unit.read(model.STATUS)
+    assert status >> 16 == model.BUFFER_DEPTH - 1 and not status & model.STATUS_WAS_FULL
+    bus(unit, address=True, beat=True)
+    status = unit.read(model.STATUS)
+    assert status & model.STATUS_FULL and status & model.STATUS_WAS_FULL
+
+
+def test_was_full_held_after_drain():
+    unit = make_block()
+    fill_buffer(unit)
+    assert len(unit.drain(10)) == 10
+    status = unit.read(model.STATUS)
+    assert status >> 16 == model.BUFFER_DEPTH - 7 and not status & model.STATUS_FULL
+    assert status & model.STATUS_WAS_FULL
+    assert len(unit.drain()) == model.BUFFER_DEPTH - 7
+    status = unit.read(model.STATUS)
+    assert status & model.STATUS_EMPTY and status & model.STATUS_WAS_FULL
+
+
+def test_was_full_write_one_to_clear():
+    unit = make_block()
+    fill_buffer(unit)
+    unit.drain(4)
+    assert unit.read(model.STATUS) >> 16 == model.BUFFER_DEPTH - 1
+
+    # writes without bit 5, and writes of other registers with it, keep the bit
+    unit.write(model.STATUS, ~model.STATUS_WAS_FULL & model.MASK32)
+    for address in (0x0000, 0x0010, model.RECORDS, model.lane_base(2) + model.CYCLES):
+        unit.write(address, model.MASK32)
+    assert was_full(unit)
+
+    unit.write(model.STATUS, model.STATUS_WAS_FULL)
+    assert not was_full(unit)
+    unit.drain()
+    assert not was_full(unit)
+
+
+def test_was_full_set_wins_over_clear():
+    unit = make_block()
+    fill_buffer(unit)
+    unit.write(model.CTRL, 0x3)
+    assert unit.read(model.STATUS) & model.STATUS_REJECTED
+    unit.write(model.STATUS, model.STATUS_WAS_FULL | model.STATUS_REJECTED)
+    status = unit.read(model.STATUS)
+    assert status & model.STATUS_FULL and status & model.STATUS_WAS_FULL
+    assert not status & model.STATUS_REJECTED
+
+    # a record out lets the next one in, so the buffer is full again before the clear
+    unit.drain(1)
+    assert unit.read(model.STATUS) & model.STATUS_FULL
+    unit.write(model.STATUS, model.STATUS_WAS_FULL)
+    assert was_full(unit)
+
+
+def test_was_full_kept_by_self_test():
+    unit = make_block()
+    fill_buffer(unit)
+    unit.self_test()
+    status = unit.read(model.STATUS)
+    assert status & model.STATUS_EMPTY and status & model.STATUS_WAS_FULL
+    unit.write(model.STATUS, model.STATUS_WAS_FULL)
+    unit.self_test()
+    assert not was_full(unit)
+
+
+def test_core_reset_clears_was_full():
+    unit = make_block()
+    fill_buffer(unit)
+    unit.reset()
+    assert unit.read(model.STATUS) == model.STATUS_DRAINED | model.STATUS_EMPTY
+    assert unit.read(model.CTRL) == 0
+    assert unit.read(model.lane_base(0) + model.LANE_CFG) == 0
+    assert unit.read(model.predicate_base(0, 0) + model.PRED_CTRL) == 0
+    assert unit.read(0x0000) == 0x0BC2_0304
+
+
 # registers
 
 def test_register_map():
