Release 1.3, run 30: the spare branches off the tap trees
=========================================================

Run 29 signed off every configuration of release 1.3, but missed the power
target by 3.25 mW and failed the clock report on ``eco_ab`` (161 ps). Run 30
changes how the spare clock gates and their enable flops join the clock
tree, and how the all-layer ECO stage places a register that the legalizer
put far from its leaf. Nothing else changed: the RTL, the spares, the
floorplan, the tree methods of release 1.2, the ECO patches and the
metal-only stage are those of run 29.

Run 30 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=30`` on a clean checkout of commit 77040a3, in a worktree of its
own with an empty build folder, followed by ``make release-bars`` in the
same folder. The call took 5,144 s (86 minutes) at 8 threads, and the
release bars, two runs at a time, 4,191 s:

::

    SIGNOFF PASS balkhash_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_ab_metal: 31 passed; not applicable: rebuilt, levels, faults

A second build of the same commit's base (``make final NUM_CORES=8`` in
another worktree) gave a byte-identical DEF and the same clock tree digest
(``scripts/clock_tree_digest.py``): ``870b373194d980f5``, 3,611 clock nets
and 19,857 cells on them (run 29: ``802ea9bb365f31bd``, 3,787 and 20,033).
Figures are sign-off's, or the clock report's on sign-off's parasitics,
unless a line names the flow's own extraction.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Release bars
   * - ``balkhash_ce`` (base)
     - SIGNOFF PASS, 29 passed
     - PASS, 30 passed
   * - ``balkhash_ce_eco_b``
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed
   * - ``balkhash_ce_eco_a`` (ECO (a) against ECO (b))
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed
   * - ``balkhash_ce_eco`` (both against the base)
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed
   * - ``balkhash_ce_eco_ab_metal``
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed

``make signoff`` exits with status 2, because the ECO skew check fails on
three revisions; every other own check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ``eco_b``
     - ``eco_ab``
     - ``eco_ab_metal``
   * - Clock report, ``core_clk`` skew at slow / typical / fast (at most
       150 ps)
     - pass, 116 / 106 / 99 ps
     - pass, 117 / 105 / 98 ps
     - pass, 129 / 116 / 106 ps
     - pass, 119 / 104 / 95 ps
   * - ``axi_clk`` mean arrival less ``core_clk``'s, slow / typical / fast
       (within 0.1 ns)
     - -0.040 / -0.035 / -0.022 ns
     - -0.046 / -0.040 / -0.026 ns
     - -0.043 / -0.038 / -0.025 ns
     - -0.029 / -0.027 / -0.017 ns
   * - ECO skew no worse than the base
     -
     - **fail** (+1 ps at slow)
     - **fail** (+13, +10 and +7 ps)
     - **fail** (+3 ps at slow)
   * - Scan trace and flush, four-state reset check, macros and supplies
     - pass
     - pass
     - pass
     - pass
   * - Equivalence (own proofs)
     - pass
     - pass
     - pass
     - pass
   * - Stack trial, slow and fast: tightest hold at fast, AXI outputs' hold
     - pass, +0.141 ns (sample inputs), +0.228 ns
     - pass, +0.142 ns, +0.229 ns
     - pass, +0.145 ns, +0.227 ns
     - pass, +0.141 ns, +0.231 ns

The clock report passes on ``eco_ab`` this time (161 ps on run 29). The
ECO skew check passed on ``eco_b`` on run 29 and fails by 1 ps on run 30.
On ``eco_ab`` the latest registers at slow are those below the clock gate
of ``u_threshold.g_sum_set[0].g_sum_window[12]`` in the south tap region at
2,619 um (2.958 ns), the same gated branches of the threshold sums that
came last on run 29's ``eco_ab``; on ``eco_b`` the latest are
``u_threshold.g_threshold_bank[0].g_threshold_window[15]`` (2.947 ns). The
earliest registers are the same on both (2.83 ns). Why ECO (a)'s stage makes
that branch later was not traced on this run. The check stays a listed
miss in ``signoff/pending``.

The own checks' pass re-ran the later steps of the ECO layout stages (the
final report and the GDS merge) after the pictures in ``doc/images`` were
drawn again in the build's checkout while it ran: the ECO stages copy
``doc/`` and follow its files' dates. Every DEF, netlist and constraint
file kept the hash that the sign-off runs recorded in their reports; the
three ECO revisions' GDS files did not. A fresh merge of ``eco_b``'s DEF
differs from the rewritten GDS in 1,312 bytes, all of them inside the 328
date records, so the merges differ in their dates alone. The release bars
ran on the rewritten files.

