Release 1.8, run 37: ECO wires kept off the clock wires
========================================================

Release 1.7 (run 36) mended the metal-only stage's clock wires and the
base's mean insertion, but ``eco_b`` was still 2 ps wider than the base at
typical and ``eco_ab`` 32 ps wider at slow, both traced to ECO wires two
and three tracks from clock wires. Release 1.8 keeps new wires off the
free tracks beside the clock tree's long wires, makes the stages' own
clock wire checks complete, and lays the three ECO revisions again on
release 1.7's base. The RTL, the ECO patches, the constraints, the spare
cells and the base are release 1.7's.

Changes since run 36 (commit 4a60a0c):

* Commit aaa3aab (ECO stages): both stages compare every shape of each
  clock wire, where they compared the wire's encoding read by index up to
  the wire's count, which can be short of the encoding; the all-layer
  stage also compares each held net with its starting wire, and gives
  each held net a copy of its starting wire at its end.
* Commit e642d21 (ECO stages): ``scripts/clock_bands.py`` lists the free
  tracks within 1.5 um of every clock segment over 10 um on Metal3 to
  Metal5 of the starting DEF, and both stages obstruct them from their
  first global route to their last route.
* Commits 537017e and 9f4af13: the ECO notes, and both stage checks seen
  to fail on scratch copies that hold nothing.

Run 37 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=37`` on a clean checkout of commit e642d21, in a worktree of its
own with an empty build folder, from 03:09 to 06:06 UTC (177 minutes) at 8
threads. It exits with status 2, from the ECO skew check on ``eco_ab``
(below) and from ``balkhash_ce_eco_ab_metal``'s recorded sign-off, which
the kernel's out-of-memory killer stopped after 1,224 s (its coverage
check had just passed) while the base's and ``eco_b``'s release bars ran
beside it (``make: *** [Makefile:250: signoff-run-eco_ab_metal] Error
137``). That sign-off ran again from 06:06 to 06:52 UTC in the same folder
with make's own command (``signoff run
signoff/balkhash_ce_eco_ab_metal.toml -D build=build -j 7 --out
build/eco_ab_metal/signoff/balkhash_ce --record``) beside one release-bar
run, and passed. The other sign-off runs and every own check ran in make
signoff as planned.

