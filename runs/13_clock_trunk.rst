Run 21: clock trunks and the base for the ECOs
=============================================

Runs 19 and 20 built the whole tree with the stock builder and evened it
out on the routed wires. With the same flow and a one-line RTL change, the
mean insertion delay went from 2.22 to 3.14 ns and the skew from 158 to
182 ps, so the tree could not be frozen for the ECOs. This run replaces it
with the structure that the specification describes and is the base
database of both ECOs.

Why run 20's tree differed from run 19's
----------------------------------------

Both trees came from the same builder call. The logs and netlists differ in
the cells that the builder chose. In run 20 it kept to buffers, and said so
(the message is in tools/README.rst), while in run 19 it mixed inverters in:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Tree cells (core_clk and axi_clk)
     - 3,206
     - 2,564
   * - Largest groups
     - inv_4 973, buf_2 644, buf_8 635, buf_4 416, inv_8 206
     - buf_4 1,671, buf_8 678, buf_16 144
   * - Levels, core_clk
     - 13 to 17
     - 14 to 16
   * - Builder's latency, core_clk (ns)
     - 2.18 to 2.27
     - 2.77 to 2.85
   * - Buffers at the axi_clk root
     - 13
     - 18

A buffer is two inverter stages, and the builder itself put the cost of the
buffer-only tree at 22% of its latency, which is the 0.6 ns of the jump.
The axi_clk root then took five more buffers, and the routed evening-out
kept its first round (186.6 ps) and undid the second, which broke hold at
the fast corner. Nothing in the inputs told the builder to change its
cells, so the new flow names them (buffers only, ``CLOCK_BUFFERS``) and
builds only below fixed, placed trunks.

The structure
-------------

``flow/clock_trunk.tcl`` puts a root buffer beside each clock pin and runs
a trunk along the middle of each channel (y = 813.5 and 299.4 um) to the
channel's middle, with a repeater at most every 1,200 um, then halves it
three times down to eight taps per channel, 580 um apart. Every way to a
tap has the same cells and wire lengths, and the trunk nets take a rule of
twice the width and spacing. axi_clk has its own trunk, a copy of core_clk's
way down to its two taps. The builder builds below the clock gates first
and then below the taps, so that it sees the gated insertion delay.

Delay cells then even out the taps, and on the routed wires the branches
too (``flow/tap_balance.tcl``). Trial by trial, on run 20's placement, with
sign-off's parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew (ps)
     - Insertion (ns)
     - axi_clk - core_clk (ns)
   * - Taps balanced on placement estimates
     - 338
     - 2.878
     - -0.076
   * - Taps again on the global routes, by the middle of each tap
     - 360
     - 3.027
     - +0.140
   * - Gates and taps on the global routes, two rounds
     - 279
     - 3.039
     - -0.097
   * - Gates and taps on the routed wires, two rounds
     - 256
     - 3.130
     - +0.011
   * - Branches and taps on the routed wires, three rounds
     - 217
     - 3.223
     - +0.013
   * - Latest registers aligned, one routed round, smaller buffers for the rest
     - 185
     - 2.845
     - +0.022

Four findings shaped the last row. First, the router's
``extract_parasitics`` leaves the timer on pin loads alone unless asked for
timing parasitics, so the first routed rounds balanced against no wires at
all. Second, a cell put into a net leaves that net without parasitics in the
timer, which read the chains' effect 50 to 90 ps short; each chain is now
judged by the span from its entry to the branch output, and every lateness
is read once before any cell goes in. Third, the estimates put the clock
pins of the gates, which the builder hangs on the long upper wires of each
tap's tree, 0.03 to 0.16 ns (0.11 on average, in the south tap at 2,619 um)
earlier than the routed wires do, while the plain registers land within
0.02 ns. Fourth, aligning the middles of the branches moved the latest
register every round, while aligning the latest registers keeps it.

What limits the skew
--------------------

After the routed round the spread is 185 ps against the 150 ps target. The
smallest delay cell ahead of a tree buffer adds about 80 ps, while most
branches are 20 to 50 ps early, and a smaller tree buffer reaches only part
of that. A second routed round made the skew worse in every trial (163 to
174 ps, 191 to 203 ps and 280 to 224 ps on the router's extraction), because
rerouting the changed cells' nets moves their neighbours by tens of
picoseconds. The earliest registers left are those of the slice-3 gate,
whose own tree spreads 100 ps over 1,450 um. The insertion delay is 2.85 ns
against the 2.22 ns goal: the trunk takes 1.6 ns to reach the far taps from
the west pin, and the gated trees below the taps take 1.2 to 1.4 ns. The
skew target stays open with this figure, in signoff/pending.

Release of the base
-------------------

Commit afd151d, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a
clean checkout::

    SIGNOFF PASS balkhash_ce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not compared because that checkout had no shared folder beside
it. The clock report fails on core_clk skew at the slow corner::

    func  slow core_clk registers 15386  insertion 2.850 ns (2.768 to 2.953)  skew 0.186 ns  FAIL
    func  slow axi_clk  registers   356  insertion 2.888 ns (2.851 to 2.933)  skew 0.082 ns  ok

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - core_clk skew, slow / typical / fast (ps)
     - 182 / 112 / 127
     - 186 / 159 / 137
   * - core_clk mean insertion, slow / typical / fast (ns)
     - 3.143 / - / -
     - 2.850 / 1.898 / 1.344
   * - axi_clk mean insertion - core_clk's, slow / typical / fast (ns)
     - -0.46 / - / -
     - +0.038 / +0.019 / +0.015
   * - Setup WNS, func, slow / typical / fast (ns)
     - +0.561 / +1.926 / +2.512
     - +0.445 / +1.764 / +2.367
   * - Hold WNS, func, fast / typical / slow (ns)
     - +0.113 / +0.176 / +0.280
     - +0.086 / +0.137 / +0.207
   * - Setup WNS, shift, slow (ns)
     - +26.29
     - +25.62
   * - Hold buffers: clock tree / global route / routed
     - 2,793 / 551 / 2,201
     - 2,799 / 1,749 / 1,407
   * - Power, typical (mW)
     - 93.5
     - 110.1
   * - Die area (um2, goal at most 5,421,820)
     - 5,421,820
     - 5,421,820

The routed hold repair now works to 0.05 ns: the SRAM inputs that need
0.1 ns are mended at the clock tree step, and on the trunk layout 0.05 ns
left sign-off's hold at +0.086 ns with 1,407 buffers, against +0.104 ns with
2,272 at 0.1 ns. The global route step's hold repair took 1,749 buffers
against run 20's 551. Power rose by 17 mW with the trunks, the delay cells
and the hold buffers.

Repeatability
-------------

The same commit built twice at eight threads, in two build folders, gave
byte-identical routed DEFs (the same tree by ``scripts/clock_tree_digest.py``:
3,435 clock nets and 19,192 cells on them, digest d68f2cf74f8c6a2d in both).
The script reports trees that differ; between runs 19 and 20 it found 44,163
differing lines.
