Run 24: release 1.2, clock gates by region
==========================================

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RELEASE_RUN=24`` on a
clean checkout of commit 24f37a7 rebuilt the base from the sources to GDS
with the fourth attempt at the register skew in the flow, laid ECO (b) into
its routed database and ECO (a) into ECO (b)'s, ran the four sign-off
configurations two at a time and the own checks on each revision, and wrote
the hand-off views of all three with the stack trial on each. It took
50 minutes. ``make release-bars`` then ran each configuration again
with ``--release``.

Verdicts::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS balkhash_ce_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

With ``--release`` (``make release-bars``), where no item may be open::

    SIGNOFF PASS balkhash_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS balkhash_ce_eco_a: 31 passed; not applicable: rebuilt, levels, faults

The release bars add the record check, which compared each run's figures
with those that run 24 wrote to ``runs/signoff.csv``. The project's own
check rows are not sign-off's items, so they open none of them.

The project's own clock report passes on every revision: ``core_clk``
register skew 145, 147 and 145 ps at the slow corner on the base, ECO (b)
and the ECO revision, against 150 ps. Two own checks fail, so ``make
signoff`` ended with exit 2: the ECO (b) skew check (147 ps against the
base's 145) and the stack trial at the fast corner on both ECO revisions
(hold on the AXI read outputs at -0.000 ns). Both are in ``signoff/pending``
and under "Own checks" below.

The tree
--------

Runs 19 to 21 tried the stock builder, the stock builder with buffers only,
and trunks with delay cells (``runs/13_clock_trunk.rst``); run 21's trunk
tree is release 1.1's. This fourth attempt aims at the causes that its
record found, with four changes to the flow:

* Clock gates by region (``flow/clock_regions.tcl``). A gate whose
  registers span more than one tap's region gets a copy for each further
  region, placed at the middle of that region's registers, fed from that
  region's tap and on the gate's own enable and test enable. 58 of the 90
  gates are split into 67 copies. The SRAM clock pins stay on the gates
  themselves.
* Matched trunks (``flow/trunk_routing.tcl``). Each clock's trunk nets of one
  level are routed on Metal4 and Metal5 and matched in length, which takes
  away the 170 ps by which the north spine reached its taps after the south
  one on run 21. The spine repeaters stand at most 800 um apart, not 1,200.
* Balance by drive. The taps and branches are balanced on the routed wires
  with sign-off's extraction rules at the slow corner
  (``flow/tap_balance.tcl``). A chain of buffers or delay cells, fitted to
  the gap, goes in ahead of a branch only where it is more than 20 ps early
  (a tap 15 ps), and a smaller tree buffer takes up what is left over
  10 ps. Buffers in a chain fit gaps smaller than the 80 to 100 ps of the
  smallest delay cell, so this is not the rule of a delay cell only where
  the gap is larger than one adds. Then two rounds trim the branches
  above the earliest and the latest registers by the sizes of their
  buffers, a gate's buffers together, each size read on the extracted wires
  and kept only if it narrows the spread. On the flow's own extraction the
  balance left 172 ps. Round 1 resized 18 cells, one at a time, until no
  size narrowed the spread further (158 ps), and its reroute held it
  (155 ps on the new extraction). Round 2, on that extraction, found 25 more
  (146 ps, 147 ps after its reroute). Moving the buffers along their wires
  was not tried.
* Hold on the routed wires mends only the ends under the margin, and SRAM
  inputs get a margin of their own (below).

Clock report on sign-off's parasitics, base revision (``make
clock-report``; both modes alike):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean insertion (range)
     - Skew
     - Run 21
   * - core_clk, slow
     - 15,386
     - 2.821 ns (2.753 to 2.897)
     - 145 ps
     - 2.850 ns, 186 ps
   * - core_clk, typical
     - 15,386
     - 1.868 ns (1.811 to 1.938)
     - 127 ps
     - 1.898 ns, 159 ps
   * - core_clk, fast
     - 15,386
     - 1.313 ns (1.260 to 1.385)
     - 125 ps
     - 1.344 ns, 137 ps
   * - axi_clk, slow
     - 356
     - 2.834 ns (2.802 to 2.867), +0.012 ns after core_clk
     - 65 ps
     - +0.038 ns after core_clk, 82 ps
   * - axi_clk, typical
     - 356
     - 1.864 ns (1.831 to 1.879), -0.004 ns
     - 48 ps
     - +0.019 ns
   * - axi_clk, fast
     - 356
     - 1.308 ns (1.282 to 1.319), -0.005 ns
     - 37 ps
     - +0.015 ns

