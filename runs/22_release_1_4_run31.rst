Release 1.4, run 31: clock enables and leaf buffers for power
=============================================================

Release 1.3 (run 30) drew 109.00 mW at typical on the sustained workload.
Run 31 rebuilds the base with clock enables on the datapath register groups
that load only with a valid bit, and with the clock tree's leaf buffers
sized to their load, and lays ``eco_b``, ``eco_ab`` and ``eco_ab_metal``
again on it. The base draws 85.84 mW.

Run 31 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=31`` on a clean checkout of commit 1ebbc0e, in a worktree of its
own with an empty build folder. The call took 5,050 s (84 minutes) at 8
threads and exits with status 2 (below). The release bars then ran in the
same folder on the three configurations that gave SIGNOFF PASS (``make
release-bars-base release-bars-eco_b release-bars-eco_ab_metal``, two at a
time, started while the own checks ran); the other two were not run, since
their sign-off already fails. The bars of the base and ``eco_b`` took 1,338 s together and those of
``eco_ab_metal`` 1,368 s; each fails on the mutants alone (below).

::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL balkhash_ce_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL balkhash_ce_eco_a (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_ab_metal: 30 passed; not applicable: rebuilt, levels, faults, record

A second build of the same commit's base (``make final NUM_CORES=8`` in
another worktree, started beside the first) gave a byte-identical DEF and
the same clock tree digest (``scripts/clock_tree_digest.py``):
``baf34642fbbd38b0``, 3,845 clock nets and 20,093 cells on them (run 30:
``870b373194d980f5``, 3,611 and 19,857). Figures are sign-off's, or the
clock report's on sign-off's parasitics, unless a line names another
source.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Release bars
   * - ``balkhash_ce`` (base)
     - SIGNOFF PASS, 29 passed
     - **FAIL**, mutants alone (25 of 30 caught); 29 passed
   * - ``balkhash_ce_eco_b``
     - SIGNOFF PASS, 30 passed
     - **FAIL**, mutants alone (25 of 30 caught); 30 passed
   * - ``balkhash_ce_eco_a`` (ECO (a) against ECO (b))
     - **SIGNOFF FAIL**, frozen: ``eco_leaf_registers_18_copy_0`` added
     - not run
   * - ``balkhash_ce_eco`` (both against the base)
     - **SIGNOFF FAIL**, frozen: the same copy
     - not run
   * - ``balkhash_ce_eco_ab_metal``
     - SIGNOFF PASS, 30 passed
     - **FAIL**, mutants alone (25 of 30 caught); 30 passed

ECO (a)'s floor registers of the register block, ``u_registers.floor[7:0]``,
must join the leaves of the control gate. On run 31 that gate's registers
sat on two ECO leaves with six free places between them, and ECO (b)'s
``saturated_clear`` had taken one, so ``floor[3]`` to ``floor[5]`` went on a
copy of ``eco_leaf_registers_18``. The frozen check allows the new registers
as sinks but no new clock cell. Commit 8c8d8f9, after the run, splits the
register block's ECO leaves until each of its clock nets keeps room for ten
more registers; on a trial base built with it (84 leaves in the region
against 83) the floor registers joined ``eco_leaf_registers_18`` and
``_19``, and neither ECO stage copied a leaf (ECO (b) 292 cells, ECO (a)
196). No sign-off run has been made of that commit.

