Release 1.7, run 36: clock insertion, and clock wires kept by the ECO stages
=============================================================================

Release 1.6 (run 35) lost three clock figures that release 1.4 met: the
metal-only stage moved clock nets that its patch does not change, the
base's mean ``core_clk`` insertion at slow was 2.953 ns against a target
below 2.850 ns, and ``eco_b`` was 2 ps wider than the base at slow.
Release 1.7 traces and mends each, and lays every revision again on a new
base. The RTL, the ECO patches, the constraints and the spare cells are
release 1.6's.

Changes since run 35 (commit aa27a66):

* Commit 1a897ea (clock tree): a tap net with more than eight loads gives
  the loads past eight to copies of the tap driver on the tap's own input,
  where a buffer in series used to take them a level later; each SRAM
  clock tap and spare gate trial also reads the latest register below the
  net it joins, and one that keeps the clock's latest register wins.
* Commits f5f174c, 868f2df and 4a60a0c (ECO stages): every clock net that
  keeps its pins keeps the starting database's wires. The all-layer
  stages hold all of them in each route, at their rule's spacing from
  Metal3 up, give a touched net that ends with its starting pins its
  starting wire back, move new cells whose pins the held wires shut in and
  route again, put back any net that a route or the repair moved, and fail
  if one still differs. The metal-only stage holds every clock net and
  fails if one differs from ``eco_b``'s. ``scripts/clock_wires.py``
  compares the clock nets of each stage's DEF with its starting DEF as a
  make step.
* Commit e96dc94: the clock report fails when the mean ``core_clk``
  insertion at slow is not below 2.850 ns.
* Commit e12055d: a sentence of ECO (a)'s interface patch.

Run 36 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=36`` on a clean checkout of commit 4a60a0c, in a worktree of its
own with an empty build folder, from 21:51 to 00:44 UTC (10,390 s, 173
minutes) at 8 threads. It exits with status 2, from the ECO skew check
alone (below). The release bars then ran in the same folder, at most two
sign-off runs at a time counting the recorded ones (``make
release-bars-<configuration>``, 7 threads each); the base's started while
``balkhash_ce_eco_ab_metal``'s sign-off ran. They took from 23:44 to
01:58 UTC, 41 to 46 minutes per configuration beside one other run, and
every configuration fails on the mutants alone,
with every other bar passed, the record check among them (18 of 18
figures)::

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
unless a line names another source. The DEFs' SHA-1 begin
``9e25a7a05c2c`` (base), ``9b2a72278aa2`` (``eco_b``), ``58e35aeb0a30``
(``eco_ab``) and ``b92d70c3f045`` (``eco_ab_metal``).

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
the 30 drawn mutants (83.3%, 85% needed), as on runs 31 to 35.

The base's mean insertion
-------------------------

Trial base x30 of release 1.4 (the flow of commits 878642a and 8c8d8f9,
before the compare spare groups) had a mean ``core_clk`` insertion of
2.813 ns at slow; run 34's base, the first with the compare groups of
commits f481dff and 5aaa73a, had 2.953 ns, and run 35 kept it. Trial y30
rebuilt the base to its clock tree with the flow of commit f480814 (the
commit before the compare groups) on this machine, and its log stands
beside run 35's (``post_cts`` lines, latest ``core_clk`` register on
placement estimates at slow):

.. list-table::
   :header-rows: 1

   * - Step
     - y30
     - Run 35
     - Run 36
   * - As built
     - 2.835 ns
     - 2.860 ns
     - 2.860 ns
   * - Leaves sized
     - 2.897 ns
     - 2.925 ns
     - 2.925 ns
   * - Tap nets over eight loads split
     - 2.897 ns (2 taps)
     - 2.994 ns (4 taps, a buffer in series)
     - 2.901 ns (4 taps, copies of the tap)
   * - SRAM clock taps
     - 2.897 ns
     - 2.994 ns
     - 2.903 ns
   * - Spare gates
     - 2.913 ns
     - 3.097 ns
     - 2.903 ns
   * - Mean after the tap balance
     - 2.787 ns
     - 2.983 ns
     - 2.823 ns

