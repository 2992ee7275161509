Runs 2 to 11: clock tree plan
=============================

These runs changed the clock tree steps (``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``) and, from run 2 on, the margins that run 1 asked for.
Each went from synthesis to GDS in under two minutes. They were judged by the
clock report on the flow's own nominal extraction at the slow corner, which
gave nearly the same skew as sign-off's parasitics on run 1 (247 against
255 ps). The RTL was still being finished, so the register count grew from
14,429 to 14,944 over these runs.

Run 2 added the margins, a skew bound of 80 ps and no useful skew. The tree
measured 173 ps, but three SRAMs missed their lead (-0.02, 0.02 and 0.71 ns),
because each tap was placed by a guess and moved once.

Run 3 tried each SRAM tap on the eight most promising tree nets and kept the
one measured nearest to 0.4 ns. The leads came out right, but the spread of
the register arrivals jumped when the taps were added::

    post_cts: core_clk registers 2.127 to 2.209 ns as built
    post_cts: core_clk registers 2.127 to 2.631 ns with the SRAM taps

The tap cell stood at the SRAM, so a net high in the tree had to drive up to
400 um of wire to it and slowed its whole branch. The tap buffer now stands
beside the tree net and drives the long wire itself. The same run showed the
tree builder copying the hand-placed ECO leaf buffers until each drove one
flop (512 leaves for the 512 accumulator flops). Those buffers are now
``dont_touch``, and the leaves are 82, 2, 16 and 128 as planned.

The copies of the slices' clock gates, which fed the gated SRAMs in runs 1
to 3, fail sign-off's RTL check, so runs 4 to 9 looked for a lead inside each
slice's own gated tree. Tapped from the gate output (run 4), the SRAMs led by
as little as 0.02 ns, because the gate is only 0.3 to 0.45 ns ahead of its
registers, and the taps slowed the weak gate. Moving the gate up the tree
after it was built, with buffers below it to take its registers back (runs 6
to 9), gave good leads, but each move changed the load on two tree nets, and
the buffers were sized on placement estimates. The skew grew to 345 to
607 ps. Balancing the tree on global routes inside the clock tree step
(run 5) reached 234 ps, but its buffers overshot and pushed the SRAM leads to
0.86 ns, so it was taken out.

Runs 10 and 11 put three buffers below each slice gate before the tree is
built. The tree builder then hangs the gate earlier by itself, and the SRAMs
are tapped from the first of those buffers. Nets driven by a gate are not
used as taps. The taps now barely move the tree::

    post_cts: core_clk registers 2.358 to 2.432 ns as built
    post_cts: core_clk registers 2.358 to 2.462 ns with the SRAM taps

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk skew, slow (ps)
     - SRAM leads, slow (ns)
     - axi_clk minus core_clk (ns)
   * - 1
     - first layout
     - 255
     - 0.27 to 0.48
     - +0.10
   * - 2
     - bound 80 ps, no useful skew
     - 173
     - -0.02 to 0.71
     - +0.15
   * - 3
     - taps beside the tree, leaf buffers kept
     - 228
     - 0.30 to 0.47
     - +0.13
   * - 4
     - gated SRAMs on their own gate
     - 316
     - 0.02 to 0.45
     - +0.10
   * - 5
     - balancing on global routes
     - 234
     - 0.49 to 0.86
     - +0.15
   * - 7
     - slice gates moved up the tree
     - 345
     - 0.19 to 0.47
     - +0.03
   * - 11
     - buffers below the slice gates before the tree
     - 156
     - 0.28 to 0.48
     - +0.07

What is left
------------

Run 11 misses the 150 ps target by 6 ps at the slow corner, and run 14, on
later RTL, by 19 ps (``04_signoff.rst``). The tree is
balanced on placement estimates, which misjudge the routed clock wires by up
to 0.15 ns a branch: on run 3 the spread was 97 ps on placement estimates,
230 ps on global routes and 228 ps after detailed routing, and the arrivals
after routing differed from those on global routes by 44 ps (standard
deviation). The miss stands in ``signoff/pending``.
