diff --git a/tests/cases/expected.hex b/tests/cases/expected.hex
index f8eccde..71a9faa 100644
--- a/tests/cases/expected.hex
+++ b/tests/cases/expected.hex
@@ -9460,42 +9460,42 @@ d39a93b80da204e8
 0000000000000000
 0000000000000000
 0000000000000000
-00000000ffe00100
-ffe80080fff80080
-0017ff80fff80080
-0000000000100000
-ffe80080fff80080
-00000000ffe00100
-0000000000100000
-0017ff80fff80080
-00000000fff00080
-000fff8000100000
-fff8000000080000
-00000000fff00080
-0017ff80fff80080
-fff8000000080000
-000fff8000100000
-00000000fff00080
-0008000000080000
-fff0008000100000
-ffe80080fff80080
-0008000000080000
-00000000fff00080
-0000000000000000
-0008000000080000
-0000000000100000
-0000000000000000
-fff8000000080000
-00000000fff00080
-0017ff80fff80080
-fff8000000080000
-000fff8000100000
-00000000ffe00100
-0000000000100000
-0017ff80fff80080
-0000000000000000
-fff8000000080000
-00000000fff00080
+000000007fffffff
+7ffffffffff80080
+80000000fff80080
+0000000080000000
+7ffffffffff80080
+000000007fffffff
+0000000080000000
+80000000fff80080
+000000007fffffff
+000fff8080000000
+7fffffff00080000
+000000007fffffff
+80000000fff80080
+7fffffff00080000
+000fff8080000000
+000000007fffffff
+8000000000080000
+fff0008080000000
+7ffffffffff80080
+8000000000080000
+000000007fffffff
+000000007fffffff
+8000000000080000
+0000000080000000
+000000007fffffff
+7fffffff00080000
+000000007fffffff
+80000000fff80080
+7fffffff00080000
+000fff8080000000
+000000007fffffff
+0000000080000000
+80000000fff80080
+000000007fffffff
+7fffffff00080000
+000000007fffffff
 2000000020000000
 2000000020000000
 0000000000000000
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index cd31f2f..cb6be59 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -222,7 +222,7 @@ def features(result, symbols):
             real = int(np.sum(e_i[a] * e_i[b] + e_q[a] * e_q[b]))
             imag = int(np.sum(e_q[a] * e_i[b] - e_i[a] * e_q[b]))
             if not (-(1 << 31) <= real < (1 << 31)) or not (-(1 << 31) <= imag < (1 << 31)):
-                flags.add("covariance wraps")
+                flags.add("covariance saturates")
     return flags
 
 
@@ -231,7 +231,7 @@ REQUIRED = {
                     {"censoring keeps a path", "taps kept", "taps zeroed"}),
     "saturation": ([(13, CODE_A, 2, 0x00), (14, CODE_MINUS, 3, 0x10), (14, CODE_MINUS, 1, 0xFF)],
                    {"residual saturates low", "residual saturates high", "reconstruction saturates",
-                    "covariance wraps", "threshold saturates", "pass 2 sum wraps"}),
+                    "covariance saturates", "threshold saturates", "pass 2 sum wraps"}),
 }
 
 
diff --git a/tests/model/balkhash_model.py b/tests/model/balkhash_model.py
index c9fe732..d25bebd 100644
--- a/tests/model/balkhash_model.py
+++ b/tests/model/balkhash_model.py
@@ -140,16 +140,21 @@ def keep_taps(h_i, h_q, powers, thresholds, windows):
 
 
 def covariance(e_i, e_q):
-    """Entries (a, b) for a <= b in row order, each as (re, im) wrapped to 32 bits."""
+    """Entries (a, b) for a <= b in row order, each as (re, im) saturated to 32 bits."""
     entries = []
     for a in range(ANTENNAS):
         for b in range(a, ANTENNAS):
             real = int(np.sum(e_i[a] * e_i[b] + e_q[a] * e_q[b]))
             imag = int(np.sum(e_q[a] * e_i[b] - e_i[a] * e_q[b]))
-            entries.append((int(wrap(real, 32)), int(wrap(imag, 32))))
+            entries.append((int(saturate(real, 32)), int(saturate(imag, 32))))
     return entries
 
 
+def at_limit(entry):
+    """True when a part of an entry reads a 32-bit limit, which sets STATUS.COV_SAT as it leaves."""
+    return any(part in (-(1 << 31), (1 << 31) - 1) for part in entry)
+
+
 def process_slot(samples_i, samples_q, symbols, ksel, alpha):
     """Run both passes on one slot. Returns every intermediate the packet and the tests need."""
     windows = WINDOW_COUNTS[ksel]
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 7c9c633..b6ab6ca 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -141,7 +141,7 @@ class SaturationTest(unittest.TestCase):
     is 128 * 16,376 >>> 3 = 262,016, saturated to 32,767, so the residual
     saturates to -4,096. Pass 2 sums 128 * 4,096 = 2^19, which wraps to -2^19 in
     20 bits and gives -32,768 per part. The covariance sums 128 * 2 * 4,096^2 =
-    2^32, which wraps to 0.
+    2^32, which saturates to 2^31 - 1.
     """
 
     def setUp(self):
@@ -163,17 +163,19 @@ class SaturationTest(unittest.TestCase):
         self.assertEqual(antenna["v2"], [1 << 31] * 16)
         np.testing.assert_array_equal(antenna["taps"][0], 0)
 
-    def test_covariance_wraps(self):
-        self.assertEqual(self.result["covariance"], [(0, 0)] * 36)
+    def test_covariance_saturates(self):
+        self.assertEqual(self.result["covariance"], [((1 << 31) - 1, 0)] * 36)
+        self.assertTrue(all(model.at_limit(entry) for entry in self.result["covariance"]))
         full = np.full((8, 128), 4095)
         entry = model.covariance(full, full)[0]
-        self.assertEqual(entry, (4_292_870_400 - (1 << 32), 0))
+        self.assertEqual(entry, ((1 << 31) - 1, 0))
         e_i = np.full((8, 128), 4095)
         e_q = np.full((8, 128), -4096)
         e_i[1:] = -4096
         e_q[1:] = 4095
-        # Entry (0, 1) is the second in row order
-        self.assertEqual(model.covariance(e_i, e_q)[1], (1_048_576, 1_048_448))
+        # Entry (0, 1) is the second in row order. Its real part sums to
+        # -4,293,918,720 and saturates, and its imaginary part fits.
+        self.assertEqual(model.covariance(e_i, e_q)[1], (-(1 << 31), 1_048_448))
 
     def test_threshold_saturates(self):
         self.assertEqual(model.threshold(1 << 31, 0x20), (1 << 32) - 1)
