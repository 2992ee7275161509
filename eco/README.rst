Functional ECOs
===============

Balkhash-CE is frozen, so two functional changes arrive as patch sets on the
base sources. ECO (b) saturates the covariance entries and reports it in
``STATUS.COV_SAT``. ECO (a) adds a tap floor in ``CONFIG[23:16]``. The ECO
revision is base + (b) + (a), applied in that order, and base + (b) alone also
builds, in case (a) is not approved. The interface and specification patches
of each set give the full rules. This page says what each set holds, how the
revisions are built and how they were checked.

Patch sets
----------

Each set is a list of unified diffs, applied with ``patch -p1`` from the
repository root in name order. ``eco/b`` is made against the base tree and
``eco/a`` against base + (b).

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``b/01-rtl.patch``
     - The covariance row sums get one more high bit, which makes them exact
       over their reachable range, and each part is saturated to 32 bits on
       the write into ``cov``. The egress
       flags a covariance beat on ``m_res`` with a part at a limit, the
       sequencer holds ``COV_SAT`` and clears it by the ``FRAME_ERR`` rule,
       and the registers send the clear strobe and read the bit
   * - ``b/02-tests.patch``
     - The model saturates the entries, its checks follow, and five cases
       are added: ``R[7][7]`` saturating alone, and ``R[6][7]`` at each of the
       four limits before it. The case files are regenerated
   * - ``b/03-bench.patch``
     - The ``saturation`` run checks ``COV_SAT``, and the bench reads its
       cases from ``+cases=FOLDER`` (default ``tests/cases``)
   * - ``b/04-doc.patch``
     - ``STATUS[2]``, the saturated reading, when the bit is set and what
       each reset does to it
   * - ``a/01-rtl.patch``
     - ``FLOOR`` in the registers (read-write, reset 0), its shadow in the
       sequencer, a copy beside the compare stage, the floor compare on
       both taps of a word, and a strict threshold compare
   * - ``a/02-tests.patch``
     - The model takes the floor and the strict compare, with its own
       checks, the floor-edge and threshold-edge cases are added, the
       saturation slots move to ``ALPHA`` 0, and every expected packet
       carries its floor
   * - ``a/03-bench.patch``
     - The ``floor`` run, the floor in the bench's settings, the
       saturation run's slots at ``ALPHA`` 0, and the ``CONFIG`` reads of
       the register run
   * - ``a/04-doc.patch``
     - ``CONFIG.FLOOR``, its scale against the tap power, the keep rule and
       the passes it acts in

ECO (a) keeps a tap only if its power exceeds both its threshold and the
floor, where the base keeps a tap equal to its threshold. A floor of 0
therefore changes the base's packets only where a tap's power equals its
threshold. The saturation slots of the base runs set ``ALPHA`` to 1.0 on
windows of equal taps, so that every tap was kept. Under the strict
compare their pass-1 threshold equals the taps' power, nothing is
reconstructed and no entry saturates, so the patch moves those slots to
``ALPHA`` 0, whose threshold of 0 keeps every tap of non-zero power again.
Their taps then also pass the second threshold, so their tap beats differ
from the base's. Every other expected packet of the base runs is the same
under both rules: the case files before and after the change were compared
packet by packet.

Building the revisions
----------------------

The Makefile includes ``eco/eco.mk``. For each revision it copies the tracked
sources (``rtl``, ``tb``, ``tests``, ``doc``, ``design.json`` and
``constraints``) into the build folder and applies the patches with
``--forward``. A rejected hunk stops the build and leaves the copy in
``src.failed``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-b``
     - ``build/eco/b/src`` (base + b) and ``build/eco/b/design.json``
   * - ``make eco-ab``
     - ``build/eco/ab/src`` (base + b + a) and ``build/eco/ab/design.json``
   * - ``make eco-bench-b``, ``make eco-bench-ab``
     - The bench of the revision, built and run inside its copy

