Hold buffers of the release layout
==================================

Run 20 carries 5,545 hold buffers (57,867 um2, 3.4% of the standard-cell
area). They come from three repairs, each with the flow's 0.1 ns margin:
after the clock tree, after global routing, and after the tree is evened on
the routed wires. The last one alone adds 2,201 buffers (16,527 um2), and
the layout constraints also pad hold checks within ``axi_clk`` by 0.25 ns
that sign-off does not ask for. We sorted every buffer by the worst hold path
through it, at the fast corner with sign-off's parasitics, to see which paths
these buffers serve and whether sign-off needs them::

    make -f Makefile -f scripts/reports.mk hold-report BUILD_DIR=build/release2 MEASURE_DIR=build/measure/run

A buffer belongs to the stage whose layout database first holds it (names
``hold<n>``), and each stage's count matches the one in its log. Its class
is the launch and capture clock, the unit and the pin of the worst path's
endpoint under the layout constraints.

Result
------

Scan shift paths dominate the routed repair, not the ``axi_clk`` pad. Of its
2,201 buffers, 1,674 (12,455 um2) sit in front of an ``SCD`` pin, the
previous flop of the chain driving the next one's scan input through
little more than a wire. The pad accounts for 95 of them (692 um2). By
sign-off's own figures, none of the routed repair's buffers is needed: with
them taken out, every path through them keeps at least +0.05 ns in both
modes, and 1,894 (14,001 um2) would still have 0.1 ns or more under the
layout constraints.

.. list-table:: Buffers and area (um2) by stage and class
   :header-rows: 1

   * - Class
     - Clock tree
     - Global route
     - Routed
   * - All
     - 2,793 / 37,029
     - 551 / 4,311
     - 2,201 / 16,527
   * - ``core_clk`` to ``core_clk``
     - 1,844 / 23,823
     - 379 / 2,978
     - 1,874 / 13,952
   * - ``axi_clk`` to ``axi_clk``
     - 428 / 5,760
     - 156 / 1,178
     - 106 / 771
   * - ``axi_clk`` to ``core_clk``
     - 306 / 4,372
     - 2 / 15
     - 52 / 554
   * - ``core_clk`` to ``axi_clk``
     - 0 / 0
     - 2 / 15
     - 0 / 0
   * - Input port to ``axi_clk``
     - 200 / 2,883
     - 12 / 125
     - 91 / 668
   * - Input port to ``core_clk``
     - 15 / 191
     - 0 / 0
     - 78 / 583
   * - Into SRAM pins
     - 1,328 / 17,245
     - 43 / 381
     - 131 / 953
   * - Into ``SCD``
     - 788 / 10,776
     - 224 / 1,770
     - 1,674 / 12,455
   * - Into ``D``
     - 608 / 8,176
     - 263 / 1,998
     - 380 / 3,004
   * - Into output ports
     - 69 / 833
     - 20 / 154
     - 11 / 80

The ``axi_clk`` classes include the paths that end on output ports of that
clock. By unit, the routed repair falls mostly on ``u_threshold`` (688),
``u_reconstruction`` (453) and ``u_correlator`` (313), where the chains run
through the lane registers and window sums. The clock-tree repair falls on
``u_registers`` (614) and on the SRAM data pins of the slices and the
threshold unit.

Need
----

For each buffer we took the slack of its worst path under the layout
constraints and under sign-off's ``func`` and ``shift`` modes, and removed
the cell delays of the buffers that its own stage put on that path.
Sign-off's figure is the worse of the two modes.

.. list-table:: Buffers and area (um2) by what they are needed for
   :header-rows: 1

   * - Without its stage's buffers, the path has
     - Clock tree
     - Global route
     - Routed
   * - Negative slack in sign-off
     - 1,358 / 17,892
     - 0 / 0
     - 0 / 0
   * - 0 to 0.1 ns in sign-off
     - 557 / 8,387
     - 44 / 477
     - 195 / 1,704
   * - 0.1 ns or more in sign-off, under 0.1 ns only with the ``axi_clk`` pad
     - 415 / 5,573
     - 149 / 1,120
     - 95 / 692
   * - Under 0.1 ns with the layout constraints otherwise
     - 51 / 733
     - 11 / 118
     - 12 / 94
   * - 0.1 ns or more with the layout constraints
     - 412 / 4,443
     - 346 / 2,588
     - 1,894 / 14,001
   * - No hold check in sign-off (``scan_en`` to ``SCE``)
     - 0 / 0
     - 1 / 7
     - 5 / 36

The clock-tree repair is the one that sign-off needs. Of its 1,358 buffers
without which sign-off would fail, 1,110 (14,290 um2) feed SRAM data pins.
The SRAM clock pins are tapped ahead of the registers, which the read path
wants, so the data launched by the wrapper's registers reaches the macro too
early for its hold time and has to be delayed.

