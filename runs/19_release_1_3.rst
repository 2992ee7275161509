Release 1.3, run 29: spare cells and a metal-only ECO (a)
========================================================

Release 1.3 adds spare cells to the base, lays both all-layer ECOs again on
the new base, and adds ``eco_ab_metal``: ECO (a) made of ECO (b)'s spare
cells on the metal layers alone. Run 29 began as one ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 3e5c350,
in a worktree of its own, and was finished in the same build folder in two
more passes at commits of branch ``release-1.3`` that change only the
metal-only stage; ``make release-bars`` followed. A first start at
cda8dbb was stopped in its first sign-off wave, when the metal-only stage
was seen to put the floor registers far from their places. The trial
builds before it (r13, r13b, r13c below) ran the same stages on the
commits between 2bfc49c and cda8dbb.

Figures are sign-off's, or the clock report's on sign-off's parasitics,
unless a line names the flow's own extraction.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Pass and commit
     - Sign-off
   * - ``balkhash_ce`` (base)
     - 1, 3e5c350
     - SIGNOFF PASS, 29 passed
   * - ``balkhash_ce_eco_b``
     - 1, 3e5c350
     - SIGNOFF PASS, 30 passed
   * - ``balkhash_ce_eco_a`` (ECO (a) against ECO (b))
     - 1, 3e5c350
     - SIGNOFF PASS, 30 passed
   * - ``balkhash_ce_eco`` (both against the base)
     - 2, 29dd426 (killed in pass 1)
     - SIGNOFF PASS, 30 passed
   * - ``balkhash_ce_eco_ab_metal``
     - 3, e2125b1 (failed in passes 1 and 2)
     - SIGNOFF PASS, 30 passed

``make release-bars`` on the same layouts (62 minutes, two at a time)
gave SIGNOFF PASS on all five:

::

    SIGNOFF PASS balkhash_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_ab_metal: 31 passed; not applicable: rebuilt, levels, faults

The three passes ran in one build folder. The later commits change only the
metal-only stage, its route hook and the tools' README, so make redid the
metal-only stage alone and every other configuration judges the layout of
pass 1. The layouts of the base, ``eco_b`` and ``eco_ab`` are those of a
clean build of 3e5c350: a second build of that commit's base (``make
final`` in another worktree, at 8 threads) gave a byte-identical DEF and the
same clock tree digest, ``802ea9bb365f31bd`` (3,787 clock nets, 20,033
cells on them), where run 28's was ``68bd11e1bccf921c``.

Pass 1 lost the ``balkhash_ce_eco`` run to the kernel (``Killed``) while two
trial builds and a third sign-off run shared the machine. Pass 1's metal-only
revision failed sign-off's electrical check:

::

    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst spare_g154_ff_3/Q 680.2 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 16 pins over; worst spare_g159_mux2_0/A0 4.44 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_g071_buf_1/X 9 (at most 8)

and pass 2's its frozen check, on a diode from the router's own antenna
cure:

::

    fail base_layers: 5 changes: FILLER_194_4863 (sg13g2_fill_8 gone from 2341.92 740.88 R0),
    ANTENNA_56 (sg13g2_antennanp new at 2343.36 740.88 R0), ...

The clock report fails on ``eco_ab``: 161 ps of ``core_clk`` skew at slow.
Its latest registers, ``u_threshold.g_sum_set[0].g_sum_window[11]``, are
clocked 21 ps later than on ``eco_b`` (10.026 against 10.004 ns at their
last buffer). The difference builds up in the south trunk: its stages
``core_clk_south_3489_2`` and ``core_clk_south_2909_1`` are 10 and 7 ps
slower, while their nets' wires and pins are the same in both DEFs. That
points to coupling from ECO (a)'s new wires beside the trunk, as on run 26,
which the trunk's spacing rule did not keep off in the ECO's route. It was
not traced further.

Own checks of pass 3, on every revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ``eco_b``
     - ``eco_ab``
     - ``eco_ab_metal``
   * - Clock report (skew at most 150 ps at slow)
     - pass, 142 ps
     - pass, 138 ps
     - **fail, 161 ps**
     - pass, 136 ps
   * - ECO skew no worse than the base
     -
     - pass
     - **fail** (+19 ps slow, +14 ps typical)
     - **fail** (+7 ps typical and fast)
   * - Scan trace and flush, reset check, macros and supplies
     - pass
     - pass
     - pass
     - pass
   * - Equivalence (own proofs)
     - pass
     - pass
     - pass
     - pass
   * - Stack trial, slow and fast
     - pass
     - pass
     - pass
     - pass

