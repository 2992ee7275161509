Release 1.5, run 34: ECO (a)'s strict threshold compare and the scan_en window
==============================================================================

Two faults needed the layout. ECO (a) kept a tap whose power equals its
threshold, and the ``scan_en`` window given to test had never been measured
on the delivered layouts. Release 1.5 lays the four revisions again with
both mended, on a base whose compare-stage spare groups are larger for the
metal-only form of the strict compare. Runs 32 and 33 were stopped when
ECO (a)'s stage copied a clock leaf, and run 34 is the release.

Run 34 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=34`` on a clean checkout of commit a4556d6, in a worktree of its
own with an empty build folder. The call took 13,162 s (219 minutes) at 8 threads, part of it beside other runs on the same machine, and exits with status 2: three sign-off configurations fail (below) and the ECO skew check fails on every revision; every other own check passes. The release bars were not run:
the sign-off run took the rest of the session. Sign-off's own reports give
the figure that binds at a release, 25 of 30 mutants (83.3%) caught by the
design's own bench, where 85% is needed, as on run 31.

::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL balkhash_ce_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL balkhash_ce_eco_a (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL balkhash_ce_eco_ab_metal (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Figures are sign-off's, or the clock report's on sign-off's parasitics,
unless a line names another source.

ECO (a) at its threshold
------------------------

ECO (a)'s rule keeps a tap only if its power exceeds the larger of the
scaled window noise and the floor, and both compares are strict. The RTL
patch kept ``read_power >= reference && read_power > {8'd0, power_floor,
16'd0}``, so a tap whose power equals its threshold was kept. The case that
showed it is antenna 1 at I = 128 on every chip and Q = 1 on chips 0 to 15,
code 0, K = 2, ``ALPHA`` 1.0 and ``FLOOR`` 16: every tap is (1024, 1) of
power 1,048,577, which is also ``T1`` and ``T2``, above the floor of
1,048,576. Every tap must be zeroed. The inclusive compare kept them all,
saturated the reconstruction and set ``COV_SAT``.

The RTL patch now compares with ``>`` in both passes that keep taps. The
model, the interface and the ECO notes follow, the floor run gains the
threshold-edge case with ``FLOOR`` 16 and 0 (``threshold_edge`` in
``tests/gen_cases.py``), and the runs that set ``ALPHA`` 1.0 on windows of
equal taps to keep every tap (the saturation slots and the floor-edge
slots) move to ``ALPHA`` 0. Compared packet by packet, every other expected
packet of the base runs is the same under both rules.

The new tests were run against the old rule. The new model tests on the old
model::

    FAIL: test_keep_is_strictly_greater (test_model.CensoringTest.test_keep_is_strictly_greater)
    FAIL: test_tap_at_its_threshold_is_zeroed (test_model.FloorTest.test_tap_at_its_threshold_is_zeroed)
    FAILED (failures=2)

The bench of base + b + a with the new cases and the old compare
(``+test=floor`` and ``+test=saturation``)::

    BENCH FAIL cycle 40662: slot 2 (case 21) beat 66, antenna 1 noise beat 0: got 40003f0140003f01 user 1 last 0, expected 0010000100100001 user 1 last 0
    BENCH FAIL 1 errors in run floor

With the strict compare the same bench passes all twelve runs.

Metal-only patch
~~~~~~~~~~~~~~~~

The metal-only patch keeps the base's compare and masks it, and the base's
next value of ``compare_keep`` is ``power >= reference`` outside the censor
pass. A strict compare needs ``power != reference`` as well. The cone of
both keep registers in the synthesized base (trial base t32) was searched
for a net that computes equality, inequality or less-or-equal over all 32
bits, or equality over any group of bits, with 600 patterns weighted to
equal and near-equal values: only ``power0 < reference`` exists, which is
the complement of the old keep. The patch therefore compares each tap
word's 32 power bits with the reference in spare XNOR2 gates and reduces
them in five levels of NAND2 and NOR2: 131 more spare gates, 80 XNOR2, 66
NAND2, 61 NOR2, 18 MUX2 and 8 flops at the compare stage in all.

The twelve dense groups there hold 48 XNOR2, 72 NAND2 and 72 NOR2 within
150 um. On trial base t32 (commit ee8b95c's base with the new patches) the
patch was laid and proved equal to ECO (a)'s stage netlist, but it reached
far for its XNOR2 (47 of 48 within 150 um used), took 401 spares (120 of
them repeaters, 22 on reference and power nets to the far gates) and 18 of
the 24 buffers near the compare stage. The compare stage's groups became a
kind of their own, with 14 XNOR2, 12 NAND2 and 12 NOR2 each (commit
f481dff). On run 32 the patch then took 80 of 168 XNOR2, 66 of 143 NAND2
and 61 of 144 NOR2 there and no repeater on the compare's own nets, but its
floor nets' repeaters took 13 of the 24 buffers, one over half, so the kind
carries four buffers (commit 5aaa73a).

The scan_en window
------------------

``make signoff`` had not measured ``scan_en``, and the integration notes and
the specification gave figures from runs 30 and 24 that differed by up to
0.57 ns. ``make signoff`` now runs ``make scan-en-window``: ``make
scan-en-report`` on the base, ``eco_b``, ``eco_ab`` and ``eco_ab_metal``,
each with its own sign-off parasitics at the slow and fast corners, and
``scripts/scan_en_window.py``, which gives each revision's four figures and
the worst of them, and fails when a revision's reports are missing, lack a
worst line or hold a line that does not parse (``own_checks.rst``). The
integration notes give that window once, and the specification points to
them.

Run 32
------

Run 32 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=32`` on a clean checkout of commit 3d70e59, with the compare
groups at two buffers. It was stopped after the ECO stages, while the
sign-off runs of the base and ``eco_b`` had started, for two faults of its
ECO stages:

* ECO (a)'s stage copied a leaf. The legalizer put four of the register
  block's floor registers far from ``eco_leaf_registers_18``, and legalized
  again beside it, ``u_registers.floor[0]`` stayed 204.1 um away, with no
  leaf of its clock within 100 um of that place::

      clock u_registers.floor\[0\]$_SDFFE_PP0P_ legalized again beside eco_leaf_registers_18, 204.1 um from it
      clock u_registers.floor\[0\]$_SDFFE_PP0P_ on eco_leaf_registers_19_copy_0 (new copy of a leaf), placed 204.1 um from its first leaf

  Sign-off's frozen clock tree check counts the copy as an added cell, as
  on run 31. Leaves 17 and 19 of the same clock had room. The stage now
  lets such a register join the nearest other leaf of its clock with room,
  wherever it is, and legalizes it alone beside it before any copy (commit
  2f5e7c9). On run 32's own build, the changed stage gave::

      clock u_registers.floor\[0\]$_SDFFE_PP0P_ on eco_leaf_registers_19 (ECO leaf), moved beside it from 167.3 um
      largest register to leaf distance 92.9 um (u_registers.floor\[1\]$_SDFFE_PP0P_), 24 registers, limit 100 um

  with no copy, and its netlist was proved equal to ECO (a)'s RTL. ECO (a)
  added 236 cells there against ``eco_b``'s database, by instance name.

* The metal-only patch's buffers near the compare stage, above.

The base's flow report gave +0.66 ns of setup, and the metal-only patch
+1.117 ns at its worst end and +0.107 ns of hold on the router's
extraction.

Run 33
------

Run 33 was the same call on a clean checkout of commit 5aaa73a, which has
the changed stage and the compare groups at four buffers. Its base gave
+0.76 ns of setup on the flow's report, and the metal-only patch stayed
within half of every spare type. ECO (a)'s stage copied a leaf again. Four
floor registers landed over 100 um from ``eco_leaf_registers_18``, and
legalized again beside it and then beside leaves 17 and 19, three found
places::

    clock u_registers.floor\[3\]$_SDFFE_PP0P_ on eco_leaf_registers_17 (ECO leaf, on a late branch), moved beside it from 184.4 um
    clock u_registers.floor\[4\]$_SDFFE_PP0P_ on eco_leaf_registers_17 (ECO leaf, on a late branch), moved beside it from 181.7 um
    clock u_registers.floor\[3\]$_SDFFE_PP0P_ on eco_leaf_registers_19_copy_0 (new copy of a leaf), placed 122.3 um from its first leaf

The rows around the control clock's three leaves were full. The stage was
then run alone on run 33's ``eco_b`` database (``eco/layout/eco.tcl`` with
run 33's inputs, outputs in a scratch folder) to try fixes:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - The stage of run 33 again
     - the same copy, for ``floor[3]``
   * - The new cells within 100 um of the leaf (12) legalized with the
       moved registers, so that the larger register goes first
     - a copy, for ``floor[4]``
   * - Each other leaf with room tried in turn, each with the base's logic
       cells within 20 um of it (22 and 16) freed for the legalizer
     - a copy: the legalizer put the cells back and the register 109 and
       122 um away
   * - A row spot within 80 um of a leaf with room, covering the fewest
       cells and only logic cells, held while the covered cells are
       legalized round it
     - no copy: ``floor[4]`` on ``eco_leaf_registers_18`` at 78.6 um, 3
       cells moved from under it (1 of the base); largest register to leaf
       distance 94.1 um

Run 34
------

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Release bars
   * - ``balkhash_ce`` (base)
     - SIGNOFF PASS, 29 passed
     - not run
   * - ``balkhash_ce_eco_b``
     - SIGNOFF PASS, 30 passed
     - not run
   * - ``balkhash_ce_eco`` (both against the base)
     - **SIGNOFF FAIL**, electrical: fanout of five base nets, 9 to 15 pins
     - not run
   * - ``balkhash_ce_eco_a`` (ECO (a) against ECO (b))
     - **SIGNOFF FAIL**, electrical: the same five nets
     - not run
   * - ``balkhash_ce_eco_ab_metal``
     - **SIGNOFF FAIL**, electrical: ``fanout32961/X`` at 9 pins
     - not run

ECO stages
~~~~~~~~~~

ECO (b)'s stage is that of run 33, and sign-off counts 286 cells added and
none moved on ``balkhash_ce_eco_b``. ECO (a)'s stage put
``u_registers.floor[4]`` on a row spot 78.6 um from
``eco_leaf_registers_18`` and moved three cells from under it, one of the
base, and copied no leaf::

    clock u_registers.floor\[4\]$_SDFFE_PP0P_ on eco_leaf_registers_18, held on a spot 78.6 um from it, 3 cells moved from under it, 1 of the base
    largest register to leaf distance 94.1 um (u_registers.floor\[3\]$_SDFFE_PP0P_), 24 registers, limit 100 um

Sign-off counts 467 cells added and 1 moved for both ECOs against the
base (``balkhash_ce_eco``), and 181 added and 1 moved for ECO (a) alone
against ``eco_b`` (``balkhash_ce_eco_a``), within 300 each. The frozen
clock tree check passes on both.

The metal-only patch took 380 spares, 282 for its
logic and flops and 98 buffers that repeat its long nets.
Every type stays within half of those within 150 um of its place; at the
compare stage it took 80 of 168 XNOR2, 66 of 143 NAND2, 61 of 144 NOR2, 18
of 48 MUX2 and 13 of 48 buffers. Sign-off's frozen check counts 0 cells added,
removed, resized or moved on ``balkhash_ce_eco_ab_metal``. The patch read
+1.294 ns of setup at its worst end and +0.107 ns of hold on the router's
extraction, and sign-off gives the revision +0.481 ns of setup and
+0.055 ns of hold.

The metal-only revision fails sign-off's fanout on one pin.
``spare_g149_oai21_0``, the CONFIG write enable of the floor register
(``registers_enable``), reads the AXI domain reset on ``net32868``
(``fanout32961/X``), which already had eight loads on ``eco_b``. The patch
takes that anchor by function (``eco/layout/metal_anchors.py`` picks the
net furthest from the registers among the nets that carry it), and the
stage's search for a copy with room skips the room test when the net has
no buffered copy. Not mended: an anchor with room, or the net ahead of the
fanout buffer, would take the load.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ``eco_b``
     - ``eco_ab``
     - ``eco_ab_metal``
   * - Clock report, ``core_clk`` skew at slow / typical / fast (150 ps,
       judged at slow)
     - 117 / 111 / 120 ps
     - 119 / 110 / 120 ps
     - 147 / 127 / 133 ps
     - 128 / 139 / **154** ps
   * - Clock report, ``axi_clk`` skew at slow (150 ps)
     - 33 ps
     - 35 ps
     - 83 ps
     - 40 ps
   * - Mean ``core_clk`` insertion at slow (below 2.850 ns)
     - **2.953 ns**
     - 2.955 ns
     - 2.983 ns
     - 2.961 ns
   * - ``axi_clk`` mean arrival less ``core_clk``'s, slow / typical / fast
     - -0.043 / -0.038 / -0.028 ns
     - -0.041 / -0.037 / -0.027 ns
     - -0.049 / -0.045 / -0.033 ns
     - -0.033 / -0.033 / -0.024 ns
   * - ECO skew no worse than the base
     -
     - **fail** (+2 ps at slow)
     - **fail** (+30, +16 and +13 ps)
     - **fail** (+11, +28 and +34 ps)
   * - Idle check (typical)
     - pass, 16.15 mW
     - pass, 16.16 mW
     - pass, 16.26 mW
     - pass, 16.86 mW
   * - Compare-and-zero slack at slow (0.5 ns)
     -
     -
     - +1.505 ns
     - +2.044 ns
   * - Scan trace and flush, four-state reset check, macros and supplies,
       own equivalence proofs
     - pass
     - pass
     - pass
     - pass
   * - Stack trial, slow and fast
     - pass; tightest hold at fast +0.090 ns (sample inputs), AXI outputs
       +0.265 ns
     - pass; +0.092 ns, +0.263 ns
     - pass; +0.096 ns, +0.262 ns
     - pass; +0.093 ns, +0.265 ns

The ``axi_clk`` skew that failed on every revision of run 31 (156 to
175 ps) passes: the routed trim now works on ``axi_clk`` too (commit
878642a). Mean insertion at slow rose from 2.793 to 2.953 ns and misses
the target again; the rise was not traced. ``eco_ab_metal``'s ``core_clk``
skew at the fast corner is 154 ps, over the 150 ps that the README's
target gives for every corner, while the clock report judges the
specification's limit at slow alone.

The ``scan_en`` window
~~~~~~~~~~~~~~~~~~~~~~

``make scan-en-window`` on run 34, each revision on its own sign-off
parasitics, worst of the scan flops and clock gates at the slow and fast
corners, with clock insertion and uncertainty::

    every revision:
      scan_en falls at least 2.910 ns before the capture edge (eco_b)
      scan_en falls no earlier than 2.175 ns after the last shift edge (eco_ab)
      scan_en rises no earlier than 2.116 ns after the capture edge (eco_ab)
      scan_en rises at least 3.384 ns before the first unload edge (eco_b)

The base gives 2.909, 1.769, 1.732 and 3.383 ns, ``eco_b`` 2.910, 1.777,
1.739 and 3.384, ``eco_ab`` 2.895, 2.175, 2.116 and 3.370, and
``eco_ab_metal`` 2.908, 1.788, 1.751 and 3.383. The slow corner sets every
figure. The latest setup is at ``u_correlator.g_cluster[0].g_lane[0].u_lane.low_i[8]``
on every revision, and the latest hold at ECO (a)'s
``u_registers.floor[5]`` on ``eco_ab`` and at ``spare_g150_ff_2`` on the
others. The integration notes give the window rounded up: 2.91, 2.18, 2.12
and 3.39 ns. Against run 30's base figures that they gave before (2.53,
2.07, 2.03 and 2.81 ns), each is 0.09 to 0.58 ns larger, so a tester
program written to those could fail capture or unload.

Power
~~~~~

The power table of run 34's base (``make power-table``, in the build
folder; not kept in ``runs/``) against run 31's:

.. list-table:: Power by group at typical on the workload (mW)
   :header-rows: 1

   * - Group
     - Run 31
     - Run 34
   * - Registers
     - 40.96
     - 40.94
   * - Trees below taps and gates
     - 18.51
     - 20.13
   * - Logic
     - 10.86
     - 10.85
   * - SRAMs
     - 10.20
     - 10.20
   * - Trunks and taps
     - 2.15
     - 2.20
   * - Delay cells
     - 1.78
     - 1.84
   * - Clock gates
     - 0.74
     - 0.75
   * - Hold buffers
     - 0.37
     - 0.33
   * - Spares
     - 0.28
     - 0.30
   * - Block
     - 85.84
     - 87.52

The rise of 1.68 mW is in the trees below the taps and gates, whose
buffers went from 3,249 to 3,403. The base gained leaves in the register
block (room for ten more registers on each of its clock nets, commit
8c8d8f9) and the ``axi_clk`` trim's sizes (commit 878642a) since run 31;
which of them takes the power was not traced. The revisions draw 87.65
(``eco_b``), 87.82 (``eco_ab``) and 88.65 mW (``eco_ab_metal``), within
1.5 mW of the base. The base's idle check passes at 16.15 mW (14.02 mW on
run 31): no functional gate runs in the window. The revisions pass at 16.16 (``eco_b``), 16.26 (``eco_ab``) and 16.86 mW (``eco_ab_metal``).

What failed or went unchecked
-----------------------------

* The release bars were not run on run 34. Its sign-off reports give the
  figures that bind at a release: 25 of 30 mutants (83.3%) and 19 of 20 on
  control (95.0%) caught by the design's own bench, where 85% and 70% are
  needed, so the bars would fail on the mutants alone, as on run 31.
* ``balkhash_ce_eco``, ``balkhash_ce_eco_a`` and
  ``balkhash_ce_eco_ab_metal`` fail sign-off's fanout (above). The fix for
  the all-layer stage (commit 8639a61) was tried on trial x35 up to the
  stage's own checks; its sign-off did not finish. The metal-only patch's
  fanout is not mended.
* The ECO skew check fails on all three revisions, ``eco_ab_metal``'s
  ``core_clk`` skew at fast is 154 ps, and mean insertion at slow misses
  2.850 ns (2.953 ns). Their causes were not traced.
* Runs 32 and 33 were stopped after their ECO stages, and their sign-off
  runs did not finish. The base of run 33 is run 34's (the flow's inputs
  are the same), and its sign-off gave the same base figures.