The ``axi_clk`` pad costs 659 buffers and 7,385 um2 over the three repairs,
most of it (415 buffers) at the clock tree. It is a real cost but a small
part of the routed repair.

The routed repair is the puzzle. Before it ran, its log counted 105
endpoints under the margin, with a worst slack of +0.029 ns on the router's
own extraction. Its buffers landed on 1,604 endpoints, 1,552 of those
buffers on ``SCD`` paths that would have had 0.1 ns or more without them. We
could not find the reason, and ruled out two:

* With the flow's own final parasitics (``6_final.spef``) in place of
  sign-off's, ``scripts/hold_repairs.tcl`` puts 437 of the 2,201 buffers on
  paths under the margin without them, against 239 with sign-off's, so the
  extraction alone does not explain it.
* A copy of the same script with ``sta_crpr_enabled`` set to 0 puts 1,822 of
  them under the margin, but that view reads -0.26 ns with all buffers in
  place, against the repair's own final +0.120 ns, so the repair did not time
  that way either.

Both were one-off sessions on the same layout, and their path tables were
compared in an interactive Python session.

Checking the estimate
---------------------

Taking out a buffer's cell delay ignores the lighter load and the shorter
wire that its removal leaves. To size that error we removed the routed
repair's 2,201 buffers in a session on placement-estimated wires and compared
each endpoint's hold slack with the estimate made on the same wires::

    make -f Makefile -f scripts/reports.mk hold-removal-check BUILD_DIR=build/release2 MEASURE_DIR=build/measure/run
    hold_repairs_removal: 2201 buffers removed, 1600 endpoints, removed minus estimate -0.038 to +0.116 ns, mean +0.007 ns

The estimate is close and on average 7 ps pessimistic, so the conclusions
above hold.

Checks and gaps
---------------

The scripts fail on a missing input, on a stage log without a hold count,
on a stage whose new buffers differ from its logged count, on a buffer that
disappears between stages, on a path table that does not list every buffer
or has a row it cannot read, and on a buffer with no constrained path under
the layout constraints. Each was seen to fail once, all with exit 1:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Message
   * - ``scripts/hold_repairs_stage.tcl``
     - A stage database that does not exist
     - ``FAIL hold_repairs_stage: missing input ...``
   * - ``scripts/hold_repairs.tcl``
     - A copy of the DEF with the hold buffers renamed
     - ``FAIL hold_repairs: no hold buffers in ...``
   * - ``scripts/hold_repairs.py``
     - The global-route log given for the routed stage
     - ``FAIL hold_repairs: route: 2201 new hold buffers in the layout, 551 in the log``
   * - ``scripts/hold_repairs.py``
     - The placement resize log given for the clock-tree stage
     - ``FAIL hold_repairs: ...: no hold repair count found``
   * - ``scripts/hold_repairs.py``
     - The flow path table cut inside a row, then cut after a row
     - ``row of the wrong length``, then ``the path table holds 1123 buffers, the last stage 5545``
   * - ``scripts/hold_repairs_removal.tcl``
     - The routed stage's list given as its own earlier stage
     - ``FAIL hold_repairs_removal: the stage added no hold buffers``

Only the fast corner was measured, and only the worst path through each
buffer. A buffer that serves several endpoints is sorted by the worst one.
The removal check ran on placement estimates, not on routed wires, because
the routed parasitics do not fit the nets once the buffers are gone. Why the
routed repair buffers so many paths that have room stays open.

Run 21
------

On run 21, the trunk layout that the ECOs start from, the same report
(``make measure BUILD_DIR=...``) gives 2,799, 1,749 and 1,407 hold buffers at
the clock tree, global route and routed steps (36,771, 16,018 and
10,295 um2). The routed repair now works to 0.05 ns (flow/config.mk), which
took the routed count from 2,201 to 1,407. By endpoint pin:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Clock tree
     - Global route
     - Routed
   * - Register ``SCD`` (scan shift)
     - 1,214
     - 911
     - 1,159
   * - Register ``D``
     - 310
     - 749
     - 155
   * - SRAM ``A_DIN``, ``A_ADDR`` and controls
     - 1,200
     - 32
     - 23
   * - Output ports
     - 73
     - 55
     - 70

Crossings between the clocks took 6, 122 and 0 buffers, so with the trunks
balanced the crossing repairs are nearly gone. The scan shift paths are the
largest class at every step. They are timed with hold in the flow because
``flow/flow.sdc`` leaves ``scan_en`` free, and sign-off's shift mode holds
them to 0.05 ns of uncertainty too. The clock tree step's margin of 0.1 ns
stays, because the SRAM data inputs need it (1,200 buffers there, review
note N4). The extra 0.25 ns on ``axi_clk`` hold checks stays too, with the
reason given in tools/README.rst (the router credits the source latency
window back as common-path pessimism, and sign-off does not); it accounts
for 434, 236 and 24 buffers on ``axi_clk`` paths. The global route step's
1,749 buffers, against run 20's 551, are not explained.
