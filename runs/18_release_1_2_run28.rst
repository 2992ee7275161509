Release 1.2, runs 25 to 28: output hold, late clock branches, trunk spacing
===========================================================================

Run 24 (``17_release_1_2.rst``) signed off every configuration. Two of the
project's own checks still failed there:

* The stack trial read -0.000 ns of hold on the AXI read outputs of both
  ECO revisions at the fast corner.
* ECO (b) widened the ``core_clk`` register skew from 145 to 147 ps, which
  its skew check forbids.

This record covers the four whole runs that followed and the trials
between them. Each run was one ``make signoff NUM_CORES=8`` with
``--record`` on a clean checkout, in a worktree of its own:

* run 25 on commit 6f3c51f,
* run 26 on 077ecb5,
* run 27 on d580cf7,
* run 28 on 95bbac4, followed by ``make release-bars``. A first try that
  gave both ``--record`` and ``--release`` stopped at once, because sign-off
  writes the record only in a run without the bars.

Run 28 is release 1.2 as delivered.

Figures are sign-off's, or the clock report's on sign-off's parasitics,
unless a line names the flow's own extraction.

Output hold for the hand-off model
----------------------------------

The stack trial times the block from its Liberty model. The model gives
each output's clock-to-output, and the insertion file gives the reference
register's clock arrival; the top adds the two. Sign-off times the same
output on the block itself, where the launching register and the reference
register share most of their clock path. Sign-off gives back the 5% derate
on that shared path, and the model cannot. On run 24 that credit was
0.136 ns on ``s_axi_rdata[26]`` at the fast corner:

* sign-off's own output hold: +0.136 ns,
* the top's: -0.000 ns.