The register skew meets 150 ps at every corner, by 5 ps at the slow one.
The mean insertion is under run 21's 2.850 ns but far from run 19's
2.22 ns: the trunk takes about 1.0 ns to the taps at the slow corner and
the trees below the taps and gates another 1.4 to 1.6 ns, with the routed
balance aiming every branch at the latest register of both clocks. The SRAM
clocks lead their registers by 0.06 ns (the covariance SRAM, on the
ungated tree) to 0.55 ns. The worst clock-tree edge is 199 ps at the slow
corner, at the input of the slice-3 gate's first tree buffer; sign-off's
clock-pin edge at the typical corner is 66.0 ps (limit 150 ps).

Clock gates per unit, and the widest box around the registers and SRAM
clock pins behind one gate (``make clock-gate-spans``; release 1.1 read from
run 23's routed DEF):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates, run 23
     - Widest, run 23 (um)
     - Gates, run 24
     - Widest, run 24 (um)
   * - u_correlator
     - 7
     - 699 x 253
     - 12
     - 424 x 363
   * - u_covariance
     - 2
     - 1,425 x 117
     - 6
     - 545 x 98
   * - u_egress
     - 3
     - 493 x 457
     - 4
     - 474 x 457
   * - u_ingress
     - 1
     - 1,116 x 64
     - 3
     - 440 x 64
   * - u_reconstruction
     - 7
     - 684 x 397
     - 17
     - 542 x 397
   * - u_registers
     - 2
     - 351 x 329
     - 4
     - 351 x 299
   * - u_slice0
     - 1
     - 1,645 x 563
     - 3
     - 577 x 563
   * - u_slice1
     - 1
     - 782 x 563
     - 2
     - 634 x 563
   * - u_slice2
     - 1
     - 871 x 563
     - 3
     - 651 x 563
   * - u_slice3
     - 1
     - 1,454 x 563
     - 3
     - 946 x 563
   * - u_threshold
     - 64
     - 611 x 340
     - 100
     - 239 x 340
   * - Block
     - 90
     - 
     - 157
     - 

The slice gates keep their three SRAMs, which stand at one end of their
slice, so their boxes stay wide.

The tree repeats: a second build of the same content in another folder
gave a routed DEF equal to run 24's byte for byte, clock-tree digest
e7f21d1ffb05dafe (``scripts/clock_tree_digest.py``); so did two builds of
trial F's commit (573be0fad0c4f667).

Power by group
--------------

Sign-off's workload power at the typical corner, sorted by ``make
power-groups`` from one power report of each run:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Run 21
     - Run 24
     - Change, and what made it
   * - Trees below the taps and gates
     - 34.37
     - 32.09
     - -2.28: the split gates' trees are regional and shorter
   * - Trunks and taps
     - 1.88
     - 2.24
     - +0.36: ten more spine repeaters and the matched (longer) trunk wires
   * - Delay cells
     - 0.61
     - 0.83
     - +0.22: the balance of 67 more branches
   * - Clock gates
     - 0.24
     - 0.44
     - +0.20: 157 gates against 90
   * - Clock network
     - 37.09
     - 35.59
     - -1.50
   * - Registers
     - 51.17
     - 51.19
     - 
   * - Logic
     - 10.94
     - 10.91
     - 
   * - SRAMs
     - 10.21
     - 10.21
     - 
   * - Hold buffers
     - 0.72 (5,955 cells)
     - 0.39 (4,287 cells)
     - -0.33: fewer hold buffers at global route and routed
   * - Block
     - 110.13
     - 108.29
     - -1.84

The block's power is under run 21's 110.1 mW and far from run 20's
93.5 mW. Nearly all of the clock network's power is in the 3,147 buffers
below the taps and gates, and the trunks, delay cells and gates take 3.5 mW
together. Run 20's 93.5 mW came from a stock tree of about 2,560 cells
with no trunk, on another layout; its figure is not comparable group by
group.

Trunk rule and repeater spacing. The spacing is not wider than the edge
allows: at 1,200 um the first spine repeater's input saw 356 ps at the slow
corner, and at 800 um the spine's ten extra repeaters cost 0.36 mW with the
longer matched wires and took 50 ps off the mean insertion. The trunks'
double-width, double-spacing rule was not changed or tried: the trunks and
taps switch 1.00 mW in all, their wires' share of that is the most it could
save, and a narrower wire would slow the trunk, on which the insertion and
the north-south match depend.

Hold repair
-----------

Hold buffers added by each step of the flow:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 20
     - Run 21
     - Run 24
   * - Clock tree (margin 0.1 ns)
     - 2,793
     - 2,799
     - 2,906
   * - Global route
     - 551
     - 1,749
     - 988
   * - Routed (run 24: margin 0.11 ns, ends under it only)
     - 2,201
     - 1,407
     - 393, and 57 delay cells at SRAM inputs

Why the global-route step took 1,749 on run 21: that step repairs hold on
global-route parasitics before the tap balance runs, and before routing the
estimates put the clock pins of the gated branches, which hang on each
tap's long upper wires, 30 to 160 ps earlier than the routes do. The gated
registers' clocks therefore come later at that step than at the clock tree
step, and paths into them need hold buffers again. With the gates split,
the gated trees are short and regional, and the step took 988. The routed
step takes the most change: the routed balance and trim move many register
clocks, and a repair that mends only the ends under its margin took 393
buffers where run 21's, which padded narrow ends as well, took 1,407.
Deciding trials
---------------

Each trial below rebuilt the base from the sources with the committed flow
of its day, at 4 threads for trials A to E and at 8 for F and G, and
was judged by sign-off's ``clocks``, ``slack`` and ``power`` checks, the
clock report on sign-off's parasitics, and, where the table says so, the ECO
stages with sign-off's ``frozen`` count. They start from the three switches
of ``runs/16_clock_regions.rst`` on, with the SRAM clock taps kept on the
gates themselves (no SRAM clock pin hangs on a gate copy).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk skew, slow / typ / fast
     - Mean insertion, slow
     - Setup / hold (ns)
     - Routed hold cells
     - Found
   * - A
     - switches on, routed hold margin 0.05 ns
     - not read
     - not read
     - +0.685 / +0.054
     - 0
     - 22 ends under +0.086 ns, scan data paths between branches;
       the ECO (b) stage then padded 472 narrow ends with 385 buffers
       (674 cells added)
   * - B
     - routed margin 0.095 ns
     - not read
     - not read
     - not read
     - 2,044
     - the repair padded every end that met the margin narrowly
   * - C
     - and only the ends under it mended (``-hold_missed_only``)
     - not read
     - not read
     - +0.685 / +0.079
     - 73
     - worst end ``u_covariance.u_cov.u_macro/A_DIN[9]``: the flow read it
       over 0.1 ns, sign-off 0.079 ns
   * - D
     - SRAM inputs to 0.125 ns on the routed wires (103 delay cells)
     - 146 / 136 / 143 ps
     - 2.863 ns
     - +0.685 / +0.092
     - 73 + 103
     - first spine repeater's input edge 356 ps at slow; ECO (b) 290 added
       and 2 moved, ECO (a) 195 and 0; every equivalence proof passed
   * - E
     - spine repeaters 800 um apart in place of 1200
     - 131 / 125 / 118 ps
     - 2.813 ns
     - +0.688 / +0.085
     - 110 + 69
     - scan data paths between branches at +0.085 ns at sign-off, which
       the flow read at 0.095 ns or more
   * - F
     - routed margin 0.11 ns, ECO margin 0.1 ns, at 8 threads
     - not read
     - not read
     - +0.688 / +0.093
     - 271 + 50
     - ECO (b) 290 added and 5 moved, ECO (a) 199 and 0; the first try of
       run 24, on this commit, failed sign-off's fanout item on two split
       buffers that drove 14 and 10 loads
   * - G (run 24)
     - a tap net over eight loads split into as many buffers as it needs
     - 145 / 127 / 125 ps
     - 2.821 ns
     - +0.544 / +0.094
     - 393 + 57
     - electrical passes; ECO (b) 292 added and 2 moved, ECO (a) 197 and 0

What each step showed:

* Trial A. With the split gates the routed balance and trim move many more
  register clocks than on run 21, so the routed hold repair at 0.05 ns left
  sign-off's fast hold at +0.054 ns. Its many ends between 0.05 and 0.1 ns
  were then padded by the ECO stage's own repair, which pads ends that meet
  its margin narrowly: ECO (b) took 385 hold buffers and went to 674 cells.
* Trial B. Raising the routed margin alone let the routed repair pad in the
  same way, 2,044 buffers for 78 ends under the margin. The repair's option
  that mends only the ends under the margin took 73 (trial C), and the ECO
  stages now use it too.
* Trial C. The worst end was an SRAM data input. Its clock leaves the
  register tree at the tap buffer, and on the 0.22 ns of separate branches
  after it sign-off's 5% early and late derates took about 21 ps that the
  flow's timing does not. The routed SRAM step (``flow/sram_hold.tcl``) now
  gives each SRAM input under 0.125 ns a delay cell; their setup slack is
  over 6 ns.
* Trial D met the skew, but the mean insertion rose to 2.863 ns, over run
  21's 2.850 ns. The routed balance aims every branch at the latest
  register of both clocks, and the first spine repeater of each trunk, 1200
  um from the root, saw a 356 ps edge at the slow corner.
* Trial E put the spine repeaters at most 800 um apart (72 trunk buffers
  against 62). The latest register came 63 ps earlier as routed, the skew
  fell by 15 ps and the insertion by 50 ps. Scan data paths between
  branches then came out at +0.085 ns at sign-off, on-chip variation again.
* Trial F raised the routed margin to 0.11 ns and the ECO stages' to 0.1 ns,
  both mending only the ends under them, and was built at 8 threads, as the
  release is. Two more builds of its commit gave the same routed DEF byte
  for byte (clock-tree digest 573be0fad0c4f667). Run 24's first try on that
  commit passed every item but sign-off's fanout limit: with the gates'
  copies on the tap nets, two tap nets had 21 and 17 loads, and the one
  split buffer that ``flow/post_cts.tcl`` puts on such a net drove 14 and 10.
  Neither the trials of ``runs/16_clock_regions.rst`` nor A to F had run the
  electrical check. The try was stopped after the base and ECO (b) runs.
* Trial G splits such a net into as many buffers of at most eight loads as
  it needs. It moved two taps' trees, and the skew rose to 145 ps and the
  setup slack fell to +0.544 ns; it is run 24.

ECO revisions on the new base
-----------------------------

Both ECO stages ran unchanged in what they lay, with two changes around
them: a clock net that the tap balance holds (``dont_touch``) is no leaf for
a new register, nor the parent of a leaf copy (on the split base ECO (a)
had picked such a net and stopped with ``ODB-0373``), and the stage's hold
repair mends only the ends under 0.1 ns. Neither ECO needed a leaf copy on
this base, so the configurations' except lists no longer name any.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (b)
     - ECO (a)
   * - New registers, largest distance to their leaf (``6_0_eco.rpt``)
     - 19, 77.3 um (``u_registers.saturated_clear``)
     - 24, 59.1 um (``u_registers.floor[0]``)
   * - Hold buffers of the stage's repair
     - 1
     - 8
   * - Cells added / moved, sign-off's count (limit 300 / 300)
     - 292 / 2 against the base
     - 197 / 0 against ECO (b); 489 / 2 both against the base
   * - Run 23, same count
     - 293 / 1
     - 196 / 0

Compare-and-zero after ECO (a), ``make eco-compare-report`` on the ECO
revision (the specification keeps 0.5 ns for this stage)::

    floor from     +1.882 ns  u_threshold.power_floor[0]$_DFF_P_/Q -> u_threshold.compare_keep1$_DFF_P_/D  16 logic levels
    floor into     +1.406 ns  u_threshold.u_read_power1.power[12]$_DFF_P_/Q -> u_threshold.compare_keep1$_DFF_P_/D  16 logic levels

Results
-------

Sign-off's figures, run 24 (release 1.1's run 23 in brackets where it
differs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO (b)
     - ECO (b) + (a)
   * - Setup WNS, func, slow / typical / fast (ns)
     - +0.544 / +2.100 / +2.592 (+0.445 / +1.764 / +2.367)
     - +0.310 / +2.100 / +2.592 (+0.407 / +1.764 / +2.366)
     - +0.314 / +2.105 / +2.595 (+0.384 / +1.761 / +2.365)
   * - Hold WNS, func, fast / typical / slow (ns)
     - +0.094 / +0.168 / +0.261 (+0.086 / +0.137 / +0.207)
     - +0.094 / +0.168 / +0.261 (+0.086 / +0.137 / +0.208)
     - +0.097 / +0.172 / +0.261 (+0.087 / +0.137 / +0.208)
   * - Setup WNS, shift, slow (ns)
     - +25.82 (+25.62)
     - +25.66 (+25.53)
     - +25.64 (+25.50)
   * - Hold WNS, shift, fast (ns)
     - +0.094
     - +0.094
     - +0.097
   * - core_clk skew, slow / typical / fast (ps, clock report)
     - 145 / 127 / 125 (186 / 159 / 137)
     - 147 / 128 / 125 (186 / 159 / 137)
     - 145 / 125 / 125 (176 / 151 / 132)
   * - core_clk mean insertion, slow / typical / fast (ns)
     - 2.821 / 1.868 / 1.313 (2.850 / 1.898 / 1.344)
     - 2.822 / 1.868 / 1.313
     - 2.824 / 1.870 / 1.314 (2.854 slow)
   * - axi_clk after core_clk, slow / typical / fast (ns)
     - +0.012 / -0.004 / -0.005 (+0.038 / +0.019 / +0.015)
     - +0.013 / -0.004 / -0.005
     - +0.015 / -0.003 / -0.005
   * - axi_clk skew, slow (ps)
     - 65 (82)
     - 65 (82)
     - 65 (99)
   * - Clock-pin edge, typical, sign-off (limit 150 ps)
     - 66.0 ps (70.2)
     - 66.0 ps (70.2)
     - 66.0 ps (83.5)
   * - IR drop, worst rail (VSS)
     - 0.42% (0.43%)
     - 0.42%
     - 0.42%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Slot cycles (workload)
     - 14,882
     - 14,882
     - 14,882
   * - Power, typical, workload (mW)
     - 108.3 (110.1)
     - 108.4 (110.3)
     - 108.6 (110.4)
   * - Clock network power (mW)
     - 35.6 (37.1)
     - 35.6
     - 35.6
   * - Standard-cell area (um2)
     - 1,747,657 (1,761,543)
     - 1,751,903
     - 1,755,307

Worst setup path of each revision at the slow corner (cells counted from
the launching register to the endpoint):

.. list-table::
   :header-rows: 1

   * - Revision
     - Startpoint
     - Endpoint
     - Cells
     - Slack
   * - Base
     - ``u_slice0.u_recon.read_data[17]``
     - ``u_covariance.latch_q[0][3]``
     - 27
     - +0.544 ns
   * - ECO (b)
     - ``u_covariance.last_row``
     - ``u_covariance.u_cov.write_data_q[38]``
     - 30, 4 of them ECO (b)'s
     - +0.310 ns
   * - ECO (b) + (a)
     - ``u_covariance.last_row``
     - ``u_covariance.u_cov.write_data_q[38]``
     - 30, 4 of them ECO (b)'s
     - +0.314 ns

ECO (b)'s covariance write path is again the worst of both ECO revisions.
Its saturation logic is the one of release 1.1, but on the new tree the
capturing register ``write_data_q[38]`` is clocked 0.31 ns before
``last_row`` at the slow corner (2.66 against 2.97 ns, with sign-off's
derates); on run 23 the path had +0.605 ns. The stage's repair, which aims
at +0.3 ns on its own extraction, read +0.41 ns there. The clock arrivals
of run 23's path were not read. The base's
setup slack is above run 21's +0.445 ns; the ECO revisions' are below
release 1.1's.

Equivalence
-----------

The flow's equivalence proofs passed on all three revisions, each in two
steps (``tools/README.rst``): the netlist before the clock gates are split
against the RTL, with registers free, and the routed netlist against that
netlist, registers paired one to one with the gates' copies taken to power
up with their gate. The equivalence checker found no one-step proof of a netlist with gate
copies against the RTL in any of the jobs tried; the list is in
``tools/README.rst``. Sign-off's own equivalence and RTL checks passed on
every configuration.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO (b)
     - ECO (b) + (a)
   * - Clock report (skew at most 150 ps, axi_clk within 0.1 ns)
     - pass
     - pass
     - pass
   * - ECO skew no worse than the base's (``check-eco-skew``)
     - 
     - fail: 147 against 145 ps at slow, 128 against 127 ps at typical
     - pass
   * - Stack trial, slow
     - pass
     - pass
     - pass
   * - Stack trial, fast
     - pass; registers out hold +0.001 ns
     - fail: registers out hold -0.000 ns at ``s_axi_rdata[26]``
     - fail: registers out hold -0.000 ns
   * - Scan chains traced and flushed, four-state reset check, macros and
       supply nets, TopMetal2, floorplan, feed points
     - pass
     - pass
     - pass
   * - Equivalence, two proofs
     - pass
     - pass
     - pass

The stack trial's hold on the AXI read outputs was +0.005, +0.008 and
+0.007 ns on release 1.1 and has no margin now: the top reads the block's
output at its Liberty clock-to-output (1.67 ns at the fast corner) against
the reference register's late arrival, 0.25 ns of ``axi_clk`` source latency
and 0.05 ns of uncertainty, and with the new tree that difference fell by
5 to 8 ps. Between the base and the ECO revisions it differs by the
reference register alone: the views take ``u_registers.code_word[6][6]``
on the base (late arrival 1.3646 ns at the fast corner) and
``u_registers.code_word[7][15]`` on both ECO revisions (1.3670 and
1.3682 ns), while the block's clock-to-output on the port stays at 1.67 ns.
Sign-off's own output hold on the same port is +0.136 ns. The ECO (b)
skew check fails by 2 ps: ECO (b)'s 19 registers on existing leaves slowed
the latest branch at the slow corner.

Not done or not met
-------------------

* Own checks: the stack trial at the fast corner fails on both ECO
  revisions and the ECO (b) skew check fails, as above. They are listed in
  ``signoff/pending``.
* Mean insertion is 2.821 ns against run 19's 2.22 ns, which stays the aim.
* Power is 108.3 mW against run 20's 93.5 mW, which stays the aim.
* The ECO revisions' setup slack (+0.310 and +0.314 ns) is below release
  1.1's (+0.407 and +0.384 ns).
* The trunks' double-width rule was not tried without, and the branches
  were trimmed by sizes only, not by moving buffers along their wires.
* The scan_en window of the integration notes was not measured again on
  this base.