A revision's design file is its patched ``design.json`` with every path
leading into the copy, so that sign-off can read it from the repository root
(``design = "build/eco/ab/design.json"``). The bench also runs from the root
there, so each run gets ``+cases=`` with the copy's case folder.

Bench runs
----------

(b) adds no run, because the bench may have twelve at most. The
``saturation`` run carries the new checks after its three base slots:

* a slot without saturation leaves ``COV_SAT`` at 0, and the next slot sets it,
* two reads, a write of 0 to bit 2, a write without byte 0 and a register
  reset alone leave it set, and a core reset alone clears it,
* a W1C swept against the only saturated beat of a slot (entry (7, 7)). The
  receiver holds entry (6, 7) and lets go at a chosen edge, and the bench
  records the set edge minus the W1C's accept edge. The bit must be kept
  exactly when that difference is at least 1, and the sweep must cover 0, 1
  and 2, so the clear is tried at both ``core_clk`` edges of the
  ``axi_clk`` period and just before them,
* entry (6, 7) at each of the four limits (real and imaginary, high and
  low) sets the bit alone while the receiver holds it, and a W1C in that
  time does not stay.

The expected packets cover both limits of both parts on the off-diagonal
entries and the high limit on the diagonal, the only one a diagonal entry
can reach.

(a) adds ``+test=floor``: taps at the floor, just above it and at the nearest
power below it that a tap can have (at ``ALPHA`` 0, so that the floor alone
decides), taps equal to their threshold in both passes with a floor of 16
and of 0, the floor against the scaled noise at K = 2, 4, 8 and 16, and a
last slot with a floor of 0 whose case has no tap at its threshold, so that
it must give the base packet. Each slot's floor is written while the slot before it runs, and
``tests/gen_cases.py`` checks that the packets concerned change with the
floor, so a floor taken from the wrong slot fails.

Results
-------

Sign-off's design, bench, coverage and mutant checks ran on each revision
with a configuration that differs from ``signoff/balkhash_ce.toml`` only in
its ``design`` key, which named the revision's design file::

    make -f Makefile -f eco/eco.mk eco BUILD_DIR=build/eco_function
    signoff run CONFIG --only design,bench,coverage,mutants -j 4 --out build/eco_function/so_REVISION

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - base + b
     - 11 of 11
     - 100% (1,510)
     - 100% (521)
     - 26 of 30 (86.7%)
     - 20 of 20
   * - base + b + a
     - 12 of 12
     - 100% (1,516)
     - 100% (523)
     - 26 of 30 (86.7%)
     - 20 of 20

The survivors are the four of the base revision (11, 12, 17 and 31), which
the mutant record explains, and the draw put no mutant into the ECO logic::

    PASS  mutants      2 of 2 items passed, 488 s
    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

The new checks were therefore also run against faults put by hand into a
scratch copy of base + b + a, each behind a plusarg so that one build serves
all. Without a plusarg all twelve runs pass, and each fault fails its run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - ``COV_SAT`` clear acts at the second core edge of its strobe
     - ``saturation``
     - set 1 edge after the W1C's accept edge, read 0
   * - Core reset leaves ``COV_SAT`` set
     - ``saturation``
     - ``STATUS`` read 4 after the core reset
   * - Limit flag blind to ``0x80000000`` in the real part
     - ``saturation``
     - ``STATUS`` read 0 while entry (6, 7) was held
   * - Negative saturation writes ``0x80000001``
     - ``saturation``
     - covariance entry 2 of the second slot
   * - Wrapped ``2^32`` read as low
     - ``saturation``
     - covariance entry 21 of the second slot
   * - ``FLOOR`` taken live instead of from the shadow
     - ``floor``
     - noise beat 0 of the first slot
   * - Floor compare inclusive
     - ``floor``
     - noise beat 0 of the first slot