Own checks (``make signoff`` runs them on every revision):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ``eco_b``
     - ``eco_ab``
     - ``eco_ab_metal``
   * - Clock report, ``core_clk`` skew at slow / typical / fast (at most
       150 ps)
     - 114 / 107 / 107 ps
     - 114 / 107 / 107 ps
     - 133 / 124 / 118 ps
     - 134 / 112 / 117 ps
   * - Clock report, ``axi_clk`` skew at slow (at most 150 ps)
     - **fail**, 156 ps
     - **fail**, 157 ps
     - **fail**, 170 ps
     - **fail**, 175 ps
   * - ``axi_clk`` mean arrival less ``core_clk``'s, slow / typical / fast
     - +0.014 / +0.007 / +0.004 ns
     - +0.014 / +0.007 / +0.004 ns
     - +0.018 / +0.009 / +0.004 ns
     - +0.008 / +0.001 / -0.002 ns
   * - ECO skew no worse than the base
     -
     - pass
     - **fail** (+19, +17 and +11 ps)
     - **fail** (+20, +5 and +10 ps)
   * - Idle check
     - pass, 14.02 mW idle
     - pass, 14.04 mW
     - pass, 14.12 mW
     - pass, 14.75 mW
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
     - pass, +0.126 ns (sample inputs), +0.290 ns
     - pass, +0.125 ns, +0.291 ns
     - pass, +0.128 ns, +0.290 ns
     - pass, +0.122 ns, +0.294 ns

The ``axi_clk`` skew comes from its own tree. The latest ``axi_clk``
registers, ``u_registers.rdata_q`` and ``phase_toggle`` on
``eco_leaf_registers_13`` at 3.32 ns on sign-off's slow parasitics, hang
below a chain in which the tap balance left ``buf_2`` and ``buf_4`` cells
(``clkbuf_0_axi_clk_north_tap_298_clock`` is ``buf_2``), and the earliest,
``u_registers.code_word``, at 3.16 ns. The routed trim
(``trim_outliers``) works on ``core_clk`` alone. Release 1.3 had 80 to
114 ps on ``axi_clk``. A first trial of trimming both clocks, on a copy of
the build, read the flow's scripts from the release build's folder and
tried nothing. Commit 878642a, after the run, trims both; on trial base x30
(that flow with commit 8c8d8f9, a whole build with sign-off's power and
timing and the clock report on its parasitics) ``axi_clk`` skew is 136, 92
and 63 ps at slow, typical and fast, ``core_clk`` 115, 105 and 105 ps,
``axi_clk`` arrives 0.048 ns after ``core_clk`` at slow, insertion is
2.813 ns, power 85.87 mW, setup +0.656 ns and hold +0.099 ns. Its ECO
stages and full sign-off were not run.

Power
-----

The power table (``make power-table``, ``scripts/power_table.py``) reads
sign-off's per-instance power at typical, the activity of sign-off's own
gate-level run of the workload and the routed DEF. It gives each clock gate
with its copies by region, the flops and tree below it and its open
fraction, and each ungated register group, with totals by unit and by
group. Release 1.3's table is ``runs/power_table_run30.txt`` and run 31's
``runs/power_table_run31.txt``; both are generated files.

.. list-table:: Power by group at typical on the workload (mW)
   :header-rows: 1

   * - Group
     - Run 30
     - Run 31
   * - Registers
     - 51.10 (15,742)
     - 40.96 (15,745)
   * - Trees below taps and gates
     - 32.27 (3,136 buffers)
     - 18.51 (3,249 buffers)
   * - Logic
     - 10.95
     - 10.86
   * - SRAMs
     - 10.21
     - 10.20
   * - Trunks and taps
     - 2.24
     - 2.15
   * - Delay cells
     - 0.94
     - 1.78
   * - Clock gates
     - 0.44 (157 cells)
     - 0.74 (225 cells)
   * - Hold buffers
     - 0.56
     - 0.37
   * - Spares
     - 0.31
     - 0.28
   * - Block
     - 109.00
     - 85.84

.. list-table:: Power by unit (gated rows, ungated groups and other cells named in the unit, mW)
   :header-rows: 1

   * - Unit
     - Run 30 gated / ungated
     - Run 31 gated / ungated
   * - ``u_threshold``
     - 0.60 / 18.61
     - 4.23 / 5.42
   * - ``u_correlator``
     - 14.23 / 3.18
     - 13.84 / 0.45
   * - ``u_reconstruction``
     - 7.89 / 4.50
     - 8.37 / 0.41
   * - ``u_covariance``
     - 2.61 / 4.89
     - 3.50 / 2.06
   * - ``u_slice0`` to ``u_slice3``
     - 30.55 / 1.73
     - 25.56 / 1.69
   * - ``u_egress``
     - 1.22 / 0.43
     - 0.43 / 0.48
   * - ``u_sequencer``, ``u_ingress``, ``u_registers``, resets
     - 0.05 / 3.00
     - 0.05 / 2.85

