Clock gates by region: the fourth attempt at the register skew (trials)
=======================================================================

Runs 19 to 21 tried the stock builder, the stock builder with buffers only,
and the trunk with delay cells; run 21's trunk is the released tree
(``13_clock_trunk.rst``). This record covers the fourth attempt, made on
release 1.1's base with the flow's switches ``CLOCK_GATE_REGIONS``,
``TRUNK_MATCHED_ROUTING`` and ``ROUTED_TRIM_ROUNDS``, which are off in the
released base. Every trial rebuilt the base from the clock tree step at 4
threads, and was then judged by sign-off's ``clocks`` and ``slack`` checks,
``power`` where the table says so, and the clock report on sign-off's
parasitics. None of these trials went through a whole sign-off run or the
ECO stages, and none is released.

Where the skew came from
------------------------

On run 21 at the slow corner the register arrivals of each clock gate's
branch sit within a few tens of picoseconds, but the branches do not sit
together. The early end (2.768 ns) was one sum-window gate's 38
registers, and the late end (2.953 ns) one reconstruction lane gate's 400.
The north trunk reached its taps 170 ps after the south one before any
balance, because the router took the north spine through many more layer
changes, and the delay cells that balance the taps step by about 100 ps at
this corner, where most gaps are 20 to 60 ps. The slice-3 gate's own tree
spread its 720 registers over 125 ps and 2 mm.

Trees compared
--------------

Skew and mean insertion are ``core_clk``'s at the slow corner, on sign-off's
parasitics. Runs marked (arrivals) were read with the clock report's method
by a one-off script, the others by ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run 21
     - Skew
     - Mean insertion
     - Setup / hold (ns)
     - Power (mW)
   * - run 21
     - none
     - 186 ps
     - 2.850 ns
     - +0.445 / +0.086
     - 110.1
   * - regions1
     - gates split by tap region
     - 221 ps (arrivals)
     - 2.823 ns
     - +0.391 / +0.084
     - 108.7
   * - regions2
     - and every branch aligned by sizes alone, from the leaves up
     - 298 ps (arrivals)
     - 2.967 ns
     - not read
     - not read
   * - regions3
     - split, branches balanced on the global routes, the router's own
       routed-tree repair
     - 262 ps (arrivals)
     - 2.823 ns
     - +0.593 / +0.086
     - not read
   * - regions4
     - split, trunk nets matched in length on Metal4 and Metal5
     - 179 ps (arrivals)
     - 2.852 ns
     - not read
     - not read
   * - trunk5
     - trunk matched, no split
     - 212 ps (arrivals)
     - 2.808 ns
     - not read
     - not read
   * - regions6
     - split, trunk matched by clock, outliers trimmed (first form)
     - 150.3 ps (fails by a fraction)
     - 2.822 ns
     - +0.697 / +0.088
     - 108.4
   * - regions7
     - as regions6, the trim scoring ties at the ends
     - 130 ps
     - 2.831 ns
     - +0.608 / +0.084
     - 108.3
   * - regions8
     - as regions7, routed hold margin 0.055 ns
     - 130 ps
     - 2.831 ns
     - +0.637 / +0.084
     - 108.5
   * - trunk10
     - trunk matched and trimmed, no split
     - 186 ps
     - 2.811 ns
     - +0.638 / +0.080
     - 110.0

What each step did:

* Splitting 58 of the 90 clock gates into 67 copies, one per extra tap
  region, each at the middle of its region's registers, cut the largest
  gated spread from 125 to 62 ps, but the branches still sat apart.
* Aligning every branch by sizes alone from the leaves up moved each
  branch's siblings through their shared parent net, and widened the
  spread. The router's ``repair_clock_tree`` counts the SRAM clock pins,
  which lead on purpose, in its skew (919 ps), and undid its round.
* Routing the trunk nets on Metal4 and Metal5, each clock's nets of one
  level matched in length (``set_net_routing -match_length``), took the
  north and south taps together. Matching both clocks' nets together made
  ``axi_clk`` 0.25 ns late, so each clock is matched on its own.
