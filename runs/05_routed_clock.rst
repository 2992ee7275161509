Runs 15 to 18: clock tree evened out on the routed wires
=========================================================

These runs went from synthesis of the frozen RTL to GDS, each in under two
minutes, and were judged by the clock report on sign-off's parasitics of the
run (``signoff run --only parasitics``, under three minutes). Hold at the
fast corner was read with the router's timer on the same parasitics and the
functional constraints.

Cause
-----

Run 15 is the baseline on the frozen RTL, with the new ``scan_en`` input
delay and nothing else changed. Its ``core_clk`` registers spread over
186 ps at the slow corner. The tree builder met its own bound on placement
estimates (97 ps), and routing spread the branches apart. We compared every
register's arrival on placement estimates, global routes and sign-off's
parasitics. Neither estimate predicts the routed tree well:

.. list-table::
   :header-rows: 1

   * - Routed arrival minus estimate (run 15)
     - Mean (ns)
     - Standard deviation (ns)
     - Range (ns)
   * - Placement estimate, after the tree step
     - -0.007
     - 0.033
     - -0.068 to +0.088
   * - Global routes
     - -0.063
     - 0.046
     - -0.161 to +0.025

The error builds up along the 14 levels of the tree, 5 to 25 ps a stage,
and it is not the same from run to run. In run 14 the late registers were
the shadow and compare ECO leaves and the early ones sat near the die
middle. In run 15 the late ones were behind the clock gate ``_000749_``
(x = 1,250 to 1,800 um) and the early ones under the gate ``_000707_`` and
the compare leaves at the east end. The placement estimate therefore cannot
be corrected by a fixed offset, and the tree has to be evened out on the
routed wires.

Attempts
--------

Run 16 added a hook after detailed routing that evens out the trees on
extracted wires, reroutes and extracts each round (``tools/README.rst``).
The SRAM clock pins are taken off their taps while it runs, because their
lead would count as skew. On the router's own extraction the skew fell from
168 to 127 ps, but sign-off measured 186 ps, as before. The mean insertion
delay rose by 0.19 ns, ``axi_clk`` fell 0.283 ns behind ``core_clk`` and
one SRAM lead reached 0.566 ns. With its data paths in view the repair had
kept nearly all of the skew (160 ps on its own extraction), so that mode
was not taken further.

The router's extraction disagreed with sign-off's because the platform's
``setRC.tcl`` writes its estimation values into the technology, and
extraction reads them from there. Each via cut then counts 2 ohms, where the
kit's LEF gives 20 (4 and 2.2 ohms for the top vias), and the metal
resistance is changed as well. On the final layout of run 16, the two
extractions gave these skews:

.. list-table::
   :header-rows: 1

   * - Extraction of run 16
     - core_clk skew, slow (ps)
     - Register arrivals against sign-off's, standard deviation (ps)
   * - Router, with the platform's values
     - 127
     - 14
   * - Router, with the LEF's values
     - 152
     - 8
   * - Sign-off
     - 186
     -

Run 17 therefore restores the LEF's resistances (``flow/kit_resistance.tcl``)
before the repair. The skew fell to 158 ps at sign-off, with ``axi_clk``
0.088 ns ahead of ``core_clk`` as in run 14. Hold at the fast corner then
missed by 17 ps from ``core_clk`` into ``axi_clk``::

    u_sequencer.slot_count[6]$_SDFFE_PP0P_ to u_registers.rdata_q[6]$_SDFFE_PP0P_/D   -0.017 (VIOLATED)

so the hook now repairs hold after the tree, with the flow's margin of
0.1 ns. That added 2,272 hold buffers and left the skew at 158 ps, and the
worst hold slack at the fast corner rose to +0.118 ns (into an SRAM input).
Run 17 is the flow of the release.

Run 18 let the repair size the ECO leaf buffers, which are ``dont_touch``
for the tree builder, because the accumulator leaves were the earliest
registers (2.124 ns against a mean of 2.215 ns). It also called the repair a
second time from the evened tree. Neither changed anything: the first call
gave the same rounds as run 17, the second call's only round was undone,
and sign-off measured 158 ps again. These changes were taken out.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk skew, slow (ps)
     - core_clk skew, typical and fast (ps)
     - SRAM leads, slow (ns)
     - axi_clk minus core_clk, slow (ns)
     - Hold WNS, fast (ns)
   * - 14
     - sign-off run on the RTL before the freeze
     - 169
     - 124 and 104
     - 0.29 to 0.52
     - -0.087
     - +0.004
   * - 15
     - frozen RTL, ``scan_en`` budget
     - 186
     - 129 and 115
     - 0.33 to 0.55
     - -0.096
     - -0.015
   * - 16
     - tree repair on the router's extraction
     - 186
     - not kept
     - 0.37 to 0.57
     - -0.283
     - not kept
   * - 17
     - tree repair on the LEF's resistances, then hold
     - 158
     - 103 and 77
     - 0.34 to 0.55
     - -0.088
     - +0.118
   * - 18
     - ECO leaf buffers sizable, second call
     - 158
     - 103 and 77
     - 0.34 to 0.55
     - -0.088
     - not read

Run 14's hold figure is sign-off's own, and the others were read as above.
Run 15 already missed hold at a scan data input
(``u_slice0.u_rx_even.write_data_q[5]``), where run 14 had 4 ps left, so
the hold repair after routing is needed with or without the tree repair.

Left open
---------

The skew misses the 150 ps target by 8 ps. The repair judges the tree at
the extraction's nominal values, while sign-off's slow corner takes 1.12
times the capacitance, and the repair's 131.5 ps became 158 ps there. It stops after the first round that loses. The earliest registers are the covariance accumulators'
ECO leaves and the latest are leaves below the clock gates ``_000724_`` and
``_000732_`` (2.283 ns).

The SRAM ``u_slice3.u_rx_even`` leads its registers by 0.548 ns, already in
run 15, above the 0.5 ns that the taps aim for. The six-sink ECO leaves kept
their free places in every run (302, 30, 76 and 448).
