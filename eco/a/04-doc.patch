diff --git a/doc/interface.rst b/doc/interface.rst
index e2645e6..d474813 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -226,6 +226,9 @@ Header beat:
    * - others
      - 0
 
+The header carries no ``FLOOR``. Software that needs the floor of a slot
+keeps it from its own writes.
+
 A header always starts a new packet. A receiver that sees a header while a
 packet is unfinished (after a core reset of the block) discards the
 unfinished packet.
@@ -291,9 +294,9 @@ Registers
    * -
      -
      - 23:16
-     - RO
+     - RW
      - 0
-     - Reserved for a tap floor; reads 0
+     - ``FLOOR``: tap floor, in units of ``2^16`` of tap power
    * - 0x00C
      - STATUS
      - 0
@@ -383,8 +386,21 @@ Windows. The K windows split the taps in order, ``W = 128 / K`` taps each.
 Window ``w`` holds taps ``w W`` to ``w W + W - 1``.
 
 Threshold. From a noise estimate ``v`` (unsigned 32 bits), the threshold is
-``T = min((ALPHA v) >> 4, 2^32 - 1)``. A tap is kept when ``p[k] >= T`` of its
-window, and is zeroed (both parts 0) otherwise.
+``T = min((ALPHA v) >> 4, 2^32 - 1)``. A tap is kept only if ``p[k] > T`` of
+its window and ``p[k] > FLOOR x 2^16``, and is zeroed (both parts 0)
+otherwise. Both compares are strict. With ``FLOOR`` = 16, for example, the
+floor is 1,048,576, so a tap ``(1024, 0)`` is zeroed and a tap ``(1024, 1)``
+is kept if its power also exceeds ``T``. The base revision keeps a tap whose
+power equals ``T``, so with ``FLOOR`` = 0, ECO (a) changes the base's taps
+only where a tap's power equals its threshold. Such a tap is zeroed,
+and the residual, the estimates and the covariance that follow from it
+change with it. In a window of equal taps at ``ALPHA`` = 1.0, for example,
+the pass-1 threshold equals the taps' power, so none of them is
+reconstructed. The floor applies wherever taps are kept,
+in the reconstruction against ``T1`` and in the final taps against ``T2``, so
+it also changes the residual, the final estimates and the covariance. It
+plays no part in the censored estimate. The slot uses the ``FLOOR`` that it
+copied at its start, like ``KSEL`` and ``ALPHA``.
 
 Pass 1, with ``x = r_a``, gives the taps ``h_a`` and powers ``p_a``. For each
 window the sum ``S = sum of p[k]`` is formed exactly. The censored set is the
diff --git a/doc/specification.rst b/doc/specification.rst
index 51a74e1..48b2e39 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -47,8 +47,8 @@ Units
      - ``threshold_unit``
      - Tap power, window sums, the censored pass-1 estimate (with a
        divider), the final estimate, two threshold banks by antenna parity,
-       and the compare-and-zero stage used whenever taps are read. Owns the
-       two taps SRAMs.
+       and the compare-and-zero stage used whenever taps are read, which
+       also holds each power against the floor. Owns the two taps SRAMs.
    * - Reconstruction bank
      - ``reconstruction_bank``, ``reconstruction_lane``
      - ``LANES`` lanes, 24 bits a part, that convolve the kept taps with the
@@ -121,7 +121,7 @@ Slot schedule
 
 A slot starts when ``CTRL.ENABLE`` is 1, a complete slot is stored, the
 previous slot's last result beat is in the result FIFO, and no slot is in
-progress. At the start the sequencer copies ``KSEL`` and ``ALPHA`` into
+progress. At the start the sequencer copies ``KSEL``, ``ALPHA`` and ``FLOOR`` into
 core-domain shadow registers and loads both code rings from ``CODE0`` to
 ``CODE7``. The rings are the code's shadow copy for the slot.
 
@@ -245,6 +245,13 @@ inputs:
 * Residuals saturate to 13 bits, so in pass 2 the sums reach ``2^19`` in
   magnitude. The one sum of ``+2^19`` wraps to ``-2^19`` in the 20-bit
   lanes, which gives the same power.
+* A tap power has 32 bits and is at most ``2^31``. The 8-bit ``FLOOR`` lines
+  up with power bits 23:16. Since ``FLOOR x 2^16 = (256 sqrt(FLOOR))^2``,
+  floors of 1 to 255 are the powers of taps of magnitude 256 to 4,088, which
+  spans the thresholds of busy slots and the weaker paths. Lined up with the
+  top bits, 30:23, the smallest floor would already be a magnitude of 2,896,
+  above most paths, and lined up with bits 15:8 no floor would reach a
+  magnitude of 256.
 * Powers are at most ``2 x 2^30``, unsigned 32 bits. A window sum of up to
   64 powers needs 38 bits.
 * A reconstruction sums 128 taps of up to ``2^15``, so 24 bits hold it
@@ -438,7 +445,7 @@ Threshold unit (``threshold_unit #(LANES)``)
    * - Signal
      - Dir
      - Meaning
-   * - ``ksel[1:0]``, ``alpha[7:0]``
+   * - ``ksel[1:0]``, ``alpha[7:0]``, ``floor[7:0]``
      - in
      - The slot's shadow configuration
    * - ``tap_*``
@@ -556,8 +563,11 @@ Timing plan
   then one register per cluster of eight lanes), so no broadcast net spans
   more than one cluster.
 * A wire over about 1 mm crosses a register stage.
-* Multipliers take two stages. The compare-and-zero has a stage of its own
-  and keeps at least 0.5 ns of slack, for the tap-floor change.
+* Multipliers take two stages. The compare-and-zero has a stage of its own,
+  which holds the threshold and the floor compares side by side. Its powers,
+  reference and floor all come from registers beside it (the floor from a
+  copy of the shadow ``FLOOR`` taken one cycle late). Its slack target stays
+  at 0.5 ns.
 * SRAM clock pins are tapped about 0.3 to 0.5 ns ahead of the register
   leaves at the slow corner, which helps the 5.15 ns read path and the SRAM
   input hold.
