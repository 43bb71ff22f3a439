diff -ru a/model/bcr_model.py b/model/bcr_model.py
--- a/model/bcr_model.py
+++ b/model/bcr_model.py
@@ -16,7 +16,7 @@
 IN_ORDER = 0
 SPLIT = 1
 
-ID_VALUE = 0x0BC2_0100
+ID_VALUE = 0x0BC2_0200
 CTRL = 0x0004
 STATUS = 0x0008
 RECORDS = 0x000C
@@ -41,6 +41,9 @@
 PRED_CTRL = 0x1C
 HITS = 0x20
 
+PRED_ENABLE = 1 << 0
+PRED_TRIGGER_ONLY = 1 << 1
+
 STATUS_DRAINED = 1 << 0
 STATUS_REJECTED = 1 << 1
 STATUS_EMPTY = 1 << 3
@@ -170,6 +173,7 @@
     attr_value: int = 0
     attr_mask: int = 0
     enabled: bool = False
+    trigger_only: bool = False
     hits: int = 0
 
     def matches(self, address, data, attributes):
@@ -280,6 +284,10 @@
                 self.sequence = (self.sequence + 1) & MASK8
         return tenure
 
+    def stores(self, match):
+        return any(bit(match, number) and not predicate.trigger_only
+                   for number, predicate in enumerate(self.predicates))
+
     def _complete(self, tenure, record):
         latency = min((self.time - tenure.start) & MASK32, LATENCY_MAX)
         match = 0
@@ -298,7 +306,7 @@
                             match=match)
         tenure.beats += 1
         self.cycles = (self.cycles + 1) & MASK32
-        if match:
+        if self.stores(match):
             self.matches = (self.matches + 1) & MASK32
         return cycle
 
@@ -363,7 +371,7 @@
         if not bit(self.enables, lane):
             raise RuntimeError(f"lane {lane} is disabled and takes no record")
         cycle = self.lanes[lane].take(word)
-        if cycle is not None and cycle.match:
+        if cycle is not None and self.lanes[lane].stores(cycle.match):
             self.merge.fifos[lane].append(cycle)
         self._write_buffer()
         return cycle
@@ -488,7 +496,8 @@
             predicate.attr_value = data & MASK16
             predicate.attr_mask = data >> 16
         elif field == PRED_CTRL:
-            predicate.enabled = bool(data & 1)
+            predicate.enabled = bool(data & PRED_ENABLE)
+            predicate.trigger_only = bool(data & PRED_TRIGGER_ONLY)
         elif field == HITS:
             predicate.hits = 0
 
@@ -526,5 +535,5 @@
                 DATA_MASK_LO: predicate.data_mask & MASK32,
                 DATA_MASK_HI: predicate.data_mask >> 32,
                 ATTR: predicate.attr_mask << 16 | predicate.attr_value,
-                PRED_CTRL: int(predicate.enabled),
+                PRED_CTRL: int(predicate.enabled) | int(predicate.trigger_only) << 1,
                 HITS: predicate.hits}.get(field, 0)
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -14,6 +14,11 @@
 DATA = 6
 CASES = ROOT / "tests" / "cases"
 
+# a patched copy of the model and its tests has no vector files of its own, so it reads those of the
+# project it is run from
+if not CASES.is_dir():
+    CASES = Path.cwd() / "tests" / "cases"
+
 
 def make_block(protocol=model.SPLIT, enables=0x1, npred=4, len_pos=8):
     unit = model.Block(npred)
@@ -42,7 +47,7 @@
     return unit.read(model.lane_base(lane) + offset)
 
 
-def set_predicate(unit, lane, number, addr=(0, 0), data=(0, 0), attr=(0, 0), enable=1):
+def set_predicate(unit, lane, number, addr=(0, 0), data=(0, 0), attr=(0, 0), enable=1, trigger_only=0):
     base = model.predicate_base(lane, number)
     unit.write(base + model.ADDR_VALUE, addr[0])
     unit.write(base + model.ADDR_MASK, addr[1])
@@ -51,7 +56,7 @@
     unit.write(base + model.DATA_MASK_LO, data[1] & model.MASK32)
     unit.write(base + model.DATA_MASK_HI, data[1] >> 32)
     unit.write(base + model.ATTR, attr[1] << 16 | attr[0])
-    unit.write(base + model.PRED_CTRL, enable)
+    unit.write(base + model.PRED_CTRL, enable | trigger_only << 1)
 
 
 def cycle_record(time, lane, tag=0):
@@ -440,7 +445,7 @@
     assert model.CycleRecord.unpack(cycle.pack()).match == (1 << npred) - 1
     assert unit.read(model.predicate_base(0, npred - 1) + model.PRED_CTRL) == 1
     assert unit.read(model.predicate_base(0, 11) + model.PRED_CTRL) == (1 if npred == 12 else 0)
-    assert unit.read(0) == 0x0BC2_0100 | npred
+    assert unit.read(0) == 0x0BC2_0200 | npred
 
 
 def test_counters_hits_and_clearing():
