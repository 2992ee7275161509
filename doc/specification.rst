Balkhash-CE specification
=========================

Balkhash-CE estimates the interference-plus-noise covariance and thresholds
the channel taps of one TD-SCDMA carrier, from the 128-chip midambles of eight
antennas, once per uplink timeslot. The chip carries three of these blocks,
one per carrier, stacked between the antenna front end and the joint
detector, so the block is a long thin slice that abuts its siblings along
both long edges. It is built in IHP SG13G2 with the kit's standard cells and
fifteen single-port SRAM macros, and runs at 134.4 MHz (7.440 ns, 105 times
the 1.28 Mcps chip rate).

What the ports and registers show, and the arithmetic of every output bit,
is in the interface document (``doc/interface.rst``). This document covers
how the block produces it: units, memories, the slot schedule, clocking,
resets, floorplan and timing.

The block is flat: one level, ``balkhash_ce``, which is both the top module
and the sign-off configuration.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``ingress``
     - Takes 1,024 beats a slot, framed by ``s_smp_tlast``, sign-extends
       them and writes them into the slot's half of the eight midamble SRAMs
       through a write buffer beside each macro. It accepts a beat only
       against a credit for that buffer.
   * - Residual slices (4)
     - ``residual_slice``
     - One per antenna pair k, placed between midamble SRAMs 2k and 2k+1 and
       reconstruction SRAM k. Owns the three SRAMs' port arbiters, forms
       ``e = sat13(r - y)`` and streams it to the correlator (passes 1 and
       2) or to the covariance latch.
   * - Correlator bank
     - ``correlator_bank``, ``correlator_lane``
     - ``LANES`` complex accumulator lanes, 20 bits a part. Lane ``l`` of
       group ``g`` owns tap ``g LANES + l``.
   * - Threshold unit
     - ``threshold_unit``
     - Tap power, window sums, the censored pass-1 estimate (with a
       divider), the final estimate, two threshold banks by antenna parity,
       and the compare-and-zero stage used whenever taps are read. Owns the
       two taps SRAMs.
   * - Reconstruction bank
     - ``reconstruction_bank``, ``reconstruction_lane``
     - ``LANES`` lanes, 24 bits a part, that convolve the kept taps with the
       code. Lane ``l`` of group ``g`` owns chip ``g LANES + l``.
   * - Covariance unit
     - ``covariance_unit``
     - The eight-residual latch, one complex multiply-accumulate in two
       multiply stages, eight row accumulators (2 x 32 bits each) and the
       covariance SRAM. Drives the covariance read commands.
   * - Egress
     - ``egress``
     - The 16-entry result FIFO, its credits and the stream port.
   * - Registers
     - ``axi_registers``
     - AXI4-Lite slave on ``axi_clk`` and the register file.
   * - Sequencer
     - ``sequencer``
     - Starts slots, runs the passes, copies the configuration at each slot
       start, and holds every interlock between units.

``LANES`` is the sizing parameter, a multiple of 8 from 24 to 48. The plan
set it to 32 for about 31,000 cells, but the first synthesis counted 60,397
logic cells at 24 lanes and 67,639 at 32 (``runs/lanes_choice.rst``), so it
is set to 24, the count nearest the plan, and the planned size is corrected
to about 61,000 logic cells.
A pass takes ``G = ceil(128 / LANES)`` groups of 128 chip cycles per antenna.
Lanes past tap 127 in the last group (24, 40 and 48 lanes) are masked.

Memories
--------

Each macro stands behind a wrapper (``sram_256x32``, ``sram_256x64``,
``sram_64x64``) that ties the BIST pins low and ``A_DLY`` high, registers the
request (enable, write, address, data, bit mask) at its inputs, and captures
the read data in a register at the macro's pin edge with no logic in front of
it. A request presented in cycle ``t`` is registered at the end of ``t``,
sampled by the macro at the end of ``t + 1``, and its read data is in the
capture register from ``t + 3``. The read data is 5.15 ns after the macro's
clock at the slow corner, so nothing else fits in that cycle.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organisation
   * - 8, midamble ``rx0`` to ``rx7``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - One antenna each. Address ``{half, chip[6:0]}``, word ``{Q, I}``
   * - 4, reconstruction ``recon0`` to ``recon3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Antennas 2k and 2k+1. Address ``{half, chip}``, word ``{antenna 2k+1,
       antenna 2k}``, each ``{Q, I}``, written a half word at a time with the
       bit mask
   * - 2, taps ``taps0``, ``taps1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Antennas 0 to 3 and 4 to 7. Address ``{antenna[1:0], tap[6:1]}``,
       word ``{tap 2j+1, tap 2j}``
   * - 1, covariance ``cov``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Entries 0 to 35 in row order, word ``{im, re}``

