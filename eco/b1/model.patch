B1 stepping: drain order with the pass limit, and the drop status of a pass

--- a/model/readout_model.py
+++ b/model/readout_model.py
@@ -29,6 +29,7 @@
 MASK48 = (1 << 48) - 1
 MASK64 = (1 << 64) - 1
 KEEP_ALL = (1 << (LANES * LANE_BYTES)) - 1
+PASS_LIMIT = 8
 
 
 class Memory:
@@ -81,6 +82,7 @@
     pass_bytes: int = 0
     status_error: bool = False
     last_error: bool = False
+    drop_status: bool = False
 
 
 def encode_descriptor(ts, addr, length, channel):
@@ -163,6 +165,39 @@
     return [int.from_bytes(data[i:i + LANE_BYTES], "little") for i in range(0, len(data), LANE_BYTES)]
 
 
+def drain_order(reads, open_rows, strict_age=False, pass_limit=PASS_LIMIT):
+    """Issue order of a scheduler queue that drains with no read joining it.
+    reads holds (bank, row) of each read, oldest first, and open_rows maps a
+    bank to its open row. Each pick takes the oldest read whose row is open,
+    else the oldest, and takes the oldest once pass_limit picks in a row have
+    passed it (None for no limit). Returns the read numbers in issue order."""
+    waiting = list(range(len(reads)))
+    rows = dict(open_rows)
+    order = []
+    run = 0
+    while waiting:
+        oldest = waiting[0]
+        hits = [k for k in waiting if rows.get(reads[k][0]) == reads[k][1]]
+        forced = strict_age or (pass_limit is not None and run >= pass_limit)
+        pick = oldest if forced or not hits else hits[0]
+        run = run + 1 if pick != oldest else 0
+        waiting.remove(pick)
+        rows[reads[pick][0]] = reads[pick][1]
+        order.append(pick)
+    return order
+
+
+def longest_pass_run(order):
+    """Most picks in a row that passed the oldest waiting read."""
+    waiting = sorted(order)
+    run = longest = 0
+    for pick in order:
+        run = run + 1 if pick != waiting[0] else 0
+        longest = max(longest, run)
+        waiting.remove(pick)
+    return longest
+
+
 def pack_beats(lanes):
     beats = []
     full = len(lanes) // LANES * LANES
@@ -207,5 +242,6 @@
         previous = segment
 
     result.last_error = previous is not None and previous.error
+    result.drop_status = any(result.drop)
     result.beats = pack_beats(result.lanes)
     return result
--- a/model/test_readout_model.py
+++ b/model/test_readout_model.py
@@ -5,7 +5,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from readout_model import Memory, SORT_DEPTH, encode_descriptor, header_lane, run_pass
+from readout_model import (Memory, SORT_DEPTH, drain_order, encode_descriptor, header_lane,
+                           longest_pass_run, run_pass)
 
 INDEX_BASE = 0x100
 FIRST = 1 << 21
@@ -185,6 +186,24 @@
     assert result.lanes[0] == 0x340040
 
 
+def test_drop_status():
+    entries = [(ts, 0x1000 * (k + 1), 64) for k, ts in enumerate([10, 20, 30, 5, 25])]
+    assert passed({1: entries}, sort_depth=2).drop_status
+    assert not passed({1: entries}, sort_depth=8).drop_status
+
+
+def test_pass_limit():
+    # A miss in bank 2 waits behind twelve hits in banks 10 and 11
+    reads = [(2, 0), (3, 0)] + [(10 + k % 2, 6) for k in range(12)]
+    open_rows = {10: 6, 11: 6}
+    unlimited = drain_order(reads, open_rows, pass_limit=None)
+    assert longest_pass_run(unlimited) == 12
+    limited = drain_order(reads, open_rows)
+    assert limited == [2, 3, 4, 5, 6, 7, 8, 9, 0, 10, 11, 12, 13, 1]
+    assert longest_pass_run(limited) == 8
+    assert drain_order(reads, open_rows, strict_age=True) == list(range(14))
+
+
 if __name__ == "__main__":
     tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
     failed = 0
