ECO readiness of the release layout
===================================

The specification keeps room for later changes in four groups of registers:
the compare-and-zero stage (for the tap-floor change), the covariance
accumulators, the shadow configuration registers and the AXI register file.
For each we measured the setup slack into it and the room left on its clock
leaves, on run 20's layout with sign-off's parasitics, in ``func`` mode at
the slow corner (1.08 V, 125 C)::

    make -f Makefile -f scripts/reports.mk eco-report BUILD_DIR=build/release2 MEASURE_DIR=build/measure/run

The lead figure is the compare-and-zero slack, for which the specification
keeps at least 0.5 ns. It has 2.279 ns.

Slack
-----

Every register has two timed data pins in ``func`` mode, ``D`` and ``SCD``,
so each group has twice as many endpoints as registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Worst setup slack (ns)
     - Worst endpoint
     - From
   * - Compare-and-zero (``u_threshold.compare*``)
     - 76
     - +2.279
     - ``u_threshold.compare_data[56]/D``
     - ``u_threshold.powered_kind[0]``
   * - Covariance accumulators (``u_covariance.accumulator*``)
     - 576
     - +1.259
     - ``u_covariance.accumulator_head_im[34]/D``
     - ``u_covariance.last_row``
   * - Shadow registers (``u_sequencer.alpha*``, ``ksel*``)
     - 10
     - +2.268
     - ``u_sequencer.alpha[3]/D``
     - ``u_core_reset.stage2``
   * - Register file (``u_registers.*``)
     - 354
     - +1.165
     - ``u_registers.code_word[1][14]/D``
     - ``s_axi_awvalid``, at its 6.7 ns port budget

No endpoint of any region has less than 0.5 ns.

Clock leaves
------------

Before the tree is built, each region's flops are cut into clusters of at
most six, each with a leaf buffer ``eco_leaf_<region>_<n>``. The tree builder
kept those buffers but grew a small tree below some of them, so we count as a
leaf every net under an ECO buffer that drives registers. A new flop can join
a leaf net up to the kit's fanout limit of 8, or up to the 6 that the
specification sets for these leaves.

.. list-table::
   :header-rows: 1

   * - Region
     - Flops
     - ECO buffers (with a tree below)
     - Leaf nets
     - Sinks per net (sinks: nets)
     - Free places to 8
     - Free places to 6
   * - Compare-and-zero
     - 76
     - 16 (3)
     - 21
     - 1: 6, 3: 1, 4: 3, 5: 11
     - 92
     - 50
   * - Covariance accumulators
     - 576
     - 128 (2)
     - 128
     - 4: 64, 5: 64
     - 448
     - 192
   * - Shadow registers
     - 10
     - 2 (1)
     - 6
     - 1: 5, 5: 1
     - 38
     - 26
   * - Register file
     - 354
     - 82 (26)
     - 82
     - 4: 64, 5: 10, 6: 8
     - 302
     - 138

Every flop of the four regions hangs below an ECO buffer, and no leaf net has
more than six sinks. The places to 8 match the clock report of the same
layout (92, 448, 38 and 302). Where the tree builder grew a tree below a
buffer, its nets are small (one to three sinks), so those places are spread
over many nets. In the shadow group, five nets carry a single flop each.

Checks and gaps
---------------

The script fails when an input is missing, when a region matches no
register or no ECO buffer, when a region's flop hangs on no ECO buffer, when
a leaf net has more than six sinks, and when the compare-and-zero slack is
under 0.5 ns. It was seen to fail once on a copy of the DEF with the
``eco_leaf_compare_*`` buffers renamed (``FAIL no eco_leaf_compare_* buffer
in the layout``, exit 1).

Only setup at the slow corner was measured. A free place counts fanout
alone, not the drive of the leaf buffer nor the room to place a flop near
it. The figures are from run 20 and must be taken again on the final
layout.

Run 21
------

On run 21, the layout that the ECOs start from (``make measure``), at the
slow corner with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Region
     - Worst setup slack (ns)
     - Free places up to 8
     - Free places up to 6
   * - Compare-and-zero
     - +2.346 (0.5 required, met)
     - 92
     - 50
   * - Covariance accumulators
     - +1.046
     - 448
     - 192
   * - Shadow registers
     - +2.712
     - 14
     - 8
   * - AXI register file
     - +0.497 (from ``s_axi_wvalid``)
     - 310
     - 144

No ECO leaf has a tree below it on this layout, because the tree builder
now works only below the taps and gates. The leaves of the register file's
control gate have five free places, fewer than ECO (a)'s eight floor bits,
so ECO (a) copies one leaf buffer (runs, the ECO stage record).