The compare-and-zero report failed on ``eco_ab_metal`` in pass 3 because
it looked for the floor registers by name (``FAIL no
u_threshold.power_floor registers``). With the spare flops named
(commit 0a99318), it gives +2.196 ns into ``compare_keep1`` and +3.185 ns
out of the floor flops on the same layout, against +1.474 and +1.883 ns on
``eco_ab``.

Base against run 28
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
   * - Setup, func, slow / typical / fast
     - +0.557 / +2.153 / +2.631 ns
     - +0.401 / +1.936 / +2.503 ns
   * - Hold, func, slow / typical / fast
     - +0.246 / +0.165 / +0.092 ns
     - +0.243 / +0.163 / +0.097 ns
   * - Setup shift, slow; hold shift, fast
     - +25.80; +0.092 ns
     - +25.84; +0.097 ns
   * - ``core_clk`` register skew, slow / typical / fast
     - 110 / 94 / 93 ps
     - 142 / 113 / 116 ps
   * - ``core_clk`` mean insertion, slow
     - 2.759 ns
     - 2.757 ns
   * - ``axi_clk`` after ``core_clk``, slow / typical / fast
     - +0.012 / -0.008 / -0.010 ns
     - +0.010 / +0.003 / +0.001 ns
   * - Power at typical, workload
     - 108.44 mW
     - 112.69 mW
   * - Cell area (sign-off)
     - 1,748,345 um2
     - 1,855,320 um2
   * - Scan chains
     - 356 to 1,026 flops
     - 389 to 1,057 flops

Hold at fast is within 0.05 ns of run 28's. Setup at slow is 0.156 ns
under it. The path is the residual transport from a reconstruction slice
to the covariance latch, ``u_slice1.u_recon.read_data[33]`` to
``u_covariance.latch_i[3][9]``, the class that bounded run 28 too
(``u_slice1.u_rx_even.read_data[0]`` to ``latch_i[2][9]``). In both its
last gate, an ``o21ai_1``, drives the channel-long wire to the latch
unbuffered (113 fF and 1.38 ns on run 29, 121 fF and 1.45 ns on run 28).
On run 29 the logic from the launching register to that gate takes
4.54 ns, against 4.28 ns on run 28 (another slice and bit), and the last
gate 1.38 against 1.45 ns. The flow read +0.579 ns for the base on its own
extraction, above its 0.3 ns setup margin, so no repair touched the path.
No fix was tried. The
skew grew with the spare branches (above).

The ``scan_en`` window at the pin (``make scan-en-report``, slow corner):
fall at least 3.18 ns before capture and no earlier than 1.80 ns after the
last shift edge, rise again from 1.77 ns after capture and at least 3.24 ns
before the first unload edge (run 24: 3.10, 1.78, 1.74 and 3.35 ns). The
latest hold is at a spare flop.

Power
-----

Sign-off's power on the workload at typical, by group (``make
power-groups``), with the spares as their own group: their cells, their
clock gates and enable flops, and the trees below those gates.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 28 (mW)
     - Run 29 (mW)
   * - Spares
     - none
     - 0.19
   * - Trees below taps and gates
     - 32.19
     - 36.51
   * - Trunks and taps
     - 2.23
     - 2.17
   * - Delay cells
     - 0.91
     - 0.63
   * - Clock gates
     - 0.44
     - 0.44
   * - Registers
     - 51.17
     - 51.17
   * - Logic
     - 10.88
     - 10.96
   * - SRAMs
     - 10.21
     - 10.21
   * - Hold buffers
     - 0.41
     - 0.42
   * - **Block**
     - **108.44**
     - **112.69**

The target allows 1 mW over run 28, so run 29 misses it by 3.25 mW. The
spares themselves draw 0.19 mW. The loss is in the trees below the taps,
which hold 184 more buffers than on the trial r13b (1,125 against 941
named after the taps, 3.3 mW more). On r13b the spare gates' enables were
tied low, the timer took the gated clocks for constants, and the trees
drew 33.08 mW (109.14 mW in all), but sign-off's ``constrained`` check
failed there. With an enable that the timer can follow, each spare gate's
tree, which spans its whole 580 um tap region, has the longest insertion
delay of any gate, and the tree builder hangs the spare gates early and
pads the rest of their taps.