``half`` is the slot's half of the midamble and reconstruction memories. The
ingress fills one half while the sequencer processes the other.

Slot schedule
-------------

A slot starts when ``CTRL.ENABLE`` is 1, a complete slot is stored, the
previous slot's last result beat is in the result FIFO, and no slot is in
progress. At the start the sequencer copies ``KSEL`` and ``ALPHA`` into
core-domain shadow registers and loads both code rings from ``CODE0`` to
``CODE7``. The rings are the code's shadow copy for the slot.

The passes for antenna ``a``:

1. Pass 1, P1(a). The correlator takes ``r_a`` from slice ``a / 2``,
   ``G`` times over. Each group's taps go to the threshold unit, which writes
   them to the taps SRAM and adds their powers into the window sums. P1 runs
   for antennas 0 to 7 back to back.
2. Censor, C(a), after P1(a). One read of antenna ``a``'s 64 tap words gives
   the censored sums, a radix-4 divider gives ``v1`` for each window, and
   the pass-1 thresholds go into bank ``a mod 2``.
3. Reconstruction, R(a), after C(a). The threshold unit reads antenna
   ``a``'s taps ``G`` times, zeroes them against ``T1``, and the
   reconstruction bank convolves them and writes ``y_a`` into its half of
   reconstruction SRAM ``a / 2``.
4. Pass 2, P2(a), from the end of P1(7) and after R of both antennas of
   column ``a / 2``. The correlator takes ``e_a``. The window sums of the
   residual taps give ``v2`` and ``T2``, which go into bank ``a mod 2``.
5. Final, F(a), after P2(a). The threshold unit sends the ``K/2`` noise
   beats of antenna ``a``, then reads its taps once, zeroes them against
   ``T2`` and sends them.
6. Covariance, V, from the end of R(7). For row ``a`` (0 to 7) and chip
   ``n`` (0 to 127), one read of all twelve residual SRAMs at ``n`` fills
   the latch, then ``8 - a`` multiply-accumulates follow, one a cycle. Each
   row ends with ``8 - a`` writes of its accumulators to ``cov``.
7. The egress sends the header at the slot start, then F(0) to F(7), then
   the 36 covariance entries read from ``cov``.

Port priority on the midamble and reconstruction SRAMs is V's read first,
then P1 or P2, then ingress writes. A P read that loses its port is retried
in the next cycle, and the correlator sees a cycle without a valid sample.
R writes the reconstruction SRAMs only while no pass reads them, which the
interlocks guarantee, and an RTL assertion checks it. The taps SRAMs are
shared in time: even cycles serve P1's writes and C's reads (writes first),
odd cycles R's and F's reads (R first). Every datum carries a valid bit and
no pipeline is frozen. Only the two streams are held, and only by credits.

Interlocks held by the sequencer:

.. list-table::
   :header-rows: 1

   * - Resource
     - Rule
   * - Threshold bank ``a mod 2``
     - C(a) starts after R(a - 2) is done. P2(a) starts after F(a - 2) is
       done, and after R(6) and R(7) when ``a`` is 0 or 1
   * - Window sum store ``a mod 2``
     - P1(a) starts after C(a - 2) is done. The pass-2 sums of antenna ``a``
       are kept there until F(a) is done
   * - Taps SRAMs
     - Written only by P1. F(a) is the last reader of antenna ``a``, and
       slots do not overlap
   * - Reconstruction SRAM k
     - P2(2k) and P2(2k+1) start after R(2k) and R(2k+1) are done. V starts
       after R(7) is done
   * - ``cov``
     - Its entries are sent only after V is done, and the next slot starts
       only after they are all in the result FIFO
   * - Slot halves
     - A half is released to the ingress when P2(7) and V are done with it
   * - Result FIFO
     - A producer issues a read only while the egress grants a credit

