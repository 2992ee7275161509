Run 23: release 1.1, every revision signed off
==============================================

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RELEASE_RUN=23`` on a
clean checkout of commit 7177a39 rebuilt the base from the sources to GDS,
laid ECO (b) into its routed database and ECO (a) into ECO (b)'s, ran the
four sign-off configurations two at a time and the own checks on each
revision, and wrote the hand-off views of all three with the stack trial on
each. It took 59 minutes. ``make release-bars`` then ran each configuration
again with ``--release``.

The base came out byte for byte as in run 22: its routed DEF has the same
clock-tree digest, d68f2cf74f8c6a2d (``scripts/clock_tree_digest.py``
against run 22's DEF), and sign-off's figures are equal to the last digit.
Both ECOs therefore stand on the release 1.0 base.

Verdicts::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

With ``--release`` (``make release-bars``), where no item may be open::

    SIGNOFF PASS balkhash_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_a: 31 passed; not applicable: rebuilt, levels, faults

The release bars add the record check, which compared each run's figures
with those that run 23 wrote to ``runs/signoff.csv``. The project's own
clock-report row is not sign-off's item, so it opens none of them.

Every own check passed but the clock report, which fails on ``core_clk``
register skew at the slow corner on all three revisions (186, 186 and
176 ps against 150 ps), as listed in ``signoff/pending``.

What changed since run 22
-------------------------

Clock leaves of the ECO stage. In run 22 a new register took a leaf up to
200 um away while it stayed at the middle of its data nets, and five of
ECO (a)'s compare-stage floor registers saw a 155 ps clock edge at the
typical corner. A new register now joins an ECO leaf within 100 um of its
data, else the nearest leaf of its own clock with room, and moves to within
30 um of that leaf. Where no leaf has room, a leaf buffer is copied beside
itself on the same input net. Two tries of this run failed and were
stopped, and each left a change:

* Placed on the leaf's own spot, the sequencer's floor bits found no free
  rows, and the legalizer put one 156 um from its leaf, which the stage's
  own distance check stopped. Registers now go to 30 um from the leaf, and
  one that still lands over 100 um gets a copy of a leaf beside it.
* Copies placed at their registers, 300 um and more from the copied
  leaf's parent, made the register file's floor bits 86 ps late and
  ``axi_clk``'s register skew 166 ps on the ECO revision. The copy now
  stays beside the leaf it copies and the registers move there, about
  650 um from their data.

In that second try the four sign-off runs went side by side, and the kernel
killed ECO (b)'s run for want of memory, so they now go two at a time.

Distance from each new register to the leaf that drives it, from centre to
centre, once placed (``6_0_eco.rpt`` of each stage):

.. list-table::
   :header-rows: 1

   * - ECO
     - Registers
     - Largest distance
     - Leaf copies
   * - (b)
     - 19
     - 76.8 um (``u_registers.saturated_clear``)
     - none
   * - (a)
     - 24
     - 84.8 um (``u_registers.floor[7]``)
     - 2, both of ``eco_leaf_registers_18``

Clock-pin edges on the ECO revision, the worst register clock pin,
sign-off's parasitics (typical is sign-off's own item, the others were
read with the same script at each corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Run 22
     - Run 23
   * - Slow
     - not read
     - 130.4 ps (``u_registers.floor[0]``)
   * - Typical (limit 150 ps)
     - 155.1 ps (``u_threshold.power_floor[0]``), fail
     - 83.5 ps (``u_registers.floor[0]``), pass
   * - Fast
     - not read
     - 54.5 ps (``u_registers.floor[0]``)

ECO (b)'s saturation. Its worst path on run 22 was the write of a
covariance sum: ``u_covariance.last_row`` through the row select, the
17-bit add of the sum's top part, and then the saturation flags, which were
formed from the add's last bits and fanned out to all 32 bits (28 cells, 5
of them ECO cells, +0.135 ns). The flags are now formed from the carry out
of bits 19:16 and wide ANDs of bits 30:20, off the add's carry chain. The
first such form added 301 cells in the stage, over the limit, and the one
released adds 293. ``make formal-saturation`` proves it equal to the
original saturation for every 37-bit sum, and its variant is refuted.

