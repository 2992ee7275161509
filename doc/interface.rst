Balkhash-CE interface
=====================

Balkhash-CE takes the eight antennas' midambles of one TD-SCDMA uplink
timeslot from a sample stream, estimates the channel taps and the
noise-plus-interference of every user window, and returns one result packet
per slot on a 64-bit stream. Software configures it over AXI4-Lite. This
document gives everything that can be seen at the ports and registers, and is
the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 134.4 MHz (7.440 ns). Every port except ``s_axi_*`` is
       timed against it.
   * - ``axi_clk``
     - in
     - Register clock, 67.2 MHz, divided by two from ``core_clk`` outside the
       block. Its rising edge arrives 0 to 0.25 ns after the coincident
       ``core_clk`` rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Held for at least 16 ``core_clk`` cycles.
   * - ``axi_rst_n``
     - in
     - Register reset, active low. Held for at least 16 ``core_clk`` cycles
       (8 ``axi_clk`` cycles).
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 while a tester drives the scan chains; it
       routes both reset pins straight to the logic.
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Chains 0 to 14 are clocked by ``core_clk``, chain
       15 by ``axi_clk``.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs.

Both clocks run during reset. Each reset pin goes through a two-flop
synchronizer clocked by its own domain, so a reset asserts and releases the
domain's logic on clock edges, two clock cycles after the pin changes. Every
flop that drives an output port, or a flop of the other domain, is reset
through its data input, so the reset of one domain alone is an ordinary timed
event for the other domain and for the neighbouring blocks.

Core reset alone (``core_rst_n`` low, ``axi_rst_n`` high):

* ``s_smp_tready`` and ``m_res_tvalid`` are low from two ``core_clk`` edges
  after the pin falls until reset ends, so no transfer happens on either
  stream.
* The slot in progress is dropped, with any part of its result packet that
  has not been sent. Stored midambles are dropped.
* Core status is cleared: ``STATUS.BUSY``, ``STATUS.FRAME_ERR`` and
  ``SLOT_COUNT`` read 0, and the next header carries slot number 0.
* Registers keep their values. AXI transfers complete normally during a core
  reset.
* After reset the ingress is not aligned to the sample stream. It discards
  beats up to and including the next beat with ``s_smp_tlast`` high, and
  stores from the beat after it.

Register reset alone (``axi_rst_n`` low, ``core_rst_n`` high):

* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are low until reset ends. A transfer cut by the reset
  is lost, and the master must not expect its response.
* All registers return to their reset values, so ``CTRL.ENABLE`` is 0.
* The slot in progress completes with the configuration it copied at its
  start, and its packet is sent in full. No new slot starts until
  ``CTRL.ENABLE`` is set again, and the rules for ``ENABLE`` = 0 below apply.

Both resets together clear everything above. In the first ``axi_clk`` cycle
after ``axi_rst_n`` is released, a master may present a request. It is
accepted once the internal reset has ended, two ``axi_clk`` edges later. In
the first ``core_clk`` cycle after ``core_rst_n`` is released, the source may
present a beat. ``s_smp_tready`` rises two ``core_clk`` edges after the
release, and the beat is then accepted and discarded under the alignment
rule above.

Sample stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_smp_tdata[23:0]``
     - in
     - One chip of one antenna, ``{Q[11:0], I[11:0]}``, two's complement
   * - ``s_smp_tvalid``
     - in
     - Beat valid
   * - ``s_smp_tlast``
     - in
     - High on the last beat of a slot (beat 1,023)
   * - ``s_smp_tready``
     - out
     - Block accepts the beat

A beat transfers on a ``core_clk`` edge with ``s_smp_tvalid`` and
``s_smp_tready`` both high. A slot's packet is 1,024 beats, antenna-major:
beat ``128 a + n`` carries chip ``n`` (0 to 127) of antenna ``a`` (0 to 7).
The source may hold ``s_smp_tvalid`` low for any number of cycles. The block
may hold ``s_smp_tready`` low while its storage for the next slot is full or
busy. It also holds it low while the write buffer of the beat's antenna has
no credit, so a packet takes up to about 1,770 cycles on an idle block.

Framing. The ingress counts beats from the start of each packet. A packet is
stored when ``CTRL.ENABLE`` is 1 at its first beat and stays 1 through its
last, and its only ``s_smp_tlast`` is on beat 1,023. A packet whose
``s_smp_tlast`` comes early, or whose beat 1,023 has ``s_smp_tlast`` low, has
a framing error: it is dropped and ``STATUS.FRAME_ERR`` is set. While
``CTRL.ENABLE`` is 0, the bit is set at the second ``core_clk`` edge after the
edge that transfers the beat at which the error is found (the beat with the
early ``s_smp_tlast``, or beat 1,023 without it). While ``ENABLE`` is 1, the
failing beat can wait in the ingress while the storage is full or busy, so
the bit is set by the end of the slot in progress at the latest. After an
early ``s_smp_tlast`` the next beat starts a new packet. After a beat 1,023
without it, the ingress discards beats up to and including the next beat
with ``s_smp_tlast`` high. Framing is checked on every packet once the
ingress is aligned, whether ``ENABLE`` is set or not.