Ungated groups fell from 36.33 to 13.37 mW and gated rows from 57.16 to
55.97 mW, with 37 more gates (127 in the RTL, 225 cells with their copies).
The largest rows of run 30's table that the RTL changes cite, and the same
rows on run 31:

.. list-table::
   :header-rows: 1

   * - Row (run 30: flops, mW, open)
     - Change
     - Run 31
   * - ``u_egress.u_port_gate``: 67, 0.758, 1.000
     - opens when a beat is offered or taken (commit 721057c)
     - 67 flops, 0.056 mW, open 0.074
   * - threshold unit's ungated groups: 1,902 flops, 11.0 mW in flops
     - 25 gates on the stages' valid bits, one commit each
     - ``u_threshold`` 9.65 mW in all, from 19.21
   * - ``u_reconstruction`` root, feed, cluster, select and output: 496
       flops, 5.16 mW, open 1.000
     - five gates on ``in_valid``, ``root_valid``, ``feed_valid`` and the
       unloading
     - ``u_reconstruction`` 8.78 mW in all, from 12.39
   * - ``u_correlator`` root, cluster and tap: 194 flops, 2.83 mW, open
       1.000
     - three gates
     - ``u_correlator`` 14.29 mW in all, from 17.41
   * - ``u_covariance`` multiplier and SRAM capture: 336 flops, 3.12 mW,
       open 1.000
     - four gates; the write data gate was taken back (below)
     - ``u_covariance`` 5.57 mW in all, from 7.50

The residual slices keep their open clocks for all the traffic that passes
through them, and so do the compare-and-zero registers, ``rdata_q``, the
shadow registers and the covariance accumulators, with their reserved ECO
leaves (design review rows P1 and P3).

Idle
----

``make idle-check`` runs the routed netlist in the simulator for one
workload slot with ENABLE set, then 1,031 ``core_clk`` cycles without
samples from 64 cycles after the slot's last result beat, with one CONFIG
write in the middle. On run 31's base every functional clock gate stays
shut in that window; only the register block's control gate runs, for two
edges of the write. Idle power at typical, from the window's own activity:

.. list-table::
   :header-rows: 1

   * - Group
     - Workload (mW)
     - Idle (mW)
   * - Registers
     - 40.96
     - 3.19
   * - Trees below taps and gates
     - 18.51
     - 6.06
   * - Trunks, taps and delay cells
     - 3.92
     - 3.89
   * - SRAMs
     - 10.20
     - 0.15
   * - Logic, gates, hold buffers, spares
     - 12.24
     - 0.73
   * - Block
     - 85.84
     - 14.02