Physical ECO size. The layout stage, run on a copy of run 20's routed
layout with these patches, added 248 cells for (b) and 174 for (a) on top of
it, against a limit of 300 each. The first form of (b), with two extra bits
in each sum and a select-based saturation, added 329. On the trunk base of
run 21 it added 284 and 191 by the stage's own count, with the long-net
buffers of the stage. Release 1.1 moved the saturation flags of (b) off the
sum's carry chain (the flags come from the carry out of bits 19:16 and wide
ANDs of bits 30:20), and sign-off now counts each ECO: on run 23, (b) adds
293 cells and moves 1 against the base, and (a) adds 196 and moves none
against (b). ``make formal-saturation`` proves the new saturation equal to
the old one for every 37-bit sum. On release 1.2's base, with its clock
gates split by region (run 24), (b) adds 292 and moves 2, and (a) adds 197
and moves none; neither needed a leaf copy there. On release 1.2 as
delivered (run 28), (b) adds 298 and moves 1, and (a) adds 240 and moves 19
(197 and none on run 24). Which step moved those 19 was not traced.

Layout stages and sign-off
--------------------------

``eco/layout/layout.mk`` lays each ECO into the routed database before it:
``make eco-layout-b`` from the base and ``make eco-layout-ab`` from the
result of (b), each into ``build/eco_b`` or ``build/eco_ab`` with the base's
file names. A stage synthesizes the patched sources, updates the routed
netlist in place, places the new cells with every other cell locked, routes
only the nets that changed, repairs the timing it broke and fills. Each new
register joins a clock leaf of its own clock within 100 um of its data and
is placed beside it, or a leaf buffer is copied beside it where no leaf with
room is that near. A register that the legalizer put more than 100 um
from its leaf is first placed beside that leaf again and legalized alone.
One still too far joins another leaf of its clock with room within 100 um
of where it stands, or else the nearest other leaf of its clock with room,
beside which it is legalized again. One still too far after that is put on
a row spot within 80 um of a leaf of its clock with room, the spot that
covers the fewest cells and only logic cells, and the cells it covers are
legalized round it and routed again; the base's among them count as moved.
Only then is a leaf copied, which sign-off's frozen clock tree check counts
as an added cell (two floor registers on a trial base of run 30, one on
run 31's ECO (a), where the control gate's leaves had too little room, and
one on each of runs 32 and 33, where the rows around them were full). The base's tie nets are held
through the repair, so that its design pass splits none of them, and a new
cell's net longer than 300 um gets a drive buffer only where its edge at
the far pin is slower than 0.6 ns at slow on placement estimates. The stage log and ``6_0_eco.rpt``
give every new register's distance to its leaf, and the stage fails above
100 um. It then
compares timing, traces and flushes the chains and proves the ECO netlist
equal to its RTL, in two steps as for the base: the stage's netlist before
the base's clock gate copies go in against the ECO's RTL, and the routed
netlist against that netlist, register by register. A clock net that the
base's tap balance holds takes no new register. The stage's hold repair
mends only the ends under 0.1 ns (``eco/layout/layout.mk``).

The late clock branches are kept as they were. Before a stage, make ranks
every clock net of its starting database by the latest register below it,
at the slow and at the fast corner, each alone, on the flow's copy of
sign-off's extraction (``eco/layout/leaf_arrivals.tcl``). A leaf or net is
late when a register below it comes within 0.5% of its clock's latest
register at either corner (14 ps at slow, 7 ps at fast). The stage then
does two things:

* It hangs new registers on leaves off the late branches wherever one is
  in reach.
* It legalizes new cells clear of the late nets' Metal1 and Metal2 wires.