Cycle budget. With ``P = 1,024 G`` cycles for each pass, R(7) ends about
``P + L`` after the slot start, where the lag ``L`` is the last group's
unload, C(7) (about 380 cycles at K = 16, since the divider takes about 20
cycles a window) and R(7) itself (``128 G`` cycles plus its pipeline), about
950 cycles at 32 lanes. V then
takes 4,608 multiply-accumulate cycles plus 36 writes and a few cycles of
pipeline a row, about 4,700. P2 overlaps V, and loses one cycle for each of
V's 1,024 reads. The slot takes about ``P + max(P + 1,024, L + 4,700) +
150``, where the last term is F(7), the covariance sends and the start-up.

.. list-table::
   :header-rows: 1

   * - Cycles per slot
     - LANES = 24 (G = 6)
     - 32 (G = 4)
     - 48 (G = 3)
   * - P1
     - 6,144
     - 4,096
     - 3,072
   * - P2 with V's bubbles, or the end of V if later
     - 7,168
     - 5,300
     - 5,300
   * - Tail
     - about 150
     - about 150
     - about 150
   * - Estimate
     - about 13,500
     - about 9,550
     - about 8,500
   * - Measured, K = 16 (24 lanes: workload run at the RTL freeze; 32
       lanes: smoke run before the timing changes)
     - 14,882
     - 10,594
     - not run
   * - Limit, ``8,000 + 192,000 / LANES``
     - 16,000
     - 14,000
     - 12,000

The sustained workload measures the slot period and prints ``FIGURE
slot_cycles N`` and ``FIGURE lanes N``.

Numbers
-------

The interface document defines every output bit. The widths follow from the
inputs:

* Samples are 12-bit, so a 128-chip correlation reaches ``128 x 2,048 =
  2^18`` and fits the 20-bit lane accumulators. Taps are the sums shifted
  right by 4 and fit 16 bits.
* Residuals saturate to 13 bits, so in pass 2 the sums reach ``2^19`` in
  magnitude. The one sum of ``+2^19`` wraps to ``-2^19`` in the 20-bit
  lanes, which gives the same power.
* Powers are at most ``2 x 2^30``, unsigned 32 bits. A window sum of up to
  64 powers needs 38 bits.
* A reconstruction sums 128 taps of up to ``2^15``, so 24 bits hold it
  before the shift by 3 and the saturation to 16.
* A covariance product is at most ``2^24``, a real or imaginary part of one
  term ``2^25``, and 128 terms reach ``2^32``, so a full-scale residual can
  wrap the 32-bit entries. The base revision wraps.
* The censored estimate is an exact floor division of a 38-bit sum by a count
  of 1 to 64. The divider retires two quotient bits a cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 7.440 ns
     - 40 ns
   * - ``axi_clk``
     - ``axi_clk``
     - 14.880 ns, 0 to 0.25 ns after the coincident ``core_clk`` edge
     - 40 ns, in phase

The two clocks are synchronous, so every path between them is timed in one
``core_clk`` period and no synchronizer is used between them. Both mode SDCs
model the phase window as source latency on ``axi_clk`` (0 to 0.25 ns), and
the ``axi_clk`` tree is balanced to the insertion delay of ``core_clk``.

Core-side phase. A one-cycle strobe from ``axi_clk`` is high at two
``core_clk`` edges. The register domain toggles a flop on every ``axi_clk``
edge, and the core samples it, so that the core knows which of its edges
coincides with an ``axi_clk`` edge. Write strobes for core-domain bits
(``FRAME_ERR``) act only at the core edge between two ``axi_clk`` edges,
the first at which the strobe is high, and set wins over clear there. An
event at the second edge is then kept, where acting there would erase an
event from the first. Core
events that the register domain must see are levels, never one-cycle pulses.

Resets. ``core_rst_n`` and ``axi_rst_n`` each reach only a two-flop
synchronizer in their own domain (``reset_sync``). ``test_mode`` selects the
raw pin in place of the synchronizer output. Every control flop is reset
through its data input (synchronous reset) from the synchronized reset, and
the clock gates stay open while reset is asserted, so a reset of one domain
is a timed event everywhere. Datapath registers that are always written
before they are read have no reset. A reset is held at least 16 ``core_clk``
cycles, which covers the two synchronizer stages, the longest credit loop (8
cycles) and the clock ratio.

