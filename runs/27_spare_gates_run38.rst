Runs 38 and 39: spare clock gates on their own taps (not released)
==================================================================

Release 1.8's metal-only patch takes 6 of the 8 spare delay cells within
150 um of the register block's place, over the half that the
specification's section "Spare cells" allows: two on the patch's late
enables and four for hold at ``u_registers.rdata_q[16]``, ``[18]``,
``[20]`` and ``[22]``. Run 35 (release 1.6) took three. Run 38 lays the
base and the three ECO revisions again with a mend of the cause, and adds
a check of the rule. The mend meets the rule but loses figures that
release 1.8 meets, so run 38 is not a release; main builds release 1.8's
layouts, and the check stays.

The check
---------

``scripts/spare_use.py`` reads the metal-only stage's counts of spares
within 150 um of each place it changes (``6_0_metal.rpt``, lines ``near
<place> <cell> total <n> used <m> left <k>``) and fails when a type at a
place is used more than half. ``make eco-metal-spare-use`` runs it, and
make signoff runs that target after the layouts (commits 18440ee and
9cf89c1).

Run 37's ``eco_ab_metal`` was built again by make at commit e0d1388 (the
targets up to the metal-only stage's database, at 8 threads): ``eco_b``'s
DEF is run 37's byte for byte (MD5 ``ae589cec70b6``), and the stage lists
the same four hold delay cells. The check fails on it::

    registers        sg13g2_dlygate4sd3_1         8     6     4  OVER HALF
    spare use: FAIL, 1 spare type(s) over half within 150 um of a place

Every other type at every place (compare, registers, sequencer) is within
half there.

The cause
---------

The CTS log of the same rebuild (``4_1_cts.log``) shows where each spare
clock gate went. Since commit 1a897ea (release 1.7), a gate may join the
tree of any tap of its clock within 600 um. On run 37 eleven of the 18 did
so, among them ``spare_cg_axi_clk_north0``, which clocks the spare flops
near the register block and went to ``axi_clk_south_tap_298_clock``,
while ``u_registers.rdata_q`` hangs on the north tap's tree. The path
from a spare flop that holds ``FLOOR`` to ``rdata_q`` then shares only the
trunk, and the derates at the fast corner are not taken back on the two
taps' paths. The stage's hold repair put one delay cell on each of the
four ``FLOOR`` read-back bits.

Commit 22c9f75 keeps each spare gate on the trees of the tap that it was
on (the tap and its copies); ``trials/spare_gates_home_tap.diff`` is that
commit's change (``git diff e0d1388 22c9f75``). The spare gates' enable
flops still take the nearest leaf of their clock with room, and
``spare_cg_axi_clk_south0_enable`` sits on a leaf of the north
``axi_clk`` tap on runs 37 and 38 alike; that was not changed.

The run
-------

Run 38 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
RELEASE_RUN=38`` on a clean checkout of commit 18440ee, in a worktree of
its own with an empty build folder, from 22:33 to 00:11 UTC (98 minutes)
at 8 threads. The worktree was not beside the folder that holds the
locked limits, so sign-off's lock check had nothing to compare and was
not applicable in these five runs. It exits with status 2, from the ECO
skew check on all three revisions (below). The release bars ran from a
second checkout of the same commit, beside the locked limits, on the same
build folder (``make release-bars``, two at a time, 7 threads each), from
01:13 UTC. There the lock check passes on every configuration, and every
configuration fails on the mutants (25 of 30 caught by the design's own
bench, as on runs 31 to 37); ``balkhash_ce_eco`` and
``balkhash_ce_eco_a`` also fail the record check, since ``eco_ab``'s
setup slack, +0.046 ns, is 0.46 ns under release 1.8's recorded +0.509
ns. Run 38's figures were not added to ``runs/signoff.csv``.

Sign-off::

    SIGNOFF PASS balkhash_ce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_a: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_ab_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Results
-------

Figures are sign-off's, or the clock report's on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37 (release 1.8)
     - Run 38
   * - Delay cells taken near the register block (metal-only patch)
     - 6 of 8 (4 for hold at ``rdata_q[16]``, ``[18]``, ``[20]``, ``[22]``)
     - 3 of 8 (1 for hold at ``rdata_q[19]``); one more for hold at
       ``rdata_q[21]`` farther away; 381 spares taken in all
   * - Setup at slow: base / ``eco_b`` / ``eco_ab`` / ``eco_ab_metal``
     - +0.520 / +0.519 / +0.509 / +0.515 ns
     - +0.603 / +0.430 / +0.046 / +0.416 ns
   * - Hold at fast, every revision
     - +0.089 ns
     - +0.100 / +0.100 / +0.099 / +0.100 ns
   * - ``core_clk`` skew, slow / typical / fast, base
     - 99 / 106 / 109 ps
     - 135 / 97 / 90 ps
   * - ECO skew against the base (own check)
     - ``eco_ab`` 3 ps wider at slow; the others none
     - ``eco_b`` 1 ps wider at fast; ``eco_ab`` 2 / 1 / 2 ps wider;
       ``eco_ab_metal`` 3 ps wider at slow and 1 ps at fast
   * - Mean ``core_clk`` insertion at slow, base
     - 2.806 ns
     - 2.758 ns
   * - Power at typical, workload, base
     - 87.20 mW
     - 87.13 mW