Enable. While ``CTRL.ENABLE`` is 0, the ingress accepts and discards every
beat, and complete slots that are stored but not started are dropped, so the
first packet after ``ENABLE`` is set comes from a slot that was received
after it was set. When ``ENABLE`` is cleared in the middle of a packet, that
packet is dropped. When it is set in the middle of a packet, storing starts
with the first beat of the next packet. A slot in progress when ``ENABLE`` is
cleared completes.

The block stores up to two slots. Slots are processed one at a time, in the
order received.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_res_tdata[63:0]``
     - out
     - Beat data
   * - ``m_res_tuser[1:0]``
     - out
     - Beat kind: 0 header, 1 noise estimates, 2 taps, 3 covariance
   * - ``m_res_tvalid``
     - out
     - Beat valid
   * - ``m_res_tlast``
     - out
     - High on the last beat of a packet
   * - ``m_res_tready``
     - in
     - Receiver accepts the beat

Once ``m_res_tvalid`` is high it stays high, with ``m_res_tdata``,
``m_res_tuser`` and ``m_res_tlast`` unchanged, until the beat is taken. The
only exception is a core reset, which drops the beat. The receiver may hold
``m_res_tready`` low for any number of cycles, and no beat is lost.

Each slot gives one packet of ``1 + 8 (K/2 + 64) + 36`` beats, where K is the
slot's window count:

.. list-table::
   :header-rows: 1

   * - Beats
     - ``m_res_tuser``
     - Content
   * - 1
     - 0
     - Header
   * - K/2, for antenna 0
     - 1
     - Beat ``j`` is ``{noise[2j+1], noise[2j]}``, the final noise estimates
       of windows ``2j+1`` and ``2j``, 32 bits each
   * - 64, for antenna 0
     - 2
     - Beat ``j`` is ``{tap[2j+1], tap[2j]}``, each tap ``{Q[15:0],
       I[15:0]}``, after the final threshold
   * - K/2 + 64 for each of antennas 1 to 7
     - 1, 2
     - As for antenna 0
   * - 36
     - 3
     - Covariance entry ``(a, b)`` for ``a <= b`` in row order ``(0,0),
       (0,1) ... (0,7), (1,1) ... (7,7)``, as ``{im[31:0], re[31:0]}``.
       ``m_res_tlast`` is high on the last

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Slot number: slots started since the core reset, from 0, wrapping
   * - 17:16
     - ``KSEL`` used by the slot
   * - 31:24
     - ``ALPHA`` used by the slot
   * - 39:32
     - Lane count
   * - 40
     - ``STATUS.FRAME_ERR`` at the slot's start
   * - others
     - 0

A header always starts a new packet. A receiver that sees a header while a
packet is unfinished (after a core reset of the block) discards the
unfinished packet.

AXI4-Lite
---------

The slave follows AXI4-Lite with 12-bit addresses and 32-bit data on
``axi_clk``: ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid``, ``s_axi_rready``.

It takes one write and one read at a time. A write is accepted when both its
address and its data are present (in either order), and its response follows
one cycle later at the earliest. The address and data handshakes are
independent, and the write is accepted at the later of the two. A read is answered one cycle after its
address at the earliest. Every response is OKAY. The protection bits are
ignored. Address bits 1:0 are ignored. Unmapped addresses read as 0 and
ignore writes. Byte strobes apply to read-write fields and to the
write-one-to-clear bits.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:16, 15:8, 7:0
     - RO
     - 0xBA1C, 0x01, lanes
     - Block code, revision and the lane count (24)
   * - 0x004
     - CTRL
     - 0
     - RW
     - 0
     - ``ENABLE``: store slots and start them
   * - 0x008
     - CONFIG
     - 1:0
     - RW
     - 3
     - ``KSEL``: window count K = 2, 4, 8, 16 for 0 to 3
   * -
     -
     - 15:8
     - RW
     - 0x20
     - ``ALPHA``: threshold factor, unsigned with 4 fraction bits (0x20 is
       2.0)
   * -
     -
     - 23:16
     - RO
     - 0
     - Reserved for a tap floor; reads 0
   * - 0x00C
     - STATUS
     - 0
     - RO
     - 0
     - ``BUSY``: a slot is in progress, from its start until its packet is
       wholly in the result buffer (the edge at which ``SLOT_COUNT`` counts
       it)
   * -
     -
     - 1
     - W1C
     - 0
     - ``FRAME_ERR``: a packet had a framing error
   * - 0x010
     - SLOT_COUNT
     - 15:0
     - RO
     - 0
     - Slots whose packet has been fully written to the result buffer since
       the core reset, wrapping
   * - 0x020 + 4 i
     - CODE0 to CODE7
     - 31:0
     - RW
     - 0
     - Basic midamble: chip ``n`` is symbol ``s[n]`` in
       ``CODE[n / 16]`` bits ``2 (n % 16) + 1 : 2 (n % 16)``