Modes. ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. ``shift`` has
``test_mode`` = 1 and ``scan_en`` = 1, with both clocks from the tester at
25 MHz. Scan is full and muxed-D: 15 ``core_clk`` chains and one ``axi_clk``
chain, stitched by placement, none crossing a clock and none ending on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with ``scan_en`` on the test enable: one for each
cluster of eight lanes in both banks, one for each unit, and one for each
register bank. The threshold unit's window sums and thresholds have a gate
for each entry, which saves a hold multiplexer on each of their 2,240 bits.
Since release 1.4 each datapath stage that loads only with a valid bit has
a gate of its own on that valid (about 32 to 140 flops a gate): the
threshold unit's read, power, scale, divider and result stages, the
multiplier and the SRAM capture registers of the covariance unit, and the
root, feed, cluster, select and output stages of both banks. A gate's enable
always comes from a register of the stage before, because the gate's clock
leads its registers' by the depth of its tree. The SRAM capture registers
gate on the read that the macro took a cycle earlier. Valid bits, counters,
synchronizers, registers with a reset and state registers stay on the
ungated clock, as do the compare-and-zero stage, the register block's read
data, the sequencer's shadow registers, the covariance accumulators and the
covariance SRAM's write data, which the ECOs are built around.

Capture runs at the shift clock, one 40 ns period after the last shift
edge. Sign-off holds ``scan_en`` constant in both modes, so the window in
which the tester may switch it around the capture edge is measured on every
delivered revision by ``make scan-en-window``, which ``make signoff`` runs,
from its arrival at every scan flop and clock gate. The integration notes
(section "Test") give the window that holds for all of them.

Idle. Between slots, with both clocks running, ``CTRL.ENABLE`` set and no
sample in flight, every functional clock gate is closed from shortly after
the slot's last result beat until the next sample arrives. The register
block's gates are the only exception, and open only for an AXI access. The
block's idle power depends on this rule, and a gate whose enable is stuck
high changes no data, so no data check can see it. The testbench checks the
rule with a monitor on every ``sg13g2_slgcp_1``. Once the block has had no
stored slot, sample, result beat, AXI handshake or reset for 32 ``core_clk``
cycles, any rising edge of a gated clock is an error that names the gate.

Fixed-latency residual path
---------------------------

The sequencer's pass turnaround counts on a fixed latency, at most 8 cycles,
from the reconstruction read address to the energy accumulator. The energy
accumulator is the covariance accumulator, whose diagonal entries are the
antennas' residual energies. The path takes 6 cycles, edge by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - The address register beside the reconstruction SRAM loads the chip
       from the covariance unit's command, issued one cycle before
   * - 1
     - The SRAM samples it
   * - 2
     - The read data is captured at the macro's pin edge
   * - 3
     - Subtract, saturate and transport into the residual latch
   * - 4
     - Select the operands and the first multiply stage
   * - 5
     - Second multiply stage
   * - 6
     - Accumulate

Each column's address register has its own chip counter, so the fan-out of
the command along the long axis lies outside the counted path. An assertion
in the RTL checks the 6 cycles.

Unit interfaces
---------------

Streams between units carry a valid bit and no ready. A stream's sender
keeps to the rate stated, and the receiver always takes the beat.

