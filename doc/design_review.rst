Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each row is a fault they showed
with a concrete case, the change that followed, and the test or run that
covers it. A second review of the plan added rows S1 to S4, and a review of
the layout, its records and scripts (run 20) added rows L1 to L6. A review of
the plan's spare cells and metal-only changes against release 1.2 added rows
M1 to M5, whose status is that of run 30, and a review of the plan's power
recovery for release 1.4 added rows P1 to P5, whose status is that of run
31 except P3's, P4's and L5's, which are run 37's. Bench runs are
named by their ``+test=`` argument. The last column says whether that test
or run exists and passes on the design at the RTL freeze (commit 29cced1),
with the bench's runs and the whole sign-off run 14.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - K = 16, alpha 8.0, one path of power 64e6 among seven noise taps of
       1e4: the window mean includes the path, its threshold is 64.07e6 and
       the path is zeroed in both passes
     - high
     - The pass-1 estimate is censored: the mean of the taps whose power is
       at most the window mean, from a second read of the taps
     - ``strong_path``; model comparison of every tap and noise word
     - passes
   * - R2
     - ``m_res_tready`` low for one cycle while later beats are in flight
       loses a beat; a sample beat that loses its SRAM port to the
       covariance read collides with the next
     - high
     - Egress reads only against credits in a 16-entry result FIFO; ingress
       accepts only against credits for a write buffer beside each macro
     - ``stalls``; the bench's stability check on ``m_res_*``
     - passes
   * - R3
     - Pass 1 reads the reconstruction SRAM while R writes it, so even
       antennas get wrong reconstructions
     - high
     - The slice leaves the reconstruction SRAM disabled and uses y = 0 in
       pass 1. R writes only while no pass reads that SRAM (interlock and
       RTL assertion)
     - ``workload``, every tap, noise word and covariance entry
     - passes
   * - R4
     - The residual path latency was 8 cycles by the plan's stages and 9
       with the address fan-out; a sequencer built on 7 loses the last
       product
     - high
     - Per-column chip registers loaded one cycle ahead; subtract and
       transport share a cycle; 6 cycles edge by edge
     - RTL assertion in the top; model comparison of all 36 entries
     - passes
   * - R5
     - ``axi_rst_n`` falls just before a slot start and the slot takes a mix
       of old and default configuration bits
     - high
     - Each reset is synchronized in its own domain and every flop resets
       through its data input, so a reset of one domain is a timed event
     - ``reset_offsets``
     - passes
   * - R6
     - A core reset at beat 300 leaves the ingress rotated by 300 beats for
       every later slot
     - high
     - Ingress is framed by ``s_smp_tlast`` and resynchronizes after a
       reset or a framing error; packets start with a header
     - ``core_reset``, ``framing``
     - passes
   * - R7
     - ECO flops have no room on clock leaves at the fanout limit
     - medium
     - Leaves over the ECO regions take at most six sinks
     - Clock tree report of free leaf places (layout milestone)
     - passes (run 14: 302, 30, 84 and 448 free places)
   * - R8
     - The ``axi_clk`` phase was assumed zero; a hold path into the AXI
       read-data register fails at the fast corner
     - medium
     - Both mode SDCs model 0 to 0.25 ns of source latency on ``axi_clk``;
       the integration notes state it
     - Sign-off timing in both modes (layout milestone)
     - passes (run 14)
   * - R9
     - Scan outputs unconstrained in ``func``; the reset bypass a bad
       crossing in ``shift``
     - medium
     - Scan ports carry the functional test budget in ``func``; the reset
       crossing entry is limited to ``func`` and ``shift`` has its own
     - ``signoff run --early`` in CI, both modes
     - passes (CI; run 14)
   * - R10
     - The fixed-latency path named an accumulator the plan did not budget
     - high
     - The energy accumulator is the covariance accumulator; 6-cycle stage
       table in the specification
     - As R4
     - passes
   * - R11
     - At 48 lanes the covariance is not hidden behind pass 2
     - low
     - The slot formula takes the later of pass 2 and the covariance
     - ``workload`` figure ``slot_cycles``
     - passes (14,882 of 16,000)
   * - N1
     - 16-bit residuals overflow the 20-bit lanes in pass 2
     - high
     - Residuals saturate to 13 bits
     - ``saturation``
     - passes
   * - N2
     - Lanes past tap 127 in the last group at 24 or 48 lanes
     - medium
     - Those lanes are masked
     - Unit bench of the lane arrays at 24, 32 and 48 lanes
     - passes
   * - S1
     - A reset that reaches flops on clear pins is untimed: the clear may
       reach ``m_res_tvalid`` 7.2 ns after the edge, and a slot start may
       copy a mix of old and default bits
     - high
     - Every control flop resets through its data input from the
       synchronized reset, and clock gates stay open during reset
     - ``reset_offsets``; sign-off timing of the reset nets
     - passes
   * - S2
     - Slots stored while ENABLE is 0 are later processed with a new code
     - high
     - While ENABLE is 0 the ingress discards beats and stored slots that
       have not started are dropped; storing resumes at a packet boundary
     - ``axi_reset``, ``framing``
     - passes
   * - S3
     - After a core reset the receiver cannot find the start of the next
       packet
     - medium
     - The header has its own ``m_res_tuser`` code (0) and always starts a
       packet
     - ``core_reset``
     - passes
   * - S4
     - A one-cycle ``axi_clk`` strobe acts at two core edges and can erase a
       new framing error
     - medium
     - The core tracks the ``axi_clk`` phase. Each strobe acts at exactly one
       core edge, the first of its two, and set wins there, so an error at
       the second edge is kept
     - ``registers`` (W1C at both core phases)
     - partly: the sweep passes, but cannot tell the two edges apart
   * - N3
     - The two clock trees' insertion delays differ at the registers that
       exchange data
     - medium
     - The ``axi_clk`` tree is balanced to the ``core_clk`` insertion delay
       by buffers at its root
     - Clock report; sign-off timing between the clocks
     - passes (run 14: axi_clk mean 0.087 ns ahead)
   * - N4
     - SRAM inputs miss hold at the fast corner even with the early SRAM
       clock
     - medium
     - Hold repair with a 0.1 ns margin in the flow
     - Sign-off hold at the fast corner
     - passes (run 14: +0.004 ns worst, at a scan input)
   * - L1
     - The clock tree is not the trunk structure of the specification, and
       two nearly equal inputs (runs 19 and 20) gave 2.22 and 3.14 ns of
       insertion delay
     - high
     - Trunks along both channels to placed taps, the builder only below the
       taps and gates with its cells named, and delay cells that balance
       taps and branches on placement, global routes and routed wires
     - Run 21 (runs, the clock trunk record); clock report; two builds of one
       commit compared by ``scripts/clock_tree_digest.py``
     - partly: the tree repeats exactly and ``axi_clk`` is within 0.04 ns of
       ``core_clk`` at every corner, but the skew is 186 ps against 150 and
       the insertion 2.85 ns against 2.22 (both open)
   * - L2
     - 2,272 routed hold buffers at a 0.1 ns margin, and a 0.25 ns pad on
       ``axi_clk`` hold, without a class of path that needs them
     - medium
     - The repairs are classified by stage, clock pair, unit and pin; the
       routed margin is 0.05 ns, with its reason; the clock tree margin and
       the ``axi_clk`` pad stay, with theirs
     - ``make measure`` on run 21 (runs, the hold repair record)
     - partly: routed buffers 1,407 and crossings nearly none, but 5,955 hold
       buffers in all against run 20's 5,545
   * - L3
     - The sign-off supply feed points are typed in and go stale with the
       outline
     - low
     - Generated by ``scripts/power_sources.py`` from the outline, the grid
       script and the assumed TopMetal2 pitch, for every configuration
     - ``make check-power-sources`` in CI and on the routed DEF
     - passes
   * - L4
     - The mutant score sits at the bar, with two survivors resting on
       formal runs that are not kept and two on reasoning
     - medium
     - The two miters are committed (``make formal``), each with a variant
       that must fail; checks for the other two bind to the kit cells
     - ``make formal``, ``make formal-variants``, ``make bench-checks``
     - partly: the miters pass and their variants fail, but sign-off's
       design check refuses a bench that binds inside the design, so the
       score stays at 26 of 30
   * - L5
     - ``scan_en`` is timed in neither sign-off mode
     - medium
     - Its arrival at every scan flop and clock gate is measured, and the
       window around the capture edge is stated
     - ``make scan-en-window``, which ``make signoff`` runs on every
       delivered revision; the integration notes
     - passes on run 37: ``scan_en`` falls at least 3.24 ns before capture and no earlier than 1.95 ns after the last shift edge, and rises from 1.93 ns after capture, at least 3.45 ns before the first unload edge, the worst of the four revisions
   * - L6
     - The ECO regions' slack and free places were never measured on the
       layout that the ECOs start from
     - low
     - Measured on run 21
     - ``make eco-report`` (runs, the ECO readiness record)
     - passes (compare-and-zero +2.35 ns, 0.5 required)
   * - M1
     - The ECO (b) stage's netlist is the synthesized base + (b) with the
       base's scan cells and no spares: the update stops on a dont_touch
       spare or removes the other missing cells, closes the chains over the
       spare flops and counts some 4,000 removed cells
     - high
     - Every flow stage after the insertion and both all-layer ECO stages
       carry the spares with their connections, and fail if the count
       changes
     - ``flow/spare_check.tcl`` at every stage and twice in each ECO stage;
       ``make check-spare-missing`` (a database with one spare NAND2 taken
       out fails it); sign-off's frozen check on ``eco_b``
     - passes
   * - M2
     - At twice the 160 um pitch, a 150 um radius in the south channel holds
       about 5 groups (10 XNOR2, 10 MUX2), where ECO (a)'s floor test needs
       about 16 of each
     - high
     - The places of likely change get groups of their own, sized from
       both ECOs mapped onto the spare types (specification, section "Spare
       cells")
     - The metal-only stage's report of spares used and left within 150 um
       of each of ECO (a)'s register groups (``6_0_metal.rpt``), judged by
       ``make eco-metal-spare-use`` at half of each type
     - fails on release 1.8 (run 37): 6 of the 8 delay cells at the
       register block, 4 of them for hold; every other type at every place
       within half (``runs/27_spare_gates_run38.rst``)
   * - M3
     - Rebuilding the changed registers' cones on spares takes 16 logic
       levels of about 100 um each, some 2.1 ns at slow
     - medium
     - The metal-only patch is a difference: the base cones stay, and one
       spare gate level adds the new term
     - Sign-off setup at slow on ``balkhash_ce_eco_ab_metal``; the
       compare-and-zero report after it (``make eco-compare-report``)
     - passes
   * - M4
     - One tie cell per group drives 49 to 53 inputs, against the fanout
       limit of 8
     - medium
     - One tie cell for every eight tied inputs
     - Sign-off's electrical check (fanout) on the base
     - passes
   * - M5
     - About 500 spare flops on ungated leaves add about 2.6 mW
     - medium
     - Each region's spare flops sit behind a spare clock gate whose
       functional enable is 0 after the first edge and whose test enable
       is ``scan_en``
     - Power by group on the base against run 28 (``make power-groups``)
     - passes on run 30: the spares draw 0.31 mW in function and the block
       109.00 mW, 0.56 mW over run 28. On run 29 the spare gates' trees,
       which span whole tap regions, made the tree builder pad the rest of
       their taps, and the block missed the target by 3.25 mW; the spare
       gates and their enable flops now join the tree after it is built
       (``runs/19_release_1_3.rst``, ``runs/20_release_1_3_run30.rst``)
   * - P1
     - Gating a residual slice by the antenna pair it reads stops the
       traffic that passes through it: during the sixth pass stream slices
       0 to 2 would close, the pass stream's output registers would not
       load, and the correlator would take stale data marked valid
     - high
     - The slices keep their clock open for all the traffic through them;
       release 1.4 gates none of their registers
     - The sustained workload and every bench run on the release 1.4 RTL,
       compared with the model
     - passes: 11 of 11 bench runs on the RTL of 5f194bf, and sign-off's bench on every run 31 configuration; no slice register was gated
   * - P2
     - Nothing held ECO (b) within 300 cells on a rebuilt base: the same
       patch gave 292 to 298 cells on three bases
     - medium
     - The ECO (b) stage runs on every trial base before it is accepted. On
       release 1.4's trial bases it gave 324 and 312 cells, so the ECO
       stage now holds the base's tie nets through its repair, buffers a
       long new net only where its edge is slower than 0.6 ns, and the
       covariance SRAM's write data keeps its free clock
     - Sign-off's cells_added on ``balkhash_ce_eco_b`` and
       ``balkhash_ce_eco``; the trial counts in
       ``runs/22_release_1_4_run31.rst``
     - passes on run 31: 294 cells on ``balkhash_ce_eco_b``, 195 for ECO (a) (489 on ``balkhash_ce_eco``); the trial bases gave 324, 312, 293, 291 and 295 on the way
   * - P3
     - Gates on the compare words or the register read data would move the
       clocks that both ECO (a) flows are built around: ECO (a)'s floor
       registers would find too few places on the one leaf with their
       clock, and the metal-only proof would compare a gated reference with
       an ungated stage netlist
     - medium
     - The compare-and-zero registers, ``rdata_q``, the shadow registers
       and the covariance accumulators keep their clocks and reserved leaves
     - The all-layer ECO stages' frozen clock-tree check and the metal-only
       equivalence proof on the rebuilt revisions
     - on run 37 the metal-only proof passes, and the frozen clock-tree check passes on ``balkhash_ce_eco`` and ``balkhash_ce_eco_a``: no leaf is copied, after the register block's leaves kept room for ten (commit 8c8d8f9) and the ECO stage put far registers beside other leaves or on a row spot near one (commits 2f5e7c9 and a4556d6); both give SIGNOFF PASS, with the new loads of full base nets behind buffers of their own (commit 8639a61), and every clock net that keeps its pins keeps its wires (commits f5f174c, 4a60a0c and aaa3aab)
   * - P4
     - The plan loosened the mean insertion target: release 1.3's 2.874 ns
       was marked an open aim, and a first draft's bound would have let
       2.851 to 2.873 ns pass
     - low
     - The target stays below 2.850 ns at the slow corner, aiming at
       2.22 ns; release 1.3's figure is listed in ``signoff/pending`` as a
       miss until it is met
     - The clock report on the base, which fails at 2.850 ns or more (commit e96dc94)
     - met on run 37: 2.806 ns at slow, the base of run 36 (2.953 ns on run 35, 2.793 ns on run 31); the aim stays open
   * - P5
     - The idle rule cannot hold on the metal-only revision, whose patch
       ties the compare region's spare gate enable high
     - low
     - The idle rule applies to the base's gates; on ``eco_ab_metal`` the
       spare gate that the patch opens is listed with its flops and power
     - The idle check on the base and on ``eco_ab_metal`` (``make
       idle-check``)
     - passes on run 31: every functional gate of the base shuts in the idle window; on ``eco_ab_metal`` ``spare_cg_core_clk_south6`` opens, with 80 spare flops, 0.91 mW on the workload and 0.67 mW idle (``runs/idle_check_run31_eco_ab_metal.txt``)