* The unit benches in ``tests/unit`` were not run on the patched sources.

Fanout on ``eco_ab``
~~~~~~~~~~~~~~~~~~~~

``balkhash_ce_eco`` and ``balkhash_ce_eco_a`` fail sign-off's electrical
check on fanout alone, at every corner and mode::

    fail fanout/func/slow_1p08V_125C: 5 pins over; worst rebuffer26806/Y 15 (at most 8), _056145_/X 12 (at most 8)

The netlist update reads a signal that the base already has on the base's
own net, and ECO (a)'s new compare hangs its cells on five of them:
``net26806`` (15 pins), ``_001837_`` (12), ``_045493_`` (11), ``_001475_``
(10) and ``net25162`` (9), against eight before. The stage's timing repair
does not look at fanout. Commit b52a73c puts the new loads of such a net
behind buffers of their own, eight at most each. Run alone on run 34's
``eco_b`` database, the stage inserted five buffers on those five nets, and
a count of pins on every signal net of its database (ties aside) found
none over eight, where run 34's ``eco_ab`` has the five. On a whole build of
that commit (x35) ECO (b)'s stage then stopped on ``_004613_``, which held
eight base pins and new ones at that step; run 34's repair had buffered
that net and sign-off passed it, so commit bb80414 leaves such a net to the
repair. A third commit, 8639a61, runs the fanout step on
ECO (a)'s stage alone, because buffering ECO (b)'s nets before placement
(11 nets, 24 buffers, on the build of commit bb80414) took ECO (b) past 300
cells, where run 34's repair had buffered them. A build of commit 8639a61
(trial x35, in a worktree of its own) gave a base and an ``eco_b`` DEF byte
for byte equal to run 34's, and ECO (a)'s stage put five buffers on the five
nets. Its routed database has no signal net over eight pins, both proofs
of its netlist passed, and the stage read +0.645 ns of setup and +0.105 ns
of hold on the router's extraction. Its sign-off runs
(``balkhash_ce_eco`` and ``balkhash_ce_eco_a``) did not finish within the
session, so no sign-off verdict exists for the fix.
