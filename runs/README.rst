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
Area is the standard cells' (macros add 1,005,480 um2). Skew is the
``core_clk`` register skew at the slow corner, on the flow's extraction for
runs 2 to 11 and on sign-off's parasitics for the others. Run 16 was built
over by run 17, and only its skew was kept.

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
     - Skew (ps)
     - Record
   * - 1
     - GDS, sign-off
     - -0.200
     - -0.997
     - -0.113
     - 1
     - 0
     - 1,611,590
     - 255
     - ``01_first_route.rst``
   * - 2
     - GDS
     - +0.609
     - 0
     - +0.038
     - 103
     - 0
     - 1,642,490
     - 173
     - ``02_clock_tree.rst``
   * - 3
     - GDS
     - +0.629
     - 0
     - +0.038
     - 29
     - 0
     - 1,611,270
     - 228
     - ``02_clock_tree.rst``
   * - 4
     - GDS
     - +0.510
     - 0
     - +0.043
     - 33
     - 0
     - 1,602,730
     - 316
     - ``02_clock_tree.rst``
   * - 5
     - GDS
     - +0.539
     - 0
     - +0.034
     - 22
     - 0
     - 1,614,640
     - 234
     - ``02_clock_tree.rst``
   * - 7
     - GDS
     - +0.543
     - 0
     - -0.025
     - 35
     - 0
     - 1,591,520
     - 345
     - ``02_clock_tree.rst``
   * - 11
     - GDS
     - +0.711
     - 0
     - +0.010
     - 6
     - 0
     - 1,692,470
     - 156
     - ``02_clock_tree.rst``
   * - 12
     - global route, failed
     -
     -
     -
     - 11,665
     -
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
     - 169
     - ``04_signoff.rst``
   * - 15
     - GDS
     - +1.05
     - 0
     - -0.03
     - 1
     - 0
     - 1,683,185
     - 186
     - ``05_routed_clock.rst``
   * - 16
     - GDS
     -
     -
     -
     - 1
     - 0
     -
     - 186
     - ``05_routed_clock.rst``
   * - 17
     - GDS
     - +1.07
     - 0
     - +0.09
     - 1
     - 0
     - 1,688,929
     - 158
     - ``05_routed_clock.rst``
   * - 18
     - GDS
     - +1.07
     - 0
     - -0.06
     - 1
     - 0
     - 1,671,959
     - 158
     - ``05_routed_clock.rst``
   * - 19
     - GDS, sign-off (release)
     - +0.889
     - 0
     - +0.118
     - 1
     - 0
     - 1,688,929
     - 158
     - ``06_release.rst``
   * - 20
     - GDS, sign-off (release)
     - +0.561
     - 0
     - +0.113
     - 1
     - 0
     - 1,686,900
     - 182
     - ``07_release_final.rst``
   * - 21
     - GDS, sign-off (clock trunks; the ECOs' base)
     - +0.445
     - 0
     - +0.086
     - 2
     - 0
     - 1,761,543
     - 186
     - ``13_clock_trunk.rst``
   * - 22
     - GDS, sign-off (release 1.0: base, ECO (b), ECO (b) and (a))
     - +0.445
     - 0
     - +0.086
     - 2
     - 0
     - 1,761,543
     - 186
     - ``14_release.rst``
   * - 23
     - GDS, sign-off (release 1.1: base, ECO (b), ECO (b) and (a))
     - +0.445
     - 0
     - +0.086
     - 2
     - 0
     - 1,761,543
     - 186
     - ``15_release_1_1.rst``
   * - 24
     - GDS, sign-off (release 1.2: clock gates by region; base, ECO (b), ECO (b) and (a))
     - +0.544
     - 0
     - +0.094
     - 1
     - 0
     - 1,747,657
     - 145
     - ``17_release_1_2.rst``
   * - 25
     - GDS, sign-off (output hold asked in the flow; ECO stages keep the late clock branches)
     - +0.649
     - 0
     - +0.089
     - 2
     - 0
     - 1,750,100
     - 146
     - ``18_release_1_2_run28.rst``
   * - 26
     - GDS, sign-off of the base and ECO (b) (trunks without the double-width rule); stopped for run 27
     - +0.608
     - 0
     - +0.097
     - 6
     - 0
     - 1,748,900
     - 105
     - ``18_release_1_2_run28.rst``
   * - 27
     - GDS, sign-off (trunks at twice the spacing); frozen check failed with ECO (a)
     - +0.557
     - 0
     - +0.092
     - 1
     - 0
     - 1,748,345
     - 110
     - ``18_release_1_2_run28.rst``
   * - 28
     - GDS, sign-off (release 1.2: base, ECO (b), ECO (b) and (a))
     - +0.557
     - 0
     - +0.092
     - 1
     - 0
     - 1,748,345
     - 110
     - ``18_release_1_2_run28.rst``
   * - 29
     - GDS, sign-off (release 1.3: spares in the base, ECO (b), ECO (b) and
       (a), ECO (a) in metal only; in three passes)
     - +0.401
     - 0
     - +0.097
     - 1
     - 0
     - 1,855,320
     - 142
     - ``19_release_1_3.rst``
   * - 30
     - GDS, sign-off (release 1.3 again: the spare gates and their enable
       flops join the clock tree after it is built; one call)
     - +0.522
     - 0
     - +0.093
     - 3
     - 0
     - 1,859,185
     - 116
     - ``20_release_1_3_run30.rst``
   * - 31
     - GDS, sign-off (release 1.4: clock enables on the datapath stages,
       leaf buffers sized to their load; one call)
     - +0.584
     - 0
     - +0.102
     - 1
     - 0
     - 1,807,952
     - 114
     - ``22_release_1_4_run31.rst``
   * - 32
     - ECO stages (release 1.5, first call; stopped at sign-off: ECO (a)
       copied a clock leaf)
     - +0.66 (flow)
     - 0
     - not read
     - 1
     - 0
     - not read
     - not measured
     - ``23_release_1_5_run34.rst``
   * - 33
     - ECO stages (release 1.5, second call; stopped in sign-off: ECO (a)
       copied a clock leaf)
     - +0.76 (flow)
     - 0
     - not read
     - 1
     - 0
     - 1,815,311
     - not measured
     - ``23_release_1_5_run34.rst``
   * - 34
     - GDS, sign-off (release 1.5: ECO (a)'s strict compare, larger
       compare spare groups, the ``scan_en`` window on every revision; one
       call)
     - +0.562
     - 0
     - +0.089
     - 1
     - 0
     - 1,815,311
     - 117
     - ``23_release_1_5_run34.rst``
   * - 35
     - GDS, sign-off (release 1.6: the fanout of ECO (a)'s all-layer and
       metal-only stages mended; base and ``eco_b`` as run 34; one call)
     - +0.562
     - 0
     - +0.089
     - 1
     - 0
     - 1,815,311
     - 117
     - ``24_release_1_6_run35.rst``
   * - 36
     - GDS, sign-off (release 1.7: tap copies and attachments that keep the
       latest register, clock wires kept by every ECO stage; one call)
     - +0.520
     - 0
     - +0.089
     - 1
     - 0
     - 1,810,938
     - 99
     - ``25_release_1_7_run36.rst``
   * - 37
     - GDS, sign-off (release 1.8: run 36's base, ECO wires kept off the
       free tracks beside the clock wires; one call)
     - +0.520
     - 0
     - +0.089
     - 1
     - 0
     - 1,810,938
     - 99
     - ``26_release_1_8_run37.rst``
   * - 38
     - GDS, sign-off (not released: each spare clock gate on its own tap's
       trees; one call)
     - +0.603
     - 0
     - +0.100
     - 2
     - 0
     - 1,808,251
     - 135
     - ``27_spare_gates_run38.rst``

The flow's hold figures include a 0.25 ns pad on ``axi_clk`` checks that
sign-off does not ask for (``01_first_route.rst``), so a small negative value
there is not a sign-off miss.

Other records
-------------

* ``lanes_choice.rst``: the first synthesis at 24, 32, 40 and 48 lanes, and
  the choice of 24.
* ``mutants.rst``: the surviving mutants, their analysis, and the bench
  change that catches one.
* ``own_checks.rst``: each of the project's own checks failing on a bad
  input.
* ``21_build_by_content.rst``: stages judged by the content of their
  inputs, on a touched checkout, a changed picture and a changed flow
  script.
* ``08_integration_trial.rst``: the hand-off views of run 20 read into a
  three-carrier stack and timed at its ports.
* ``10_scan_en.rst``: the ``scan_en`` window at every scan flop of run 20.
* ``11_eco_readiness.rst``: slack into the ECO regions and free leaf places
  on run 20.
* ``12_hold_repairs.rst``: run 20's hold buffers by stage and path class,
  and run 21's.
* ``09_eco_layout.rst``: the ECO stages, first on a copy of run 20 and then
  on run 21.
* ``16_clock_regions.rst``: trials of clock gates split by region, matched
  trunk routing and a routed outlier trim on release 1.1's base, with the
  power by group and the hold buffers per step.
  ``17_release_1_2.rst`` has the trials that led from them to run 24, and
  ``18_release_1_2_run28.rst`` those between runs 24 and 28.
  ``19_release_1_3.rst`` has the spare trials (r13 to r13c) and the two
  trial fixes for the spare branches' power (x13, x14), and
  ``20_release_1_3_run30.rst`` the six trial bases (x15 to x21) that led to
  run 30, and ``22_release_1_4_run31.rst`` the clock tree trials c1 to c4
  and the trial bases x22 to x29 that led to run 31, with the power tables
  (``power_table_run30.txt``, ``power_table_run31.txt``) and the idle checks
  (``idle_check_run30*.txt``, ``idle_check_run31*.txt``).
  ``23_release_1_5_run34.rst`` has release 1.5: ECO (a)'s strict compare,
  its metal-only form and spare sizing, the ``scan_en`` window of every
  revision, runs 32 and 33 and the ECO stage's far-register and fanout
  fixes.
  ``24_release_1_6_run35.rst`` has release 1.6: the fanout fixes laid and
  signed off, the release bars, and the trace of the metal-only revision's
  skew at the fast corner to one rerouted clock net.
  ``25_release_1_7_run36.rst`` has release 1.7: the base's insertion
  traced to the tap splits and spare gates and mended, the clock wires
  kept by every ECO stage, the release bars, and the traces of the ECO
  skew that remains to ECO wires beside clock wires.
  ``26_release_1_8_run37.rst`` has release 1.8: the stages' clock wire
  checks made complete, trials x37 and x38, ECO wires kept off the free
  tracks beside the clock wires, and the release bars.
  ``27_spare_gates_run38.rst`` has run 38: the metal-only patch's hold
  delay cells at the register block traced to a spare clock gate on a
  neighbouring tap's tree, each gate kept on its own tap's trees
  (``trials/spare_gates_home_tap.diff``), and what that did to the skew and
  to ``eco_ab``'s setup slack; and trial run 39, the ``axi_clk`` gates
  alone (``trials/spare_gates_axi_home_tap.diff``), stopped when its
  base's skew came out at 152 ps.
