diff --git a/tests/model/balkhash_model.py b/tests/model/balkhash_model.py
index d25bebd..2301521 100644
--- a/tests/model/balkhash_model.py
+++ b/tests/model/balkhash_model.py
@@ -9,6 +9,8 @@ WINDOW_COUNTS = (2, 4, 8, 16)
 ALPHA_DEFAULT = 0x20
 KSEL_DEFAULT = 3
 THRESHOLD_MAX = (1 << 32) - 1
+# FLOOR lines up with power bits 23:16
+FLOOR_SHIFT = 16
 
 TUSER_HEADER = 0
 TUSER_NOISE = 1
@@ -132,10 +134,12 @@ def mean_estimates(powers, windows):
             for window in range(windows)]
 
 
-def keep_taps(h_i, h_q, powers, thresholds, windows):
+def keep_taps(h_i, h_q, powers, thresholds, windows, floor=0):
+    """A tap is kept when its power reaches its window's threshold and exceeds FLOOR x 2^16."""
     width = CHIPS // windows
     limit = np.repeat(np.asarray(thresholds, dtype=np.int64), width)
-    kept = np.asarray(powers, dtype=np.int64) >= limit
+    powers = np.asarray(powers, dtype=np.int64)
+    kept = (powers >= limit) & (powers > (floor << FLOOR_SHIFT))
     return np.where(kept, h_i, 0), np.where(kept, h_q, 0)
 
 
@@ -155,10 +159,10 @@ def at_limit(entry):
     return any(part in (-(1 << 31), (1 << 31) - 1) for part in entry)
 
 
-def process_slot(samples_i, samples_q, symbols, ksel, alpha):
+def process_slot(samples_i, samples_q, symbols, ksel, alpha, floor=0):
     """Run both passes on one slot. Returns every intermediate the packet and the tests need."""
     windows = WINDOW_COUNTS[ksel]
-    result = {"windows": windows, "ksel": ksel, "alpha": alpha, "antennas": []}
+    result = {"windows": windows, "ksel": ksel, "alpha": alpha, "floor": floor, "antennas": []}
     e_i = np.zeros((ANTENNAS, CHIPS), dtype=np.int64)
     e_q = np.zeros((ANTENNAS, CHIPS), dtype=np.int64)
 
@@ -171,7 +175,7 @@ def process_slot(samples_i, samples_q, symbols, ksel, alpha):
         p = power(h_i, h_q)
         v1 = censored_estimates(p, windows)
         t1 = [threshold(v, alpha) for v in v1]
-        g_i, g_q = keep_taps(h_i, h_q, p, t1, windows)
+        g_i, g_q = keep_taps(h_i, h_q, p, t1, windows, floor)
 
         # Reconstruction and residual
         y_i, y_q = reconstruct(g_i, g_q, symbols)
@@ -183,7 +187,7 @@ def process_slot(samples_i, samples_q, symbols, ksel, alpha):
         q = power(residual_i, residual_q)
         v2 = mean_estimates(q, windows)
         t2 = [threshold(v, alpha) for v in v2]
-        final_i, final_q = keep_taps(h_i, h_q, p, t2, windows)
+        final_i, final_q = keep_taps(h_i, h_q, p, t2, windows, floor)
 
         result["antennas"].append({
             "h": (h_i, h_q), "p": p, "v1": v1, "t1": t1, "g": (g_i, g_q),
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index b6ab6ca..aad8757 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -134,6 +134,59 @@ class CensoringTest(unittest.TestCase):
         np.testing.assert_array_equal(kept_i, 0)
 
 
+class FloorTest(unittest.TestCase):
+    """FLOOR F zeroes a tap unless its power exceeds F x 2^16."""
+
+    def test_floor_is_strict(self):
+        # 2^20 is floor 16. (422, 933) is the nearest power below it that a
+        # tap can have, 2^20 - 3.
+        h_i = np.array([1024, 1024, 904, 422, 0, 0, 0, 0] * 16)
+        h_q = np.array([0, 1, 481, 933, 0, 0, 0, 0] * 16)
+        p = model.power(h_i, h_q)
+        self.assertEqual(list(p[:4]), [1 << 20, (1 << 20) + 1, (1 << 20) + 1, (1 << 20) - 3])
+        kept_i, kept_q = model.keep_taps(h_i, h_q, p, [0] * 4, 4, floor=16)
+        np.testing.assert_array_equal(kept_i[:4], [0, 1024, 904, 0])
+        np.testing.assert_array_equal(kept_q[:4], [0, 1, 481, 0])
+        kept_i, _ = model.keep_taps(h_i, h_q, p, [0] * 4, 4, floor=15)
+        np.testing.assert_array_equal(kept_i, h_i)
+
+    def test_floor_zero_gives_the_threshold_alone(self):
+        h_i = np.zeros(128, dtype=np.int64)
+        h_q = np.zeros(128, dtype=np.int64)
+        h_i[5] = 3
+        p = model.power(h_i, h_q)
+        for thresholds in ([0] * 2, [9] * 2, [10] * 2):
+            with_floor = model.keep_taps(h_i, h_q, p, thresholds, 2, floor=0)
+            alone = model.keep_taps(h_i, h_q, p, thresholds, 2)
+            np.testing.assert_array_equal(with_floor[0], alone[0])
+        symbols = frank_code()
+        samples = single_path(symbols, 100, 3)
+        base = model.process_slot(*samples, symbols, ksel=2, alpha=5)
+        floored = model.process_slot(*samples, symbols, ksel=2, alpha=5, floor=0)
+        self.assertEqual(model.payload(base), model.payload(floored))
+
+    def test_floor_acts_in_both_passes(self):
+        # The path of SinglePathTest has taps of power 640,000, between the
+        # floors 9 (589,824) and 10 (655,360). Floor 9 changes nothing. With
+        # floor 10 nothing is reconstructed, the residual is the input, pass 2
+        # gives v2 = 640,000 / 16 and T2 = 12,500, and the final taps, which
+        # that threshold keeps, are zeroed by the floor.
+        symbols = frank_code()
+        samples = single_path(symbols, 100, 3)
+        base = model.process_slot(*samples, symbols, ksel=2, alpha=5)
+        kept = model.process_slot(*samples, symbols, ksel=2, alpha=5, floor=9)
+        self.assertEqual(model.payload(base), model.payload(kept))
+        np.testing.assert_array_equal(kept["antennas"][0]["taps"][0], kept["antennas"][0]["h"][0])
+        zeroed = model.process_slot(*samples, symbols, ksel=2, alpha=5, floor=10)
+        antenna = zeroed["antennas"][0]
+        self.assertEqual(antenna["t1"], [0] * 8)
+        np.testing.assert_array_equal(antenna["g"][0], 0)
+        np.testing.assert_array_equal(antenna["e"][0], samples[0][0])
+        self.assertEqual(antenna["v2"], [40_000] * 8)
+        self.assertEqual(antenna["t2"], [12_500] * 8)
+        np.testing.assert_array_equal(antenna["taps"][0], 0)
+
+
 class SaturationTest(unittest.TestCase):
     """Constant (2047, 2047) samples with the code -1 everywhere, K = 16, ALPHA = 1.0.
 