The release bars ran in the same folder (``make
release-bars-<configuration>``, 7 threads each) from 05:16 UTC, while make
signoff's last sign-off ran, at most two sign-off runs at a time counting
the recorded ones, about 45 minutes per configuration beside one other run,
until 07:57 UTC; the second recorded sign-off of ``eco_ab_metal`` went
before that configuration's bars. Every configuration fails on the
mutants alone, with every other bar passed, the record check among them
(18 of 18 figures)::

    SIGNOFF FAIL balkhash_ce (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco_a (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL balkhash_ce_eco_ab_metal (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Sign-off::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_ab_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Figures are sign-off's, or the clock report's on sign-off's parasitics,
unless a line names another source. The base's DEF is run 36's byte for
byte (MD5 ``c18d678cda7e``), and its sign-off figures are run 36's. The
ECO revisions' DEFs are those of trial x38 (below) byte for byte: MD5
``ae589cec70b6`` (``eco_b``), ``d8e7ff1369f5`` (``eco_ab``) and
``880e0d56f5de`` (``eco_ab_metal``).

Clock wires and their neighbours in the ECO stages
---------------------------------------------------

Trial x37 (run 36's base and ECO syntheses, commit dbf7343's stages with
held clock segments over 20 um widened by 1.5 um) was stopped on run 36's
record when ``scripts/clock_wires.py`` found two clock nets changed that
the stage's own check had passed. Both came from the stage's check. It read
a wire's encoding by index up to the wire's count, and the count is short
of the encoding: on ``clknet_2_0_0__000760_`` it covers 68 entries, the
first eleven of the DEF's 30 routing statements. The Metal2 run to the
net's last pin comes after them, and there the boundary between the taper
and the rule's width had moved from y = 948.90 to 948.78 um (the same
metal; the wire's shapes in the two databases differ there too). A save
and restore of every clock wire of the base, and a hold and release, each
give every clock net's routing statements back unchanged
(``clock_wires.py``), so the change came from a route. The widened hold
also made the router move base wires away from the clock trunks: on the
router's extraction the trunks lost 15 to 25 fF each
(``core_clk_root_clock`` 161.7 to 145.3 fF), the mean insertion at slow
fell from 2.815 to 2.768 ns, and the skew at slow rose from 98 to 137 ps.

Commit aaa3aab makes both stages compare every shape of each wire. On
trial x38 the all-layer ECO (b) stage then found 448 held clock nets that
the repair's routes had moved, and put them back; its check then passed,
but ``clock_wires.py`` found 153 nets whose shapes were the base's while
some of their segments had left the non-default rule (``TAPER`` in the DEF
where the base has none). Each held net now takes a copy of its starting
wire at the end of the stage, after its shapes are found right.

Commit e642d21 keeps new wires off the free tracks within 1.5 um of every
clock segment over 10 um on Metal3 to Metal5 (``scripts/clock_bands.py``,
87,223 obstructions on run 36's base), from the stage's first global route
to its last route, and leaves the wires already there in place.

Trial x38 is run 36's base and ECO syntheses with the stages of commit
e642d21, each stage run by make in the same worktree; the skews below are
the clock report on sign-off's parasitics of x38's layouts (``signoff run
--only parasitics`` on each), against run 36's base, func and shift mode
alike:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` skew, slow / typical / fast
     - Run 36
     - Trial x38
   * - Base
     - 99 / 106 / 109 ps
     - (run 36's base)
   * - ``eco_b``
     - 99 / 108 / 106 ps
     - 98 / 106 / 105 ps
   * - ``eco_ab``
     - 131 / 110 / 107 ps
     - 102 / 106 / 105 ps
   * - ``eco_ab_metal``
     - 103 / 111 / 108 ps
     - 99 / 106 / 105 ps

Clock wires on x38: ``eco_b`` 3,975 kept and 14 leaves with new pins;
``eco_ab`` 3,979 kept against ``eco_b`` and 10 leaves; ``eco_ab_metal``
all 3,989. On ``eco_ab`` the latest register at slow,
``u_threshold.g_sum_set[0].g_sum_window[7].entry[0]``, is 3.6 ps later
than on ``eco_b``, spread along its clock path: ``clknet_0__000733_`` rose
from 69.53 to 70.74 fF, with ECO (a)'s ``eco_drive_46_net`` and
``eco_drive_49_net`` four tracks (1.68 um) from it on Metal5 for 37 to
67 um at a time, just beyond the obstructions.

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
     - SIGNOFF PASS, 30 passed (second run, above)
     - **FAIL**, mutants alone (25 of 30 caught); 30 passed

The release bars count the design's own bench alone, which catches 25 of
the 30 drawn mutants (83.3%, 85% needed), as on runs 31 to 36.

ECO stages
----------

ECO (b): 284 cells added, 6 removed and 0 moved (``balkhash_ce_eco_b``),
the largest register-to-leaf distance 90.4 um; 12 touched clock nets took
their starting wires back, 7 new cells were moved clear of 334 held wire
shapes once, 448 clock nets were put back after the repair (1 new cell
moved from under them), and 0 of 3,975 held nets differ at the end, shape
for shape. ECO (a): 195 added, 24 removed and 4 moved against ``eco_b``
(``balkhash_ce_eco_a``), 479 added and 4 moved for both against the base;
the largest register-to-leaf distance is 97.3 um; 2 nets took their wires
back, 6 cells were moved clear of the held wires, 447 nets were put back
after the repair (8 cells moved from under them), 0 of 3,979 differ. The
frozen clock tree check passes on both. The stage's own timing on the
router's extraction reads +0.680 ns of setup on ``eco_ab`` and sign-off
+0.509 ns (run 36: +0.646 and +0.230 ns).

The metal-only patch took 383 spares, as on run 36: 281 for its logic and
flops, 98 repeaters and 4 delay cells for hold at
``u_registers.rdata_q[16]``, ``[18]``, ``[20]`` and ``[22]``; with the
patch's two delay cells on its late enables it takes 6 of the 8 spare
delay cells within 150 um of the register block's place, over half. The
stage obstructed 87,340 free track pieces beside ``eco_b``'s clock wires,
and all 3,989 clock nets keep ``eco_b``'s wires.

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
     - +0.520 / +0.089 ns
     - +0.519 / +0.089 ns
     - +0.509 / +0.089 ns
     - +0.515 / +0.089 ns
   * - Clock report, ``core_clk`` skew at slow / typical / fast (150 ps,
       judged at slow)
     - 99 / 106 / 109 ps
     - 98 / 106 / 105 ps
     - 102 / 106 / 105 ps
     - 99 / 106 / 105 ps
   * - Clock report, ``axi_clk`` skew at slow (150 ps)
     - 55 ps
     - 56 ps
     - 103 ps
     - 52 ps
   * - Mean ``core_clk`` insertion at slow (below 2.850 ns)
     - 2.806 ns
     - 2.806 ns
     - 2.806 ns
     - 2.807 ns
   * - ``axi_clk`` mean arrival less ``core_clk``'s, slow / typical / fast
     - +0.027 / +0.009 / +0.005 ns
     - +0.028 / +0.009 / +0.005 ns
     - +0.031 / +0.011 / +0.006 ns
     - +0.029 / +0.010 / +0.005 ns
   * - ECO skew no worse than the base
     -
     - pass
     - **fail** (+3 ps at slow, func and shift)
     - pass
   * - Clock wires of the stage (``scripts/clock_wires.py``)
     -
     - pass
     - pass
     - pass
   * - Idle check (typical)
     - pass, 15.85 mW
     - pass, 15.86 mW
     - pass, 15.93 mW
     - pass, 16.53 mW
   * - Power at typical, workload (sign-off)
     - 87.20 mW
     - 87.31 mW
     - 87.45 mW
     - 88.27 mW
   * - Compare-and-zero slack at slow (0.5 ns)
     -
     -
     - +1.399 ns
     - +1.997 ns
   * - Scan trace and flush, four-state reset check, macros and supplies,
       own equivalence proofs
     - pass
     - pass
     - pass
     - pass
   * - Stack trial, slow and fast
     - pass; tightest hold at fast +0.090 ns (sample inputs), AXI outputs
       +0.292 ns
     - pass; +0.090 ns, +0.292 ns
     - pass; +0.090 ns, +0.292 ns
     - pass; +0.090 ns, +0.293 ns

Static IR drop is 0.13% on ``VDD`` on every revision, and 0.17% on ``VSS``
except ``eco_ab`` (0.19%). DRC is 0 and LVS clean on all four. The worst
clock-pin edge at typical is 111.4 ps on the base, ``eco_b`` and
``eco_ab``, and 111.7 ps on ``eco_ab_metal`` (run 36's ``eco_ab``: 121.0
ps).

The own checks of ``eco_ab_metal`` (clock report, idle check, power table,
``scan_en`` window, views and stack trial) ran in make signoff after its
first sign-off run was killed, on the parasitics and power table that the
run had written before it was killed (its parasitics and power checks had
passed); the second run wrote them again.

The ECO skew check
------------------

``eco_b`` and ``eco_ab_metal`` are no wider than the base at any corner in
either mode. ``eco_ab`` is 3 ps wider at slow (102 against 99 ps), the same
at typical and 4 ps narrower at fast. Its latest register at slow,
``u_threshold.g_sum_set[0].g_sum_window[7].entry[0]``, comes at 2.861 ns,
3 ps later than on ``eco_b`` (the trace above, on x38's parasitics, which
are run 37's apart from the file's date line: ``clknet_0__000733_`` 69.53
to 70.74 fF, ``clknet_1_0__f__000733_`` 90.76 to 91.02 fF on run 37's own
files). That stays in ``signoff/pending``.

The ``scan_en`` window
----------------------

``make scan-en-window`` on run 37, each revision on its own sign-off
parasitics, worst of the scan flops and clock gates at the slow and fast
corners, with clock insertion and uncertainty::

    every revision:
      scan_en falls at least 3.231 ns before the capture edge (eco_ab_metal)
      scan_en falls no earlier than 1.943 ns after the last shift edge (eco_ab_metal)
      scan_en rises no earlier than 1.928 ns after the capture edge (eco_ab_metal)
      scan_en rises at least 3.448 ns before the first unload edge (eco_ab_metal)

The slow corner sets every figure; the setup side is at the clock gate
``u_reconstruction.u_feed_gate.u_cell_south_3199`` on every revision and
the hold side at ``spare_g150_ff_2`` on every revision but ``eco_ab`` (one
hold figure at ``u_slice0.u_recon.write_data_q[2]``). The integration
notes give the window rounded up: 3.24, 1.95, 1.93 and 3.45 ns.

What failed or went unchecked
-----------------------------

* The release bars fail on the mutants on every configuration (above):
  the design's own bench catches 83.3%.
* The ECO skew check fails on ``eco_ab``, 3 ps wider than the base at
  slow.
* The metal-only patch takes 6 of 8 spare delay cells near the register
  block, over half.
* ``balkhash_ce_eco_ab_metal``'s recorded sign-off was killed by the
  kernel for memory in the release run and run again alone (above).
* The free tracks are obstructed within 1.5 um of the clock wires only;
  ECO (a)'s nets four tracks away still add 1.2 fF to
  ``clknet_0__000733_``.
* The unit benches in ``tests/unit`` were not run on the patched sources.

The base's pictures in ``doc/images`` stand: ``make layout-picture
spare-picture`` on run 37 gives PNG files whose pixels have the same
ImageMagick signature as the committed ones (only the files' metadata
differs).