Release 1.3's base drew 27.8 mW in the same window and failed the check on
``u_egress.u_port_gate``, which ran in every cycle of it
(``runs/idle_check_run30.txt``). With ``u_correlator.u_ring``'s gate enable
tied high in the netlist (``make check-idle-gate-open``) the check fails on
that gate alone, 2,048 edges. On ``eco_ab_metal`` the metal-only patch opens
``spare_cg_core_clk_south6``, the compare region's spare gate, whose
enable it ties high: it runs all 2,048 edges of the window and clocks 80
spare flops (the patch's eight ``power_floor`` flops among them), 0.91 mW
on the workload and 0.67 mW idle. ``spare_cg_axi_clk_north0`` opens for two
edges of the CONFIG write. The revision draws 14.75 mW idle, and ``eco_b``
and ``eco_ab`` 14.04 and 14.12 mW; every functional gate stays shut in all
three.

The clock tree
--------------

The tree builder drove most leaves with its largest buffer: on run 30,
1,592 of the 2,385 leaves were ``buf_16``. After the tree is built, each
leaf buffer that drives registers alone now takes the smallest buffer from
``buf_4`` up whose slew at its registers' clock pins stays within 0.13 ns at
slow on placement estimates (``flow/post_cts.tcl``). The routed trim may
take a size up to 0.20 ns of slew at slow (``flow/tap_balance.tcl``), and
makes three rounds (``flow/config.mk``).

Trials on the clock tree stage, on run 30's placement with placement
parasitics and power at typical from run 30's workload activity:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Block (mW)
     - Trees (mW)
     - Mean arrival, slow
     - Spread after the tap balance
   * - run 30's tree
     -
     - 114.99
     - 34.73
     - 2.931 ns
     - 2.638 to 3.036 ns
   * - c1
     - the builder's sink buffer set to ``buf_4``
     - 119.70
     - 39.23
     - 2.949 ns
     - 2.711 to 3.081 ns
   * - c2
     - c1, and leaves sized within 0.15 ns
     - 104.78
     - 24.76
     - 2.915 ns
     - 2.697 to 3.053 ns
   * - c3
     - leaves sized within 0.13 ns
     - 102.71
     - 22.88
     - 2.773 ns
     - 2.524 to 2.884 ns
   * - c4
     - every tree level sized within 0.13 ns
     - 98.22
     - 18.49
     - 2.972 ns
     - 2.686 to 3.214 ns

c3 was kept. Routed trial bases, each a whole flow with sign-off's power
and timing on the base, the clock report at slow, and the ECO (b) stage's
cells added (counted as sign-off counts them: 297 on run 30's ``eco_b``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Base
     - Power (mW)
     - ``core_clk`` skew, slow
     - Insertion, slow
     - Setup / hold (ns)
     - ECO (b) cells
   * - x22
     - run 30's placement, leaves sized (down to ``buf_2``)
     - 96.65
     - 202 ps
     - 2.815 ns
     - +0.539 / +0.092
     - not run
   * - x23
     - release 1.4 RTL with the write data gate, leaves down to ``buf_2``
     - 82.93
     - 144 ps
     - 2.699 ns
     - +0.627 / +0.100
     - 324; 303 with the base's ties held
   * - x24
     - write data gate taken back, three trim rounds
     - 86.07
     - 179 ps (``axi_clk`` 154 ps)
     - 2.824 ns
     - +0.484 / +0.096
     - 312; 293 with long nets buffered by edge
   * - x25
     - leaves down to ``buf_4``
     - 86.76
     - 157 ps
     - 2.778 ns
     - +0.547 / +0.074
     - 291
   * - x26
     - no leaf sizing
     - 98.86
     - 124 ps (``axi_clk`` 173 ps)
     - 2.974 ns
     - +0.768 / +0.097
     - 295
   * - x27
     - x25, trim up to 0.20 ns of slew (7 threads)
     - 86.74
     - 148 ps
     - 2.783 ns
     - +0.547 / +0.076
     - 291
   * - x29
     - x27, six buffers in each sequencer spare group and two delay cells
       in each register block group (8 threads)
     - 85.60
     - 149 ps
     - 2.800 ns
     - +0.765 / +0.102
     - ECO (a) stage stopped
   * - run 31
     - x27 with six sequencer buffers, at 8 threads
     - 85.84
     - 114 ps (``axi_clk`` 156 ps)
     - 2.793 ns
     - +0.584 / +0.102
     - 294

The skew moved by up to 35 ps between bases that differ in a few cells,
because each is a new placement. With ``buf_2`` leaves the routed trim had
nothing left to slow an early leaf with (x24's trim stopped at 186 ps on
the flow's extraction); from ``buf_4`` it can take a size. x26's
``axi_clk`` skew came from the flops of ``spare_cg_axi_clk_north0`` at
3.514 ns against the latest functional register's 3.42 ns.

ECO (b) on the trial bases
--------------------------

ECO (b) added 324 cells on x23. Two causes were found and changed in the
ECO stage (``eco/layout/eco.tcl``):

* the repair's design pass split 21 tie nets of SRAM BIST pins that the ECO
  never touched, because it reads every tie net of the design; the base's
  tie nets are now held through the repair (4,268 nets);
* the rule that buffers every new net longer than 300 um took 38 to 45
  buffers, most on nets of 300 to 550 um into the covariance SRAM's write
  data; a long net now gets its buffer only where its edge at the far pin is
  slower than 0.6 ns at slow on placement estimates (26 buffered, 19 not, on
  x24, and the stage's setup went from +0.338 to +0.431 ns).

The covariance SRAM's write data gate (0.58 mW) was also taken back, because
ECO (b) lands on the logic in front of those registers. On run 31's first
build (from commit 20acacf, stopped) ECO (b)'s
``u_covariance.accumulator_im[2][36]`` stayed 116 um from its leaf, with
the wires of 345 late clock nets blocked around the accumulators, and the
copy of a leaf that it took failed sign-off's frozen clock-tree check on
``balkhash_ce_eco_b``. A register that stays far now joins another leaf of
its clock with room within 100 um before a leaf is copied; on a copy of
that build it joined ``eco_leaf_accumulators_96``, 17 um away, and no leaf
was copied.

The metal-only patch
--------------------

Synthesis renamed the cells behind the register block with the new RTL, and
the patch's anchors (release 1.2's cell names) were gone. The patch now
takes them from ``eco/layout/metal_anchors.py``, which reads ``eco_b``'s
routed netlist and the Liberty functions and finds each anchor as the net
whose cone reads exactly its registers and ports and computes its function
on every pattern tried. On run 30's ``eco_b`` it finds release 1.2's nets
for the CONFIG write and strobe. On run 31's:

::

    metal_anchors: axi_reset_n: fanout33068/X (sg13g2_buf_2), 13 nets carry it
    metal_anchors: write_config_n: _092280_/Y (sg13g2_nand3b_1), 1 nets carry it
    metal_anchors: write_strobe2_n: _061159_/Y (sg13g2_a22oi_1), 1 nets carry it
    metal_anchors: config_read: fanout20249/X (sg13g2_buf_1), 2 nets carry it
    metal_anchors: write_data_16: fanout20313/X (sg13g2_buf_1), 2 nets carry it

The patch took 248 spares, 150 for its logic and flops and 98 buffers that
repeat its long nets. Every type stays within half of those within 150 um
of its place: the sequencer, whose groups now carry six buffers each, gave
14 of its 30 buffers (9 of 10 on release 1.3). Two delay cells in each of the
register block's groups were tried on x29, where the ECO (a) stage then
found no place for ``u_registers.floor[0]`` within 100 um of its leaf, so
they were taken back; on run 31 the patch used 2 of the 9 delay cells
there. Sign-off's frozen check counts 0 cells added, removed, resized or
moved on ``balkhash_ce_eco_ab_metal`` and 489 nets routed again. The patch
read +0.657 ns of setup at slow and +0.131 ns of hold at fast on the
router's extraction; sign-off gives +0.131 ns of setup at slow, on the
crossing from the register block's floor copy (``spare_g153_ff_0``, axi_clk)
to the sequencer's shadow (``spare_g158_ff_0``, core_clk), where it applies
the ``axi_clk`` source latency window and 5% on-chip variation. The
compare-and-zero report gives +2.198 ns into ``compare_keep1``
(+1.552 ns on ``eco_ab``), against the 0.5 ns required.

Worst setup paths
-----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Run 30
     - Run 31
   * - Base
     - +0.522 ns, ``u_slice1.u_rx_even.read_data[0]`` to
       ``u_covariance.latch_i[2][9]``
     - +0.584 ns, ``u_slice3.u_recon.read_data[48]`` to
       ``u_covariance.latch_q[7][7]``
   * - ``eco_b``
     - +0.327 ns, ``u_covariance.last_row`` to
       ``u_covariance.accumulator_head_re[36]`` (ECO (b)'s sign bit)
     - +0.584 ns, the base's path; ECO (b)'s sign bit
       ``accumulator_head_re[36]`` keeps +0.630 ns on ``eco_ab``
   * - ``eco_ab``
     - +0.327 ns, the same
     - +0.490 ns, ``s_axi_awvalid`` to ``u_registers.floor[2]`` (ECO (a))
   * - ``eco_ab_metal``
     - +0.327 ns, the same
     - +0.131 ns, ``spare_g153_ff_0`` to ``spare_g158_ff_0`` (the patch's
       floor copy into the sequencer's shadow)

The ECO skew check
------------------

On run 30 the check failed on ``eco_ab`` by 13 ps at slow. Traced with
sign-off's parasitics of the base and of ``eco_ab``: every ``core_clk``
register arrives later on ``eco_ab``, by 4 to 48 ps, and the latest one,
``u_threshold.g_sum_set[0].g_sum_window[12].entry[35]`` on the south tap at
2,619 um, by 21 ps. Along its path the extra delay comes in at two trunk
segments of the south channel: ``core_clk_south_3489_1_clock`` grew from
65.5 to 74.1 fF (3.4 fF of it coupling, none before) and
``core_clk_south_3489_2_clock`` from 117.6 to 130.4 fF (10.5 fF coupling).
ECO (a)'s new wires run beside the trunk between 2,909 and 3,489 um, on
their way from the compare stage at (3,646, 291) um. Every tap west of
2,909 um comes 17 to 20 ps later, and the earliest registers, in the
correlator's cluster 0 on the south tap at 298 um, only 7 ps. The ECO
stages keep new cells off the late nets' lower wires, but nothing keeps new
wires off the trunk's own layers. On run 31 the check passes on ``eco_b`` (114 ps at slow, as the base)
and fails on ``eco_ab`` by 19 ps and on ``eco_ab_metal`` by 20 ps at slow;
both stay under the clock report's 150 ps. Run 31's ``eco_ab`` was not
traced segment by segment; the script of the trace above is not in the
project.

What failed or went unchecked
-----------------------------

* ``balkhash_ce_eco`` and ``balkhash_ce_eco_a`` fail sign-off's frozen
  check (a copied leaf); the fix (8c8d8f9) was tried on a trial base only.
* The release bars: every bar passes on the base and ``eco_b`` except the
  mutants, which count the design's own bench alone at a release: 25 of 30
  caught, 26 needed. The survivors are 11, 12 (a clock gate's test enable
  stuck at 1), 18, 19 (``u_covariance.u_cov.read_issue`` stuck at 1, the
  SRAM capture gate's enable) and 31. 12 and 19 only leave a gate open,
  which no data check can see, and sign-off's proof that such a mutant
  changes no output did not finish on this design; the idle clock gate
  check catches both, but it binds a monitor into the gates, which the
  locked bench may not do, so it runs as an extra bench that does not count
  at a release. ``signoff/pending`` lists it with a ``tool:`` reason, and
  ``make idle-check`` stands in on every routed revision.
* The clock report fails on ``axi_clk`` skew at slow on every revision
  (156 to 175 ps); ``core_clk`` passes (114 to 134 ps). Commit 878642a
  trims ``axi_clk`` too (136 ps on trial base x30), without a release run.
* The ECO skew check fails on ``eco_ab`` and ``eco_ab_metal``.
* Insertion is 2.793 ns at slow, below the 2.850 ns target; the aim of
  2.22 ns stays open.
* The mutant score at sign-off (27 of 30) counts the idle clock gate check,
  an extra bench around the locked bench; the design's own bench alone
  catches 25 of 30. Survivors: 11 (an ingress credit constant), 18 (a
  sram_256x32 reset constant) and 31 (a sequencer register bit), as on
  release 1.3 (``runs/mutants.rst``).
* Run 31's trial bases x22 to x29 were built from trial worktrees; their
  builds are not kept. The clock tree stage trials c1 to c4 were judged
  with OpenROAD's power report on placement parasitics, not sign-off's.
* Not run on run 31: a trace of ``eco_ab``'s extra skew and the unit
  benches under ``tests/unit``.
