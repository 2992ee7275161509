Run 1: first routed layout
==========================

The netlist was synthesized at ``LANES=24`` (64,841 cells, 60,973 of them
logic, 14,785 registers) and taken through the whole flow to GDS in about
two and a half minutes of router time. The tree was built with a skew bound
of 100 ps, the SRAM clock pins were hung on earlier points of the tree, and
the SRAMs behind the slices' clock gates got copies of those gates. Global
routing ended without overflow and detailed routing without violations.

The flow's own figures looked clean:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Global route
     - +0.439
     - +0.032
     - no overflow
   * - Final, nominal extraction
     - +0.142
     - +0.045
     - 0 router violations, 51.1% utilization

The first whole sign-off run took 95 minutes, 80 of them in the kit's DRC
deck with its extra rules, which found nothing. Routing, antenna, grid, LVS,
clocks, electrical and equivalence passed. It ended::

    SIGNOFF FAIL balkhash_ce (not signed off): 21 passed; failed: mutants, gatesim, rtl, structure, power, ir, parasitics, slack, record

and disagreed with the flow in several places::

    FAIL  slack        25 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.19963 ns ..., u_covariance.latch_q[0][11]$_DFF_P_/Q to u_covariance.u_multiplier.iq_high[17]$_DFF_P_/D; 14 of 30789 endpoints miss
            fail output_hold/func/fast_1p32V_m40C: -0.11303 ns ..., u_registers.rvalid_q$_SDFF_PP0_/Q to scan_out[15]; 28 of 122 endpoints miss
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 423 of 84005 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
    ERROR power        the parasitics do not fit the layout (net eco_leaf_registers\[6\] not found)
    FAIL  rtl          4 of 6 items passed
            fail macros: 12 of 3202 macro inputs differ from the RTL: u_slice3.u_rx_odd.u_macro/A_CLK, ...

Causes and fixes
----------------

Setup. With sign-off's own parasitics loaded, the router's timer gives the
same -0.19 ns, so the gap is extraction and not the timer. Sign-off takes
the nominal rules at 1.12 times the capacitance for the slow corner, and the
flow's final report uses them at 1.0. The latch flop drives 210 fF across
about 2 mm to the multiplier. We set ``SETUP_SLACK_MARGIN = 0.3``.

Output hold. On ``axi_clk`` outputs the router's timer credits the 0.25 ns
source-latency window back as common-path pessimism (0.341 ns of credit on
the path above), and sign-off gives none. The flow constraints now pad
``axi_clk`` to ``axi_clk`` hold checks by 0.25 ns.

Parasitics, power and IR drop. Cells and nets that the flow created with
brackets in their names (``scan_in_buffer[0]``, ``eco_leaf_registers[6]``)
come back from extraction escaped, and the timer cannot find them. They are
now named with underscores (``scan_in_buffer_0``).

RTL check. The copies of the slices' clock gates have no partner in the RTL,
so the SRAM clock inputs behind them do not match it. The gated SRAMs are
now fed from their own gate (``02_clock_tree.rst``). The check also failed on
the ``symbol`` registers of both banks, which the RTL read past the end of an
array in ``rtl/correlator_bank.sv`` and ``rtl/reconstruction_bank.sv``
(synthesis warned with ``SV-276``). Both passed on the later RTL of run 14.

Left open
---------

The mutant score (25 of 30 caught, 83%, against 85%) and the missing
``runs/signoff.csv`` row (the ``record`` check, which asks for a run with
``--record``) are outside the layout.

The gate-level bench fails from one random start (seed 2) because it
checks a result beat two cycles into reset, before the synchronizers have
asserted the internal reset. That is a bench matter. The structure check
asked for ``[[allow]]`` entries for the constant AXI responses and the
ignored address and protection bits, which were added with the interface
document's reasons. The clock report measured a register skew of 255 ps at
the slow corner, against 150 ps (``02_clock_tree.rst``).