Every clock net but the leaves whose pins change keeps the starting
database's wires, since the clock tree is frozen for ECOs. A clock net that
the stage touched on the way but that ends with its starting pins gets its
starting wire back. Each route holds all of these nets' wires as special
wires (``eco/layout/hold_wires.tcl``). A special wire keeps only the layer's
own spacing, so each wire segment of a held net with a non-default rule
stands wider by the rule's extra spacing while it is held, and the router
keeps new wires at the rule's spacing (on Metal3 and above, and not on
the short tapers at pins). Where the held wires shut in a new cell's pin,
the router names it (``tools/metal_route.tcl``), the cell is legalized
clear of the held Metal1 and Metal2 wires within 20 um, and the route is
taken again, up to five times; if a pin of a cell of the starting database
is shut in, or a sixth time, the stage routes once with nothing held, and
``6_0_eco.rpt`` says so.
Where a route or the timing repair moved a held net all the same, the net
gets its saved wire back once its new neighbours are moved clear. The stage
compares every shape of each held net's wire with the wire it started with,
fails if one differs at its end, and then gives each held net a copy of its
starting wire, so that every segment also keeps its non-default rule. Make
then compares every clock net of the stage's DEF with the starting DEF
(``scripts/clock_wires.py``, ``clock_wires.txt`` in the stage's reports),
passing only nets whose pins changed.

New wires also keep three tracks from the clock tree's long wires. Before
a stage, make lists the free parts of the tracks within 1.5 um of every
clock wire segment over 10 um on Metal3, Metal4 and Metal5 of the starting
DEF: those that no wire, via or pin takes or stands too near to, and none
within 2 um of a macro (``scripts/clock_bands.py``, ``clock_bands.txt`` in
the stage's flow folder). The stage puts a routing obstruction on each from
its first global route to its last route and takes them away before it
writes the database, so the wires already there keep their places. The
tree's non-default rule alone keeps new wires one track away, and a long
new wire two or three tracks from a clock wire adds its coupling
capacitance to that branch alone, which widens the register skew.

The reason is run 24's ECO (b). It made the registers on
``eco_leaf_accumulators_48`` 2.5 ps later, which took ``core_clk`` skew from
145 to 147 ps, and the stage's skew check forbids any rise. Keeping new
registers off that branch alone changed nothing: the router had jogged the
level-3 net ``clknet_3_0__f__000709_`` to reach the clock pin of a new
register placed under it. With the late wires kept and held, ECO (b) on run
24's base gave 145 ps at the slow corner and 127 ps at the typical one, the
base's figures, and routed without a violation. On run 25's base, with the
branches ranked at the slow corner alone, it kept the base's skew at slow
and typical but widened it at the fast corner from 121 to 125 ps, where
other registers are the latest; ranked at both corners, it gave the base's
121 ps.

From release 1.3 the base carries spare cells (specification, section
"Spare cells"). Each stage lists the base's spares with the nets of their
pins and puts them into its netlist ahead of the chains
(``eco/layout/scan_order.tcl``, ``eco/layout/scan_netlist.tcl``), so the
netlist update keeps them and the chains still run through the spare flops.
The stage checks the spares against the base's record after the update and
at its end. Every cell of the starting database is locked through the
timing repair. Left free, on run 28's ECO (a) the repair had widened 26
cells of ECO (b) and pushed 19 aside.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

``make eco-layout-metal`` lays ECO (a) into ECO (b)'s routed database on
the metal layers alone, into ``build/eco_ab_metal``
(``eco/layout/metal.tcl``). The patch (``eco/layout/metal_patch_a.tcl``) is a
difference on the base logic:

* The compare stage's keep becomes the old keep AND the floor test AND
  NOT power equal to the reference, outside the censor pass, through a
  spare MUX2 in front of each ``compare_keep`` register. The old keep is
  ``power >= reference``, and the base has no net for equality (the
  compare cone of the synthesized base was searched for one), so each tap
  word compares its 32 power bits with the reference in spare XNOR2 gates
  and reduces them in a tree of five levels. The floor test takes 47
  spare gates a tap word, the equality and its keep term 65 more, and one
  NOR2 for both words decodes the censor pass.
* The read data's bits 23:16 take the floor field under the CONFIG read
  select, a spare MUX2 in front of each ``rdata_q`` register, since the old
  data is 0 in those bits for that word.
* The three floor registers (register file, sequencer shadow, compare
  stage copy) take spare flops behind one spare clock gate each, whose
  enable is rewired to the register's write enable, the slot start or high.

The patch reads the register block at synthesized nets (the inverted
domain reset, the CONFIG write and byte strobe 2, the CONFIG read select
and write data bits 23:16), whose cell names change with every synthesis.
``eco/layout/metal_anchors.py`` finds each on ``eco_b``'s routed netlist by
function before the patch is laid, as the net whose cone reads exactly the
registers and ports of that function and computes it on every pattern
tried. Each place stands at the registers that the spare insertion names
for it (``metal_anchors``). Its new registers take the spare gate whose free flops
lie nearest, and they and the cells that feed them stand at the place. Any
other patch cell takes the nearest free spare of its type to the middle of
the place and the cells it reads there. A database net is read at the
nearest copy behind buffers that has room under the fanout limit of 8
loads; when the net and all its copies are full, at the net before the
buffer that drives it (never before a hold buffer), and the stage stops
when no copy has room. A net
whose new loads lie over 400 um from its driver gets spare buffers about
400 um apart: the floor field crosses 2.9 mm from the register block to the
sequencer. Only the changed nets are routed. Every clock net, and every
other net within 30 um of them, is held as special wires (clock wires
widened by their rule's extra spacing, as in the all-layer stages), new
wires keep off the free tracks beside the clock wires as in those stages,
and the stage fails if a shape of a held wire changes. The patch adds no clock pin, so
the stage also fails if any clock net's wire differs from ``eco_b``'s at its
end, and make compares every clock net of the two DEFs
(``scripts/clock_wires.py``). Where the held wires shut in a spare's pin, the
spare hands its connections to the next free one of its kind. Patch ends
under 0.1 ns of hold at fast take spare delay cells, and antenna faults
would take spare diodes. ``6_0_metal.rpt`` lists the spares used, their
distance from where the patch wanted them, the slack of every patch end and
the spares used and left within 150 um of each register group; ``make
eco-metal-spare-use`` (``scripts/spare_use.py``, run by make signoff) fails
when the patch takes more than half of any type there (specification,
section "Spare cells"). The stage then traces and flushes the chains and proves the routed netlist equal to
the netlist that ECO (a)'s all-layer stage proves against the RTL.

A chip takes ``eco_ab`` when new base masks are made, and ``eco_ab_metal``
when ECO (a) comes after ECO (b)'s base masks. The inclusive metal-only
patches of releases 1.3 and 1.4 stay in ``eco/layout/superseded``, outside
the build, with the commit at which each runs.

Sign-off counts each ECO's cells. ``make signoff`` runs five
configurations, two at a time: the base, ``balkhash_ce_eco_b`` (ECO (b)
against the base), ``balkhash_ce_eco`` (both ECOs against the base, with the
base's clock tree, pins and outline frozen), ``balkhash_ce_eco_a`` (the
same layout against ECO (b)'s database, which counts ECO (a) alone) and
``balkhash_ce_eco_ab_metal`` (the metal-only layout against ECO (b)'s, with
base layers, placement, pins, outline and clock tree frozen, and no cell
added, moved or resized). Each all-layer ECO may add and move at most 300
cells. ``make eco-checks`` then runs the
own checks on each revision: the clock report, the ECO's skew against the
base's, macros and supply nets against the stage's start, and the
four-state reset check. ``make eco-compare-report`` reports the
compare-and-zero stage with the floor compare in. ``runs/09_eco_layout.rst``
records the stages, and ``runs/14_release.rst``, ``runs/15_release_1_1.rst``
and ``runs/17_release_1_2.rst`` the releases.

Not checked: the unit benches in ``tests/unit`` were not run on the patched
sources (the threshold-unit bench leaves the new ``floor`` input
unconnected). Gate-level simulation, equivalence and timing belong to the
layout stages and the revisions' sign-off runs.
