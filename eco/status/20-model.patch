Model: COUNTER_CLEAR reads the overflow status of each sector

The model returns in bit K of a COUNTER_CLEAR read a 1 while its overflow
count of sector K is not zero, and the model tests cover the status after
overflow, a clear, a clear against an increment, a read against an
increment, a saturated count and a core reset.

--- a/model/gdr_model.py
+++ b/model/gdr_model.py
@@ -251,13 +251,17 @@
         if offset == CHAIN_DEPTH_REG:
             return self.depth, OKAY
         if offset == COUNTER_CLEAR:
-            return 0, OKAY
+            return self.overflow_status(), OKAY
         if offset in self._event_count_offsets():
             return self.sectors[(offset - EVENT_COUNT) // 4].event_count, OKAY
         if offset in self._overflow_count_offsets():
             return self.sectors[(offset - OVERFLOW_COUNT) // 4].overflow_count, OKAY
         return 0, SLVERR
 
+    def overflow_status(self):
+        """Bit K is 1 while OVERFLOW_COUNT K is not zero."""
+        return sum(1 << k for k, sector in enumerate(self.sectors) if sector.overflow_count != 0)
+
     # Register writes
 
     def _decode_write(self, offset, data, wstrb):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -579,3 +579,68 @@
 
     send(block, 0, event(distinct(2)), room=False)
     assert counts(block, 0) == (1, 2)
+
+
+# Overflow status at COUNTER_CLEAR
+
+def status(block):
+    return block.read_register(gdr.COUNTER_CLEAR)
+
+
+def test_status_follows_overflow_count():
+    block = started()
+    assert status(block) == (0, gdr.OKAY)
+    send(block, 2, event(distinct(3)), room=False)
+    assert counts(block, 2) == (1, 3)
+    assert status(block) == (0b0100, gdr.OKAY)
+
+    # Events without a lost track leave the status alone
+    send(block, 1, event(distinct(D)))
+    assert counts(block, 1) == (1, 0)
+    assert status(block) == (0b0100, gdr.OKAY)
+
+
+def test_status_cleared_by_bit():
+    block = started()
+    for sector in range(gdr.SECTORS):
+        send(block, sector, event(distinct(D + 1)))
+    assert status(block) == (0b1111, gdr.OKAY)
+    assert block.write_register(gdr.COUNTER_CLEAR, 0b0110) == gdr.OKAY
+    assert status(block) == (0b1001, gdr.OKAY)
+    assert block.write_register(gdr.COUNTER_CLEAR, 0b1001, 0xE) == gdr.OKAY
+    assert status(block) == (0b1001, gdr.OKAY)
+
+
+def test_status_clear_wins_over_increment():
+    block = started()
+    send(block, 0, event(distinct(1)), room=False)
+    fitter = [(1, 1, 0)] + [(0, 0, 0)] * 3
+    read, _, _ = block.edge(fitter=fitter, room=[False] * 4,
+                            read=gdr.COUNTER_CLEAR, write=Access(gdr.COUNTER_CLEAR, 1))
+    assert read == (1, gdr.OKAY)
+    assert status(block) == (0, gdr.OKAY)
+
+
+def test_status_read_before_increment():
+    block = started()
+    fitter = [(0, 0, 0), (0, 0, 0), (0, 0, 0), (1, 1, 0)]
+    read, _, _ = block.edge(fitter=fitter, room=[False] * 4, read=gdr.COUNTER_CLEAR)
+    assert read == (0, gdr.OKAY)
+    assert status(block) == (0b1000, gdr.OKAY)
+
+
+def test_status_at_all_ones():
+    block = started()
+    preset(block, 1, 0, TOP - 1)
+    send(block, 1, event(distinct(3)), room=False)
+    assert counts(block, 1) == (1, TOP)
+    assert status(block) == (0b0010, gdr.OKAY)
+
+
+def test_status_after_core_reset():
+    block = started()
+    send(block, 3, event(distinct(2)), room=False)
+    block.write_register(gdr.THRESHOLD, 4)
+    block.core_reset()
+    assert status(block) == (0, gdr.OKAY)
+    assert block.read_register(gdr.THRESHOLD) == (4, gdr.OKAY)
