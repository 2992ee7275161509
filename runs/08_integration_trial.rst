Integration trial on run 20's views
===================================

We delivered run 20 as revision ``base`` and placed three copies of it in the
carrier stack, the way the chip integrator will. Run 20's routed DEF, GDS,
netlist and sign-off parasitics were copied into ``build/integration`` and
the views written there::

    make views BUILD_DIR=build/integration REVISION_RUN=20 REVISION_COMMIT=e9ec64f -j2
    make stack-trial BUILD_DIR=build/integration
    make stack-trial-block BUILD_DIR=build/integration

The Makefile still carries the old ``views`` target, so these ran from a
copy of it with that target removed and ``flow/views.mk`` included in its
place. Writing the delivery took 30 s on two jobs, and each trial session
under a second. The three Liberty files, the LEF and both mode SDCs are
byte for byte those of run 20's own ``make views``, and the manifest lists
14 files.

What the trial showed
---------------------

Every check passed at both corners::

    pins on the west edge: 177
    pins on the east edge: 69
    pins on the south edge: 0
    pins on the north edge: 0
    PASS LEF and Liberty agree on 246 pins (LEF only: 0, Liberty only: 0, direction differs: 0)
    PASS u_carrier2 abuts u_carrier1 along the whole long edge (gap 0.0 um)
    PASS stack trial at slow
    PASS stack trial at fast

The block's port budgets count from a reference register's clock arrival,
which the Liberty hides, and the Liberty's own clock tree paths were no
help: for ``core_clk`` at the slow corner they span 2.45 to 3.12 ns, the low
end being the SRAM clock pins, so their midpoint (2.79 ns) lies well before
the reference register's arrival of 2.88 ns early and 3.19 ns late. The view
sessions now write that arrival per corner into
``balkhash_ce_<corner>.insertion.csv``, and the trial places every budget
by it.

The table compares the trial with the routed block's own timing of the same
ports (the router's timer, sign-off's parasitics, the delivered SDC). Slack
is in ns, and "registers" means the AXI4-Lite ports.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow, block
     - Setup, slow, stack
     - Hold, fast, block
     - Hold, fast, stack
   * - samples in
     - +0.921
     - +0.919
     - +0.131
     - +0.150
   * - samples out
     - +1.768
     - +1.620
     - +0.300
     - +0.238
   * - results in
     - +2.179
     - +2.188
     - +0.183
     - +0.186
   * - results out
     - +1.449
     - +1.301
     - +0.202
     - +0.152
   * - registers in
     - +1.165
     - +1.165
     - +0.372
     - +0.376
   * - registers out
     - +4.114
     - +3.684
     - +0.376
     - +0.049
   * - scan in
     - +1.981
     - +1.957
     - +0.184
     - +0.191
   * - scan out
     - +1.661
     - +1.562
     - +0.201
     - +0.064

Inputs agree within 0.03 ns. Outputs read worse in the stack, because the
model's clock-to-output arcs carry no derate, so the top applies the 5% late
derate to the whole arc, clock tree included, and gets no common-path credit
for it. With the derates left out of the top constraints, the outputs read
up to 0.15 ns better than the block (results out at slow, +1.597 against
+1.449), which would hide a miss, so they are kept. The AXI4-Lite outputs
lose a further 0.25 ns of hold, which is the ``axi_clk`` source latency
spread: the block's timing gives it back as common-path pessimism, sign-off
and the stack do not. The tightest figure, +0.049 ns of hold on those
outputs at the fast corner, is therefore about 0.08 ns below the block's
+0.376 ns with that credit taken off.

Fourteen ports per carrier have no arc in the model and are not timed
anywhere: ``s_axi_awprot``, ``s_axi_arprot``, address bits 1:0 of both
channels, ``s_axi_bresp`` and ``s_axi_rresp``. The interface leaves them
unread or constant, and the trial fails on any other port of the four
groups without an arc.
The resets are not timed at the top, since their bound names the
synchronizers' first stages inside the block.

Bad inputs
----------

Each check was seen to fail on a bad delivery folder, run with
``TRIAL_DELIVERY`` pointing at it.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing checks
   * - Fast Liberty saved as ``balkhash_ce_slow.lib``
     - header, and hold on every output group at slow (-1.53 to -1.68 ns)
   * - LEF one row taller (1168.02 um)
     - slot size, die, overlap of neighbours (17,603 um2), abutment
   * - Pin ``s_smp_tdata[0]`` moved onto the south edge
     - long-edge pin, pin touching a sibling

::

    FAIL block Liberty is the slow corner (library balkhash_ce_fast, 1.32 V, -40.0 C)
    FAIL u_carrier0 and u_carrier1 do not overlap (17603.31 um2 shared)
    FAIL u_carrier1 abuts u_carrier0 along the whole long edge (gap -3.78 um)
    FAIL no pin on a long edge (1 found: {s_smp_tdata[0]})

Not checked
-----------

The header check does not catch a model that carries another corner's
delays under the right header. Only writing each corner in its own session
guards against that. The stack has ideal clocks at the block pins and no top
wiring, so the chip's tree, its skew between carriers and the wires to the
pins are not modelled. The typical corner and the shift mode were not
trialled. The input hold slack reads up to 0.03 ns better in the stack
than in the block (samples in at slow, +0.516 against +0.486), and the cause
was not found. The GDS was not merged or checked at stack level, and the ECO
revisions have not been delivered yet.