The flow's constraints (``flow/flow.sdc``) now ask 0.15 ns more hold of
every output than sign-off's do. The repairs pad the outputs up to that;
setup and sign-off's constraints are as they were. The stack trial's hold
at the fast corner, port group "registers out" (AXI outputs):

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - ECO (b)
     - ECO (b) + (a)
   * - 24 (release 1.2's first candidate)
     - +0.001 ns
     - -0.000 ns
     - -0.000 ns
   * - 25 (output hold asked in the flow)
     - +0.284 ns
     - +0.282 ns
     - +0.282 ns
   * - 28
     - +0.274 ns
     - +0.274 ns
     - +0.273 ns

Scan out went from +0.017 to +0.195 ns on run 25's base. Power rose by
0.25 mW (108.29 to 108.54 mW, run 24 to run 25), almost all of it in the
clock network (35.59 to 35.83 mW), whose routed balance came out otherwise
around the new cells; the hold buffers drew 0.02 mW more.

ECO skew: the late clock branches
---------------------------------

The ECO skew check allows an ECO revision no register skew wider than the
base's, at any corner. Three attempts were made at it, each aimed at a
cause that the one before it found.

**First attempt: the choice of leaves (run 25).** On run 24, ECO (b)'s
register ``accumulator_re[3][36]`` joined ``eco_leaf_accumulators_47``.
That leaf's sibling, ``eco_leaf_accumulators_48``, holds the latest
registers, and they came 2.5 ps later (2.8974 to 2.8999 ns). The ECO stage
now ranks every clock net of its starting database by the latest register
below it, on the flow's copy of sign-off's extraction
(``eco/layout/leaf_arrivals.tcl``). New registers then keep off the late
branches. A trial on run 24's base took the register to
``eco_leaf_accumulators_43``, but the skew stayed at 147 ps.

A trace of the clock path showed the cause. The router had jogged
``clknet_3_0__f__000709_``, two levels above the latest leaf, to reach the
clock pin of a new register placed under it. That jog gave 1.7 ps. The
ECO's routes had moved 15 clock nets whose pins did not change.

**Second attempt: the late wires kept (runs 25 and 26).** Neither a
priority nor dont_touch stops the detailed router from moving a wire to
make way. The stage therefore does three things
(``eco/layout/hold_wires.tcl``):

* It legalizes new cells clear of the late nets' Metal1 and Metal2
  wires.
* It holds those nets as special wires while it routes: each net's own
  wire is taken off and a copy of it stands in.
* Late nets that the timing repair moved get their saved wires back,
  once the new cells under them are moved clear.

Holding every clock net shut 11 new pins in. Placement blockages kept
through the repair made it move base cells and rebuild 3,474 nets. Both
were dropped.

On run 24's base, ECO (b) then gave 145 ps at slow and 127 ps at typical,
the base's figures. On run 25 the branches were ranked at the slow corner
alone:

* ECO (b) kept the base's skew at slow and typical.
* At fast it went from 121 to 125 ps, where other registers are the
  latest.
* ECO (a) joined ``u_sequencer.floor[6]`` to the net above a tap's clock
  gates, 0.97 ns early. With that, the clock report failed on ECO (b) +
  (a) at 1.016 ns.

The leaves are now the nets that clock registers. The branches are ranked
at both the slow and fast corners, and a leaf is late within 0.5% of its
clock's latest register. Trials of ECO (a) on run 25's base, by which leaf
the registers beyond the ECO leaves take:

.. list-table::
   :header-rows: 1

   * - Leaf taken beyond the ECO leaves
     - ECO (b) + (a) skew, slow (base 146 ps)
   * - nearest tree leaf (six registers on one late leaf)
     - 166 ps
   * - a leaf off the late branches, at most 100 um further
     - 154 ps
   * - a leaf off the late branches, at any distance (kept)
     - 148 ps
   * - a leaf off branches within 2% of the latest
     - 150 ps

With a leaf off the late branches at any distance, ECO (b) alone gave the
base's 146, 126 and 121 ps.

**Third attempt: trunk spacing (run 27).** Run 26 built the base without
the trunks' double-width rule (below) and kept the ECO stages above. ECO
(b) gave 107 ps against the base's 105, and ECO (b) + (a) gave 131 ps. A
trace of the latest register's clock path shows where the 28 ps that it
gained on the base came from: 25 ps of it on two trunk nets into the covariance gate's tap,
after ``core_clk_south_3489_1`` and ``core_clk_south_3489_2``. Their wires
were the same as on ECO (b)'s database, so the rise is ECO (a)'s new wires
beside them at the least spacing. A trial on run 26's commit with trunks at twice
the spacing and the layers' own width gave:

* base 110, 94 and 93 ps (slow, typical, fast),
* ECO (b) 104, 97 and 95 ps,
* ECO (b) + (a) 111, 89 and 89 ps.

Run 27 is that tree, and its clock report gave the trial's figures
exactly. The check still failed by 1 to 3 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base
     - ECO (b)
     - ECO (b) + (a)
   * - slow
     - 110 ps
     - 104 ps
     - 111 ps (1 ps wider)
   * - typical
     - 94 ps
     - 97 ps (3 ps wider)
     - 89 ps
   * - fast
     - 93 ps
     - 95 ps (2 ps wider)
     - 89 ps

Run 27 failed sign-off's frozen check on both configurations with ECO (a):
the ECO's timing repair had moved the clock gate
``u_reconstruction.u_ring.u_gate.u_cell`` by one site (0.48 um). The check
had passed on runs 24 to 26, and nothing locked the tree's cells during the
repair. The stage now locks every cell that drives a clock net through the
repair. A trial on
run 27's ECO (b) database left the gate where it was. Run 28 is run 27 with
that change.

Run 28 gave the same figures as run 27 at every corner, and
the frozen check passed on both configurations with ECO (a).

After three attempts, each aimed at the cause that the one before it found,
the ECO skew check stays open in ``signoff/pending`` with these figures.
What is left is a few picoseconds per corner from two sources:

* new registers that load their leaves, where no leaf off the latest
  branches lies in reach,
* new wires beside clock nets that keep their own wires.

Every revision meets the clock report's 150 ps target with 39 ps or more
to spare.

The trunks' double-width rule
-----------------------------

Issue 12 asked whether the trunks need their double-width rule. A trial
removed it from run 25's commit (``runs/trials/trunk_ndr_off.diff``,
applied to 6f3c51f). The flow was run to GDS at 4 threads, then sign-off's
parasitics and power:

.. list-table::
   :header-rows: 1

   * - Trunk wires
     - core_clk skew slow / typ / fast
     - Mean insertion, slow
     - axi_clk skew, slow
     - Power, typical, workload
   * - twice width and spacing (run 25)
     - 146 / 126 / 121 ps
     - 2.789 ns
     - 71 ps
     - 108.54 mW
   * - layers' own (trial, and run 26)
     - 105 / 96 / 86 ps
     - 2.735 ns
     - 52 ps
     - 108.53 mW
   * - twice spacing, own width (trial, and runs 27 and 28)
     - 110 / 94 / 93 ps
     - 2.759 ns
     - 78 ps
     - 108.44 mW

* The power is the same within 0.01 mW, and so is each group's
  (trunks and taps 2.26 against 2.28 mW).
* Wide wires cost skew and insertion here and gain no power.
* The spacing costs a little skew, and it keeps ECO wires off the trunks.
* The worst clock-tree edge without the rule was 0.19 ns at the slow
  corner, within the constraints.
