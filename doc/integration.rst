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
block each clock runs a trunk from its west pin along both channels, and the
``axi_clk`` trunk copies the cells and wire lengths of ``core_clk``'s down to
its taps, so the two clocks reach their registers together at every corner.
On run 37 (release 1.8, whose base is release 1.7's) the base's mean
register arrival of ``core_clk`` is 2.806, 1.833 and 1.278 ns at the slow,
typical and fast corners, and ``axi_clk``'s is 0.027, 0.009 and 0.005 ns
later; every ECO revision is within 0.001 ns of the base's ``core_clk``
arrival and 0.004 ns of its ``axi_clk`` offset. Clock gates whose
registers span several tap regions have a copy in each further region, fed
from that region's tap.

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
functional mode both are 0. The chains hold 389 (chain 15) to 1,057 flops,
the spare flops among them, and their order is written by the flow after
placement, so the tester's patterns must be generated from the delivered
netlist of each revision. A spare flop shifts in test and takes no clock in
function.

Capture runs at the shift clock, one 40 ns period after the last shift
edge. At the block's pin, ``scan_en`` must fall at least 3.24 ns before
the capture edge and no earlier than 1.95 ns after the last shift edge,
and may rise again from 1.93 ns after the capture edge, at least
3.45 ns before the first unload edge. The window holds for every
revision of release 1.8: it is the worst of the base, ``eco_b``, ``eco_ab``
and ``eco_ab_metal`` at the slow and fast corners on run 37, each on its own
sign-off parasitics, with clock insertion and uncertainty included (``make
scan-en-window``, which ``make signoff`` runs). Every figure comes from
``eco_ab_metal`` at the slow corner: the setup side is set by the clock
gate ``u_reconstruction.u_feed_gate.u_cell_south_3199`` and the hold side
by the spare flop ``spare_g150_ff_2``; the other revisions need up to
0.01 ns less on the setup side and up to 0.04 ns less on the hold side.
Neither
delivered SDC times ``scan_en``, because both modes hold it constant.

Power
-----

The static IR drop inside the block is held to 3% of the supply per rail,
fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
The chip's own drop down to TopMetal2 comes on top, since the drops of the
levels add. The block's analysis assumes horizontal TopMetal2 straps of the
chip, 150 um apart for each net, joined to the block's TopMetal1 straps
where they cross. A sparser chip grid raises the block's share of the
drop. On that assumption the block's own drop on run 37 is 0.13% on ``VDD``
and 0.17% on ``VSS`` (1.6 and 2.0 mV; 0.19% on ``eco_ab``'s ``VSS``), which
leaves the chip more than 2.5% of the 3% from its pads down to TopMetal2.

The block draws 87.20 mW at typical on the sustained workload (run 37's
base) and 15.85 mW when idle between slots, with both clocks running and
ENABLE set: every functional clock gate is then shut, and only the
register block's gate opens for an AXI access (``make idle-check``). The
ECO revisions draw 87.31, 87.45 and 88.27 mW on the workload and 15.86,
15.93 and 16.53 mW idle (``eco_b``, ``eco_ab``, ``eco_ab_metal``). The feed points are generated by
``scripts/power_sources.py``, which a chip with another TopMetal2 pitch can
run again with its own.

Revisions
---------

Four layout revisions are delivered. They share the outline, the pins and
their order, the macro places, the grid and the clock tree, so a chip
floorplan made for one takes any of them. The all-layer ECOs' new registers
join existing clock leaves, and the metal-only revision's take spare flops.

A chip takes ``eco_ab`` when its base masks are made new, and
``eco_ab_metal`` when ECO (a) comes after the base masks of ``eco_b`` were
made: ``eco_ab_metal`` has exactly the cells and places of ``eco_b`` and
differs in the metal layers alone. The two carry the same function.

Release 1.8 keeps release 1.7's base, byte for byte in its DEF, and lays
the three ECO revisions again, so a chip keeps release 1.7's base masks,
and release 1.8's ``eco_b`` and ``eco_ab_metal`` are a pair of their own:
release 1.8's ``eco_ab_metal`` fits release 1.8's ``eco_b`` base masks and
no other. A chip that already has release 1.7's ``eco_b`` base masks takes
release 1.7's ``eco_ab_metal`` (commit 4a60a0c, run 36). Releases before
1.7 have another base and share no layer with these. A chip that already
has the ``eco_b`` base masks of release 1.5 or 1.6, which are the same,
takes release 1.6's ``eco_ab_metal`` (commit aa27a66, run 35). A chip that
already has the ``eco_b`` base masks of release 1.3 or 1.4 can take that
release's ``eco_ab_metal`` (commit 5f0f168 or 1ebbc0e), but both keep a
tap whose power equals its threshold, where ECO (a)'s rule zeroes it:
their threshold compare is inclusive. No strict metal-only patch has been
made for those masks.

.. list-table::
   :header-rows: 1

   * - Revision
     - Contents
     - Register map
   * - ``base``
     - The frozen RTL with spare cells (run 37, release 1.8; release 1.7's base)
     - ``CONFIG[23:16]`` reads 0, ``STATUS[2]`` reads 0
   * - ``eco_b``
     - ECO (b): the covariance sums saturate at their 32-bit limits
     - ``STATUS[2]`` is ``COV_SAT``, write 1 to clear
   * - ``eco_ab``
     - ECO (b), then ECO (a): a tap must also exceed an absolute floor
     - As ``eco_b``, and ``CONFIG[23:16]`` is ``FLOOR`` (read and write,
       reset 0)
   * - ``eco_ab_metal``
     - ECO (a) made of ``eco_b``'s spare cells, on the metal layers alone
     - As ``eco_ab``

The ECOs add no port and no timing arc, so the four Liberty models list
the same pins and arcs. Their figures differ by the few hundred cells that
each ECO placed and the nets it routed again, and each revision is timed
from its own parasitics. A ``FLOOR`` of 0 and a ``COV_SAT`` that software
never reads do not give the base revision's behaviour on ``eco_ab``. ECO (b)
saturates each covariance part where the base wraps it: residuals of
``-4,096`` in both parts on antennas 0 and 1 give ``R[0][1]`` a real sum of
``2^32``, which the base reads as 0 and ``eco_ab`` as ``0x7FFFFFFF``. ECO (a)
zeroes a tap whose power equals its threshold, which the base keeps. The
interface document of each revision, patched by make from eco/, gives the
bits in full.

Deliverables
------------

Every layout revision is delivered in a folder of its own,
``build/delivery/<revision>``. The revisions are ``base`` (the main build)
and the ECO builds ``eco_b``, ``eco_ab`` and ``eco_ab_metal``, and each is
written by::

    make views REVISION=eco_b REVISION_RUN=24

where ``REVISION_RUN`` is the run number of the layout and
``REVISION_COMMIT`` (the current commit by default) the commit it was built
from. The views are read from the revision's routed DEF, GDS and netlist and
from sign-off's parasitics of the same revision.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``balkhash_ce.gds``
     - Layout with the kit's cells merged
   * - ``balkhash_ce.lef``
     - LEF abstract: outline, pins and obstructions
   * - ``balkhash_ce.v``
     - Routed netlist
   * - ``balkhash_ce_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``balkhash_ce_slow.insertion.csv``, ``_typ``, ``_fast``
     - Clock arrival at each clock's reference register, early and late
   * - ``balkhash_ce_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of sign-off's extraction
   * - ``balkhash_ce.func.sdc``, ``balkhash_ce.shift.sdc``
     - Constraints of the functional and the scan shift mode
   * - ``manifest.csv``
     - File, revision, run, commit and SHA-256 of every file above

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model took the slow delays and
would hide hold misses at the top. The models are written with an ideal
clock edge at the clock pins and without the input drivers, so the top must
supply its own. Their arcs carry no derate, so the top must apply the
block's 5% early and late derates to them.

The mode constraints count every port delay from one reference register of
each clock (``-reference_pin``), which a top that sees the block through its
Liberty cannot name. The insertion file gives that register's clock arrival
at each corner, with the derates applied. A top adds it to each input delay
and subtracts it from each output delay, taking the late arrival for input
max and output min and the early one for input min and output max. For
example, at the
slow corner of run 37's base ``core_clk`` reaches its reference register at
2.636 ns early and 2.913 ns late, so the 3.7 ns budget of
``s_smp_tdata`` becomes an input delay of 6.613 ns (max) and
2.636 ns (min) at the block's pin. The chip's
tree must clock the registers that talk to the block at this arrival. The
Liberty's clock tree paths are no substitute, because they include the SRAM
clock pins, which lead the registers (2.45 to 3.12 ns for ``core_clk`` at the
slow corner of run 20).

The model has no arc on the AXI4-Lite protection bits, on address bits 1:0
or on the response codes, which the interface leaves unread or constant.

Integration trial
-----------------

Before a revision is handed over, it is placed as the chip will place it.
``make stack-trial REVISION=<revision>`` reads the delivered LEF, Liberty,
insertion file and functional SDC in a fresh session for each of the slow
and fast corners, and builds a stack of three carriers, ``u_carrier0`` to
``u_carrier2``, at y = 0, 1164.24 and 2328.48 um in a die of 4656.96 x
3492.72 um. The clocks, resets, ``test_mode`` and ``scan_en`` are shared, and
every other port of carrier k appears at the top as ``ck_<port>``. The top
constraints are derived from the block's functional SDC as described above.

The trial fails if any of these checks fails:

* the block and cell Liberty headers name the corner of the session,
* the abstract is exactly the 4656.96 x 1164.24 um slot,
* no pin touches a long edge or a sibling,
* LEF and Liberty list the same pins with the same directions,
* each carrier lies in the die on the row and site grid, no two overlap,
  and neighbours abut along the whole long edge,
* every port with an arc is timed, with non-negative setup and hold slack
  per port group (samples, results, registers, scan).

The results go to ``build/stack_trial/<revision>``, with a table per corner
in ``port_groups.txt``. ``make stack-trial-block`` times the same groups on
the routed block itself, which is the reference for the trial's figures.
The run record of the integration trial on run 20's views gives both.

The block's flow asks 0.15 ns more hold of every output than the delivered
constraints do. A top that reads the Liberty model adds the clock-to-output
and the reference register's late arrival with their full derates, and
loses the common clock path credit that the block's own timing gives back
(0.136 ns on the AXI read data at the fast corner of run 24). On release
1.8 (run 37) the trial passes on all four revisions. Its tightest hold at
the fast corner is +0.090 ns, on the sample inputs of every revision, and
the AXI outputs keep +0.292 ns or more.
