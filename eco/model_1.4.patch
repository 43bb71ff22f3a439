diff -ru a/model/bcr_model.py b/model/bcr_model.py
--- a/model/bcr_model.py
+++ b/model/bcr_model.py
@@ -389,6 +389,8 @@
                     self.take(lane, stream[index])
 
     def watermarks(self):
+        # A disabled lane's watermark is left out. The model has no lane pipeline, so a disabled lane that still
+        # holds a record shows it at its match FIFO head, where the merge orders it with the other heads.
         return [lane.watermark if bit(self.enables, lane.index) else None for lane in self.lanes]
 
     def _write_buffer(self):
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -725,6 +725,52 @@
     assert not model.later(10, (1 << 30) + 11)
 
 
+@pytest.mark.parametrize("lead, trail, behind", [(1, 0, 1), (2, 1, 0)])
+def test_disabled_lanes_write_in_time_order(lead, trail, behind):
+    # The leading lane stores its record first and the trailing lane one of a lower or equal time after it, while
+    # lane 3 holds both. The lanes are then disabled, and their records are still written in time order.
+    unit = make_block(enables=1 << lead | 1 << trail | 0x8)
+    set_predicate(unit, lead, 0)
+    set_predicate(unit, trail, 0)
+    unit.take(3, low(5))
+    unit.take(lead, low(20))
+    unit.take(trail, low(10))
+    unit.take(lead, edge(address=True, beat=True, delta=1))
+    unit.take(trail, edge(address=True, beat=True, delta=11 - behind))
+    assert unit.read(model.RECORDS) == 0
+    unit.write(model.CTRL, 0x0)
+    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
+    assert [(record.lane, record.time) for record in written] == [(trail, 21 - behind), (lead, 21)]
+    assert unit.read(model.STATUS) & model.STATUS_DRAINED
+
+
+@pytest.mark.parametrize("times", [
+    (0, 0x5555_5555, 0xAAAA_AAAA),
+    (0, 0x4000_0000, 0x8000_0000),
+    (0, 0x8000_0000, 0),
+])
+def test_lanes_around_the_time_circle_drain_when_disabled(times):
+    # source rule 3 broken: no order of the three records is right, but all are written once the lanes are disabled
+    unit = make_block(enables=0x7)
+    for lane, target in enumerate(times):
+        set_predicate(unit, lane, 0)
+        while target > 0:
+            unit.take(lane, low(min(target, 0xFFFF)))
+            target -= min(target, 0xFFFF)
+    for lane in range(3):
+        unit.take(lane, edge(address=True, beat=True, delta=1))
+    unit.write(model.CTRL, 0x0)
+    assert unit.read(model.RECORDS) == 3
+    assert unit.read(model.STATUS) & model.STATUS_DRAINED
+    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
+    assert sorted((record.lane, record.time) for record in written) == [(lane, (time + 1) & model.MASK32)
+                                                                          for lane, time in enumerate(times)]
+    unit.write(model.CTRL, 0x7)
+    assert unit.read(model.CTRL) == 0x7
+    assert not unit.read(model.STATUS) & model.STATUS_REJECTED
+    assert [lane_register(unit, model.TIME, lane) for lane in range(3)] == [0, 0, 0]
+
+
 def test_self_test_clears_enables_and_lanes_restart_together():
     unit = make_block(enables=0x3)
     set_predicate(unit, 0, 0)