Two trial builds went after that cause, on run 29's placement
(``runs/trials/spare_gates_off_taps.diff``):

* x13: the spare gates leave their tap nets while the tap trees are built,
  and go on the tap nets' roots after it. 109.47 mW (0.03 mW over the
  target), with 909 tap-tree buffers after the tree step against run 29's
  1,099; clock report 104 / 87 / 90 ps of
  ``core_clk`` skew; setup +0.834 ns. A setup repair merged the input
  buffer of ``s_smp_tvalid`` into the gate behind it, which sign-off's
  electrical check fails.
* x14: as x13, with each enable flop below its own gate, so that it takes
  no clock once shut (0.1 mW), and the port buffers kept as they are.
  109.18 mW, within the target. But the ``axi_clk`` register skew came to
  266 ps at the slow corner (the spare gate of the register block hangs on
  the tap root and its flops came in early), and sign-off's extraction left
  one spare tie net without parasitics.

Neither is in the release. The power target stays open.



Spare insertion
---------------

``flow/spares.tcl`` runs after global placement, ahead of the scan chains.
The first trial (r13, 186 groups) placed 5,446 spare cells, and the sizing
from both ECOs (specification, section "Spare cells") then took the places
of likely change to 66 groups of their own and the lattice to 137: 203
groups and 6,901 cells with the gates' enable flops.

Three faults showed up on the way:

