Own checks seen failing
=======================

Each of the project's own checks was run once on an input made bad on
purpose, to show that it fails. The bad inputs were made in the build folder
and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan and scan targets (``scripts/check_floorplan.py``)
     - The placed DEF with ``u_slice2.u_recon.u_macro`` turned to R0 and
       ``m_res_tlast`` moved to the north edge; on a smaller trial layout, a
       cell inside a halo, a pin on Metal4, a broken chain and a strap on
       TopMetal2
     - exit 1 with three failures on the first, each fault found on the
       others
   * - CI checks of the placed design (``flow/ci_checks.tcl``)
     - Chain-end buffers left unpowered; constraints without the sample
       port's delays
     - exit 1 on each
   * - Scan flush (``make scan-flush``)
     - The placed netlist with flop 470 of chain 5 given a tied scan input;
       then the same flop with its scan enable tied low
     - ``15 passed, 1 failed`` on each; the first also fails the chain
       trace (``broken after 469 flops``), the second only the simulation
   * - Four-state reset check (``make reset-xcheck``)
     - A copy of the RTL with ``bvalid_q`` left out of its reset branch
     - ``420 unknown control output samples``, exit 1
   * - Clock report (``make clock-report``)
     - Run 14's layout against a 50 ps clock-pin slew limit added to a copy
       of the constraints; run 14 itself fails on its 169 ps skew
     - exit 1
   * - Clock report's mean insertion limit (``scripts/clock_report.tcl``)
     - Run 35's base on sign-off's slow parasitics, function mode (mean
       ``core_clk`` insertion 2.953 ns)
     - ``FAIL core_clk mean insertion 2.953 ns not below 2.850 ns at slow in
       func``, exit 1
   * - Clock wires of an ECO stage (``scripts/clock_wires.py``, a step of
       ``make eco-layout-b``, ``eco-layout-ab`` and ``eco-layout-metal``)
     - Run 35's DEFs: ``eco_ab_metal`` against ``eco_b``; ``eco_b`` against
       the base with ``--allow-new-pins``
     - ``73 moved``, among them ``MOVED
       clknet_4_2_0_core_clk_south_tap_878_clock (99 route statements, now
       169)``, exit 1; ``31 moved``, exit 1
   * - Clock wires at the end of the metal-only stage
       (``eco/layout/metal.tcl``)
     - A scratch copy of the stage of commit e642d21 whose routes hold no
       clock net beyond those within 30 um of the changed nets, on trial
       x38's ``eco_b`` (run 36's base with that commit's ECO stage); the
       check compares every shape of each wire
     - ``metal: 302 clock nets have other wires than at the start:
       _000705_ _000706_ _000723_ ...``, exit 2
   * - Clock wires at the end of an all-layer ECO stage
       (``eco/layout/eco.tcl``)
     - A scratch copy of the stage of commit e642d21 whose routes hold
       nothing and which puts no wire back after the repair, laying ECO
       (b) on run 36's base (trial x38); the check compares every shape
       of each wire
     - ``eco: 454 clock nets that keep their pins have other wires than the
       starting database: _000705_ _000709_ _000711_ ...``, exit 2
   * - Routed netlist against the placed one, with the clock gates' copies
       (``make final-equiv``, second proof; ``tools/equiv_copies.yaml.in``)
     - The routed netlist of a trial of release 1.2's flow with the gate
       input of ``u_correlator.g_cluster[0].u_lane_gate.u_cell_south_878``
       moved to the enable of that cluster's shadow gate
     - ``INCONCLUSIVE (exit 2)``, a register without a partner; only exit 0
       passes
   * - TopMetal2 spacing (``scripts/check_topmetal2.py``)
     - A test GDS with two 10 um TopMetal2 lines 3 um apart over 60 um
     - exit 1
   * - Testbench
     - Eleven bugs put into a behavioural stand-in of the block (a
       covariance bit, early ``s_smp_tlast``, data changing under a stall,
       a lost ``FRAME_ERR``, ``ENABLE`` ignored mid-packet, the slot number
       kept across reset, an error response, no realignment, byte strobes
       ignored, a read returning the new value, a mixed ``ALPHA``)
     - a failing run for each
   * - Reference model tests (``tests/model/test_model.py``)
     - Five changes to the model's arithmetic
     - failures in each case
   * - Supply feed points (``make check-power-sources``)
     - ``flow/pdn.tcl`` with the TopMetal1 pitch changed from 75.6 to 75.0 um,
       against run 20's DEF and the committed configuration
     - the configuration and the routed straps reported as differing, exit 1
   * - Clock tree comparison (``scripts/clock_tree_digest.py``)
     - The routed DEFs of runs 19 and 20
     - ``the trees differ in 44163 lines``, exit 1
   * - Macros and supply nets of an ECO (``make check-eco-frozen``)
     - An ECO DEF with one SRAM moved by 0.48 um; then one with a
       TopMetal1 strap of ``VDD`` moved
     - ``FAIL macro u_slice0.u_recon.u_macro ...``, then ``FAIL supply net
       VDD: 2 wiring statements differ``, exit 1 on each
   * - ECO skew against the base (``make check-eco-skew``)
     - Run 20's clock report as the base against run 21's as the ECO, where
       run 21 is worse at every corner; then an empty ECO report
     - exit 1 on each
   * - Distance from a new register to its clock leaf, in the ECO stage
       (``eco/layout/eco.tcl``)
     - ECO (a) on run 22's databases with the limit set to 10 um
       (``ECO_LEAF_DISTANCE_UM=10``)
     - ``a new register lies over 10 um from its clock leaf``, exit 1
   * - Compare stage after ECO (a) (``make eco-compare-report``)
     - Run 23's base, which has no ECO (a)
     - ``FAIL no u_threshold.power_floor registers``, exit 1
   * - Saturation proof (``make formal-saturation``)
     - The saturation with bit 3 of the 4-bit add left out of the wrapped
       test (``make formal-saturation-variant``)
     - ``NOT-EQUIVALENT``, with a sum as counterexample; the variant target
       passes only on that verdict
   * - Power by group (``scripts/power_groups.py``)
     - An empty table
     - ``unexpected header``, exit 1
   * - Late clock branches read by the ECO stage (``eco/layout/eco.tcl``)
     - The ECO (b) stage on run 24's base with one leaf line of its arrival
       file given ``x2.8890`` for its arrival
     - ``eco: unreadable line in ...``, exit 2 from the stage's run
   * - Branch ranking at one corner (``eco/layout/leaf_arrivals.tcl``)
     - A run with ``CORNERS="slow fast"``
     - ``run with the slow or the fast corner alone``, exit 2
   * - Spare record at every stage (``flow/spare_check.tcl``)
     - A placed database with one spare NAND2 taken out (``make
       check-spare-missing``, in CI)
     - ``spare_check: spares ... sg13g2_nand2_1 499 ... where the record
       has ... sg13g2_nand2_1 500``, exit 1; the target passes only on that
       error
   * - Metal-only proof (``make eco-layout-metal-equiv``)
     - A copy of the metal-only netlist of the trial build r13c
       whose compare of power bit 19 was fed floor bit 2 in place of bit 3
     - ``INCONCLUSIVE (exit 2): unmatched-registers
       u_threshold.compare_keep0$_DFF_P_:data differs``, which fails
   * - Stages by content (``make check-content``)
     - A comment line added to ``flow/post_detail_route.tcl`` on the built
       checkout of ``21_build_by_content.rst``
     - ``FAIL touched: make -n NUM_CORES=4 final eco-layout-b would redo
       stages``, listing ``do-5_2_route`` to ``do-6_report``, exit 2
   * - ``scan_en`` window of every revision (``make scan-en-window``,
       ``scripts/scan_en_window.py``)
     - On trial base t32, each revision's reports read with the flow's own
       extraction: a revision folder without reports, a slow report without
       its clock-gate hold line for a rising ``scan_en``, and a fast report
       with one line appended that is not a report line; then the whole
       target with ``eco_b``'s parasitics pointed at a missing folder
     - ``FAIL scan_en_window: ... missing``, ``no worst window for gate
       hold rise`` and ``unparsed line: junk line``, exit 1 on each; the
       target gives ``FAIL scan_en_arrival: missing input ...`` and exit 2
   * - Room for a metal-only patch's load (``eco/layout/metal.tcl``, the
       copy search of ``make eco-layout-metal``)
     - The stage of commit aa27a66 on trial x35's ``eco_b`` (run 34's, byte
       for byte), in a scratch copy whose room test took every net with one
       load or more for full, so that no net and no copy had room
     - ``metal: no copy of _037967_ has room for one more load``, and
       ``make eco-layout-metal`` stops with exit 2
   * - Result FIFO fill of the smoke run ``fifo_full``
       (``tests/unit/top/run.sh``, scenario ``full``)
     - The same case with the receiver's stall at 0% in place of 80%
     - ``ERROR the result FIFO never filled``, ``BENCH FAIL``, and the
       script ends ``7 passed, 1 failed``, exit 1
   * - Spare use of the metal-only patch (``scripts/spare_use.py``, ``make
       eco-metal-spare-use``)
     - Run 37's ``eco_ab_metal`` (release 1.8), its stage report rebuilt by
       make at commit e0d1388 (``eco_b``'s DEF is run 37's byte for byte,
       MD5 ``ae589cec70b6``), where the patch takes 6 of the 8 delay cells
       near the register block; and scratch reports with an unparsed
       ``near`` line and with no report at all
     - ``registers sg13g2_dlygate4sd3_1 8 6 4 OVER HALF`` and ``spare use:
       FAIL, 1 spare type(s) over half within 150 um of a place``, make
       exits 2; the scratch reports exit 2 (``unparsed line``, ``cannot
       read``). On run 38's ``eco_ab_metal`` (3 of 8) it passes
