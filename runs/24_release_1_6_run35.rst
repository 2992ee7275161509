Release 1.6, run 35: fanout of ECO (a)'s revisions mended
=========================================================

Release 1.5 (run 34) laid ECO (a)'s strict compare and measured the
``scan_en`` window on every revision, but three of its five sign-off
configurations failed sign-off's fanout check: ECO (a)'s all-layer stage
hung new cells on five nets of the base (9 to 15 pins, where the kit allows
8), and the metal-only patch read the AXI domain reset on a net that
already had eight loads (9). Release 1.6 mends both in the ECO stages and
lays the revisions again. The RTL, the patches, the constraints and the
base's flow are those of release 1.5.

Changes since run 34 (commit a4556d6):

* Commits b52a73c, bb80414 and 8639a61: on ECO (a)'s all-layer stage, the
  new loads of a base net that would pass eight pins go behind buffers of
  their own before placement (``runs/23_release_1_5_run34.rst``, "Fanout on
  ``eco_ab``").
* Commit aa27a66: the metal-only stage's search for a copy of a database net
  always tests for room, reads a net whose copies are all full before the
  buffer that drives it (not past a hold buffer), and stops when no copy has
  room.

Run 35 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=35`` on a clean checkout of commit aa27a66, in a worktree of its
own with an empty build folder. The call took 11,966 s (199 minutes) at
8 threads and exits with status 2, from the ECO skew check alone (below).
The release bars then ran in the same folder, at most two configurations
at a time (``make release-bars-<configuration>``, 7 threads each); the
base's started while ``balkhash_ce_eco_ab_metal``'s sign-off ran. They took
from 17:54 to 20:14 UTC, 43 to 46 minutes per configuration beside one
other run, and every configuration fails on the mutants alone, with every
other bar passed, the record check among them (18 of 18 figures)::

    SIGNOFF FAIL balkhash_ce (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco_a (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco_ab_metal (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_ab_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Figures are sign-off's, or the clock report's on sign-off's parasitics,
unless a line names another source.

The base and ``eco_b`` DEFs are byte for byte run 34's (SHA-1
``d5ed1495e284...`` and ``e1548c2da240...``), so their sign-off figures are
run 34's. The ``eco_ab`` and ``eco_ab_metal`` DEFs are byte for byte those
of two trials on the same machine: x35 (commit 8639a61, ``eco_ab``) and
the metal-only stage of commit aa27a66 run alone on x35's ``eco_b``.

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
   * - ``balkhash_ce_eco`` (both against the base)
     - SIGNOFF PASS, 30 passed
     - **FAIL**, mutants alone (25 of 30 caught); 30 passed
   * - ``balkhash_ce_eco_a`` (ECO (a) against ECO (b))
     - SIGNOFF PASS, 30 passed
     - **FAIL**, mutants alone (25 of 30 caught); 30 passed
   * - ``balkhash_ce_eco_ab_metal``
     - SIGNOFF PASS, 30 passed
     - **FAIL**, mutants alone (25 of 30 caught); 30 passed

The release bars count the design's own bench alone, which catches 25 of
the 30 drawn mutants (83.3%, 85% needed). The survivors are those of
run 31: two clock gate enables stuck open (``u_covariance.u_cov.read_issue``
and a test enable), which the idle check catches as an extra bench at
sign-off, and three that ``runs/mutants.rst`` analyses (11, 18 and 31).

ECO stages
----------

ECO (a)'s all-layer stage put the new loads of the five base nets that
would pass eight pins behind five buffers (``fanout: 5 buffers take the
new loads of 5 base nets over 8 pins`` in ``6_0_eco.rpt``). The far
register ``u_registers.floor[4]`` again took a row spot 78.6 um from
``eco_leaf_registers_18``, with three cells moved from under it, one of the
base, and no leaf was copied. The stage read +0.645 ns of setup and
+0.105 ns of hold on the router's extraction. Sign-off counts 210 cells
added and 1 moved for ECO (a) against ``eco_b`` (``balkhash_ce_eco_a``;
181 on run 34, the five buffers and the repair's cells around them make
the rest), and 496 and 1 for both ECOs against the base
(``balkhash_ce_eco``), within 300 per ECO. The frozen clock tree check
passes on both, and sign-off's electrical check passes: no net is over
eight pins.

The metal-only stage read the AXI domain reset one buffer earlier::

    metal: net32868 and its copies are full, net32466 takes the load

``net32466`` carries the same signal ahead of ``fanout32961`` and had one
load. The patch took 380 spares as on run 34 (281 for its logic and flops,
one delay cell for hold at ``u_registers.rdata_q[19]``, 98 repeaters), and
every type stays within half of those within 150 um of its place (at the
compare stage 80 of 168 XNOR2, 66 of 144 NAND2, 61 of 144 NOR2, 18 of 48
MUX2, 13 of 48 buffers). The stage read +1.295 ns of setup at its worst end
and +0.105 ns of hold. Sign-off's frozen check counts 0 cells added,
removed, resized or moved on ``balkhash_ce_eco_ab_metal``, and its
electrical check passes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ``eco_b``
     - ``eco_ab``
     - ``eco_ab_metal``
   * - Setup at slow / hold at fast (sign-off)
     - +0.562 / +0.089 ns
     - +0.487 / +0.090 ns
     - +0.501 / +0.093 ns
     - +0.481 / +0.055 ns
   * - Clock report, ``core_clk`` skew at slow / typical / fast (150 ps,
       judged at slow)
     - 117 / 111 / 120 ps
     - 119 / 110 / 120 ps
     - 127 / 115 / 123 ps
     - 128 / 139 / **154** ps
   * - Clock report, ``axi_clk`` skew at slow (150 ps)
     - 33 ps
     - 35 ps
     - 84 ps
     - 45 ps
   * - Mean ``core_clk`` insertion at slow (below 2.850 ns)
     - **2.953 ns**
     - 2.955 ns
     - 2.983 ns
     - 2.961 ns
   * - ``axi_clk`` mean arrival less ``core_clk``'s, slow / typical / fast
     - -0.043 / -0.038 / -0.028 ns
     - -0.041 / -0.037 / -0.027 ns
     - -0.053 / -0.048 / -0.035 ns
     - -0.032 / -0.032 / -0.024 ns
   * - ECO skew no worse than the base
     -
     - **fail** (+2 ps at slow)
     - **fail** (+10, +4 and +3 ps)
     - **fail** (+11, +28 and +34 ps)
   * - Idle check (typical)
     - pass, 16.15 mW
     - pass, 16.16 mW
     - pass, 16.25 mW
     - pass, 16.86 mW
   * - Power at typical, workload (sign-off)
     - 87.52 mW
     - 87.65 mW
     - 87.81 mW
     - 88.65 mW
   * - Compare-and-zero slack at slow (0.5 ns)
     -
     -
     - +1.445 ns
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
     - pass; +0.094 ns, +0.264 ns
     - pass; +0.093 ns, +0.266 ns

Static IR drop is 0.15% on ``VDD`` on every revision, and 0.17% on ``VSS``
except ``eco_ab`` (0.19%). DRC is 0 and LVS clean on all four.

``eco_ab``'s ``core_clk`` skew fell from 147, 127 and 133 ps on run 34 to
127, 115 and 123 ps: its new routing differs from run 34's around the five
buffers. The check still finds it wider than the base's at every corner.

The ``eco_ab_metal`` skew at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_extremes.tcl`` lists the latest and earliest ``core_clk``
registers of a revision on sign-off's parasitics. At the fast corner of
``eco_ab_metal`` the latest registers are the spare flops below
``spare_cg_core_clk_north2`` (``spare_g079_ff_1`` and others, 1.426 ns),
where on ``eco_b`` the latest are below ``spare_cg_core_clk_south1``
(1.390 ns). Along the tree to ``spare_g079_ff_1``, every stage takes the
same time on both revisions up to ``clkbuf_4_2_0_core_clk_south_tap_878_clock``
(1.012 ns on ``eco_b``, 1.023 ns on ``eco_ab_metal``, latest arrival at its
output); its net to ``spare_cg_core_clk_north2_delay_0`` takes 55 ps on
``eco_b`` and 88 ps on ``eco_ab_metal``, and the flop's clock pin reads 1.432
and 1.497 ns. That clock net has a different route on ``eco_ab_metal``: its
DEF route grows from 100 to 170 lines, with its Metal5 run along y = 463 um
broken into jogs, and sign-off's fast extraction gives it 1,938 ohm in 51
resistors against 1,520 ohm in 40. The metal-only stage routes the nets
that the patch changed and holds every net whose box comes within 30 um of
theirs, and it fails if a held net changes. Its log reads ``673 nets
routed, 40392 nets held around them, 0 of those changed``, so this clock
net was not held, and the router moved it as it may move any net it is not
held from. Which of the stage's routing steps moved it was not isolated.
Run 34's ``eco_ab_metal`` has the same route for this net (the DEF lines
are identical) and the same skew, 128, 139 and 154 ps. Sign-off's frozen check passes, since it judges cells, not
wires, on a metal-only revision.

The ``scan_en`` window
----------------------

``make scan-en-window`` on run 35, each revision on its own sign-off
parasitics, worst of the scan flops and clock gates at the slow and fast
corners, with clock insertion and uncertainty::

    every revision:
      scan_en falls at least 2.930 ns before the capture edge (eco_ab)
      scan_en falls no earlier than 2.105 ns after the last shift edge (eco_ab)
      scan_en rises no earlier than 2.045 ns after the capture edge (eco_ab)
      scan_en rises at least 3.409 ns before the first unload edge (eco_ab)

The base and ``eco_b`` give run 34's figures (2.909, 1.769, 1.732 and
3.383 ns; 2.910, 1.777, 1.739 and 3.384), ``eco_ab`` 2.930, 2.105, 2.045 and
3.409, and ``eco_ab_metal`` 2.908, 1.793, 1.756 and 3.383. The slow corner
sets every figure; the latest setup is at
``u_correlator.g_cluster[0].g_lane[0].u_lane.low_i[8]`` on every revision,
and the latest hold at ECO (a)'s ``u_registers.floor[5]`` on ``eco_ab`` and
at ``spare_g150_ff_2`` on the others. The integration notes give the
window rounded up: 2.93, 2.11, 2.05 and 3.41 ns. Against release 1.5's
(2.91, 2.18, 2.12 and 3.39 ns) the fall before capture and the rise before
unload are 0.02 ns larger, and the two hold-side figures 0.07 ns smaller.

What failed or went unchecked
-----------------------------

* The release bars fail on the mutants on every configuration (above),
  as on run 31: the design's own bench catches 83.3%.
* The ECO skew check fails on all three revisions. ``eco_ab_metal``'s
  ``core_clk`` skew at the fast corner, 154 ps, is over the 150 ps of the
  README's target; the clock report judges the specification's limit at
  slow alone (128 ps). The cause of the metal revision's rise is traced
  above to one rerouted clock net; no fix was laid.
* Mean insertion at slow is 2.953 ns on the base (run 34's), above the
  target of 2.850 ns; the rise from run 31's 2.793 ns was not traced.
* The unit benches in ``tests/unit`` were not run on the patched sources.