The base's core_clk registers at slow run from 2.703 to 2.837 ns. The
latest are at once plain registers (``u_threshold.u_taps0.write_data_q``,
``u_threshold.g_sum_set[1].g_sum_window[9]``) and spare flops below
``spare_cg_core_clk_north2``, which on its own tap came 33 ps past its aim
at CTS (on run 37 it was on the next tap's tree, 84 ps ahead). The routed
trim stopped at 143 ps on the router's extraction (run 37: 101 ps) when no
single resize improved it (rounds 2 and 3 ended after 18 and 34 of their
40 steps). On ``eco_ab_metal`` at slow the latest registers are the
spare flops that the patch uses, below that same gate, 2 ps later than on
the base, and the earliest are ECO (a)'s compare registers, 2 ps earlier.

``eco_ab``'s worst setup path runs from the core reset synchronizer to
``u_sequencer.floor[3]``, through a new ``sg13g2_a22oi_1`` that drives
156 fF with a 2.0 ns slew. The stage's own timing on the router's
extraction read +0.454 ns there.

Every other own check ran in make signoff and passed: the clock wires of
every stage, the spare use check, the compare-and-zero slack (+1.431 ns
on ``eco_ab``, +2.102 ns on ``eco_ab_metal``), the idle checks, the
equivalence proofs, the scan trace and flush, the reset checks, the
stack trial and the ``scan_en`` window.

Run 39: the axi_clk gates alone
-------------------------------

Trial run 39 kept only the ``axi_clk`` spare gates on their own taps and
left the ``core_clk`` gates free to join a neighbouring tap's tree, as on
run 37 (``trials/spare_gates_axi_home_tap.diff``, the change of commit
748b244, which is not on main; it applies to commit e0d1388). It was one
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RELEASE_RUN=39`` on a
clean checkout of that commit beside the locked limits, from 02:06 UTC,
stopped at 02:33 UTC during the first two sign-off runs. Every
``core_clk`` gate went where it went on run 37 (the CTS log's lines are
the same, and the mean register arrival at CTS is 2.823 ns on both).

* The metal-only patch took no delay cell for hold: 2 of the 8 near the
  register block (its late enables), 379 spares in all, and the spare use
  check passes at every place.
* The stages' own timing on the router's extraction: ``eco_b`` +0.654 ns,
  ``eco_ab`` +0.633 ns, ``eco_ab_metal`` +0.639 ns of setup, hold +0.109
  ns or more.
* But the routed trim of the base stopped at 158 ps of ``core_clk``
  spread on the router's extraction (rounds 2 and 3 ended after 19 and 16
  steps), and on sign-off's parasitics (``scripts/clock_extremes.tcl``)
  the base's registers run from 2.717 to 2.869 ns at slow, 152 ps, over
  the 150 ps limit (1.215 to 1.354 ns at fast, 139 ps). The latest are
  ``u_threshold.g_sum_set[0].g_sum_window[7]`` on
  ``clknet_leaf_1__000733_``, the earliest ``u_correlator`` lane taps.
  The run was stopped there.

On run 39's base at slow (sign-off's parasitics, with the source
latency), the latest register's clock path runs through
``core_clk_south_tap_2619`` (``sg13g2_buf_8``), two pad cells that the
trim has already taken to ``sg13g2_buf_16``, the window's clock gate,
``clkbuf_0__000733_`` (``sg13g2_buf_8``) and a ``sg13g2_buf_4`` leaf with
five registers; the earliest register's path through
``core_clk_south_tap_878`` has a ``sg13g2_buf_2`` already at the smallest
size that the trim tries. The trim does not size the taps, and a resize
of one leaf moves only that leaf's registers while others stay at the
top.

With the same ``core_clk`` gates as run 37, the base's routed trim ends
57 ps wider than on run 37, so the trim's end point moves with small
changes elsewhere in the layout: on runs 37, 38 and 39 it stopped at 101,
143 and 158 ps when no single resize of a buffer on the paths of the 40
earliest and 40 latest registers made the spread smaller.

What failed or went unchecked
-----------------------------

* The base's skew at slow rose by 36 ps, all three ECO revisions are
  wider than the base, and ``eco_ab`` keeps 0.046 ns of setup slack, so
  run 38 loses figures that release 1.8 meets; it was not released.
* The spare gates' enable flops may still sit on another tap's leaf.
* Run 39 meets the spare rule with no hold delay cell, but its base
  misses the 150 ps skew limit; it was stopped before sign-off ended.
* The routed trim's end point is not under control; that is the next
  thing to mend before either change can be laid again.