All other bits read 0. ``STATUS`` and ``SLOT_COUNT`` belong to the core
domain and are cleared by a core reset. The rest belong to the register
domain.

Requests that meet
------------------

* A read and a write of the same register accepted on the same ``axi_clk``
  edge: the read returns the value before the write.
* A write of 1 to ``FRAME_ERR`` in the same cycle as a framing error: the bit
  stays 1. Each write acts at exactly one ``core_clk`` edge, the first one
  after the ``axi_clk`` edge that accepts the write, so an error at any
  later edge is kept.
* A write to ``CONFIG`` or ``CODE`` during a slot: the slot keeps the values
  it copied at its start. The new values apply from the next slot start.
  A write on the same edge as a slot start is either wholly in that slot or
  wholly in the next, never split between bits.
* A register reset at any cycle around a slot start: the slot uses either the
  values before the reset or the reset values, never a mix. Since ``ENABLE``
  is then 0, a slot starts only if its start came before the reset took
  effect.
* Clearing ``ENABLE`` and a complete slot arriving together: the slot is
  dropped.

Processing
----------

The numbers below define every output bit. The reference model computes
them, and the RTL matches it exactly.

Code. Symbol ``s[n]`` (0 to 3) stands for ``m[n] = j^s[n]``, that is
``+1, +j, -1, -j``. Multiplying ``(I, Q)`` by ``j^s`` gives ``(I, Q)``,
``(-Q, I)``, ``(-I, -Q)`` and ``(Q, -I)`` for ``s`` = 0 to 3, and
multiplying by the conjugate ``j^(-s)`` gives ``(I, Q)``, ``(Q, -I)``,
``(-I, -Q)`` and ``(-Q, I)``.

Samples. ``r_a[n]`` is chip ``n`` of antenna ``a``, each part sign-extended
from 12 to 16 bits.

Correlation. For a chip sequence ``x[n]``, the tap ``k`` (0 to 127) is

    ``h[k] = (sum over n = 0..127 of x[n] conj(m[(n - k) mod 128])) >>> 4``

computed in 20 bits per part, where ``>>>`` is an arithmetic shift (rounding
towards minus infinity). The tap fits 16 bits per part. Its power is
``p[k] = hI^2 + hQ^2``, unsigned 32 bits.

Windows. The K windows split the taps in order, ``W = 128 / K`` taps each.
Window ``w`` holds taps ``w W`` to ``w W + W - 1``.

Threshold. From a noise estimate ``v`` (unsigned 32 bits), the threshold is
``T = min((ALPHA v) >> 4, 2^32 - 1)``. A tap is kept when ``p[k] >= T`` of its
window, and is zeroed (both parts 0) otherwise.

Pass 1, with ``x = r_a``, gives the taps ``h_a`` and powers ``p_a``. For each
window the sum ``S = sum of p[k]`` is formed exactly. The censored set is the
window's taps with ``W p[k] <= S``, which is never empty. With ``C`` the sum
and ``c`` the count of the censored set, the pass-1 estimate is
``v1 = floor(C / c)`` and gives the pass-1 threshold ``T1``.

Reconstruction. With ``g[k]`` the pass-1 taps kept against ``T1``,

    ``y_a[n] = sat16((sum over k = 0..127 of g[k] m[(n - k) mod 128]) >>> 3)``

computed in 24 bits per part, where ``sat16`` saturates each part to
-32,768 .. 32,767.

Residual. ``e_a[n] = sat13(r_a[n] - y_a[n])`` per part, saturating to
-4,096 .. 4,095.

Pass 2, with ``x = e_a``, gives residual taps and their powers ``q[k]``. The
final estimate of a window is ``v2 = (sum of q[k]) >> log2(W)``, its mean
residual power, and gives the final threshold ``T2``. The noise beats carry
``v2``. The tap beats carry the pass-1 taps ``h_a`` kept against ``T2``.

Covariance. For ``a <= b``,

    ``R[a][b] = sum over n = 0..127 of e_a[n] conj(e_b[n])``

with the real part ``sum (eI_a eI_b + eQ_a eQ_b)`` and the imaginary part
``sum (eQ_a eI_b - eI_a eQ_b)``, each accumulated in 32-bit two's complement
that wraps on overflow.

Throughput
----------

With an always-valid source and an always-ready receiver, the block starts a
slot every ``N`` core cycles in steady state, where ``N`` is at most
``8,000 + 192,000 / LANES`` (14,000 at 32 lanes). The specification derives
the figure.
