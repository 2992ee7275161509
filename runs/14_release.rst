Run 22: release 1.0, the base and both ECO revisions
====================================================

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RELEASE_RUN=22`` on a
clean checkout of commit b561ff4 rebuilt the base from the sources to GDS,
laid ECO (b) into its routed database and ECO (a) into ECO (b)'s, ran the
whole sign-off and the own checks on each revision, and wrote the hand-off
views of all three with the stack trial on each. It took about 75 minutes.
The base came out byte for byte as run 21, as the flow repeats at a fixed
thread count.

Verdicts::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL balkhash_ce_eco (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The one failure on the ECO revision::

    fail slew/func/typ_1p20V_25C: 155.13 ps (at most 150), u_threshold.power_floor[0]$_DFF_P_/CLK; 5 of 15785 pins over

The ECO stage hung the compare-stage copies of the floor on the nearest leaf
with room, a tree leaf 150 um from the first of them, because the nearest
ECO leaf with room lay further. The edge at those clock pins misses the
limit at the typical corner only. Placing the new registers beside their
leaf, or holding the choice to leaves within 100 um, is the fix; it was not
run before the release. The item is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO (b)
     - ECO (b) + (a)
   * - Setup WNS, func, slow / typical / fast (ns)
     - +0.445 / +1.764 / +2.367
     - +0.135 / +1.764 / +2.366
     - +0.151 / +1.759 / +2.363
   * - Hold WNS, func, fast / typical / slow (ns)
     - +0.086 / +0.137 / +0.207
     - +0.086 / +0.137 / +0.210
     - +0.087 / +0.137 / +0.212
   * - Setup WNS, shift, slow (ns)
     - +25.62
     - +25.51
     - +25.46
   * - core_clk skew, slow / typical / fast (ps)
     - 186 / 159 / 137
     - 186 / 159 / 137
     - 185 / 146 / 127
   * - core_clk mean insertion, slow (ns)
     - 2.850
     - 2.853
     - 2.859
   * - axi_clk - core_clk mean insertion, slow / typical / fast (ns)
     - +0.038 / +0.019 / +0.015
     - +0.036 / +0.017 / +0.014
     - +0.036 / +0.017 / +0.014
   * - IR drop, VDD / VSS
     - 0.26% / 0.43%
     - 0.26% / 0.43%
     - 0.26% / 0.43%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Slot cycles (workload)
     - 14,882
     - 14,882
     - 14,882
   * - Cells added / removed / resized / moved against the base
     - 
     - 284 / 2 / 1 / 1
     - 475 / 7 / 4 / 2
   * - Power, typical (mW)
     - 110.1
     - 110.3
     - 110.4

ECO (a) on its own, counted by its stage against ECO (b)'s database, added
191 cells and moved 1. Each ECO's stage proved its netlist equal to its RTL
and flushed all 16 chains. On each ECO revision the own checks passed but
the clock report's skew: the ECO's skew is no worse than the base's at any
corner, the macros and supply nets are as in the base, and the four-state
reset check passes on the patched RTL and the ECO's synthesized netlist.
Sign-off's ``[frozen]`` check passed on both, with the new registers (and
for ECO (a) the one copied leaf buffer) listed under except.

The views of all three revisions were written into ``build/delivery`` with
their manifests, and the stack trial passed at the slow and fast corners on
each.

Not run: ``signoff run --release`` on either configuration, and the slack
into the compare-and-zero stage after ECO (a) (``make eco-report`` on the
ECO revision).
