--- a/model/gdr_model.py
+++ b/model/gdr_model.py
@@ -106,6 +106,13 @@
     return ChainResult(kept=stages, lost=lost)
 
 
+# Counters
+
+def count_up(count, increment):
+    """Add to a 32-bit counter, which stops at all ones."""
+    return min(count + increment, MASK32)
+
+
 # Output words
 
 @dataclass(frozen=True)
@@ -328,8 +335,8 @@
                 sector.overflow_count = 0
                 continue
             events, overflow = increments[k]
-            sector.event_count = (sector.event_count + events) & MASK32
-            sector.overflow_count = (sector.overflow_count + overflow) & MASK32
+            sector.event_count = count_up(sector.event_count, events)
+            sector.overflow_count = count_up(sector.overflow_count, overflow)
 
         for name, value in changes.items():
             setattr(self, name, value)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -253,12 +253,12 @@
     assert counts(block, 0) == (257, 0)
 
 
-def test_counters_wrap_at_32_bits():
+def test_counters_saturate_at_all_ones():
     block = started()
     block.sectors[0].event_count = gdr.MASK32
     block.sectors[0].overflow_count = gdr.MASK32
     send(block, 0, event(distinct(1)), room=False)
-    assert counts(block, 0) == (0, 0)
+    assert counts(block, 0) == (gdr.MASK32, gdr.MASK32)
 
 
 def test_sectors_keep_own_event_numbers():
@@ -475,3 +475,107 @@
     assert response == gdr.SLVERR
     assert block.threshold == 3
     assert block.edge(write=Access(0x40, 1))[1] == gdr.SLVERR
+
+
+# Saturating counters
+
+TOP = gdr.MASK32
+
+
+def preset(block, sector, events, overflows):
+    block.sectors[sector].event_count = events
+    block.sectors[sector].overflow_count = overflows
+
+
+def test_saturate_one_at_a_time():
+    block = started()
+    preset(block, 1, TOP - 1, TOP - 1)
+
+    # Each dropped one-word event adds one to both counters
+    for _ in range(3):
+        send(block, 1, event(distinct(1)), room=False)
+        assert counts(block, 1) == (TOP, TOP)
+    assert block.read_register(gdr.EVENT_COUNT + 4) == (TOP, gdr.OKAY)
+    assert block.read_register(gdr.OVERFLOW_COUNT + 4) == (TOP, gdr.OKAY)
+
+
+def test_saturate_event_count_from_empty_events():
+    block = started()
+    preset(block, 3, TOP - 2, 0)
+    send(block, 3, [(0, 1, 0)] * 5)
+    assert counts(block, 3) == (TOP, 0)
+
+
+def lose_tracks_at_once(start, lost):
+    block = started()
+    preset(block, 2, 0, start)
+    cycles = event(distinct(D + lost))
+
+    # The lost tracks all count at the edge that closes the event
+    send(block, 2, cycles[:-1])
+    assert counts(block, 2) == (0, start)
+    send(block, 2, cycles[-1:])
+    return counts(block, 2)
+
+
+@pytest.mark.parametrize("below, lost", [(0, 2), (0, 3), (1, 2), (1, 3), (2, 3)])
+def test_saturate_lost_tracks_at_once(below, lost):
+    assert lose_tracks_at_once(TOP - below, lost) == (1, TOP)
+
+
+@pytest.mark.parametrize("below, lost", [(2, 2), (3, 3), (3, 2), (4, 3)])
+def test_lost_tracks_at_once_below_top(below, lost):
+    assert lose_tracks_at_once(TOP - below, lost) == (1, TOP - below + lost)
+
+
+def test_saturate_dropped_word_and_lost_tracks_at_once():
+    block = started()
+    preset(block, 0, TOP, TOP - 2)
+
+    # The word after the 128th is dropped at the edge where two lost tracks count
+    words = distinct(D + 2)
+    words += [words[0]] * (gdr.EVENT_WORDS - len(words)) + [words[1]]
+    cycles = event(words)
+    send(block, 0, cycles[:-1])
+    assert counts(block, 0) == (TOP, TOP - 2)
+    send(block, 0, cycles[-1:])
+    assert counts(block, 0) == (TOP, TOP)
+
+
+def test_saturated_sector_leaves_others_counting():
+    block = started()
+    preset(block, 0, TOP, TOP)
+    preset(block, 1, TOP - 5, TOP - 5)
+    block.run([event(distinct(1))] * gdr.SECTORS, room=[False] * gdr.SECTORS)
+    assert counts(block, 0) == (TOP, TOP)
+    assert counts(block, 1) == (TOP - 4, TOP - 4)
+    assert counts(block, 2) == (1, 1)
+
+
+def test_clear_at_all_ones():
+    block = started()
+    for sector in range(gdr.SECTORS):
+        preset(block, sector, TOP, TOP)
+    assert block.write_register(gdr.COUNTER_CLEAR, 0b1010) == gdr.OKAY
+    assert [counts(block, k) for k in range(4)] == [(TOP, TOP), (0, 0), (TOP, TOP), (0, 0)]
+
+    # Count again from 0
+    send(block, 3, event(distinct(3)), room=False)
+    send(block, 3, [(0, 1, 0)])
+    assert counts(block, 3) == (2, 3)
+
+
+def test_clear_with_increment_at_all_ones():
+    block = started()
+    preset(block, 0, TOP, TOP)
+
+    # A dropped one-word event closes at the edge that clears
+    fitter = [(1, 1, 0)] + [(0, 0, 0)] * 3
+    read, response, _ = block.edge(fitter=fitter, room=[False] * 4,
+                                   read=gdr.OVERFLOW_COUNT, write=Access(gdr.COUNTER_CLEAR, 1))
+    assert read == (TOP, gdr.OKAY)
+    assert response == gdr.OKAY
+    assert counts(block, 0) == (0, 0)
+
+    send(block, 0, event(distinct(2)), room=False)
+    assert counts(block, 0) == (1, 2)
