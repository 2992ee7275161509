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
    signoff run signoff/balkhash_ce.toml -D build=build/eco_layout/eco_b --only slack,electrical -j 4 --out build/eco_layout/so_eco_b

ECO (b) stops at the cell count, so its later steps, and ECO (a) on top of
it, ran again with ``ECO_MAX_ADDED=400`` on the command line.

Results
-------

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
     - 35
     - 24
   * - Cells added (limit 300)
     -
     - 329, FAIL
     - 172
   * - Cells removed, resized
     -
     - 24, 27
     - 2, 2
   * - Cells moved (limit 300)
     -
     - 5
     - 0
   * - Setup WNS, slow (ns)
     - +0.776
     - +0.321
     - +0.321
   * - Hold WNS, fast (ns)
     - +0.113
     - +0.073
     - +0.073
   * - Sign-off slack, setup and hold (ns)
     - +0.561, +0.113
     - +0.150, +0.109
     - +0.150, +0.109
   * - Stage time, wall
     -
     - 75 s
     - 77 s

Each stage proved its netlist equal to its RTL, and each flush passed all
16 chains. With ECO (b), chain 5 grows from 1,026 to 1,056 flops and the
``axi_clk`` chain from 356 to 357. The ``slack`` and ``electrical`` checks of
sign-off passed on both layouts, with the same worst paths in the
covariance accumulators, on ECO (b)::

    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        30 of 30 items passed, 204 s
    figures: period_ns=7.44 setup_slack_ns=0.15046 hold_slack_ns=0.10856

On ECO (b), sign-off's ``routing``, ``antenna`` and ``lvs`` checks passed
too (20 minutes together). A third trial on a throwaway patch, which gave
``select_last`` a reset (so synthesis names the flop by another kind) and
turned ``last_row`` into a wire, kept the base's name and chain place for
the first, closed the chain over the second, and passed the same checks.

ECO (b) misses the limit on added cells. Of the 329, the netlist update
brings 291 after tie cells are shared: 35 registers (the sums carry two more
bits, 32 flops, and three flops of status), their adders and the
saturation multiplexers. Repair then adds 28 buffers for fanout, most of
them on the saturation selects, which drive 19 to 29 loads each, and 10
hold buffers where hold was met by less than the 0.03 ns margin, the worst
on a shift path into the AXI read data register. The
count comes from the patch, and the stage cannot bring it under 300 by
placement or repair alone.

The register clocks went onto ECO leaves for 34 of the 35 new flops of
ECO (b), with at most eight sinks a leaf. ECO (a) puts eight floor bits on
the clock gate of the control registers, whose two leaves had five free
places, so one leaf buffer was copied beside them on its own input net, at
the same depth of the tree. One more copy went in for the shadow copy of
the floor in the sequencer.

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

Clock leaves and tie cells. On the first run of ECO (b) the update hung
twenty new flops on one accumulator leaf (27 sinks), gave each new flop a
tie cell of its own, and put their scan enables on nets that were already
full, which cost 387 added cells and 29 hold buffers. New flops now take the
nearest ECO leaf with room within 100 um, else the nearest leaf of their
clock with room, and are chained just ahead of a flop on their own leaf. New
tie cells hand their pins to a nearby tie with room. That gave 329 cells
and 10 hold buffers.

Placement. ECO (a) first missed setup by 2.8 ns on
``u_registers.floor[4]``, from ``s_axi_awaddr[9]`` through the floor's
write decode. The update had put new cells next to one of their neighbours,
and the floor's reset multiplexer stood 1,400 um from its register, with
slews up to 1.9 ns. New cells now start at the mean of the centres of their
nets, over twenty rounds, before the detailed placer legalizes them with
every other cell locked. ECO (a) then needed no setup repair at all.

Setup margin. With a setup margin of zero, ECO (b) ended at +0.013 ns on
the router's extraction, where sign-off reads about 0.17 ns less. The stage
now repairs to the flow's margin of 0.3 ns, which cost 10 more resized cells
and no added ones.

Checks seen to fail
-------------------

The count failed on the real ECO (b) at 387 and again at 329 added cells.
The timing comparison failed on the first ECO (a) layout::

    figure          base   eco
    setup_wns_slow  0.309  -2.799
    setup_tns_slow  0.000  -20.040

The equivalence check of the ECO (b) netlist against the unpatched RTL
ended ``NOT-EQUIVALENT (exit 1)``, with 33 registers of the reference
without a partner.

Not checked
-----------

Of sign-off, only ``slack`` and ``electrical`` were run on both ECO
layouts, and ``routing``, ``antenna`` and ``lvs`` on ECO (b). DRC, IR drop,
the clock report and the ``frozen`` check were not run, and the stage
counts no rerouted nets. The
reset check was not run on the ECO netlists. The trials used run 20 as the
base. The release base comes from a new run with a new clock tree, so the
figures above must be measured again on it. A removed register that the
base constraints name as a reference pin would stop the stage when it reads
them, and the stage refuses a patch that changes the constraints.
