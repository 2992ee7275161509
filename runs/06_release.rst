Run 19: release on the frozen RTL
=================================

Run 19 is the release layout. It was built with
``make signoff BUILD_DIR=build/release NUM_CORES=8 SIGNOFF_ARGS=--record``
from an empty build folder, on the RTL of the freeze (commit 29cced1) and the
flow of run 17 (``05_routed_clock.rst``). Synthesis gave 70,100 cells, 65,000
of them logic and 15,742 registers. The flow took two minutes to GDS, and
sign-off with the own checks 18 more. The layout is the same as run 17's: the tree repair went
through the same rounds and the hold repair added the same 2,272 buffers.

Sign-off ended::

    SIGNOFF FAIL balkhash_ce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every layout, timing, equivalence, power and deck check passed, and so did
the mutants (26 of 30 caught, 86.7%, against 85%) with the bench of commit
de9d38e. The record check wrote its 16 figures to
``runs/signoff.csv`` and failed only on its own pending row::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row balkhash_ce:record: remove the row

The row is gone from ``signoff/pending``. A run of ``--only size,design,record``
on the same build then passed the record check against the new file. These
lines of ``report.json`` give the deciding items:

.. code-block:: text

    setup/func/slow_1p08V_125C  0.88937 ns (at least 0), u_covariance.row_one_hot[6]$_DFF_P_/Q to u_covariance.u_multiplier.ii[50]$_DFF_P_/D
    hold/func/slow_1p08V_125C   0.24196 ns (at least 0), u_slice2.u_recon.write_data_q[56]$_DFF_P_/Q to u_slice2.u_recon.u_macro/A_DIN[56]
    drop/VDD                    0.10192 % (at most 3), 1.22 mV at _092117_ (3182.77, 548.438)
    drop/VSS                    0.40667 % (at most 3), 4.88 mV at _100375_ (2353.1, 491.166)
    slew/func/typ_1p20V_25C     68.781 ps (at most 150), u_threshold.word_data[57]$_DFFE_PP_/CLK; 0 of 15742 pins over
    all                         86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 19
   * - Setup WNS, slow (ns)
     - +0.461
     - +0.889
   * - Hold WNS, fast (ns)
     - +0.004
     - +0.118
   * - Hold WNS, typical (ns)
     - +0.060
     - +0.166
   * - Utilization
     - 50.6%
     - 50.5%
   * - Placed cells
     - 88,765
     - 89,879
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
   * - Power, typical (mW)
     - 95.7
     - 92.6
   * - Static IR drop, VDD and VSS
     - 0.17% and 0.53%
     - 0.10% and 0.41%
   * - core_clk skew, slow, typical and fast (ps)
     - 169, 124 and 104
     - 158, 103 and 77
   * - axi_clk minus core_clk, slow (ns)
     - -0.087
     - -0.088
   * - SRAM leads, slow (ns)
     - 0.29 to 0.52
     - 0.34 to 0.55
   * - Repeaters on the scan_en tree
     - 4,233
     - 3,005

The hold slack grew because hold is now repaired after routing, on
extracted wires with the kit's resistances. Setup gained 0.43 ns, and we did
not trace which change gave it. With ``scan_en`` at an input delay of 0, its
tree holds 950 repeaters from setup repair, against 3,171 in run 14, and the
rest of it is buffering for slew and fanout. The IR drop assumes 488 feed points on VDD
and 434 on VSS.

Own checks
----------

The clock report failed on the skew alone::

    func  slow core_clk registers 15386  insertion 2.216 ns (2.125 to 2.283)  skew 0.158 ns  FAIL
    leaves registers     354 flops on  82 leaves, at most 6 sinks,  302 free places
    leaves shadow         10 flops on   5 leaves, at most 5 sinks,   30 free places
    leaves compare        76 flops on  19 leaves, at most 5 sinks,   76 free places
    leaves accumulators  576 flops on 128 leaves, at most 5 sinks,  448 free places

The TopMetal2 check found no shape on the layer, and the floorplan check
passed on the final DEF.

Hand-off views
--------------

``make views`` wrote the GDS, LEF abstract, netlist, Liberty and SPEF of
each corner, and the two mode constraints. Each mode's SDC is now written by
the router from the routed block with all three corners loaded, so that
every port delay names the register nearest the mean clock arrival (for
example ``-reference_pin [get_pins {u_registers.code_word[0][16]$_SDFFE_PP0P_/CLK}]``)
and nothing is sourced. ``write_sdc`` names the slow library in
``set_driving_cell``, which a session with only the fast Liberty refused
(``STA-0115``), so that name is taken out. Timed with the written SDC alone,
the release gave sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off (ns)
     - Written SDC (ns)
   * - Setup, functional, slow
     - +0.889
     - +0.889
   * - Hold, functional, fast
     - +0.118
     - +0.118
   * - Setup, shift, slow
     - +26.271
     - +26.270

The view target fails if a written SDC still sources a file or calls the
helper. It was seen to fail on the source ``balkhash_ce.func.sdc`` and on a
missing file.

Left open
---------

The ``core_clk`` skew stays 8 ps over the 150 ps target
(``05_routed_clock.rst``), and the SRAM ``u_slice3.u_rx_even`` leads its
registers by 0.548 ns. The hold repair after routing added 2,272 buffers
(about 17,000 um2). The shift mode's port delays in the written SDC were not
compared one by one with the source, only through the slack above.
