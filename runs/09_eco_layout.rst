ECO stages on the routed release layout
=======================================

The two functional ECOs are laid into the routed database of run 20 by
``make eco-layout-b`` and ``make eco-layout-ab``, without running the flow
again. ECO (b) starts from ``build/flow/results`` and ECO (a) from the result
of (b), each in its own folder (``build/eco_b`` and ``build/eco_ab``) with
``6_final.*`` under the base's names. A stage synthesizes the patched
sources with the base's script and settings, updates the routed netlist in
place, places and routes only what changed, repairs the timing that the
change broke, and then counts the cells, compares timing, traces and flushes
the scan chains and proves the ECO netlist equal to its RTL. The trials here
ran on a copy of run 20, with the ECO makefiles given to make by hand::

    make -f Makefile -f eco/eco.mk -f eco/layout/layout.mk eco-layout-b BUILD_DIR=build/eco_layout NUM_CORES=4
    make -f Makefile -f eco/eco.mk -f eco/layout/layout.mk eco-layout-ab BUILD_DIR=build/eco_layout NUM_CORES=4
    signoff run signoff/balkhash_ce.toml -D build=build/eco_layout/eco_b --only slack,electrical -j 4 --out build/eco_layout/so_eco_b2

Results
-------

These are the patch sets of commit c87ef58 (ECO (b) with 33-bit row sums).
Timing is the router's extraction with the kit's resistances, setup at the
slow corner and hold at the fast corner. Cells are counted from the DEFs of
the base and the ECO. Fill cells are counted apart, because they are taken
out before placement and put back after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - ECO (b)
     - ECO (b) + (a)
   * - New registers
     -
     - 19
     - 24
   * - Cells added (limit 300)
     -
     - 248
     - 174
   * - Cells removed, resized
     -
     - 4, 7
     - 6, 4
   * - Cells moved (limit 300)
     -
     - 0
     - 0
   * - Setup WNS, slow (ns)
     - +0.776
     - +0.346
     - +0.355
   * - Hold WNS, fast (ns)
     - +0.113
     - +0.069
     - +0.069
   * - Sign-off slack, setup and hold (ns)
     - +0.561, +0.113
     - +0.151, +0.113
     - +0.161, +0.113
   * - Stage time, wall
     -
     - 83 s
     - 79 s

Each stage proved its netlist equal to its RTL, and each flush passed all
16 chains. ECO (b) adds 13 flops to chain 6, 3 to chain 5, 2 to chain 7 and
1 to the ``axi_clk`` chain. The ``slack`` and ``electrical`` checks of
sign-off passed on both layouts, on ECO (b)::

    PASS  electrical   19 of 19 items passed, 192 s
    PASS  slack        30 of 30 items passed, 193 s
    figures: period_ns=7.44 setup_slack_ns=0.15142 hold_slack_ns=0.11268

Of the 248 cells of ECO (b), the netlist update brings 221 once tie cells
are shared: 19 registers, the carry into the extra sum bits and the
saturation logic. Repair adds 23 buffers for fanout, most of them on the
saturation selects, and 4 hold buffers. ECO (a) needs 19 hold buffers,
mostly on the new floor registers of the control block, whose clock comes
from a copied leaf (below).

New flops went onto ECO leaves where one with room was within 100 um (17 of
the 19 of ECO (b)), with at most eight sinks a leaf. ECO (a) puts eight floor
bits on the clock gate of the control registers, whose two leaves had five
free places, so one leaf buffer was copied beside them on its own input
net, at the same depth of the tree. Two more copies went in, for the shadow
of the floor in the sequencer and for the new status flop of ECO (b).

Causes and fixes
----------------

Scan. The synthesized netlist has plain flops and ties the scan outputs
low. Given to the router's netlist update as it is, it turned all 15,742
scan flops back into plain flops, tied the 16 scan outputs low and removed
5,386 cells, among them 2,571 hold buffers of the shift paths. The stage now
first writes the base's chain order from the routed database, then gives
the synthesized netlist the base's scan cell for every flop the base has, in
its place in its chain. With that, the update changed the kind of no
register, and only the ECO's own cells come and go.

Clock leaves and tie cells. On the first version of ECO (b), whose sums
carried two more bits, the update hung twenty new flops on one accumulator
leaf (27 sinks), gave each new flop a tie cell of its own, and put their
scan enables on nets that were already full, which cost 387 added cells and
29 hold buffers. New flops now take the nearest ECO leaf with room within
100 um, else the nearest leaf of their clock with room, and are chained
just ahead of a flop on their own leaf. New tie cells hand their pins to a
nearby tie with room. That version then needed 329 cells, over the limit,
and the patch was reworked to the 248 above.