* The repeater spacing (800 um) was not tried again. At 1,200 um the first
  spine repeater saw a 356 ps edge at the slow corner
  (``17_release_1_2.rst``).

Run 28
------

Run 28's base is run 27's (the flow's files did not change between them),
and its clock report gave the same figures. The two builds give the same
clock tree (``scripts/clock_tree_digest.py``: 3,469 clock nets, 19,226
cells on them, digest 68bd11e1bccf921c). Every configuration gave SIGNOFF
PASS:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power, typical
     - Cells added and moved
   * - ``balkhash_ce`` (base)
     - PASS, 29 checks
     - +0.557 ns
     - +0.092 ns
     - 108.44 mW
     -
   * - ``balkhash_ce_eco_b``
     - PASS, 30 checks
     - +0.499 ns
     - +0.093 ns
     - 108.58 mW
     - 298 and 1
   * - ``balkhash_ce_eco`` (both ECOs against the base)
     - PASS, 30 checks
     - +0.502 ns
     - +0.092 ns
     - 108.75 mW
     - 538 and 20
   * - ``balkhash_ce_eco_a`` (ECO (a) against ECO (b))
     - PASS, 30 checks
     - +0.502 ns
     - +0.092 ns
     - 108.75 mW
     - 240 and 19

Clock report, ``func`` mode (shift gives the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - core_clk skew, base / ECO (b) / ECO (b) + (a)
     - 110 / 104 / 111 ps
     - 94 / 97 / 89 ps
     - 93 / 95 / 89 ps
   * - core_clk mean insertion, base
     - 2.759 ns
     - 1.814 ns
     - 1.269 ns
   * - axi_clk mean insertion, base
     - 2.771 ns
     - 1.806 ns
     - 1.259 ns
   * - axi_clk after core_clk, base
     - +0.012 ns
     - -0.008 ns
     - -0.010 ns
   * - axi_clk skew, base
     - 78 ps
     - 57 ps
     - 37 ps

The clock-pin edge at the typical corner is 73.0 ps on every revision
(limit 150 ps).

Power by group at typical on the workload (``make power-groups``, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 24
     - Run 28
   * - Trees below taps and gates
     - 32.09
     - 32.19
   * - Trunks and taps
     - 2.24
     - 2.23
   * - Delay cells
     - 0.83
     - 0.91
   * - Clock gates
     - 0.44
     - 0.44
   * - Clock network
     - 35.59
     - 35.78
   * - Registers
     - 51.19
     - 51.17
   * - Logic
     - 10.91
     - 10.88
   * - SRAMs
     - 10.21
     - 10.21
   * - Hold buffers
     - 0.39
     - 0.41
   * - Block
     - 108.29
     - 108.44

Hold buffers by step (``make hold-report`` on the base, run 27's
database, which run 28 rebuilt the same): 3,036 after the clock tree
(92 of them on output ports, for the output hold above), 871 after global
route, and 265 after detailed route, with 84 delay cells at SRAM inputs.
Run 24 had 2,906, 988, 393 and 57.

The own checks passed on every revision but the ECO skew check. They were
the clock report, the scan chains traced and flushed, the four-state reset
check, macros and supply nets, TopMetal2, the floorplan, the feed points and
both equivalence proofs. The stack trial passed at the slow and fast
corners on every revision. Its tightest hold at the fast corner is on the
scan inputs (+0.118 to +0.121 ns), and the AXI outputs keep +0.273 ns.

The compare-and-zero stage keeps +1.57 ns after ECO (a), at
``u_threshold.compare_keep1`` (15 logic levels), and +2.00 ns from the new
floor registers.

``make release-bars`` then ran every configuration with ``--release`` on run
28's layouts. All four gave SIGNOFF PASS: the base with 30 checks, and the
other three with 31 each.

Not done or not met
-------------------

* The ECO skew check fails by 1 to 3 ps (above). It stays in
  ``signoff/pending`` after three attempts.
* Mean insertion is 2.759 ns against run 19's 2.22 ns, which stays the aim.
* Power is 108.44 mW against run 20's 93.5 mW, which stays the aim.
* The trunk repeater spacing was not tried again, and the branches were
  still trimmed by sizes only, not by moving buffers along their wires.
* The ``scan_en`` window in the integration notes is run 24's. It was
  measured on run 27's base (``make scan-en-report``) but not derived again
  into the notes' four figures.
* ECO (a) moves 19 cells of ECO (b)'s database on run 28 (none on run 24),
  within the limit of 300. Which step moved them was not traced.
* Run 26 was stopped after the sign-off runs of its base and ECO (b). Its
  ECO (b) + (a) figures come from sign-off's parasitics alone
  (``--only parasitics``) and the clock report.
