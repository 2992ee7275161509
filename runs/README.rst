Runs
====

Each row is a layout run that decided something, with a record beside this
file. Every run went from synthesis at ``LANES=24`` to GDS, on the RTL of its
day. Timing is in ns,
setup at the slow corner and hold at the fast corner. Rows marked *sign-off*
carry the figures of a whole sign-off run, and the others the flow's final
report on its own nominal extraction, which read 0.34 ns more setup slack
than sign-off on run 1. Overflow counts the tracks over the derated
global-routing capacity, and every such edge still had free tracks. DRC is
the router's count after detailed routing, or sign-off's deck where it ran.
Area is the standard cells' (macros add 1,005,480 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - GDS, sign-off
     - -0.200
     - -0.997
     - -0.113
     - 1
     - 0
     - 1,611,590
     - ``01_first_route.rst``
   * - 2
     - GDS
     - +0.609
     - 0
     - +0.038
     - 103
     - 0
     - 1,642,490
     - ``02_clock_tree.rst``
   * - 3
     - GDS
     - +0.629
     - 0
     - +0.038
     - 29
     - 0
     - 1,611,270
     - ``02_clock_tree.rst``
   * - 4
     - GDS
     - +0.510
     - 0
     - +0.043
     - 33
     - 0
     - 1,602,730
     - ``02_clock_tree.rst``
   * - 5
     - GDS
     - +0.539
     - 0
     - +0.034
     - 22
     - 0
     - 1,614,640
     - ``02_clock_tree.rst``
   * - 7
     - GDS
     - +0.543
     - 0
     - -0.025
     - 35
     - 0
     - 1,591,520
     - ``02_clock_tree.rst``
   * - 11
     - GDS
     - +0.711
     - 0
     - +0.010
     - 6
     - 0
     - 1,692,470
     - ``02_clock_tree.rst``
   * - 12
     - global route, failed
     -
     -
     -
     - 11,665
     -
     -
     - ``03_covariance_region.rst``
   * - 14
     - GDS, sign-off
     - +0.461
     - 0
     - +0.004
     - 1
     - 0
     - 1,692,835
     - ``04_signoff.rst``

The flow's hold figures include a 0.25 ns pad on ``axi_clk`` checks that
sign-off does not ask for (``01_first_route.rst``), so a small negative value
there is not a sign-off miss.