The spare branches
------------------

Run 29 named the cause of its power miss: each spare clock gate's tree
spans its whole tap region, so it has the longest insertion delay of any
gate, and the tree builder hung the gate early and padded the rest of its
tap to it. Run 30's flow takes the 17 spare gates and their 17 enable flops
off the tap nets while the tap trees are built (``flow/pre_cts.tcl``). After
the tree (``flow/post_cts.tcl``):

* each enable flop joins the nearest leaf of its clock with room for one
  more load, outside the leaves kept for the ECO regions, so that the
  builder grows no branch of its own down to it;
* each spare gate joins the net of its clock's tap trees, within 600 um and
  with room for one more load, whose arrival brings its latest spare flop
  nearest 100 ps ahead of the latest register of that net's tap; a guess
  that comes late counts four times, and the six best guesses are tried
  with the placement's parasitics;
* the tap balance (``flow/tap_balance.tcl``) pads a spare gate whose flops
  come early, up to its sibling branches' latest register or, where it has
  no sibling branch, to the latest register on its net, and never aims
  another branch or a tap at a spare branch.

On run 30, 10 of the 17 spare gates joined a net of another tap's tree
than the one they had stood on, and the routed balance put 19 delay cells
ahead of them (0.11 mW).

Trials before run 30
--------------------

Six trial bases led to these changes. Each was built by ``make final
NUM_CORES=8`` in a worktree of its own and judged by sign-off's parasitics
and power on the base (a whole sign-off run, or ``signoff run --only``) and
the clock report. Every change that stayed is a commit of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - ``core_clk`` skew, slow / typ / fast (ps)
     - Outcome
   * - x15 (3e3d972)
     - Spare gates off their tap nets while the tap trees are built, then
       on the tap tree's net that brings their latest flop to the clock's
       mean register arrival; port buffers dont_touch
     - 110.42
     - 126 / 115 / 110
     - The routed balance padded the early spare gates with 16 delay
       cells, four of them ``buf_16``
   * - rel16 (9cdc0f9)
     - Aim 30 ps ahead of the tap's latest register, a neighbouring tap's
       tree allowed, late guesses counted double, spare branches set no aim
       in the balance
     - 110.51
     - 148 / 143 / 121
     - Base and ``eco_b`` gave SIGNOFF PASS; the compare stage's spare
       flops came last of all. ``balkhash_ce_eco`` failed its frozen clock
       tree check on two leaf copies that ECO (a)'s stage made (below)
   * - x18 (d1d4173 and run 29's trial diff)
     - Run 29's trial x14 (spare gates on their tap nets' roots, enable
       flops below their own gates), with the ``axi_clk`` spare gate left on
       its tap tree
     - 109.19
     - 142 / 126 / 117
     - Sign-off's parasitics check failed on one net (below)
   * - x19 (7f844e1)
     - As rel16, aimed 50 ps ahead, late guesses counted four times, six
       trials a gate
     - 110.27
     - 127 / 106 / 97
     - The trees below the taps held 3,212 cells and drew 33.54 mW
   * - x20
     - x19 with the enable flops below their own gates
     - 109.68
     - not measured
     - The trees held 3,091 cells and drew 32.70 mW; the same parasitics
       fault as x18
   * - x21
     - x19 with the enable flops off the tap nets while the trees are
       built and on the nearest leaf after it, two of them on ECO leaves
     - 108.54
     - 178 / 158 / 135
     - The trees held 3,136 cells and drew 32.08 mW; the compare stage's
       spare flops came last of all once routed

The trials show two separate costs. The enable flops, each beside its
spare gate and often away from other registers, made the builder grow a
balanced branch down to each: with them on the tap nets the trees held
some 120 more cells and drew about 0.9 mW more (x19 against x20 and x21).
And the routed balance can pad an early branch but cannot mend a late one,
so a spare gate aimed close to its tap's latest register ended last of all
when the placement's estimate of its long tree was short (rel16, x21). Run
30 keeps the enable flops off the builder's nets, aims 100 ps ahead, and
lets the balance pad the spare gates that come early, including those on
leaves (commit 77040a3).

x18 and x20 failed sign-off's parasitics check on one spare tie net:

::

    fail slow_1p08V_125C: 1 of 93004 loaded nets have no or partial parasitics (unrouted or open?): spare_g187_tielo_6_net

In sign-off's extraction the tie cell's output and its first wire form an
island apart from the rest of the net, while the flow's own extraction of
the same layout (``5_2_balance.spef`` and ``6_final.spef``) joins every pin
of the net. The router wrote the net's wire as separate paths without
junctions, as it writes every net, and one path begins at a point that only
a later path reaches. Sign-off reads the layout from the DEF. The cause in
sign-off's reading was not traced further. Both trials placed the enable
flops below their gates, which changes the placement; run 30's placement
is that of x19 and x21, whose parasitics passed.

ECO (a)'s far registers
-----------------------

On rel16 the all-layer ECO (a) stage legalized all its new cells at once,
and two floor registers of the register block landed 117 and 127 um from
their leaves. The stage then made copies of their leaf buffers, which
``balkhash_ce_eco``'s frozen check counts as clock tree cells added:

::

    fail clock_tree: 2 changes: eco_leaf_registers_19_copy_1 (added), eco_leaf_registers_20_copy_0 (added)

The stage now first places such a register beside its own leaf and
legalizes it alone, and makes a copy only for one still too far
(``eco/layout/eco.tcl``). On x19 this put ``u_registers.floor[1]`` 94.4 um
from its leaf, and no copy was made. On run 30 no register of either
all-layer stage landed more than 100 um from its leaf.

All-layer ECO stages
--------------------

Sign-off's counts on run 30's base:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - ECO (b) against the base (``balkhash_ce_eco_b``)
     - 297
     - 11
     - 0
     - 0
     - 718
   * - ECO (a) against ECO (b) (``balkhash_ce_eco_a``)
     - 208
     - 9
     - 0
     - 0
     - 437
   * - Both against the base (``balkhash_ce_eco``)
     - 501
     - 16
     - 0
     - 0
     - 1,138

Each all-layer ECO stays within 300 added and 300 moved cells. Both stages
kept the base's 6,901 spares, and the chains ran through the spare flops on
every revision.

Metal-only stage
----------------

The stage starts from run 30's routed ``eco_b`` and took 239 spares:

* 150 for the patch's cells: 24 flops, 43 MUX2, 36 NOR2, 24 NAND2,
  16 XNOR2, 3 OAI21, 2 buffers and 2 delay cells, the same patch as on
  run 29;
* 89 buffers that repeat the long nets, as on run 29;
* no delay cell for hold (one on run 29).

Three spare clock gates took their place's enable, as on run 29. Sign-off's
frozen check counts 0 cells added, removed, resized or moved on
``balkhash_ce_eco_ab_metal``, keeps the base layers, placement, pins, pin
order, outline and clock tree, and counts 453 nets routed again. The route
took 446 changed nets and held the 38,104 nets around them, none of which
changed; held wires shut in the pins of 14 chosen spares in two rounds,
whose connections moved to other free spares.

.. list-table::
   :header-rows: 1

   * - Place
     - Used within 150 um of the place, of all there
   * - Register block, (294, 632) um
     - 16 of 32 MUX2, 8 of 32 flops, 2 of 8 delay cells, 1 of 16 buffers,
       1 of 16 OAI21
   * - Sequencer shadow, (3173, 576) um
     - 9 of 20 MUX2, 8 of 20 flops, **9 of 10 buffers**
   * - Compare-and-zero, (3646, 291) um
     - 36 of 72 NOR2, 24 of 72 NAND2, 18 of 48 MUX2, 16 of 48 XNOR2,
       11 of 24 buffers, 2 of 24 OAI21, 8 of 48 flops

As on run 29, the patch's logic and flops stay at or under half of every
type within 150 um of their place, and the repeaters of the floor field's
run took 9 of the 10 buffers by the sequencer.