Placement. ECO (a) first missed setup by 2.8 ns on
``u_registers.floor[4]``, from ``s_axi_awaddr[9]`` through the floor's
write decode. The update had put new cells next to one of their neighbours,
and the floor's reset multiplexer stood 1,400 um from its register, with
slews up to 1.9 ns. New cells now start at the mean of the centres of their
nets, over twenty rounds, before the detailed placer legalizes them with
every other cell locked. ECO (a) then needed no setup repair.

Setup margin. With a setup margin of zero, the first ECO (b) ended at
+0.013 ns on the router's extraction, where sign-off reads about 0.17 ns
less. The stage now repairs to the flow's margin of 0.3 ns.

Renamed and removed registers. A throwaway patch gave ``select_last`` a
reset, so that synthesis names the flop by another kind, and turned
``last_row`` into a wire. The first kept the base's name and place in its
chain, the chain closed over the second, and the stage passed its checks.

Checks seen to fail
-------------------

The count failed on the first ECO (b) at 387 and again at 329 added cells.
The timing comparison failed on the first ECO (a) layout::

    figure          base   eco
    setup_wns_slow  0.309  -2.799
    setup_tns_slow  0.000  -20.040

The equivalence check of an ECO (b) netlist against the unpatched RTL ended
``NOT-EQUIVALENT (exit 1)``, with 33 registers of the reference without a
partner.

Not checked
-----------

Of sign-off, only ``slack`` and ``electrical`` were run on both ECO layouts.
``routing``, ``antenna`` and ``lvs`` passed on the first ECO (b) layout and
were not run again on the present one. DRC, IR drop, the clock report and
the ``frozen`` check were not run, and the stage counts no rerouted nets.
The reset check was not run on the ECO netlists. The trials used run 20 as
the base. The release base comes from a new run with a new clock tree, so
the figures above must be measured again on it. A removed register that the
base constraints name as a reference pin would stop the stage when it reads
them, and the stage refuses a patch that changes the constraints.

On the trunk base (run 21)
--------------------------

The stages were then run on run 21, whose clock tree the flow builds from
trunks, taps and delay cells of its own. Three more causes showed, all in
the netlist update, and the stage now works round each:

* The update took the flow's trunk, tap and delay cells for spare buffers,
  because only the cells of the tree builder and the repairs are marked as
  timing cells, and removed the ``axi_clk`` trunk and the delay chains ahead
  of eight taps. Where they were ``dont_touch`` it stopped instead. The
  stage marks the flow's clock cells as timing cells first.
* It hung new registers on trunk and tap nets and took their wires off.
  Rerouted, those nets moved the clocks of thousands of registers, and the
  repair then put in 545 hold buffers for ECO (a) and 3,784 for ECO (b). The
  stage now makes every new register before the update, on the clock leaf
  of a register that shares its clock in the new netlist, under the
  database's escaped name.
* A new ``nor3_1`` between the covariance unit and the sequencer drove
  1,050 um of wire, a 2.6 ns edge that left sign-off's setup at -0.19 ns,
  while the router's repair saw +0.37 ns. A buffer now goes beside every new
  driver whose net reaches over 300 um (36 for ECO (b), 71 for ECO (a)).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (b)
     - ECO (a), on ECO (b)
   * - Cells added / removed / resized / moved
     - 284 / 2 / 0 / 1
     - 191 / 5 / 3 / 1
   * - Setup WNS, slow, router extraction (ns)
     - +0.304
     - +0.316
   * - Hold WNS, fast, router extraction (ns)
     - +0.037
     - +0.023
   * - Sign-off slack, setup and hold (ns)
     - +0.135, +0.086
     - +0.151, +0.087

These are the trial runs on run 21's database (``make eco-layout-b`` and
``eco-layout-ab`` with ``BUILD_DIR`` at that build, then
``signoff run ... --only slack,electrical``); the release run (run 22,
``14_release.rst``) repeats them from a clean checkout. Both netlists were
proved equal to their RTL and all 16 chains flushed. ECO (a)'s eight floor
bits still need the one copied leaf buffer described above, which the
sign-off configuration lists under ``[frozen]`` with its reason.
