Run 14: make signoff
====================

Run 14 is ``make signoff`` from an empty build folder, with the RTL of the
day (``LANES=24``, 70,100 cells, 65,000 of them logic, 15,742 registers). The
outline grew with the netlist to 4656.96 x 1164.24 um. The flow took three
minutes to GDS and sign-off 17 more, with the kit's extra DRC rules left out
as at a release::

    SIGNOFF FAIL balkhash_ce (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

Every layout, timing, equivalence, power and deck check passed. The two that
failed are not the layout's: the bench catches 25 of 30 mutants (83%, against
85%), and ``runs/signoff.csv`` has no row yet, which a run with ``--record``
writes.

An earlier try (run 13) stopped after four minutes, because the delay buffers
below the slice gates and their nets had the same names, which Yosys refuses
when it reads the final netlist::

    ERROR: Cannot add cell `\u_slice0_u_gate_delay_0' because a signal with the same name was already created

Their nets now end in ``_clock``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 14
   * - Setup WNS, slow (ns)
     - -0.200
     - +0.461
   * - Hold WNS, fast (ns)
     - -0.113
     - +0.004
   * - Hold WNS, typical (ns)
     - -0.017
     - +0.060
   * - Utilization
     - 51.1%
     - 50.6%
   * - Placed cells
     - 83,221
     - 88,765
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
   * - Power, typical (mW)
     - not run
     - 95.7
   * - Static IR drop, VDD and VSS
     - not run
     - 0.17% and 0.53%
   * - core_clk skew, slow (ps)
     - 255
     - 169
   * - SRAM leads, slow (ns)
     - 0.27 to 0.48
     - 0.29 to 0.52

The IR drop assumes the chip's TopMetal2 straps 150 um apart for each net,
feeding the block where they cross its TopMetal1 straps (480 points on VDD
and 427 on VSS in this run). The grown outline added one strap of each net at
the east end, and the feed list was written again for it after the run.

The compare-and-zero stage keeps 2.58 ns of setup slack at the slow corner,
against the 0.5 ns that the tap-floor change needs. The hold slack at the
fast corner is thin (4 ps, at a scan input), so the 0.1 ns hold margin of
the flow is not to be lowered.

Own checks
----------

The clock report failed on the skew alone::

    func  slow core_clk registers 15386  insertion 2.348 ns (2.254 to 2.422)  skew 0.169 ns  FAIL
    leaves registers     354 flops on  82 leaves, at most 6 sinks,  302 free places
    leaves shadow         10 flops on   5 leaves, at most 5 sinks,   30 free places
    leaves compare        76 flops on  20 leaves, at most 5 sinks,   84 free places
    leaves accumulators  576 flops on 128 leaves, at most 5 sinks,  448 free places

It was seen to fail on a bad input as well: with a clock slew limit of 50 ps
added to the constraints, it reported 3,594 ``core_clk`` tree pins over the
limit at the typical corner and exited with 1. The TopMetal2 check found no
shape on the layer, and it failed as it should on a test GDS with two 10 um
lines 3 um apart over 100 um. The floorplan check passed on the final DEF.

``make views`` wrote the GDS, the LEF abstract, Liberty and SPEF for the
slow, typical and fast corners, the netlist and both mode SDCs into
``build/views``. The Liberty views differ by corner as they should (clock to
``s_axi_rvalid`` 3.65, 2.28 and 1.53 ns).