* After the routed balance, trimming the branches at the two ends by sizes
  (every buffer on the way up from the earliest and the latest register, a
  gate's buffers together), with every trial read on the extracted wires,
  took the flow's spread from 166 to 124 ps in 40 rounds and 40 resized
  cells. The reroute that follows moved it by 1 ps. Without the split, the
  same trim was undone by its reroute (trunk10).

Clock report of regions7, all three corners and both modes alike::

    func  slow core_clk registers 15386  insertion 2.831 ns (2.773 to 2.903)  skew 0.130 ns  ok
    func  slow axi_clk  registers   356  insertion 2.857 ns (2.810 to 2.898)  skew 0.088 ns  ok
    func  typ  core_clk registers 15386  insertion 1.908 ns (1.844 to 1.966)  skew 0.122 ns  ok
    func  fast core_clk registers 15386  insertion 1.364 ns (1.299 to 1.419)  skew 0.121 ns  ok

Power by group
--------------

Sign-off's workload power at the typical corner, sorted by
``make power-groups``:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Run 21
     - regions7
   * - Trees below the taps and gates
     - 34.37
     - 32.18
   * - Trunks and taps
     - 1.88
     - 2.03
   * - Delay cells
     - 0.61
     - 0.86
   * - Clock gates
     - 0.24
     - 0.44
   * - Clock network
     - 37.09
     - 35.51
   * - Registers
     - 51.17
     - 51.19
   * - Logic
     - 10.94
     - 10.91
   * - SRAMs
     - 10.21
     - 10.21
   * - Hold buffers
     - 0.72 (5,955 cells)
     - 0.49 (4,733 cells)
   * - Block
     - 110.13
     - 108.31

Nearly all of the clock network's power is in the 3,200 buffers below the
taps and gates, most of them ``buf_16``; the trunks, delay cells and gates
take under 3.5 mW together. Splitting the gates shortened the gated trees'
wires and gained 2.2 mW there, and the shorter hold list another 0.2 mW.
Whether the trunk's double-width rule and its repeater spacing are needed
was not checked.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 21
     - regions7
   * - Clock tree
     - 2,799
     - 2,855
   * - Global route
     - 1,749
     - 871
   * - Routed
     - 1,407
     - 1,007

The global-route step repairs hold on its own parasitics before the flow's
tap balance runs, and before routing the estimates put the clock pins of
the gated branches, which hang on each tap's long upper wires, 30 to
160 ps earlier than the routes do. The gated registers' clocks therefore
come later at that step than at the clock tree step, and paths into them
need hold buffers again. With the gates split, the gated trees are short
and regional, and the step took half as many. The buffers of this step were
not sorted by path class again in these trials.

Why none is released
--------------------

* The equivalence checker does not prove the gate copies. With registers
  unpaired, each copy's latch is a register without a partner: in the
  flow's mode a copy that drives an SRAM clock pin powers up apart from
  its gate (``NOT-EQUIVALENT`` at ``u_slice3.u_rx_odd.u_macro.A_CLK`` in the
  first frame), and with the SRAMs kept on their own gates 16 points still
  rest on the unpartnered latches. The settled mode found no relation, and
  the strict mode with cloned gates allowed left 277 registers unmatched.
  Sign-off's own equivalence check passed on regions6.
* The worst hold at the fast corner is +0.084 ns, into
  ``u_slice1.u_rx_odd.u_macro``, against run 21's +0.086 ns. The slice
  gates' trees are now shallow, so their SRAM clocks lead the registers by
  only 0.10 to 0.32 ns, against 0.4 ns planned. A higher routed hold margin
  (regions8) doubled the routed hold buffers and left this path as it was.
* The ECO stages on a split base needed the base's gate copies in the ECO
  netlist (``eco/layout/scan_order.tcl`` and ``scan_netlist.tcl`` now carry
  them), after which the update moved 121 clock pins, as on the trunk
  base. The stage's own equivalence proof then failed as the base's did.

Not run: a whole sign-off run, the ECO stages' sign-off and a second build
of the same commit to compare clock-tree digests, on any trial.

Release 1.2 (run 24, ``17_release_1_2.rst``) turned the three switches on,
with the SRAM clocks on the gates themselves, closer spine repeaters, hold
repairs that mend only the ends under their margins, the equivalence proved
in two steps, and the tap nets split to the fanout limit. Its figures
differ from the trials above.