.. list-table::
   :header-rows: 1

   * - Slow corner, func mode
     - Run 22
     - Run 23
   * - Worst path into ``u_covariance.u_cov.write_data_q``
     - +0.135 ns
     - +0.605 ns
   * - ECO (b) revision's setup WNS
     - +0.135 ns
     - +0.407 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO (b)
     - ECO (b) + (a)
   * - Setup WNS, func, slow / typical / fast (ns)
     - +0.445 / +1.764 / +2.367
     - +0.407 / +1.764 / +2.366
     - +0.384 / +1.761 / +2.365
   * - Hold WNS, func, fast / typical / slow (ns)
     - +0.086 / +0.137 / +0.207
     - +0.086 / +0.137 / +0.208
     - +0.087 / +0.137 / +0.208
   * - Setup WNS, shift, slow (ns)
     - +25.62
     - +25.53
     - +25.50
   * - core_clk skew, slow / typical / fast (ps)
     - 186 / 159 / 137
     - 186 / 159 / 137
     - 176 / 151 / 132
   * - axi_clk skew, slow (ps)
     - 82
     - 82
     - 99
   * - core_clk mean insertion, slow (ns)
     - 2.850
     - 2.851
     - 2.854
   * - IR drop, worst rail
     - 0.43%
     - 0.43%
     - 0.43%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Slot cycles (workload)
     - 14,882
     - 14,882
     - 14,882
   * - Cells added / moved, sign-off's count
     -
     - 293 / 1 against the base
     - 196 / 0 against ECO (b) (489 / 1 against the base)
   * - Power, typical (mW)
     - 110.1
     - 110.3
     - 110.4

Worst setup path of each revision at the slow corner:

.. list-table::
   :header-rows: 1

   * - Revision
     - Startpoint
     - Endpoint
     - Cells on the data path
     - Slack
   * - Base
     - ``u_slice1.u_recon.read_data[33]``
     - ``u_covariance.latch_i[3][9]``
     - 22
     - +0.445 ns
   * - ECO (b)
     - ``s_axi_wvalid``
     - ``u_registers.code_word[3][10]``
     - 20, none of them the ECO's
     - +0.407 ns
   * - ECO (b) + (a)
     - ``s_axi_wvalid``
     - ``u_registers.alpha[2]``
     - 20, none of them the ECO's
     - +0.384 ns

The saturation no longer sets the worst path of either ECO revision. The
AXI write path was +0.498 ns on the base, and both ECOs add register-file
logic (the ``COV_SAT`` clear, the ``FLOOR`` field) behind the same address
decode.

Compare-and-zero after ECO (a), from ``make eco-compare-report`` on the
ECO revision with sign-off's slow parasitics (the specification keeps
0.5 ns for this stage)::

    floor from     +1.952 ns  u_threshold.power_floor[0]$_DFF_P_/Q -> u_threshold.compare_keep1$_DFF_P_/D  16 logic levels
    floor into     +1.473 ns  u_threshold.u_read_power1.power[12]$_DFF_P_/Q -> u_threshold.compare_keep1$_DFF_P_/D  15 logic levels

Equivalence
-----------

Sign-off's equivalence check (the routed netlist against the synthesized
one) is a full proof on every revision. Its RTL check is not: on the base
171 of 50,542 compare points, on ECO (b) 168 of 50,599 and on the ECO
revision 171 of 50,671 rest on 64 random runs of 20,000 cycles, with no
difference found. They are the first-stage sub-products and second-stage
sums of ``u_covariance.u_multiplier`` and the squares and byte products of
``u_threshold``, whose next states are products that the proof engine gives
up on. The equivalence checker proves the same designs in full: each
routed netlist (``make final-equiv`` for the base, each ECO stage's own
proof for the revisions) against its RTL, at every output and SRAM input
pin, with registers unpaired, ``scan_en`` held low and the registers
starting in any state.

Two other syntheses of the multiplier were judged with sign-off's RTL
check on the synthesized netlist: its hierarchy kept in place left 198
points open instead of 180, and the synthesis switch for provable rewrites
gave the same netlist. A stand-alone trial of the multiplier left a like
share of points open with every synthesis tried, Yosys's own included, so
the cause is the proof's effort limit on product bits, not the mapping. No
setting is proposed for the next base build. Writing the sub-products as
explicit rows in the RTL, which is frozen, is what would change it.

Not run or not met
------------------

* ``core_clk`` register skew misses 150 ps on every revision (own clock
  report; pending).
* The slow- and fast-corner clock-pin edges above were read by a one-off
  script, not by a committed check. Sign-off judges the typical corner.
