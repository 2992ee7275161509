Scan enable timing on the release layout
========================================

Sign-off holds ``scan_en`` constant in both modes, so nothing in it says how
early the tester must switch it. We measured its arrival at the ``SCE`` pin of
every scan flop (15,742) and every clock gate (90) on run 20's layout, with
sign-off's parasitics, at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C). The shift constraints were read with the case value on
``scan_en`` removed and an input delay of 0 against ``core_clk``, so every
time below counts from the clock edge at the ``core_clk`` pin. The clock
insertion at each flop, including the 0 to 0.25 ns source latency of
``axi_clk``, is part of the figures::

    make -f Makefile -f scripts/reports.mk scan-en-report BUILD_DIR=build/release2 MEASURE_DIR=build/measure/run

Capture cycle
-------------

The specification defines only the shift mode, with both clocks from the
tester at 25 MHz, and no at-speed capture. The capture edge is therefore one
40 ns shift period after the last shift edge, and ``scan_en`` falls between
the two. Two windows follow for each ``SCE`` pin:

* setup before the capture edge: ``scan_en`` arrival + ``SCE`` setup time -
  early clock insertion,
* hold after the last shift edge: late clock insertion + ``SCE`` hold time -
  earliest ``scan_en`` arrival.

The same two windows apply when ``scan_en`` rises again for the unload,
with the roles of the edges swapped.

Arrival
-------

.. list-table:: Arrival at the ``SCE`` pins in ns (minimum / 10% / median / 90% / maximum)
   :header-rows: 1

   * - Pins
     - Slow, latest, ``scan_en`` falling
     - Slow, latest, ``scan_en`` rising
     - Fast, earliest, ``scan_en`` falling
   * - Scan flops
     - 0.665 / 2.267 / 3.147 / 3.894 / 4.974
     - 0.673 / 2.366 / 3.269 / 4.058 / 5.200
     - 0.249 / 0.810 / 1.133 / 1.394 / 1.751
   * - Clock gates
     - 2.009 / 2.507 / 3.273 / 3.807 / 4.485
     - 2.170 / 2.570 / 3.288 / 3.994 / 4.737
     - 0.712 / 0.903 / 1.178 / 1.397 / 1.559

The clock reaches the flops after 2.54 to 3.07 ns (early) at the slow corner,
so ``scan_en`` arrives up to about 2 ns after the clock at the far flops. Its
tree is built of ``sg13g2_buf_1`` repeaters and small inverters, and starts
with three hold buffers right after the input buffer (``hold32777``,
``hold33946``, ``hold34949``, 0.55 ns together at the slow corner). The flow
put them there for the hold check from ``scan_en`` into the ``axi_clk``
register file, which only the layout constraints make.

Windows
-------

.. list-table:: Worst window over all pins in ns, with the 0.22 ns setup and 0.05 ns hold uncertainty in brackets
   :header-rows: 1

   * - Check
     - ``scan_en``
     - Flops, slow
     - Gates, slow
     - Flops, fast
     - Gates, fast
   * - Setup before the capture edge
     - falling
     - 2.356 (2.576)
     - 2.585 (2.805)
     - 0.860 (1.080)
     - 0.883 (1.103)
   * - Hold after the last shift edge
     - falling
     - 2.457 (2.507)
     - 0.476 (0.526)
     - 1.001 (1.051)
     - 0.388 (0.438)
   * - Setup before the first unload edge
     - rising
     - 2.658 (2.878)
     - 2.825 (3.045)
     - 1.100 (1.320)
     - 1.006 (1.226)
   * - Hold after the capture edge
     - rising
     - 2.424 (2.474)
     - 0.474 (0.524)
     - 0.989 (1.039)
     - 0.332 (0.382)

The slow corner sets every figure. With uncertainty, ``scan_en`` must fall at
the block's pin no earlier than 2.51 ns after the last shift edge and no
later than 2.81 ns before the capture edge, both at the ``core_clk`` pin. It
may rise again from 2.47 ns after the capture edge and must be high 3.05 ns
before the first unload edge. In a 40 ns period this leaves 34.7 ns for the
tester to place the falling edge.

The worst setup pins are the lane clock gate of reconstruction cluster 1
(``u_reconstruction.g_cluster[1].u_lane_gate.u_cell``, arrival 4.737 ns,
setup 0.323 ns, clock 2.235 ns) and, among the flops, a slice buffer
(``u_slice0.u_even_buffer.storage[2][3]``, arrival 5.187 ns). The worst hold
pin is ``u_correlator.g_cluster[1].g_lane[2].u_lane.low_q[7]``, which is
reached 0.60 ns after the edge while its clock arrives at 3.32 ns. The
largest setup window by unit at the slow corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Window (ns)
   * - ``u_reconstruction``
     - 2.825
   * - ``u_slice0``
     - 2.658
   * - ``u_correlator``
     - 2.636
   * - ``u_covariance``
     - 2.572
   * - ``u_threshold``, ``u_slice2``, ``u_slice1``, ``u_slice3``
     - 2.466, 2.465, 2.450, 2.347
   * - ``u_ingress``, ``u_egress``, ``u_sequencer``
     - 2.307, 1.757, 1.672
   * - ``u_registers``
     - 0.724

One path was checked by hand with a full timing report at the slow corner:
``scan_en`` falling to ``u_reconstruction.g_cluster[0].g_lane[1].u_lane.low_q[1]/SCE``
arrives at 4.973 ns, the capture clock at 2.987 ns, and the setup time is
0.370 ns, which gives the 2.356 ns in the table and 37.424 ns of slack in a
40 ns period.

Checks and gaps
---------------

The script fails when an input is missing, when an instance of a kind it does
not know has an ``SCE`` pin, and when any ``SCE`` pin is not reached from
``scan_en``. It was seen to fail once with the slow SPEF path pointing at a
missing file (``FAIL scan_en_arrival: missing input ...``, exit 1).

The typical corner was not measured. The figures stop at the block's pins,
so the chip's own delay from the tester to ``scan_en`` and to ``core_clk``,
and any skew between the two, come on top. The three hold buffers at the
input are the layout's choice and move with every rebuild, so the figures
must be taken again on the final layout.

Run 21
------

On run 21, the layout that the ECOs start from, the slow corner sets every
figure again (worst of the scan flops and the clock gates, with the clock
uncertainty):

.. list-table::
   :header-rows: 1

   * - Edge of ``scan_en``
     - Before the next clock edge
     - After the clock edge before it
   * - Falling, into capture
     - 3.05 ns (clock gates; 2.86 ns for the flops)
     - 1.53 ns
   * - Rising, back to shift
     - 3.08 ns
     - 1.49 ns

These are the figures that the specification and the integration notes give.

Run 24
------

On run 24's base (release 1.2, clock gates split by region) ``make
scan-en-report`` gave, at the slow corner, which again sets every figure
(worst of the scan flops and the clock gates, with the clock uncertainty):

.. list-table::
   :header-rows: 1

   * - Edge of ``scan_en``
     - Before the next clock edge
     - After the clock edge before it
   * - Falling, into capture
     - 3.10 ns (flops, ``u_correlator.u_ring.ring[167]``; 2.89 ns for the
       clock gates)
     - 1.78 ns (flops, ``u_registers.rdata_q[6]``; 1.18 ns for the gates)
   * - Rising, back to shift
     - 3.35 ns (flops; 3.07 ns for the gates)
     - 1.74 ns (flops; 1.16 ns for the gates)

These replace run 21's in the specification and the integration notes. The
ECO revisions were not measured.