The compare groups moved the placement, so the tree builder left more
than eight loads on four tap nets of run 35 instead of two. The loads past
eight went below a new buffer on the tap net, one level later, and on run
35 every tap's loads lay within the buffer's delay of its latest register,
so the latest register of the block rose by 69 ps. The spare gates then
joined the nets whose arrival suited their own flops best, two of them
(``spare_cg_core_clk_north1`` and ``north2``) on
``clknet_4_2_0_core_clk_south_tap_878_clock``, and the load they hung there
took the registers below it 103 ps later. The tap balance pads every tap
to the latest register, so the mean followed. Two versions of trial t36
(run 35's netlist, clock tree step only) kept the buffer in series: one
moved the loads with the earliest registers below it, one tried 17 groups
of loads and kept the best, and they left the latest register at 3.022 and
2.996 ns. Copies of the tap on the tap's own input keep the loads' depth,
and the SRAM taps and spare gates now take nets that keep the latest
register: on run 36 the latest register stays at 2.903 ns through them,
and the routed base's mean insertion at slow is 2.806 ns, with 99, 106 and
109 ps of register skew at slow, typical and fast.

Clock wires in the ECO stages
-----------------------------

``scripts/clock_wires.py`` on run 35's DEFs: 73 clock nets of
``eco_ab_metal`` differ from ``eco_b``'s, among them
``clknet_4_2_0_core_clk_south_tap_878_clock`` (99 route statements, now
169); 31 clock nets of ``eco_b`` differ from the base's besides the 12
leaves whose pins changed, and 17 of ``eco_ab`` from ``eco_b``'s. The
metal-only stage held only the nets within 30 um of its changed nets, and
its routes that stopped on shut-in spare pins had already moved others;
the all-layer stages held only the late nets.

A held net's special wire keeps only the layer's own spacing. On run 35's
``eco_b``, the ECO net ``_004457_`` ran on Metal5 one track (0.42 um) from
``core_clk_north_4069_1_clock``, whose ``clock_trunk`` rule asks for
0.42 um of spacing, where the base's router had kept two tracks; its
capacitance rose from 53.35 to 60.79 fF, and the latest register at slow,
``u_covariance.u_multiplier.ii[39]``, came 10 ps later
(``scripts/clock_extremes.tcl``, then the arrival at each stage of its
clock path on sign-off's parasitics). That was
``eco_b``'s 2 ps of extra skew at slow. Held wires now stand wider by the
rule's extra spacing from Metal3 up.

On trial x35 (run 35's base with commit f5f174c's stages) every held route
of the all-layer stages shut in new pins (9 on ECO (b), 5 on ECO (a)), and
the route with nothing held then moved clock nets that the put-back route
moved again (5 left on ECO (a), and the stage failed). Commit 4a60a0c moves
the shut-in cells clear and routes held. On run 36:

* ECO (b): 12 touched clock nets took their starting wires back, 7 new
  cells were moved clear of 334 held wire shapes once, 6 clock nets were
  put back after the repair, and 0 of 3,975 held nets differ at the end;
  ``clock_wires.txt``: 3,975 of 3,989 kept, 14 leaves with new pins.
* ECO (a): 2 nets took their wires back, 6 cells were moved clear of 456
  shapes, 18 nets were put back after the repair (5 cells moved from under
  them), 0 of 3,979 differ; 3,979 kept against ``eco_b``, 10 leaves.
* Metal-only: all 3,989 clock nets keep ``eco_b``'s wires, by the stage's
  own check and by ``clock_wires.txt``.

ECO stages
----------

ECO (b): 284 cells added and 0 moved (``balkhash_ce_eco_b``), the largest
register-to-leaf distance 90.4 um. ECO (a): 198 added and 4 moved against
``eco_b`` (``balkhash_ce_eco_a``), 482 and 4 for both against the base;
four buffers take the new loads of four base nets over eight pins, and
the largest register-to-leaf distance is 97.3 um. The frozen clock tree
check passes on both. The stage's own timing on the router's extraction
read +0.646 ns of setup on ``eco_ab``, where sign-off reads +0.230 ns on a
path from the core reset synchronizer to the sequencer's new
``floor[1]``, whose new ``sg13g2_a22oi_1`` drives 153 fF; the gap between
the two extractions on that path was not traced.

The metal-only patch took 383 spares: 281 for its logic and flops, 98
repeaters and 4 delay cells for hold at ``u_registers.rdata_q[16]``,
``[18]``, ``[20]`` and ``[22]`` (run 35: one). With the patch's two
delay cells on its late enables, it takes 6 of the 8 spare delay cells
within 150 um of the register block's place, over half; every other type
at every place stays within half (at the compare stage 80 of 168 XNOR2,
66 of 144 NAND2, 61 of 144 NOR2, 18 of 48 MUX2 and 12 of 48 buffers). It
read the AXI domain reset on ``net33195`` where ``net33235`` and its
copies were full. Sign-off's frozen check counts 0 cells added, removed,
resized or moved on ``balkhash_ce_eco_ab_metal``.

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
     - +0.230 / +0.092 ns
     - +0.509 / +0.089 ns
   * - Clock report, ``core_clk`` skew at slow / typical / fast (150 ps,
       judged at slow)
     - 99 / 106 / 109 ps
     - 99 / 108 / 106 ps
     - 131 / 110 / 107 ps
     - 103 / 111 / 108 ps
   * - Clock report, ``axi_clk`` skew at slow (150 ps)
     - 55 ps
     - 56 ps
     - 102 ps
     - 69 ps
   * - Mean ``core_clk`` insertion at slow (below 2.850 ns)
     - 2.806 ns
     - 2.806 ns
     - 2.813 ns
     - 2.811 ns
   * - ``axi_clk`` mean arrival less ``core_clk``'s, slow / typical / fast
     - +0.027 / +0.009 / +0.005 ns
     - +0.028 / +0.009 / +0.005 ns
     - +0.027 / +0.009 / +0.005 ns
     - +0.031 / +0.011 / +0.006 ns
   * - ECO skew no worse than the base
     -
     - **fail** (+2 ps at typical)
     - **fail** (+32 and +4 ps at slow and typical)
     - **fail** (+4 and +5 ps at slow and typical)
   * - Clock wires of the stage (``scripts/clock_wires.py``)
     -
     - pass
     - pass
     - pass
   * - Idle check (typical)
     - pass, 15.85 mW
     - pass, 15.87 mW
     - pass, 15.95 mW
     - pass, 16.55 mW
   * - Power at typical, workload (sign-off)
     - 87.20 mW
     - 87.33 mW
     - 87.49 mW
     - 88.31 mW
   * - Compare-and-zero slack at slow (0.5 ns)
     -
     -
     - +1.472 ns
     - +2.003 ns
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
     - pass; +0.093 ns, +0.292 ns
     - pass; +0.091 ns, +0.287 ns

Static IR drop is 0.13% on ``VDD`` on every revision, and 0.17% on ``VSS``
except ``eco_ab`` (0.19%). DRC is 0 and LVS clean on all four. The worst
clock-pin edge at typical is 111.4 ps (121.0 ps on ``eco_ab``).

The ECO skew check
------------------

Each trace below reads sign-off's parasitics of the two revisions and the
arrival at every stage of the latest register's clock path.

``eco_b``, typical corner. The latest registers at typical are the spare
flops below ``spare_cg_core_clk_south1`` (``spare_g047_ff_0``, 1.890 ns on
the base, 1.892 ns on ``eco_b``). Along their clock path the stages agree
to 0.2 ps down to ``clkbuf_1_1__f_core_clk_north_tap_878_clock``; its net
to ``spare_cg_core_clk_south1_delay_0`` then takes 1 ps more, and the delay
cell 0.5 ps more. The net keeps its wires, but its capacitance rose from
186.24 to 189.70 fF: ECO (b)'s ``eco_drive_2_net`` runs 184.8 um beside it
on Metal5, two tracks away (0.84 um between centres, 0.64 um between
edges, more than the rule's 0.44 um). At slow and fast ``eco_b`` is no
wider than the base.

``eco_ab``, slow corner. The latest registers are
``u_threshold.g_sum_set[0].g_sum_window[7].entry[*]`` (2.891 ns, 35 ps
later than on ``eco_b``). 23 ps of it is gained on the south ``core_clk``
trunk: ``core_clk_south_3489_1_clock`` rose from 52.05 to 67.59 fF,
``core_clk_south_2909_1_clock`` from 58.68 to 66.92 fF and
``core_clk_south_3489_2_clock`` from 119.24 to 126.23 fF, with their wires
unchanged; ``clknet_0__000733_`` rose from 69.53 to 77.16 fF. ECO (a)'s
long nets ``eco_drive_43_net`` to ``eco_drive_49_net``, ``eco_net35133``,
``eco_net35150``, ``eco_net35153`` and ``eco_net35174`` run beside them on
Metal5 two and three tracks away, for 20 to 244 um each. That is 32 ps
wider than the base at slow, more than release 1.6's 10 ps.

``eco_ab_metal``: 4 and 5 ps wider at slow and typical, 1 ps narrower at
fast, within release 1.4's 20, 5 and 10 ps; not traced.

No mend was laid for these. Trial x37 (run 36's base and ECO syntheses,
commit dbf7343's stages with one change) held every clock wire segment
longer than 20 um wider, so that new wires keep 1.5 um from it on Metal3
and up. Its ECO (b) stage routed held after moving the same 7 cells, but
put 175 clock nets back after the repair (6 on run 36), and make stopped
it: ``scripts/clock_wires.py`` found two clock nets,
``clknet_2_0_0__000760_`` and
``u_threshold.g_sum_set[1].g_sum_window[11].u_gate.u_cell_south_2619_clock``,
whose wires differ from the base's (the same shapes, with a taper's end
moved from y = 339.48 to 338.94 um on the second), while the stage's own
check, which compares each held net with its wire when the first route
began, had passed. The trial was stopped there, with no skew measured.
Why those two nets changed, and why the stage's own check did not see it,
were not traced; the make step did see it.

The ``scan_en`` window
----------------------

``make scan-en-window`` on run 36, each revision on its own sign-off
parasitics, worst of the scan flops and clock gates at the slow and fast
corners, with clock insertion and uncertainty::

    every revision:
      scan_en falls at least 3.232 ns before the capture edge (eco_ab_metal)
      scan_en falls no earlier than 1.970 ns after the last shift edge (eco_ab_metal)
      scan_en rises no earlier than 1.956 ns after the capture edge (eco_ab_metal)
      scan_en rises at least 3.449 ns before the first unload edge (eco_ab_metal)

The slow corner sets every figure; the setup side is at the clock gate
``u_reconstruction.u_feed_gate.u_cell_south_3199`` and the hold side at
``spare_g150_ff_2`` on every revision but ``eco_ab`` (one hold figure at
``u_slice0.u_recon.write_data_q[2]``). The integration notes give the
window rounded up: 3.24, 1.97, 1.96 and 3.45 ns.

What failed or went unchecked
-----------------------------

* The release bars fail on the mutants on every configuration (above):
  the design's own bench catches 83.3%.
* The ECO skew check fails on all three revisions (above); ``eco_ab`` is
  32 ps wider than the base at slow.
* The metal-only patch takes 6 of 8 spare delay cells near the register
  block, over half.
* ``eco_ab``'s setup, +0.230 ns, is met, but 0.416 ns below what the
  stage's own extraction read; not traced.
* On trial x37 the all-layer stage's own clock wire check passed where
  ``scripts/clock_wires.py``, the make step that compares with the
  starting DEF, found two clock nets changed (above); not traced. By
  construction the stage's check compares each held net with its wire
  when the first route began, and so cannot see a change made before
  that.
* The unit benches in ``tests/unit`` were not run on the patched sources.