On the router's extraction the patch's worst end is ``spare_g159_ff_1/D``
(the sequencer's shadow) at +1.384 ns of setup at slow, and its least hold
+0.139 ns at fast (``spare_g153_ff_3/D``, the register block's floor); the
design reads +0.427 and +0.100 ns. Sign-off gives +0.327 ns of setup at
slow and +0.097 ns of hold at fast, both modes met at every corner. The
compare-and-zero report (``make eco-compare-report``) gives +1.985 ns into
``u_threshold.compare_keep1``, 16 logic levels from
``u_threshold.u_read_power1.power[1]``, and +3.498 ns out of the floor
flops, against +1.313 and +1.863 ns on ``eco_ab``. The netlist was proved
equal to ECO (a)'s all-layer stage netlist, and its chains were traced and
flushed.

Base against run 28
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
     - Run 30
   * - Setup, func, slow / typical / fast
     - +0.557 / +2.153 / +2.631 ns
     - +0.401 / +1.936 / +2.503 ns
     - +0.522 / +1.960 / +2.490 ns
   * - Hold, func, slow / typical / fast
     - +0.246 / +0.165 / +0.092 ns
     - +0.243 / +0.163 / +0.097 ns
     - +0.267 / +0.171 / +0.093 ns
   * - Setup shift, slow; hold shift, fast
     - +25.80; +0.092 ns
     - +25.84; +0.097 ns
     - +25.85; +0.093 ns
   * - ``core_clk`` register skew, slow / typical / fast
     - 110 / 94 / 93 ps
     - 142 / 113 / 116 ps
     - 116 / 106 / 99 ps
   * - ``core_clk`` mean insertion, slow
     - 2.759 ns
     - 2.757 ns
     - 2.874 ns
   * - ``axi_clk`` after ``core_clk``, slow / typical / fast
     - +0.012 / -0.008 / -0.010 ns
     - +0.010 / +0.003 / +0.001 ns
     - -0.040 / -0.035 / -0.022 ns
   * - Power at typical, workload
     - 108.44 mW
     - 112.69 mW
     - 109.00 mW
   * - Cell area (sign-off)
     - 1,748,345 um2
     - 1,855,320 um2
     - 1,859,185 um2
   * - Scan chains
     - 356 to 1,026 flops
     - 389 to 1,057 flops
     - 389 to 1,057 flops

Setup at slow (+0.522 ns) and hold at fast (+0.093 ns) are within 0.05 ns
of run 28's. The worst setup path is run 28's own,
``u_slice1.u_rx_even.read_data[0]`` to ``u_covariance.latch_i[2][9]``.
The mean insertion rose by 0.117 ns: the tap balance aims every tap at the
latest register, and the routed balance's aim was 3.018 ns on the flow's
extraction against 2.902 ns on run 29. Insertion stays above the
specification's aim of 2.22 ns.

The ``scan_en`` window at the pin (``make scan-en-report``, slow corner):
fall at least 2.53 ns before capture and no earlier than 2.07 ns after the
last shift edge, rise again from 2.03 ns after capture and at least 2.81 ns
before the first unload edge (run 29: 3.18, 1.80, 1.77 and 3.24 ns). The
latest setup is at a reconstruction lane clock gate for the falling edge
and at a correlator flop for the rising one; the latest hold is at a spare
flop, ``spare_g076_ff_1``.

Power
-----

Sign-off's power on the workload at typical, by group (``make
power-groups``), with the spares as their own group: their cells, their
clock gates, enable flops and the delay cells ahead of the gates, and the
trees below those gates.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 28 (mW)
     - Run 29 (mW)
     - Run 30 (mW)
   * - Spares
     - none
     - 0.19
     - 0.31
   * - Trees below taps and gates
     - 32.19
     - 36.51
     - 32.27
   * - Trunks and taps
     - 2.23
     - 2.17
     - 2.24
   * - Delay cells
     - 0.91
     - 0.63
     - 0.94
   * - Clock gates
     - 0.44
     - 0.44
     - 0.44
   * - Registers
     - 51.17
     - 51.17
     - 51.10
   * - Logic
     - 10.88
     - 10.96
     - 10.95
   * - SRAMs
     - 10.21
     - 10.21
     - 10.21
   * - Hold buffers
     - 0.41
     - 0.42
     - 0.56
   * - **Block**
     - **108.44**
     - **112.69**
     - **109.00**

Run 30 draws 0.56 mW more than run 28, within the target of 1 mW. Of the
spares' 0.31 mW, the 17 enable flops draw 0.10 mW, the 19 delay cells ahead
of the spare gates 0.11 mW, the gates and ties 0.03 mW and the 6,833 group
cells 0.06 mW; the trees below the shut gates draw nothing. The trees below
the taps hold 3,136 cells against 3,379 on run 29. The ECO revisions draw
109.14 (``eco_b``), 109.29 (``eco_ab``) and 110.08 mW
(``eco_ab_metal``).