Correlator bank (``correlator_bank #(LANES)``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``code[255:0]``, ``code_load``
     - in
     - Load the ring from the code registers (slot start)
   * - ``in_valid``, ``in_antenna[2:0]``, ``in_pass``, ``in_i[12:0]``,
       ``in_q[12:0]``
     - in
     - Chip sequence of a pass: exactly ``128 G`` valid chips per antenna,
       chips 0 to 127 repeated ``G`` times, at most one a cycle
   * - ``tap_valid``, ``tap_antenna[2:0]``, ``tap_pass``, ``tap_index[6:0]``,
       ``tap_i[15:0]``, ``tap_q[15:0]``
     - out
     - One tap a cycle while a group unloads, in rising index, ending with
       127 for each antenna

Reconstruction bank (``reconstruction_bank #(LANES)``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``code[255:0]``, ``code_load``
     - in
     - Load the ring
   * - ``in_valid``, ``in_antenna[2:0]``, ``in_i[15:0]``, ``in_q[15:0]``
     - in
     - Kept taps 0 to 127, ``G`` times per antenna, at most one a cycle
   * - ``out_valid``, ``out_antenna[2:0]``, ``out_index[6:0]``,
       ``out_i[15:0]``, ``out_q[15:0]``
     - out
     - ``y[n]`` one a cycle while a group unloads, ending with 127

Threshold unit (``threshold_unit #(LANES)``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``ksel[1:0]``, ``alpha[7:0]``
     - in
     - The slot's shadow configuration
   * - ``tap_*``
     - in
     - The correlator's tap stream
   * - ``p1_done``, ``p1_antenna``
     - out
     - Pulse: antenna's pass-1 taps written and its window sums complete
   * - ``c_start``, ``c_antenna``; ``c_done``
     - in; out
     - Censor pass for an antenna, and its end
   * - ``r_start``, ``r_antenna``; ``r_valid``, ``r_antenna_out``, ``r_i``,
       ``r_q``; ``r_done``
     - in; out; out
     - Kept taps for the reconstruction bank, ``G`` times 128, and the last
   * - ``p2_done``, ``p2_antenna``
     - out
     - Pulse: antenna's final estimates and thresholds are in its bank
   * - ``f_start``, ``f_antenna``; ``f_done``
     - in; out
     - Noise and tap beats of an antenna to the egress, and the last
   * - ``result_credit``; ``result_issue``; ``result_valid``,
       ``result_data[63:0]``, ``result_user[1:0]``
     - in; out; out
     - Egress credit handshake, below

Covariance unit (``covariance_unit``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``v_start``; ``v_done``
     - in; out
     - Run V for the slot, and its end
   * - ``v_command``, ``v_chip[6:0]``
     - out
     - Read command to all four slices, one cycle ahead of their address
       registers
   * - ``v_residual_i[7:0][12:0]``, ``v_residual_q[7:0][12:0]``
     - in
     - The slices' residuals, valid at the latch in the third cycle after
       the command's address registers load
   * - ``send_start``; ``send_done``
     - in; out
     - Read the 36 entries to the egress, with the credit handshake

Egress credit handshake. ``result_credit`` is high while the FIFO has room
for one more beat beyond every beat already issued. A producer may raise
``result_issue`` for one beat in a cycle with ``result_credit`` high, and
pushes the beat with ``result_valid`` some cycles later. Beats arrive in the
order issued. The egress sets ``m_res_tlast`` on the covariance unit's last
beat.

Floorplan
---------

The outline is a 4:1 rectangle whose core is sized so that the standard
cells of the scan-mapped netlist and the macros fill 47% of it. The macros
take 1.005 mm2 (8 x 49,490 um2, 6 x 93,181 um2 and 50,490 um2). The plan
assumed about 0.69 mm2 of cells and a core of about 3.80 x 0.95 mm.

The outline was fixed at RTL freeze from the frozen netlist (``make synth``
at commit 29cced1, 65,000 logic cells):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Scan-mapped standard-cell area
     - 1,508,293 um2
   * - Macro area
     - 1,005,480 um2
   * - Core area at 47%, (1,508,293 + 1,005,480) / 0.47
     - 5,348,453 um2
   * - Core at 4:1, snapped to whole rows and sites
     - 4641.60 x 1149.12 um (304 rows, 47.13%)
   * - Die, with the core margin of 7.68 um on each side
     - 4656.96 x 1164.24 um (5.422 mm2), 4.000:1

The channels grow with the core, and the macro rows keep their order and
orientation. Pins stand only on the
short edges, on Metal3 and Metal5: samples, AXI4-Lite, test and clocks on
the west, results on the east.

::

    north edge  | rx0 rx1 | rx2 rx3 | rx4 rx5 | rx6 rx7 |      R0, pins face south
                |  north channel: ingress, residual slices, covariance, reconstruction bank
    centre row  | recon0  | recon1  | recon2  | recon3  |      MX, pins face north
                |  south channel: registers, sequencer, correlator bank, threshold, egress
    south edge  |                   taps0 | taps1 | cov   |    MX, pins face north
                west (samples, AXI, test)              east (results)

Each antenna pair forms a column: rx 2k and rx 2k+1 on the north edge face
recon k across the north channel, so the subtract is local to the column.
The residual latch sits with the covariance unit near the middle of the
north channel, at most about 1.8 mm from any column, so subtract and
transport share one cycle. The centre row sits below the middle (north
channel about 330 um, south channel about 260 um) because the north channel
carries more logic. Its gaps, about 90 um, are the channels for the residual
stream south and the kept-tap stream north. The correlator bank sits at the
west of the south channel, where no south-edge macro narrows it. Macros get
10 um halos, and placement is kept out of macro gaps narrower than 30 um.

Timing plan
-----------

* The accumulate loop (code select, 20-bit add, register) stays inside one
  lane.
* Samples and code reach the lanes through a two-level register tree (root,
  then one register per cluster of eight lanes), so no broadcast net spans
  more than one cluster.
* A wire over about 1 mm crosses a register stage.
* Multipliers take two stages. The compare-and-zero has a stage of its own
  and keeps at least 0.5 ns of slack, for the tap-floor change.
* SRAM clock pins are tapped about 0.3 to 0.5 ns ahead of the register
  leaves at the slow corner, which helps the 5.15 ns read path and the SRAM
  input hold.
* The SDC has 5% derates early and late on cells and nets, uncertainty
  0.22 ns for setup and 0.05 ns for hold, and is read again after the clock
  tree, with port delays at the mean clock arrival.
* The slow corner with maximum RC judges setup, the fast corner with minimum
  RC judges hold.

Clock tree and power grid
-------------------------

Each clock enters at its west pin. A root buffer beside the pin drives a
trunk into each channel, along the middle of its free band (about y = 814 um
in the north channel and 299 um in the south one). The trunk runs east with
a repeater at most every 1,200 um to the channel's middle and then splits in
halves three times, down to eight tap drivers per channel, 580 um apart.
Every way from the pin to a tap has the same cells and the same wire
lengths, so the taps are matched by construction, at every corner. Trunk
wires are routed at the layers' own width and twice their spacing. Twice
the width as well, as on run 25, gave 146 ps of register skew and 2.789 ns
of mean insertion at the slow corner, against 110 ps and 2.759 ns, for the
same power; with no rule at all (run 26), wires that ECO (a) routed beside
the trunks made the skew 26 ps wider. ``axi_clk`` has its own
trunk with the same cells and wire lengths as ``core_clk`` down to the two
taps nearest its registers, so the two clocks arrive together without delay
cells at a root.

Each register, clock gate and ECO leaf hangs on the tap of its channel and
580 um column. The tree builder then works only below the taps and the clock
gates, with buffers alone and at most eight sinks per leaf (the kit's fanout
limit). It builds below the gates first, so that it sees their insertion
delay when it builds each tap's tree. The taps still differ by the depth of
their gated branches, so each tap gets delay cells ahead of it until the
middle of its registers' arrival range meets the latest tap's: once on
placement estimates and once on the global routes. SRAM clock pins are then
tapped ahead of their registers as in the timing plan.

The builder can leave more than eight loads on the root of a tap's tree. The
loads past eight then go, in order of x, to copies of the tap driver on the
tap's own input, so that they keep their depth, and each copy is a tap of
its own to the balance. A buffer in series would put them a level later,
and the balance pads every other tap to the latest register. For the same
reason, each SRAM clock tap and each spare gate (section "Spare cells")
joins, of the tree nets that it tries, one that keeps the latest register
below it within its clock's latest register before they joined, where one
does.

Each leaf buffer that drives registers alone is then sized to its load:
the smallest buffer whose slew at its registers' clock pins stays within
0.13 ns at the slow corner on placement estimates. The builder drove most
leaves with its largest buffer, and on release 1.3 the trees below the taps
and gates drew 32.27 mW of the block's 109.00 mW.

Leaves over the register banks, the shadow registers, the compare-and-zero
stage and the covariance accumulators take at most six sinks within 120 um,
so that later flops can join them without a new buffer. The register skew
target is 150 ps per clock at the slow corner.

The grid has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps that carry the block's supply pins. TopMetal2
stays empty because it belongs to the chip. Static IR drop is at most 3% per
rail, fed where the chip's TopMetal2 straps cross the block's TopMetal1
straps.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a later change can
be made on the metal layers alone. ECO (b) goes into the next stepping,
and ECO (a) may be approved only after that stepping's base masks are made,
so ECO (a) is also delivered as a metal-only change of the ECO (b) layout.
A spare is a placed cell whose inputs sit on tie cells and whose output is
open. A metal-only change rewires it into the logic and leaves every cell
where it is.

Spares come in groups of four kinds. Every gate input, flop data pin and
diode is on a tie-low cell, and the flops' reset pins on a tie-high cell,
with at most eight inputs to a tie cell (the kit's fanout limit). Areas and
leakage are the typical corner's, ties included.

.. list-table::
   :header-rows: 1

   * - Kind
     - Scan flops
     - NAND2
     - NOR2
     - XNOR2
     - MUX2
     - AOI21
     - OAI21
     - INV
     - BUF (drive 2)
     - Delay cell
     - Diode
     - Ties (low + high)
     - Cells
     - Area
     - Leakage
   * - standard
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 1
     - 1
     - 5 + 1
     - 26
     - 352 um2
     - 4.4 nW
   * - dense
     - 4
     - 6
     - 6
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 1
     - 1
     - 9 + 1
     - 44
     - 631 um2
     - 7.6 nW
   * - wide
     - 2
     - 8
     - 8
     - 2
     - 2
     - 8
     - 2
     - 8
     - 3
     - 1
     - 1
     - 11 + 1
     - 57
     - 579 um2
     - 7.0 nW
   * - compare
     - 4
     - 12
     - 12
     - 14
     - 4
     - 2
     - 2
     - 2
     - 4
     - 1
     - 1
     - 14 + 1
     - 73
     - 918 um2
     - 11.2 nW

Standard groups stand on a lattice of four per tap region's width (about
145 um apart) in rows 160 um apart, so that a register in a channel has a
group within about 100 um. A lattice point on a macro, its halo and 20 um
more is dropped. The places of likely change get groups of their own
instead, on a 60 um grid around the middle of the registers that mark them,
and the lattice drops its points within 150 um of them. The insertion finds
the registers by name after global placement (``flow/spares.tcl``).

.. list-table::
   :header-rows: 1

   * - Place
     - Registers that mark it
     - Clock
     - Groups
   * - Compare-and-zero stage
     - ``u_threshold.compare_*``
     - core_clk
     - 12 compare
   * - Register block
     - ``u_registers.alpha*``, ``ksel*``, ``rdata_q*``
     - axi_clk
     - 8 dense
   * - Sequencer shadow registers
     - ``u_sequencer.alpha*``
     - core_clk
     - 5 dense, with six buffers each
   * - Sequencer status
     - ``u_sequencer.frame_err*``
     - core_clk
     - 2 standard
   * - Covariance accumulators
     - ``u_covariance.accumulator*``
     - core_clk
     - 8 dense
   * - Covariance write data
     - ``u_covariance.u_cov.write_data_q*``
     - core_clk
     - 15 wide
   * - Egress
     - ``u_egress.m_res_tdata*``, ``m_res_tuser*``
     - core_clk
     - 16 wide

The counts come from the two known changes, each mapped onto the spare
types alone as a difference on the base logic: the base cones stay and new
terms are added. Within 150 um of its logic, each change may need at most
half of the spares of each type. ECO (a) is counted from its metal-only
patch (``eco/layout/metal_patch_a.tcl``). ECO (b) has no metal-only patch,
so its difference (``eco/spares/eco_b_difference.sv``) was mapped by
synthesis onto the spare types for the least area (``make spare-sizing``).
The binding types are these:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Need
     - Spares within 150 um
   * - Compare-and-zero
     - ECO (a)
     - 80 XNOR2, 66 NAND2, 61 NOR2, 18 MUX2, 8 flops
     - 168 XNOR2, 144 NAND2, 144 NOR2, 48 MUX2, 48 flops
   * - Register block
     - ECO (a)
     - 16 MUX2, 8 flops, 2 delay cells
     - 32 MUX2, 32 flops, 8 delay cells
   * - Sequencer shadow
     - ECO (a)
     - 9 MUX2, 8 flops, and up to 14 buffers that repeat the patch's long
       nets
     - 20 MUX2, 20 flops, 30 buffers
   * - Covariance accumulators
     - ECO (b)
     - 16 flops, 16 MUX2, 10 XNOR2
     - 32 flops, 32 MUX2, 32 XNOR2
   * - Covariance write data
     - ECO (b)
     - 58 INV, 51 AOI21, 43 NOR2, 40 NAND2, 18 BUF
     - 120 INV, 120 AOI21, 120 NOR2, 120 NAND2, 45 BUF
   * - Egress
     - ECO (b)
     - 62 NAND2, 62 NOR2
     - 128 NAND2, 128 NOR2
   * - Sequencer status
     - ECO (b)
     - 2 flops, 2 NOR2, 2 INV
     - 4 flops, 4 NOR2, 4 INV

The write data's saturation takes an AOI21 and an inverter a bit, which
sets the wide kind. ECO (a)'s strict threshold compare finds no equality
net in the base, so the patch compares each tap's 32 power bits with the
reference in XNOR2 gates and reduces them in NAND2 and NOR2, which sets the
compare kind. The sequencer's groups carry six buffers each, because
the metal-only patch repeats its long nets there with spare buffers (9 of
the 10 in dense groups on release 1.3, 14 of 30 on run 31). The lattice adds
138 standard groups on run 34, 202 groups in all (136 and 202 on run 31,
where the places' middles fell elsewhere). With the spare clock gates and
their enable flops and ties, run 34's base holds these spares:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - Scan flop ``sdfrbpq_1`` (18 of them gate enables)
     - 488
     - 30,990
   * - NAND2, NOR2
     - 794 each
     - 11,526
   * - AOI21, OAI21
     - 590, 404
     - 9,018
   * - XNOR2, MUX2
     - 590, 470
     - 17,092
   * - INV, BUF (drive 2)
     - 590, 479
     - 7,556
   * - Delay cell, diode
     - 202 each
     - 4,398
   * - Clock gate ``slgcp_1``
     - 18
     - 555
   * - Tie-low, tie-high
     - 1,406, 220
     - 11,801
   * - All
     - 7,247
     - 92,935

That is 6.2% of the scan-mapped cell area, and 1.7 points of the core's
utilization (47.1% at the floorplan). The spares leak 1.1 uW at the
typical corner. In function their gates and enable flops, the flops and
trees below the gates and the 19 delay cells ahead of the gates draw
0.31 mW on the workload of run 30, 0.11 mW of it in those delay cells
(0.19 mW on run 29, which had none), the cost of the spare branches to the
rest of the tree aside (below).

The spare flops of each clock and tap region hang below a spare clock gate
of their own (18 gates on run 31: 16 on ``core_clk``, two on ``axi_clk``,
whose register block groups fall on both sides of the channel), placed on
the ungated tree (below). Its test enable is ``scan_en``, so the spare
flops shift with the chains. Its functional enable comes from a flop of its
own on the ungated clock, whose data is tied low, so the gate shuts at the first edge
and the spare flops take no clock in function. A flop's data pin is tied
low and its reset high. An enable tied straight to a tie cell would stop
the timer's clock at the gate in both modes, and leave the scan hops out of
the spare flops untimed. A metal-only change ties the enable high, or to the
enable of the register that a spare flop takes over.

A spare gate's tree spans its whole tap region, so it has the longest
insertion delay of any gate. Left on its tap net, the tree builder hung it
early and padded the rest of its tap to it: on run 29 the trees below the
taps and gates drew 36.5 mW, against 32.2 mW on run 28, and the block
missed its power target by 3.2 mW. Since run 30 the flow takes the spare
gates and their enable flops off the tap nets while the tap trees are
built (``flow/pre_cts.tcl``). After the tree (``flow/post_cts.tcl``) each
enable flop joins the nearest leaf of its clock with room, outside the ECO
regions' leaves, and each spare gate joins the net of its clock's tap trees
whose arrival brings its latest spare flop nearest 100 ps ahead of the
latest register of that net's tap, among those that keep their own latest
register within the clock's. The tap balance pads a spare gate that
comes early, but never aims another branch or tap at one
(``flow/tap_balance.tcl``). On run 30 the trees below the taps and gates
draw 32.3 mW and the block 109.00 mW, and the spare flops lie inside the
spread of the other registers (``runs/20_release_1_3_run30.rst``).

.. image:: images/balkhash_ce_spares.png
   :width: 100%

The picture shows the groups on run 30's base by place: the lattice in
blue, the compare-and-zero stage in red, the register block in yellow, the
sequencer in orange, the covariance accumulators in green, the covariance
write data in cyan and egress in magenta.

Spare gates, ties and diodes are dont_touch. The flops are left free, so
the tree builder sizes and places their clock trees as for any register.
The insertion leaves a record of its cells in the database, and every later
stage, both all-layer ECO stages and the metal-only stage check their
spares against it (``flow/spare_check.tcl``). The all-layer stages carry
every spare into their netlists with its connections.
