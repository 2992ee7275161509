diff --git a/doc/interface.rst b/doc/interface.rst
index 5564b0f..e2645e6 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -62,8 +62,9 @@ Core reset alone (``core_rst_n`` low, ``axi_rst_n`` high):
   stream.
 * The slot in progress is dropped, with any part of its result packet that
   has not been sent. Stored midambles are dropped.
-* Core status is cleared: ``STATUS.BUSY``, ``STATUS.FRAME_ERR`` and
-  ``SLOT_COUNT`` read 0, and the next header carries slot number 0.
+* Core status is cleared: ``STATUS.BUSY``, ``STATUS.FRAME_ERR``,
+  ``STATUS.COV_SAT`` and ``SLOT_COUNT`` read 0, and the next header carries
+  slot number 0.
 * Registers keep their values. AXI transfers complete normally during a core
   reset.
 * After reset the ingress is not aligned to the sample stream. It discards
@@ -76,6 +77,8 @@ Register reset alone (``axi_rst_n`` low, ``core_rst_n`` high):
   and ``s_axi_rvalid`` are low until reset ends. A transfer cut by the reset
   is lost, and the master must not expect its response.
 * All registers return to their reset values, so ``CTRL.ENABLE`` is 0.
+  ``STATUS`` and ``SLOT_COUNT`` belong to the core domain and keep their
+  values, so a set ``STATUS.COV_SAT`` stays set.
 * The slot in progress completes with the configuration it copied at its
   start, and its packet is sent in full. No new slot starts until
   ``CTRL.ENABLE`` is set again, and the rules for ``ENABLE`` = 0 below apply.
@@ -305,6 +308,12 @@ Registers
      - W1C
      - 0
      - ``FRAME_ERR``: a packet had a framing error
+   * -
+     -
+     - 2
+     - W1C
+     - 0
+     - ``COV_SAT``: a covariance part read ``0x7FFFFFFF`` or ``0x80000000``
    * - 0x010
      - SLOT_COUNT
      - 15:0
@@ -333,6 +342,9 @@ Requests that meet
   stays 1. Each write acts at exactly one ``core_clk`` edge, the first one
   after the ``axi_clk`` edge that accepts the write, so an error at any
   later edge is kept.
+* A write of 1 to ``COV_SAT`` follows the same rule. It clears the bit at the
+  first ``core_clk`` edge after the ``axi_clk`` edge that accepts the write,
+  unless the bit is set at that same edge.
 * A write to ``CONFIG`` or ``CODE`` during a slot: the slot keeps the values
   it copied at its start. The new values apply from the next slot start.
   A write on the same edge as a slot start is either wholly in that slot or
@@ -400,8 +412,22 @@ Covariance. For ``a <= b``,
     ``R[a][b] = sum over n = 0..127 of e_a[n] conj(e_b[n])``
 
 with the real part ``sum (eI_a eI_b + eQ_a eQ_b)`` and the imaginary part
-``sum (eQ_a eI_b - eI_a eQ_b)``, each accumulated in 32-bit two's complement
-that wraps on overflow.
+``sum (eQ_a eI_b - eI_a eQ_b)``. Each part is summed exactly and then
+saturated to 32 bits, so a sum above ``2^31 - 1`` reads ``0x7FFFFFFF`` and a
+sum below ``-2^31`` reads ``0x80000000``. A diagonal entry ``R[a][a]`` has an
+imaginary part of 0 and a real part of at least 0, so it can only saturate
+high. For example, residuals of ``-4,096`` in both parts on antennas 0 and 1
+give ``R[0][1]`` a real sum of ``2^32``, which reads ``0x7FFFFFFF``.
+
+Saturation status. ``STATUS.COV_SAT`` is set at the ``core_clk`` edge after
+each edge at which ``m_res_tvalid`` is high with a covariance beat
+(``m_res_tuser`` = 3) that has a part equal to ``0x7FFFFFFF`` or
+``0x80000000``. The bit is therefore set while the slot's covariance beats
+are offered, after the slot's taps, and a sum that lands exactly on a limit
+sets it too. While the receiver holds such a beat the bit is set again at
+every edge, so a clear written in that time does not stay. A slot whose
+saturated entry is never offered, because a core reset drops it, does not
+set the bit.
 
 Throughput
 ----------
diff --git a/doc/specification.rst b/doc/specification.rst
index 1ded294..51a74e1 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -56,11 +56,13 @@ Units
    * - Covariance unit
      - ``covariance_unit``
      - The eight-residual latch, one complex multiply-accumulate in two
-       multiply stages, eight row accumulators (2 x 32 bits each) and the
-       covariance SRAM. Drives the covariance read commands.
+       multiply stages, eight row accumulators (2 x 33 bits each, exact) and
+       the covariance SRAM, written with the sums saturated to 32 bits. Drives
+       the covariance read commands.
    * - Egress
      - ``egress``
-     - The 16-entry result FIFO, its credits and the stream port.
+     - The 16-entry result FIFO, its credits and the stream port. Flags a
+       covariance beat on the port that has a part at a 32-bit limit.
    * - Registers
      - ``axi_registers``
      - AXI4-Lite slave on ``axi_clk`` and the register file.
@@ -248,8 +250,17 @@ inputs:
 * A reconstruction sums 128 taps of up to ``2^15``, so 24 bits hold it
   before the shift by 3 and the saturation to 16.
 * A covariance product is at most ``2^24``, a real or imaginary part of one
-  term ``2^25``, and 128 terms reach ``2^32``, so a full-scale residual can
-  wrap the 32-bit entries. The base revision wraps.
+  term ``2^25``, and 128 terms reach ``2^32``. A real sum lies between
+  ``-4,293,918,720`` and ``2^32``, and an imaginary sum between
+  ``-4,294,443,008`` and ``4,294,443,008``, so the row sums carry 33 bits.
+  Only a sum of exactly ``2^32`` (every residual of both antennas at
+  ``-4,096`` in both parts) falls outside. It wraps to ``-2^32``, which no
+  sum reaches, so the write reads that pattern as high. Each part is
+  saturated to 32 bits on its way into ``cov``. A sum is held as a 16-bit
+  low half, a 17-bit high part and the low half's pending carry, as in the
+  base revision with one more high bit, so the accumulate path is not
+  longer. The saturation sits on the write path, after the last carry is
+  added.
 * The censored estimate is an exact floor division of a 38-bit sum by a count
   of 1 to 64. The divider retires two quotient bits a cycle.
 
@@ -281,7 +292,7 @@ Core-side phase. A one-cycle strobe from ``axi_clk`` is high at two
 ``core_clk`` edges. The register domain toggles a flop on every ``axi_clk``
 edge, and the core samples it, so that the core knows which of its edges
 coincides with an ``axi_clk`` edge. Write strobes for core-domain bits
-(``FRAME_ERR``) act only at the core edge between two ``axi_clk`` edges,
+(``FRAME_ERR``, ``COV_SAT``) act only at the core edge between two ``axi_clk`` edges,
 the first at which the strobe is high, and set wins over clear there. An
 event at the second edge is then kept, where acting there would erase an
 event from the first. Core