* The tie cells and their nets had the same names. The router accepts
  that, but sign-off's netlist reader stopped on it
  (``Cannot add cell `\spare_cg_axi_clk_north0_tielo_0' because a signal
  with the same name was already created``), and its parasitics check
  found 1,247 tie nets without parasitics. The nets now end in ``_net``.
* The tap balance names its delay cells after the gate above them, so a
  spare gate's delay cell (a ``buf_8`` named ``spare_cg_...``) counted as a
  spare and stopped the routed stage. The check now takes only the
  insertion's own names.
* With each spare gate's enable on a tie cell, the timer took the gated
  clock for a constant in both modes. Sign-off's ``constrained`` check
  then failed on the base (r13b):
  ``296 endpoints are unconstrained: scan_out[14], ...
  u_correlator.g_cluster[0].g_lane[0].u_lane.high_q[4]$_DFF_P_/SCD``, every
  scan hop out of a spare flop. Each gate's enable now comes from a flop of
  its own on the ungated clock, with its data tied low, so it shuts at the
  first edge. On r13c the check passed (19 of 19).

The record that the insertion leaves in the database is checked at every
later stage, twice in each ECO stage and once in the metal-only stage. It
was seen to fail on a placed database with one spare NAND2 taken out
(``make check-spare-missing``, which CI runs).

All-layer ECO stages
--------------------

Each stage lists the base's spares with the nets of their pins and puts
them into its netlist ahead of the chains. On r13c the ECO (b) stage left
the ``axi_clk`` spare gate's enable open after the update, because a
repair buffer stood between the enable flop and the gate, and the listed
net had no driver in the netlist. The listing now names an input's net back
past such buffers.

ECO (a)'s 19 moved cells on run 28 came from the stage's timing repair.
Only the clock tree's cells were locked through it, and the repair widened
26 cells of ECO (b), mostly input and hold buffers on ``s_smp_tdata`` made
into delay cells, and pushed 19 neighbours by up to 7 um. One of them
stood on a late clock net, which then lost its held wire. A rerun of that
stage on run 28's inputs with every base cell locked moved and resized
none, for 23 more hold buffers (263 added against 240) and the same slack
(+0.597 / +0.104 ns on the router's extraction).

Sign-off's counts for the all-layer stages on run 29's base:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - ECO (b) against the base (``balkhash_ce_eco_b``)
     - 293
     - 10
     - 0
     - 0
     - 718
   * - ECO (a) against ECO (b) (``balkhash_ce_eco_a``)
     - 206
     - 12
     - 0
     - 0
     - 436
   * - Both against the base (``balkhash_ce_eco``)
     - 495
     - 18
     - 0
     - 0
     - 1,143

No stage moved or resized a cell of its start (run 28: 1 and 19 moved).
Every stage kept the base's 6,901 spares, and the chains ran through the
spare flops on every revision.

Metal-only stage
----------------

Pass 3's stage starts from run 29's routed ``eco_b`` and took 240 spares:

* 150 for the patch's cells: 24 flops, 43 MUX2, 36 NOR2, 24 NAND2,
  16 XNOR2, 3 OAI21, 2 buffers and 2 delay cells;
* 89 buffers that repeat the long nets: 8 on each floor bit's 2.9 mm run
  from the register block to the sequencer, 2 on each bit of the
  sequencer's copy to the compare stage, and 9 on two reset nets that the
  patch reads far from their drivers;
* 1 delay cell for hold on ``rdata_q[22]`` (+0.081 ns before it, under the
  0.1 ns margin).

Three spare clock gates took their place's enable. Nothing was placed:
sign-off's frozen check counts 0 cells added, removed, moved or resized on
``balkhash_ce_eco_ab_metal``, keeps the base layers, placement, pins, pin
order, outline and clock tree, and counts 504 nets routed again.

.. list-table::
   :header-rows: 1

   * - Place
     - Spare gate, enable
     - Used within 150 um of the place, of all there
   * - Register block, (294, 632) um
     - ``spare_cg_axi_clk_north0``, the CONFIG byte 2 write or reset,
       behind a delay cell
     - 16 of 32 MUX2, 8 of 32 flops, 3 of 8 delay cells, 2 of 16 buffers,
       1 of 16 OAI21
   * - Sequencer shadow, (3173, 575) um
     - ``spare_cg_core_clk_south5``, slot start or reset
     - 9 of 20 MUX2, 8 of 20 flops, **9 of 10 buffers**
   * - Compare-and-zero, (3646, 292) um
     - ``spare_cg_core_clk_south6``, tied high
     - 36 of 72 NOR2, 24 of 72 NAND2, 18 of 48 MUX2, 16 of 48 XNOR2,
       10 of 24 buffers, 2 of 24 OAI21, 8 of 48 flops

The patch's logic and flops stay at or under half of every type within
150 um of their place. The repeaters do not: the floor field's run ends at
the sequencer, and its last buffers took 9 of the 10 there. The sizing
counted no repeaters, and a next sizing should give the sequencer's groups
more buffers.

The route took 453 changed nets and held the 37,120 nets within 30 um of
them as special wires, none of which changed. Held wires shut in the pins
of 24 chosen spares in three rounds, whose connections moved to the next
free spares. The route cured five antenna faults with six metal jumpers
and no cell.

On the router's extraction the patch's worst end is ``spare_g159_ff_1/D``
(the sequencer's shadow) at +1.033 ns of setup at slow, and its least hold
+0.150 ns at fast. The design reads +0.502 ns and +0.086 ns, against
``eco_b``'s +0.511 and +0.102 ns. Sign-off gives +0.342 ns of setup at
slow and +0.083 ns of hold at fast, both modes met at every corner, and the
compare-and-zero stage keeps +2.196 ns into ``compare_keep1``, 15 logic
levels from ``u_threshold.u_read_power1.power[2]``. The netlist was proved
equal to ECO (a)'s all-layer stage netlist, with the 24 spare flops paired
to the 24 new registers, and its chains were traced and flushed.

Findings on the way, on the trial bases r13b and r13c:

* The reset used by the sequencer's new muxes was read at the root of the
  core reset tree, 2.4 mm from the patch. That wire made the covariance
  accumulator gate's enable 0.56 ns later and left the flow's setup at
  -0.075 ns. The patch now buffers each domain reset once with a spare
  buffer, and reads any database net at its nearest copy behind buffers
  with room under the fanout limit. Setup went back to +0.483 ns.
* Held wires shut in the pins of 10 chosen spares, all MUX2 outputs on the
  first try (``[ERROR DRT-0073] No access point for spare_g152_mux2_3/X``).
  The stage reads the route's messages and moves each such spare's
  connections to the next free one, and routes again; two to four rounds
  served.
* With the places anchored on the patch's own database pins, the
  sequencer's floor registers came 2.4 mm west of the sequencer and the
  compare stage's copy 550 um from the compare stage. The places now stand
  at the registers that the spare insertion names for them.
* The proof against ECO (a)'s stage netlist ended without an answer (exit
  2) while unused spare flops stood in both netlists, since under gates
  taken as enables they pair with nothing. Both netlists are now written
  without them. A copy of the netlist with one floor bit swapped at a
  compare input failed the proof (exit 2).