@@ -484,6 +489,105 @@
     assert unit.read(model.RECORDS) == 0
 
 
+# trigger-only predicates
+
+def pred_ctrl(unit, number, lane=0):
+    return unit.read(model.predicate_base(lane, number) + model.PRED_CTRL)
+
+
+def hits(unit, number, lane=0):
+    return unit.read(model.predicate_base(lane, number) + model.HITS)
+
+
+def test_pred_ctrl_holds_enable_and_trigger_only():
+    unit = make_block()
+    assert pred_ctrl(unit, 1) == 0
+    for value in (0b10, 0b11, 0b01, 0b00, 0xFFFF_FFFF, 0xFFFF_FFFC):
+        unit.write(model.predicate_base(0, 1) + model.PRED_CTRL, value)
+        assert pred_ctrl(unit, 1) == value & 0b11
+    assert unit.read(0x0000) >> 8 & 0xFF == 0x02
+
+
+def test_trigger_only_match_counts_hits_and_is_not_stored():
+    unit = make_block()
+    set_predicate(unit, 0, 2, data=(0x5A, 0xFF), trigger_only=1)
+    cycles = [bus(unit, address=True, beat=True, data=data) for data in (0x5A, 0x11, 0x5A)]
+    assert [cycle.match for cycle in cycles] == [0b100, 0, 0b100]
+    assert hits(unit, 2) == 2
+    assert lane_register(unit, model.CYCLES) == 3
+    assert lane_register(unit, model.MATCHES) == 0
+    assert unit.read(model.RECORDS) == 0
+    status = unit.read(model.STATUS)
+    assert status & model.STATUS_EMPTY and status & model.STATUS_DRAINED and status >> 16 == 0
+    assert unit.drain() == []
+
+
+def test_record_matching_both_kinds_is_stored_with_both_bits():
+    unit = make_block()
+    set_predicate(unit, 0, 0, trigger_only=1)
+    set_predicate(unit, 0, 3, data=(0xA0, 0xF0))
+    set_predicate(unit, 0, 1, data=(0xA0, 0xF0), trigger_only=1, enable=0)
+    for data in (0xA7, 0x17, 0xAF):
+        bus(unit, address=True, beat=True, data=data)
+    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
+    assert [(record.data, record.match) for record in written] == [(0xA7, 0b1001), (0xAF, 0b1001)]
+    assert [hits(unit, number) for number in range(4)] == [3, 0, 0, 2]
+    assert lane_register(unit, model.MATCHES) == 2
+    assert unit.read(model.RECORDS) == 2
+
+
+def test_trigger_only_matches_take_no_buffer_space():
+    unit = make_block()
+    set_predicate(unit, 0, 0, trigger_only=1)
+    set_predicate(unit, 0, 1, data=(1, 1))
+    total = model.BUFFER_DEPTH + 100
+    for number in range(total):
+        bus(unit, address=True, beat=True, data=int(number % 50 == 0))
+    status = unit.read(model.STATUS)
+    assert status >> 16 == 13 and not status & model.STATUS_FULL
+    assert hits(unit, 0) == total
+    assert lane_register(unit, model.MATCHES) == 13
+
+
+def test_one_write_sets_both_bits():
+    unit = make_block()
+    base = model.predicate_base(0, 0)
+    unit.write(base + model.PRED_CTRL, 0b11)
+    assert bus(unit, address=True, beat=True).match == 1
+    assert unit.drain() == []
+
+    # enabling again with the bit clear stores the next match, and disabling keeps no match bit
+    unit.write(base + model.PRED_CTRL, 0b01)
+    assert pred_ctrl(unit, 0) == 0b01
+    assert bus(unit, address=True, beat=True).match == 1
+    unit.write(base + model.PRED_CTRL, 0b10)
+    assert bus(unit, address=True, beat=True).match == 0
+    assert len(unit.drain()) == 1
+    assert hits(unit, 0) == 2
+    assert lane_register(unit, model.MATCHES) == 1
+
+
+def test_trigger_only_bits_zero_store_every_match():
+    # with every bit 0 a record with any match is stored, as at version 0x01
+    unit = make_block()
+    for number in range(4):
+        set_predicate(unit, 0, number, data=(1 << number, 1 << number))
+    for data in range(16):
+        bus(unit, address=True, beat=True, data=data)
+    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
+    assert [record.data for record in written] == list(range(1, 16))
+    assert all(record.match == record.data for record in written)
+    assert lane_register(unit, model.MATCHES) == 15
+
+
+def test_self_test_keeps_trigger_only_bits():
+    unit = make_block()
+    set_predicate(unit, 0, 1, trigger_only=1)
+    set_predicate(unit, 0, 2, trigger_only=1, enable=0)
+    unit.self_test()
+    assert [pred_ctrl(unit, number) for number in range(4)] == [0, 0b11, 0b10, 0]
+
+
 # merge
 
 def test_merge_time_order():
