Integration notes
=================

Balkhash-CE is one carrier's slice of the baseband chip. Three copies sit in a
stack between the antenna front end and the joint detector, so each block is
a long thin rectangle that abuts its siblings along both long edges. These
notes list what the chip must provide and what the block delivers.

Outline and pins
----------------

The outline is a 4:1 rectangle, fixed at RTL freeze from the scan-mapped cell
area and the macro area at 47% starting utilization. The specification gives
the derivation and the current size. There are no pins on the long edges, so
siblings abut without a channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``,
       ``s_smp_*``, ``s_axi_*``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - Metal3, Metal5
   * - East
     - ``m_res_*``
     - Metal3, Metal5

Signals use Metal1 to Metal5 inside the block. The block's grid uses Metal5
and TopMetal1, and its supply pins are the TopMetal1 straps (``VDD``,
``VSS``). TopMetal2 is left empty over the whole block for the chip's grid
and routing.

Clocks
------

``core_clk`` is 134.4 MHz. ``axi_clk`` is ``core_clk`` divided by two outside
the block, and its rising edge must reach the block's pin 0 to 0.25 ns after
the coincident ``core_clk`` edge. The delivered SDC models this window as
source latency on ``axi_clk`` (early 0, late 0.25 ns), and every path between
the clocks is timed in one ``core_clk`` period. A divider flop delays its
output by some 0.13 to 0.45 ns at the corners, so the chip's tree must
balance ``axi_clk`` against ``core_clk`` to stay inside the window. Inside the
block the ``axi_clk`` tree is balanced to the ``core_clk`` insertion delay.

Both clocks must run during reset.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each must
be held for at least 16 ``core_clk`` cycles. Each goes to a two-flop
synchronizer of its own domain. Either may be asserted alone. The interface
document gives what each does to the streams and registers.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_smp_*``
     - ``core_clk``
     - 3.7 ns
     - 3.7 ns
   * - ``m_res_*``
     - ``core_clk``
     - 2.6 ns
     - 2.6 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 6.7 ns
     - 6.7 ns
   * - ``scan_in``, ``scan_out`` in functional mode (chain 15 on ``axi_clk``)
     - ``core_clk``
     - 3.7 ns
     - 3.7 ns
   * - ``scan_in``, ``scan_out`` while shifting (25 MHz)
     - both
     - 8.0 ns
     - 8.0 ns

The block assumes ``sg13g2_buf_4`` drivers on its inputs (``sg13g2_buf_8`` on
the clocks) and 20 fF on every output.

Test
----

Scan is full and muxed-D, with 16 chains: chains 0 to 14 on ``core_clk`` and
chain 15 on ``axi_clk``. While shifting, ``test_mode`` and ``scan_en`` are
both 1 and both clocks come from the tester at 25 MHz, in phase.
``test_mode`` also routes both reset pins straight to the registers. In
functional mode both are 0.

Power
-----

The static IR drop inside the block is held to 3% of the supply per rail,
fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
The chip's own drop down to TopMetal2 comes on top, since the drops of the
levels add. The block's analysis assumes horizontal TopMetal2 straps of the
chip, 150 um apart for each net, joined to the block's TopMetal1 straps
where they cross. A sparser chip grid raises the block's share of the
drop.

Deliverables
------------

``make views`` writes, for each revision, the GDS, the LEF abstract,
Liberty at the slow, typical and fast corners, the routed netlist, SPEF at
each corner and the SDC of each mode.
